// Loches-GTR core: capture, lanes, loop engine, solver, time pulse and host interface.
module loches_core #(
    parameter int LANES = 6
) (
    input  logic       fe_clk,
    input  logic [1:0] fe_gps_i,
    input  logic [1:0] fe_gps_q,
    input  logic [1:0] fe_bds_i,
    input  logic [1:0] fe_bds_q,
    input  logic [1:0] fe_glo_i,
    input  logic [1:0] fe_glo_q,
    input  logic       apb_pclk,
    input  logic       apb_presetn,
    input  logic       apb_psel,
    input  logic       apb_penable,
    input  logic       apb_pwrite,
    input  logic [9:0] apb_paddr,
    output logic       apb_pready,
    output logic       apb_pslverr,
    input  logic [7:0] apb_pwdata,
    output logic [7:0] apb_prdata,
    output logic       irq,
    input  logic       core_clk,
    input  logic       core_rst_n,
    output logic       pps_out,
    input  logic       scan_en,
    input  logic       test_mode
);

    // CLOCKS AND RESETS

    logic fe_clock;
    logic apb_clock;
    logic core_reset_n;
    logic fe_reset_n;
    logic apb_core_reset_n;

    clock_mux u_clock_mux_fe (
        .clock_a  (fe_clk),
        .clock_b  (core_clk),
        .select   (test_mode),
        .clock_out(fe_clock)
    );

    clock_mux u_clock_mux_apb (
        .clock_a  (apb_pclk),
        .clock_b  (core_clk),
        .select   (test_mode),
        .clock_out(apb_clock)
    );

    reset_sync u_reset_core (
        .clock     (core_clk),
        .reset_in_n(core_rst_n),
        .test_mode (test_mode),
        .reset_n   (core_reset_n)
    );

    reset_sync u_reset_fe (
        .clock     (fe_clock),
        .reset_in_n(core_rst_n),
        .test_mode (test_mode),
        .reset_n   (fe_reset_n)
    );

    // The APB side sees the core's reset state through its own synchroniser; it clears
    // the pop toggle and the acknowledge synchroniser, which apb_presetn must not touch.
    reset_sync u_reset_apb_core (
        .clock     (apb_clock),
        .reset_in_n(core_reset_n),
        .test_mode (test_mode),
        .reset_n   (apb_core_reset_n)
    );

    // SAMPLE CAPTURE

    logic [11:0] fe_samples;
    logic        ring_read_enable;
    logic [8:0]  ring_read_address;
    logic [47:0] ring_read_data;
    logic [9:0]  written_words;
    logic        block_flag_pulse;

    assign fe_samples = {fe_gps_i, fe_gps_q, fe_bds_i, fe_bds_q, fe_glo_i, fe_glo_q};

    // BIST bundles, one per macro: 0..2 rings, 3 state, 4 filter, 5 fifo, 6 range, 7 measure
    logic        bist_enable;
    logic [7:0]  bist_chip_enable;
    logic        bist_write_enable;
    logic        bist_read_enable;
    logic [8:0]  bist_address;
    logic [63:0] bist_write_data;
    logic [15:0] ring_gps_read_data;
    logic [15:0] ring_bds_read_data;
    logic [15:0] ring_glo_read_data;
    logic [63:0] state_read_data;
    logic [63:0] filter_read_data;
    logic [31:0] fifo_read_data;
    logic [63:0] range_read_data;
    logic [63:0] measure_read_data;

    sample_capture u_capture (
        .fe_clock              (fe_clock),
        .fe_reset_n            (fe_reset_n),
        .fe_samples            (fe_samples),
        .clock                 (core_clk),
        .reset_n               (core_reset_n),
        .test_mode             (test_mode),
        .ring_read_enable      (ring_read_enable),
        .ring_read_address     (ring_read_address),
        .ring_read_data        (ring_read_data),
        .written_words         (written_words),
        .block_flag_pulse      (block_flag_pulse),
        .ring_bist_enable      (bist_enable),
        .ring_bist_chip_enable (bist_chip_enable[2:0]),
        .ring_bist_write_enable(bist_write_enable),
        .ring_bist_read_enable (bist_read_enable),
        .ring_bist_address     (bist_address),
        .ring_bist_write_data  (bist_write_data[15:0]),
        .ring_gps_read_data    (ring_gps_read_data),
        .ring_bds_read_data    (ring_bds_read_data),
        .ring_glo_read_data    (ring_glo_read_data)
    );

    // BLOCK SEQUENCER AND STATE SWAP

    logic [LANES-1:0]  sample_valid;
    logic [11:0]       sample_bus [LANES];
    logic [LANES-1:0]  lane_load_enable;
    logic [2:0]        load_word;
    logic [63:0]       load_data;
    logic [2:0]        store_word;
    logic [63:0]       lane_store_data [LANES];
    logic [LANES-1:0]  lane_dump_valid;
    logic [119:0]      lane_dump_data [LANES];
    logic [LANES-1:0]  lane_dump_clear;
    logic [LANES-1:0]  lane_idle;

    logic         dump_push;
    logic [5:0]   dump_channel;
    logic [119:0] dump_data;
    logic         rate_write_request;
    logic [5:0]   rate_write_channel;
    logic [63:0]  rate_write_data;
    logic         rate_write_done;
    logic [63:0]  channel_active;
    logic [63:0]  channel_armed;

    logic         measure_write;
    logic [7:0]   measure_address;
    logic [63:0]  measure_data;
    logic         solve_start;
    logic [31:0]  tick_block;
    logic [31:0]  tick_rx_ms;
    logic [9:0]   tick_rx_rem;
    logic         tick_latch;

    logic [9:0]   tick_period;
    logic         channel_command_valid;
    logic [1:0]   channel_command_op;
    logic [5:0]   channel_command_channel;
    logic         host_state_request;
    logic         host_state_write;
    logic [8:0]   host_state_address;
    logic [63:0]  host_state_write_data;
    logic [63:0]  host_state_read_data;
    logic         host_state_done;
    logic [31:0]  block_number;
    logic [31:0]  next_tick_block;
    logic [63:0]  missed_set;
    logic         overrun_event;
    logic         sample_lost;
    logic [15:0]  block_cycles_last;
    logic         block_cycles_valid;

    block_sequencer #(
        .LANES(LANES)
    ) u_sequencer (
        .clock                  (core_clk),
        .reset_n                (core_reset_n),
        .test_mode              (test_mode),
        .scan_enable            (scan_en),
        .written_words          (written_words),
        .ring_read_enable       (ring_read_enable),
        .ring_read_address      (ring_read_address),
        .ring_read_data         (ring_read_data),
        .sample_valid           (sample_valid),
        .sample_bus             (sample_bus),
        .lane_load_enable       (lane_load_enable),
        .load_word              (load_word),
        .load_data              (load_data),
        .store_word             (store_word),
        .lane_store_data        (lane_store_data),
        .lane_dump_valid        (lane_dump_valid),
        .lane_dump_data         (lane_dump_data),
        .lane_dump_clear        (lane_dump_clear),
        .lane_idle              (lane_idle),
        .dump_push              (dump_push),
        .dump_channel           (dump_channel),
        .dump_data              (dump_data),
        .rate_write_request     (rate_write_request),
        .rate_write_channel     (rate_write_channel),
        .rate_write_data        (rate_write_data),
        .rate_write_done        (rate_write_done),
        .channel_active         (channel_active),
        .measure_write          (measure_write),
        .measure_address        (measure_address),
        .measure_data           (measure_data),
        .solve_start            (solve_start),
        .tick_block             (tick_block),
        .tick_rx_ms             (tick_rx_ms),
        .tick_rx_rem            (tick_rx_rem),
        .tick_latch             (tick_latch),
        .tick_period            (tick_period),
        .channel_command_valid  (channel_command_valid),
        .channel_command_op     (channel_command_op),
        .channel_command_channel(channel_command_channel),
        .host_state_request     (host_state_request),
        .host_state_write       (host_state_write),
        .host_state_address     (host_state_address),
        .host_state_write_data  (host_state_write_data),
        .host_state_read_data   (host_state_read_data),
        .host_state_done        (host_state_done),
        .block_number           (block_number),
        .next_tick_block        (next_tick_block),
        .channel_armed          (channel_armed),
        .missed_set             (missed_set),
        .overrun_event          (overrun_event),
        .sample_lost            (sample_lost),
        .block_cycles_last      (block_cycles_last),
        .block_cycles_valid     (block_cycles_valid),
        .state_bist_enable      (bist_enable),
        .state_bist_chip_enable (bist_chip_enable[3]),
        .state_bist_write_enable(bist_write_enable),
        .state_bist_read_enable (bist_read_enable),
        .state_bist_address     (bist_address),
        .state_bist_write_data  (bist_write_data),
        .state_read_data        (state_read_data)
    );

    // CORRELATOR LANES

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        correlator_lane #(
            .LANE(lane)
        ) u_lane (
            .clock       (core_clk),
            .reset_n     (core_reset_n),
            .test_mode   (test_mode),
            .scan_enable (scan_en),
            .sample_valid(sample_valid[lane]),
            .sample_bus  (sample_bus[lane]),
            .load_enable (lane_load_enable[lane]),
            .load_word   (load_word),
            .load_data   (load_data),
            .store_word  (store_word),
            .store_data  (lane_store_data[lane]),
            .dump_valid  (lane_dump_valid[lane]),
            .dump_data   (lane_dump_data[lane]),
            .dump_clear  (lane_dump_clear[lane]),
            .idle        (lane_idle[lane])
        );
    end

    // LOOP ENGINE

    logic        loop_enable;
    logic [4:0]  carrier_k1;
    logic [4:0]  carrier_k2;
    logic [4:0]  code_k1;
    logic [4:0]  code_k2;
    logic        host_filter_request;
    logic        host_filter_write;
    logic [5:0]  host_filter_address;
    logic [63:0] host_filter_write_data;
    logic [63:0] host_filter_read_data;
    logic        host_filter_done;
    logic        fifo_fetch;
    logic [31:0] fifo_holding;
    logic        fifo_pop;
    logic [9:0]  fifo_count;
    logic        fifo_overflow_event;

    loop_engine u_loop (
        .clock                 (core_clk),
        .reset_n               (core_reset_n),
        .test_mode             (test_mode),
        .scan_enable           (scan_en),
        .dump_push             (dump_push),
        .dump_channel          (dump_channel),
        .dump_data             (dump_data),
        .channel_active        (channel_active),
        .loop_enable           (loop_enable),
        .carrier_k1            (carrier_k1),
        .carrier_k2            (carrier_k2),
        .code_k1               (code_k1),
        .code_k2               (code_k2),
        .rate_write_request    (rate_write_request),
        .rate_write_channel    (rate_write_channel),
        .rate_write_data       (rate_write_data),
        .rate_write_done       (rate_write_done),
        .host_filter_request   (host_filter_request),
        .host_filter_write     (host_filter_write),
        .host_filter_address   (host_filter_address),
        .host_filter_write_data(host_filter_write_data),
        .host_filter_read_data (host_filter_read_data),
        .host_filter_done      (host_filter_done),
        .fifo_fetch            (fifo_fetch),
        .fifo_holding          (fifo_holding),
        .fifo_pop              (fifo_pop),
        .fifo_count            (fifo_count),
        .fifo_overflow_event   (fifo_overflow_event),
        .filter_bist_enable      (bist_enable),
        .filter_bist_chip_enable (bist_chip_enable[4]),
        .filter_bist_write_enable(bist_write_enable),
        .filter_bist_read_enable (bist_read_enable),
        .filter_bist_address     (bist_address[5:0]),
        .filter_bist_write_data  (bist_write_data),
        .filter_read_data        (filter_read_data),
        .fifo_bist_enable        (bist_enable),
        .fifo_bist_chip_enable   (bist_chip_enable[5]),
        .fifo_bist_write_enable  (bist_write_enable),
        .fifo_bist_read_enable   (bist_read_enable),
        .fifo_bist_address       (bist_address),
        .fifo_bist_write_data    (bist_write_data[31:0]),
        .fifo_read_data          (fifo_read_data)
    );

    // CLOCK SOLVER

    logic [31:0] threshold;
    logic [5:0]  bias_predicted_write;
    logic [7:0]  bias_predicted_byte;
    logic [47:0] bias_predicted;
    logic [1:0]  epoch_set;
    logic [1:0]  epoch_clear;
    logic [15:0] epoch0_tag;
    logic [15:0] epoch1_tag;
    logic [1:0]  epoch_ready;
    logic        host_range_request;
    logic        host_range_write;
    logic [7:0]  host_range_address;
    logic [63:0] host_range_write_data;
    logic [63:0] host_range_read_data;
    logic        host_range_done;
    logic        host_measure_request;
    logic [7:0]  host_measure_address;
    logic [63:0] host_measure_read_data;
    logic        host_measure_done;

    logic        solution_event;
    logic        solution_valid;
    logic        solution_no_epoch;
    logic [1:0]  solution_excluded_count;
    logic [5:0]  solution_used;
    logic [47:0] solution_bias;
    logic [31:0] solution_drift;
    logic [5:0]  solution_excluded [3];
    logic [59:0] solution_statistic;
    logic [31:0] solution_tick_block;
    logic [15:0] solution_cycles;

    clock_solver #(
        .LANES(LANES)
    ) u_solver (
        .clock                  (core_clk),
        .reset_n                (core_reset_n),
        .test_mode              (test_mode),
        .scan_enable            (scan_en),
        .measure_write          (measure_write),
        .measure_address        (measure_address),
        .measure_data           (measure_data),
        .solve_start            (solve_start),
        .tick_block             (tick_block),
        .tick_period            (tick_period),
        .threshold              (threshold),
        .bias_predicted_write   (bias_predicted_write),
        .bias_predicted_byte    (bias_predicted_byte),
        .bias_predicted         (bias_predicted),
        .epoch_set              (epoch_set),
        .epoch_clear            (epoch_clear),
        .epoch0_tag             (epoch0_tag),
        .epoch1_tag             (epoch1_tag),
        .epoch_ready            (epoch_ready),
        .host_range_request     (host_range_request),
        .host_range_write       (host_range_write),
        .host_range_address     (host_range_address),
        .host_range_write_data  (host_range_write_data),
        .host_range_read_data   (host_range_read_data),
        .host_range_done        (host_range_done),
        .host_measure_request   (host_measure_request),
        .host_measure_address   (host_measure_address),
        .host_measure_read_data (host_measure_read_data),
        .host_measure_done      (host_measure_done),
        .solution_event         (solution_event),
        .solution_valid         (solution_valid),
        .solution_no_epoch      (solution_no_epoch),
        .solution_excluded_count(solution_excluded_count),
        .solution_used          (solution_used),
        .solution_bias          (solution_bias),
        .solution_drift         (solution_drift),
        .solution_excluded      (solution_excluded),
        .solution_statistic     (solution_statistic),
        .solution_tick_block    (solution_tick_block),
        .solution_cycles        (solution_cycles),
        .range_bist_enable      (bist_enable),
        .range_bist_chip_enable (bist_chip_enable[6]),
        .range_bist_write_enable(bist_write_enable),
        .range_bist_read_enable (bist_read_enable),
        .range_bist_address     (bist_address[7:0]),
        .range_bist_write_data  (bist_write_data),
        .range_read_data        (range_read_data),
        .measure_bist_enable      (bist_enable),
        .measure_bist_chip_enable (bist_chip_enable[7]),
        .measure_bist_write_enable(bist_write_enable),
        .measure_bist_read_enable (bist_read_enable),
        .measure_bist_address     (bist_address[7:0]),
        .measure_bist_write_data  (bist_write_data),
        .measure_read_data        (measure_read_data)
    );

    // TIME PULSE

    logic        pps_pulse;
    logic [31:0] pulse_seconds;
    logic [31:0] pulse_step;
    logic        pulse_reset_n;

    // Region reset stage of the time pulse
    reset_stage u_reset_pulse (
        .clock      (core_clk),
        .reset_in_n (core_reset_n),
        .test_mode  (test_mode),
        .reset_n    (pulse_reset_n)
    );

    time_pulse u_pulse (
        .clock           (core_clk),
        .reset_n         (pulse_reset_n),
        .scan_enable     (scan_en),
        .block_flag_pulse(block_flag_pulse),
        .tick_latch      (tick_latch),
        .tick_rx_ms      (tick_rx_ms),
        .tick_rx_rem     (tick_rx_rem),
        .solution_event  (solution_event),
        .solution_valid  (solution_valid),
        .solution_bias   (solution_bias),
        .pps_out         (pps_pulse),
        .pulse_seconds   (pulse_seconds),
        .pulse_step      (pulse_step)
    );

    assign pps_out = pps_pulse;

    // HOST INTERFACE

    logic       request;
    logic [9:0] request_address;
    logic       request_write;
    logic [7:0] request_write_data;
    logic       acknowledge;
    logic [7:0] acknowledge_read_data;
    logic       pop_toggle;
    logic [6:0] interrupt_sources;
    logic [7:0] functional_read_data;
    logic       bist_start;
    logic       bist_busy;
    logic       bist_done;
    logic [7:0] bist_pass;

    apb_slave #(
        .LANES(LANES)
    ) u_apb (
        .clock                (apb_clock),
        .reset_n              (apb_presetn),
        .core_reset_for_apb_n (apb_core_reset_n),
        .psel                 (apb_psel),
        .penable              (apb_penable),
        .pwrite               (apb_pwrite),
        .paddr                (apb_paddr),
        .pwdata               (apb_pwdata),
        .prdata               (functional_read_data),
        .pready               (apb_pready),
        .pslverr              (apb_pslverr),
        .irq                  (irq),
        .core_in_reset        (~core_reset_n),
        .interrupt_sources    (interrupt_sources),
        .request              (request),
        .request_address      (request_address),
        .request_write        (request_write),
        .request_write_data   (request_write_data),
        .acknowledge          (acknowledge),
        .acknowledge_read_data(acknowledge_read_data),
        .pop_toggle           (pop_toggle)
    );

    core_registers #(
        .LANES(LANES)
    ) u_registers (
        .clock                  (core_clk),
        .reset_n                (core_reset_n),
        .test_mode              (test_mode),
        .scan_enable            (scan_en),
        .request                (request),
        .request_address        (request_address),
        .request_write          (request_write),
        .request_write_data     (request_write_data),
        .acknowledge            (acknowledge),
        .acknowledge_read_data  (acknowledge_read_data),
        .pop_toggle             (pop_toggle),
        .interrupt_sources      (interrupt_sources),
        .loop_enable            (loop_enable),
        .tick_period            (tick_period),
        .carrier_k1             (carrier_k1),
        .carrier_k2             (carrier_k2),
        .code_k1                (code_k1),
        .code_k2                (code_k2),
        .channel_command_valid  (channel_command_valid),
        .channel_command_op     (channel_command_op),
        .channel_command_channel(channel_command_channel),
        .channel_active         (channel_active),
        .channel_armed          (channel_armed),
        .missed_set             (missed_set),
        .block_number           (block_number),
        .next_tick_block        (next_tick_block),
        .overrun_event          (overrun_event),
        .sample_lost            (sample_lost),
        .block_cycles_last      (block_cycles_last),
        .block_cycles_valid     (block_cycles_valid),
        .host_state_request     (host_state_request),
        .host_state_write       (host_state_write),
        .host_state_address     (host_state_address),
        .host_state_write_data  (host_state_write_data),
        .host_state_read_data   (host_state_read_data),
        .host_state_done        (host_state_done),
        .host_filter_request    (host_filter_request),
        .host_filter_write      (host_filter_write),
        .host_filter_address    (host_filter_address),
        .host_filter_write_data (host_filter_write_data),
        .host_filter_read_data  (host_filter_read_data),
        .host_filter_done       (host_filter_done),
        .host_range_request     (host_range_request),
        .host_range_write       (host_range_write),
        .host_range_address     (host_range_address),
        .host_range_write_data  (host_range_write_data),
        .host_range_read_data   (host_range_read_data),
        .host_range_done        (host_range_done),
        .host_measure_request   (host_measure_request),
        .host_measure_address   (host_measure_address),
        .host_measure_read_data (host_measure_read_data),
        .host_measure_done      (host_measure_done),
        .fifo_fetch             (fifo_fetch),
        .fifo_holding           (fifo_holding),
        .fifo_pop               (fifo_pop),
        .fifo_count             (fifo_count),
        .fifo_overflow_event    (fifo_overflow_event),
        .threshold              (threshold),
        .bias_predicted_write   (bias_predicted_write),
        .bias_predicted_byte    (bias_predicted_byte),
        .bias_predicted         (bias_predicted),
        .epoch_set              (epoch_set),
        .epoch_clear            (epoch_clear),
        .epoch0_tag             (epoch0_tag),
        .epoch1_tag             (epoch1_tag),
        .epoch_ready            (epoch_ready),
        .solution_event         (solution_event),
        .solution_valid         (solution_valid),
        .solution_no_epoch      (solution_no_epoch),
        .solution_excluded_count(solution_excluded_count),
        .solution_used          (solution_used),
        .solution_bias          (solution_bias),
        .solution_drift         (solution_drift),
        .solution_excluded      (solution_excluded),
        .solution_statistic     (solution_statistic),
        .solution_tick_block    (solution_tick_block),
        .solution_cycles        (solution_cycles),
        .pulse_seconds          (pulse_seconds),
        .pulse_step             (pulse_step),
        .bist_start             (bist_start),
        .bist_busy              (bist_busy),
        .bist_done              (bist_done),
        .bist_pass              (bist_pass)
    );

    bist_controller u_bist (
        .clock            (core_clk),
        .reset_n          (core_reset_n),
        .test_mode        (test_mode),
        .scan_enable      (scan_en),
        .start            (bist_start),
        .busy             (bist_busy),
        .done             (bist_done),
        .pass             (bist_pass),
        .bist_enable      (bist_enable),
        .bist_chip_enable (bist_chip_enable),
        .bist_write_enable(bist_write_enable),
        .bist_read_enable (bist_read_enable),
        .bist_address     (bist_address),
        .bist_write_data  (bist_write_data),
        .ring_gps_read_data(ring_gps_read_data),
        .ring_bds_read_data(ring_bds_read_data),
        .ring_glo_read_data(ring_glo_read_data),
        .state_read_data  (state_read_data),
        .filter_read_data (filter_read_data),
        .fifo_read_data   (fifo_read_data),
        .range_read_data  (range_read_data),
        .measure_read_data(measure_read_data)
    );

    // SCAN OUTPUTS

    // The chain ends are tied low here; the scan insertion step connects them.
    logic [7:0] scan_out;

    assign scan_out = 8'h00;

    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_scan_out
        scan_mux u_scan_mux (
            .functional(functional_read_data[bit_index]),
            .scan      (scan_out[bit_index]),
            .select    (test_mode),
            .out       (apb_prdata[bit_index])
        );
    end

endmodule
