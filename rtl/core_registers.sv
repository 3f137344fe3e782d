// Core side of the host handshake with the register file behind it.
module core_registers #(
    parameter int LANES = 8
) (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        test_mode,
    input  logic        scan_enable,

    // HANDSHAKE
    input  logic        request,                // APB domain
    input  logic [9:0]  request_address,        // held while the request is up
    input  logic        request_write,
    input  logic [7:0]  request_write_data,
    output logic        acknowledge,
    output logic [7:0]  acknowledge_read_data,
    input  logic        pop_toggle,             // APB domain
    output logic [6:0]  interrupt_sources,

    // SEQUENCER AND LOOP ENGINE
    output logic        loop_enable,
    output logic [9:0]  tick_period,
    output logic [4:0]  carrier_k1,
    output logic [4:0]  carrier_k2,
    output logic [4:0]  code_k1,
    output logic [4:0]  code_k2,
    output logic        channel_command_valid,
    output logic [1:0]  channel_command_op,
    output logic [5:0]  channel_command_channel,
    input  logic [63:0] channel_active,
    input  logic [63:0] channel_armed,
    input  logic [63:0] missed_set,
    input  logic [31:0] block_number,
    input  logic [31:0] next_tick_block,
    input  logic        overrun_event,
    input  logic        sample_lost,
    input  logic [15:0] block_cycles_last,
    input  logic        block_cycles_valid,

    // HOST RAM PORTS
    output logic        host_state_request,
    output logic        host_state_write,
    output logic [8:0]  host_state_address,
    output logic [63:0] host_state_write_data,
    input  logic [63:0] host_state_read_data,
    input  logic        host_state_done,
    output logic        host_filter_request,
    output logic        host_filter_write,
    output logic [5:0]  host_filter_address,
    output logic [63:0] host_filter_write_data,
    input  logic [63:0] host_filter_read_data,
    input  logic        host_filter_done,
    output logic        host_range_request,
    output logic        host_range_write,
    output logic [7:0]  host_range_address,
    output logic [63:0] host_range_write_data,
    input  logic [63:0] host_range_read_data,
    input  logic        host_range_done,
    output logic        host_measure_request,
    output logic [7:0]  host_measure_address,
    input  logic [63:0] host_measure_read_data,
    input  logic        host_measure_done,

    // DUMP FIFO
    output logic        fifo_fetch,
    input  logic [31:0] fifo_holding,
    output logic        fifo_pop,
    input  logic [9:0]  fifo_count,
    input  logic        fifo_overflow_event,

    // SOLVER
    output logic [31:0] threshold,
    output logic [5:0]  bias_predicted_write,
    output logic [7:0]  bias_predicted_byte,
    input  logic [47:0] bias_predicted,
    output logic [1:0]  epoch_set,
    output logic [1:0]  epoch_clear,
    output logic [15:0] epoch0_tag,
    output logic [15:0] epoch1_tag,
    input  logic [1:0]  epoch_ready,
    input  logic        solution_event,
    input  logic        solution_valid,
    input  logic        solution_no_epoch,
    input  logic [1:0]  solution_excluded_count,
    input  logic [5:0]  solution_used,
    input  logic [47:0] solution_bias,
    input  logic [31:0] solution_drift,
    input  logic [5:0]  solution_excluded [3],  // 0x3F where none
    input  logic [59:0] solution_statistic,
    input  logic [31:0] solution_tick_block,
    input  logic [15:0] solution_cycles,

    // TIME PULSE
    input  logic [31:0] pulse_seconds,
    input  logic [31:0] pulse_step,

    // BIST
    output logic        bist_start,
    input  logic        bist_busy,
    input  logic        bist_done,
    input  logic [7:0]  bist_pass
);

    // REGION RESET
    logic region_reset_n;

    reset_stage u_reset_region (
        .clock      (clock),
        .reset_in_n (reset_n),
        .test_mode  (test_mode),
        .reset_n    (region_reset_n)
    );

    localparam int CHANNELS = 6 * LANES;

    // The loop engine has the head entry in its holding register within this many cycles
    // of a fetch; the transfer takes the first byte after them.
    localparam int FETCH_CYCLES = 8;

    // Register addresses
    localparam logic [7:0] CONTROL           = 8'h10;
    localparam logic [7:0] STATUS            = 8'h11;
    localparam logic [7:0] EVENTS            = 8'h12;
    localparam logic [7:0] TICK_PERIOD       = 8'h14;
    localparam logic [7:0] BLOCK_NUMBER      = 8'h18;
    localparam logic [7:0] NEXT_TICK_BLOCK   = 8'h1C;
    localparam logic [7:0] CARRIER_K1        = 8'h20;
    localparam logic [7:0] CARRIER_K2        = 8'h21;
    localparam logic [7:0] CODE_K1           = 8'h22;
    localparam logic [7:0] CODE_K2           = 8'h23;
    localparam logic [7:0] CHANNEL_COMMAND   = 8'h24;
    localparam logic [7:0] CHANNEL_ACTIVE    = 8'h28;
    localparam logic [7:0] CHANNEL_ARMED     = 8'h30;
    localparam logic [7:0] CHANNEL_MISSED    = 8'h38;
    localparam logic [7:0] RAM_ADDRESS       = 8'h40;
    localparam logic [7:0] RAM_COMMAND       = 8'h42;
    localparam logic [7:0] RAM_DATA          = 8'h48;
    localparam logic [7:0] EPOCH_CONTROL     = 8'h50;
    localparam logic [7:0] EPOCH0_TAG        = 8'h52;
    localparam logic [7:0] EPOCH1_TAG        = 8'h54;
    localparam logic [7:0] BIAS_PREDICTED    = 8'h58;
    localparam logic [7:0] THRESHOLD         = 8'h60;
    localparam logic [7:0] SOLUTION_STATUS   = 8'h80;
    localparam logic [7:0] FIFO_DATA         = 8'hA0;
    localparam logic [7:0] FIFO_COUNT        = 8'hA4;
    localparam logic [7:0] PULSE_SECONDS     = 8'hA8;
    localparam logic [7:0] PULSE_STEP        = 8'hAC;
    localparam logic [7:0] BIST_CONTROL      = 8'hB0;
    localparam logic [7:0] BIST_PASS         = 8'hB1;
    localparam logic [7:0] BLOCK_CYCLES_MAX  = 8'hB4;
    localparam logic [7:0] BLOCK_CYCLES_LAST = 8'hB6;

    // RAM_COMMAND codes
    localparam logic [1:0] RAM_STATE   = 2'd0;
    localparam logic [1:0] RAM_FILTER  = 2'd1;
    localparam logic [1:0] RAM_RANGE   = 2'd2;
    localparam logic [1:0] RAM_MEASURE = 2'd3;

    function automatic logic [7:0] byte_of(input logic [63:0] value, input logic [2:0] index);
        return value[8 * index +: 8];
    endfunction

    function automatic logic [7:0] excluded_byte(input logic [5:0] channel);
        return (channel == 6'h3F) ? 8'hFF : {2'b00, channel};
    endfunction

    // SYNCHRONISERS

    logic request_seen;
    logic pop_seen;

    sync_bit u_sync_request (
        .clock   (clock),
        .reset_n (region_reset_n),
        .data_in (request),
        .data_out(request_seen)
    );

    sync_bit u_sync_pop (
        .clock   (clock),
        .reset_n (region_reset_n),
        .data_in (pop_toggle),
        .data_out(pop_seen)
    );

    // HANDSHAKE STATE

    typedef enum logic [2:0] {
        IDLE,
        ACCESS,
        RAM_WAIT,
        FETCH_WAIT,
        ACKNOWLEDGED
    } handshake_state_t;

    handshake_state_t state;
    logic [7:0] address;           // byte address within 0x000 to 0x0FF
    logic       address_in_range;  // request address below 0x100
    logic       write;
    logic [7:0] write_data;
    logic       dropped;           // the request fell while the access waited
    logic [$clog2(FETCH_CYCLES)-1:0] fetch_count;
    logic [1:0] ram_select;
    logic       ram_write;
    logic       ram_done;
    logic [63:0] ram_read_data;

    // Address and data are stable from two cycles before the request is seen.
    always_ff @(posedge clock or negedge region_reset_n) begin
        if (!region_reset_n) begin
            address <= 8'h00;
            address_in_range <= 1'b0;
            write <= 1'b0;
            write_data <= 8'h00;
        end else if (state == IDLE && request_seen) begin
            address <= request_address[7:0];
            address_in_range <= request_address[9:8] == 2'd0;
            write <= request_write;
            write_data <= request_write_data;
        end
    end

    // DECODE

    logic start_ram;
    logic start_fetch;
    logic access_ready;
    logic commit;
    logic commit_write;
    logic commit_read;

    assign start_ram = address_in_range && write && address == RAM_COMMAND
                       && !(write_data[1:0] == RAM_MEASURE && write_data[2]);
    assign start_fetch = address_in_range && !write && address == FIFO_DATA;

    always_comb begin
        case (ram_select)
            RAM_STATE:  ram_done = host_state_done;
            RAM_FILTER: ram_done = host_filter_done;
            RAM_RANGE:  ram_done = host_range_done;
            default:    ram_done = host_measure_done;
        endcase
    end

    always_comb begin
        case (ram_select)
            RAM_STATE:  ram_read_data = host_state_read_data;
            RAM_FILTER: ram_read_data = host_filter_read_data;
            RAM_RANGE:  ram_read_data = host_range_read_data;
            default:    ram_read_data = host_measure_read_data;
        endcase
    end

    // A write commits only if the request is still up in the cycle the acknowledge rises.
    always_comb begin
        case (state)
            ACCESS:     access_ready = !start_ram && !start_fetch;
            RAM_WAIT:   access_ready = ram_done && !dropped;
            FETCH_WAIT: access_ready = fetch_count == 0 && !dropped;
            default:    access_ready = 1'b0;
        endcase
    end

    assign commit = access_ready && request_seen;
    assign commit_write = commit && write && address_in_range;
    assign commit_read = commit && !write && address_in_range;

    // HANDSHAKE

    always_ff @(posedge clock or negedge region_reset_n) begin
        if (!region_reset_n) begin
            state <= IDLE;
            acknowledge <= 1'b0;
            dropped <= 1'b0;
            fetch_count <= '0;
            fifo_fetch <= 1'b0;
        end else begin
            fifo_fetch <= 1'b0;

            case (state)
                IDLE: begin
                    dropped <= 1'b0;
                    if (request_seen) begin
                        state <= ACCESS;
                    end
                end

                ACCESS: begin
                    if (!request_seen) begin
                        state <= IDLE;
                    end else if (start_ram) begin
                        state <= RAM_WAIT;
                    end else if (start_fetch) begin
                        fifo_fetch <= 1'b1;
                        fetch_count <= $clog2(FETCH_CYCLES)'(FETCH_CYCLES - 1);
                        state <= FETCH_WAIT;
                    end else begin
                        acknowledge <= 1'b1;
                        state <= ACKNOWLEDGED;
                    end
                end

                // A RAM access that has begun runs to its end, even if the request falls.
                RAM_WAIT: begin
                    if (!request_seen) begin
                        dropped <= 1'b1;
                    end
                    if (ram_done) begin
                        acknowledge <= commit;
                        if (commit) begin
                            state <= ACKNOWLEDGED;
                        end else begin
                            state <= IDLE;
                        end
                    end
                end

                FETCH_WAIT: begin
                    if (!request_seen) begin
                        dropped <= 1'b1;
                    end
                    if (fetch_count != 0) begin
                        fetch_count <= fetch_count - 1'b1;
                    end else begin
                        acknowledge <= commit;
                        if (commit) begin
                            state <= ACKNOWLEDGED;
                        end else begin
                            state <= IDLE;
                        end
                    end
                end

                ACKNOWLEDGED: begin
                    if (!request_seen) begin
                        acknowledge <= 1'b0;
                        state <= IDLE;
                    end
                end

                default: begin
                    acknowledge <= 1'b0;
                    state <= IDLE;
                end
            endcase
        end
    end

    // HOST RAM PORTS

    logic [9:0]  ram_address;
    logic [63:0] ram_data;
    logic        ram_request;

    always_ff @(posedge clock or negedge region_reset_n) begin
        if (!region_reset_n) begin
            ram_request <= 1'b0;
            ram_select <= RAM_STATE;
            ram_write <= 1'b0;
        end else if (state == ACCESS && request_seen && start_ram) begin
            ram_request <= 1'b1;
            ram_select <= write_data[1:0];
            ram_write <= write_data[2];
        end else if (ram_done) begin
            ram_request <= 1'b0;
        end
    end

    assign host_state_request = ram_request && ram_select == RAM_STATE;
    assign host_filter_request = ram_request && ram_select == RAM_FILTER;
    assign host_range_request = ram_request && ram_select == RAM_RANGE;
    assign host_measure_request = ram_request && ram_select == RAM_MEASURE;

    assign host_state_write = ram_write;
    assign host_filter_write = ram_write;
    assign host_range_write = ram_write;

    // Addresses wrap at the depth of each RAM.
    assign host_state_address = ram_address[8:0];
    assign host_filter_address = ram_address[5:0];
    assign host_range_address = ram_address[7:0];
    assign host_measure_address = ram_address[7:0];

    assign host_state_write_data = ram_data;
    assign host_filter_write_data = ram_data;
    assign host_range_write_data = ram_data;

    always_ff @(posedge clock or negedge region_reset_n) begin
        if (!region_reset_n) begin
            ram_address <= 10'd0;
        end else if (commit_write && address == RAM_ADDRESS) begin
            ram_address[7:0] <= write_data;
        end else if (commit_write && address == RAM_ADDRESS + 8'd1) begin
            ram_address[9:8] <= write_data[1:0];
        end
    end

    always_ff @(posedge clock or negedge region_reset_n) begin
        if (!region_reset_n) begin
            ram_data <= 64'd0;
        end else if (state == RAM_WAIT && commit && !ram_write) begin
            ram_data <= ram_read_data;
        end else if (commit_write && address[7:3] == RAM_DATA[7:3]) begin
            // Constant byte selects: a variable part-select is written out by Yosys with a
            // negative offset, which Verilator's mutant and gate runs read as offset 0.
            for (int index = 0; index < 8; index++) begin
                if (address[2:0] == 3'(index)) begin
                    ram_data[8 * index +: 8] <= write_data;
                end
            end
        end
    end

    // CONTROL REGISTERS

    always_ff @(posedge clock or negedge region_reset_n) begin
        if (!region_reset_n) begin
            loop_enable <= 1'b0;
            tick_period <= 10'd0;
            carrier_k1 <= 5'd0;
            carrier_k2 <= 5'd0;
            code_k1 <= 5'd0;
            code_k2 <= 5'd0;
            threshold <= 32'd0;
            epoch0_tag <= 16'd0;
            epoch1_tag <= 16'd0;
        end else if (commit_write) begin
            case (address)
                CONTROL:              loop_enable <= write_data[0];
                TICK_PERIOD:          tick_period[7:0] <= write_data;
                TICK_PERIOD + 8'd1:   tick_period[9:8] <= write_data[1:0];
                CARRIER_K1:           carrier_k1 <= write_data[4:0];
                CARRIER_K2:           carrier_k2 <= write_data[4:0];
                CODE_K1:              code_k1 <= write_data[4:0];
                CODE_K2:              code_k2 <= write_data[4:0];
                THRESHOLD:            threshold[7:0] <= write_data;
                THRESHOLD + 8'd1:     threshold[15:8] <= write_data;
                THRESHOLD + 8'd2:     threshold[23:16] <= write_data;
                THRESHOLD + 8'd3:     threshold[31:24] <= write_data;
                EPOCH0_TAG:           epoch0_tag[7:0] <= write_data;
                EPOCH0_TAG + 8'd1:    epoch0_tag[15:8] <= write_data;
                EPOCH1_TAG:           epoch1_tag[7:0] <= write_data;
                EPOCH1_TAG + 8'd1:    epoch1_tag[15:8] <= write_data;
                default: ;
            endcase
        end
    end

    // COMMAND PULSES

    logic bias_predicted_address;
    logic [2:0] bias_predicted_index;

    assign bias_predicted_index = address[2:0];
    assign bias_predicted_address = address[7:3] == BIAS_PREDICTED[7:3] && bias_predicted_index < 3'd6;

    always_ff @(posedge clock or negedge region_reset_n) begin
        if (!region_reset_n) begin
            channel_command_valid <= 1'b0;
            channel_command_op <= 2'd0;
            channel_command_channel <= 6'd0;
            epoch_set <= 2'd0;
            epoch_clear <= 2'd0;
            bias_predicted_write <= 6'd0;
            bias_predicted_byte <= 8'h00;
            bist_start <= 1'b0;
        end else begin
            channel_command_valid <= commit_write && address == CHANNEL_COMMAND
                                     && (write_data[7:6] == 2'd1 || write_data[7:6] == 2'd2)
                                     && 32'(write_data[5:0]) < CHANNELS;
            epoch_set <= (commit_write && address == EPOCH_CONTROL) ? write_data[1:0] : 2'd0;
            epoch_clear <= (commit_write && address == EPOCH_CONTROL) ? write_data[5:4] : 2'd0;
            bias_predicted_write <= (commit_write && bias_predicted_address)
                                    ? 6'(1 << bias_predicted_index) : 6'd0;
            bist_start <= commit_write && address == BIST_CONTROL && write_data[0];
            if (commit_write) begin
                channel_command_op <= write_data[7:6];
                channel_command_channel <= write_data[5:0];
                bias_predicted_byte <= write_data;
            end
        end
    end

    // EVENTS AND INTERRUPT SOURCES

    logic [6:0] events;            // bit 1 unused, the FIFO level stands there
    logic [6:0] events_set;
    logic [6:0] events_clear;
    logic       sample_lost_previous;
    logic       bist_done_previous;
    logic       fifo_not_empty;

    assign events_set = {bist_done & ~bist_done_previous, |missed_set, sample_lost & ~sample_lost_previous,
                         overrun_event, fifo_overflow_event, 1'b0, solution_event};
    assign events_clear = (commit_write && address == EVENTS) ? (write_data[6:0] & 7'b1111101) : 7'd0;

    // A source that fires in the cycle of its clearing write stays set.
    always_ff @(posedge clock or negedge region_reset_n) begin
        if (!region_reset_n) begin
            events <= 7'd0;
            sample_lost_previous <= 1'b0;
            bist_done_previous <= 1'b0;
            fifo_not_empty <= 1'b0;
        end else begin
            events <= (events & ~events_clear) | events_set;
            sample_lost_previous <= sample_lost;
            bist_done_previous <= bist_done;
            fifo_not_empty <= fifo_count != 10'd0;
        end
    end

    assign interrupt_sources = {events[6:2], fifo_not_empty, events[0]};

    logic [CHANNELS-1:0] channel_missed;
    logic [CHANNELS-1:0] missed_clear;

    assign missed_clear = (commit_write && address[7:3] == CHANNEL_MISSED[7:3])
                          ? CHANNELS'(64'(write_data) << (8 * address[2:0])) : '0;

    always_ff @(posedge clock or negedge region_reset_n) begin
        if (!region_reset_n) begin
            channel_missed <= '0;
        end else begin
            channel_missed <= (channel_missed & ~missed_clear) | missed_set[CHANNELS-1:0];
        end
    end

    // FIFO POP

    logic pop_previous;

    always_ff @(posedge clock or negedge region_reset_n) begin
        if (!region_reset_n) begin
            pop_previous <= 1'b0;
            fifo_pop <= 1'b0;
        end else begin
            pop_previous <= pop_seen;
            fifo_pop <= pop_seen ^ pop_previous;
        end
    end

    // BLOCK CYCLES

    logic [15:0] block_cycles_max;
    logic        block_cycles_max_clear;

    // A write to either byte clears the whole register.
    assign block_cycles_max_clear = commit_write && address[7:1] == BLOCK_CYCLES_MAX[7:1];

    always_ff @(posedge clock or negedge region_reset_n) begin
        if (!region_reset_n) begin
            block_cycles_max <= 16'd0;
        end else if (block_cycles_valid && (block_cycles_max_clear || block_cycles_last > block_cycles_max)) begin
            block_cycles_max <= block_cycles_last;
        end else if (block_cycles_max_clear) begin
            block_cycles_max <= 16'd0;
        end
    end

    // SNAPSHOTS

    // Reading the first byte of a multi-byte value returns it live and holds the other
    // bytes, so that the following reads belong to the same value. Each bank loads only
    // on its own read, so it sits behind a clock gate.
    logic [31:8] block_number_snapshot;
    logic [31:8] next_tick_block_snapshot;
    logic [31:8] pulse_seconds_snapshot;
    logic [5:0]  solution_used_snapshot;
    logic [47:0] solution_bias_snapshot;
    logic [31:0] solution_drift_snapshot;
    logic [5:0]  solution_excluded_snapshot [3];
    logic [59:0] solution_statistic_snapshot;
    logic [31:0] solution_tick_block_snapshot;
    logic [15:0] solution_cycles_snapshot;

    logic block_number_clock;
    logic next_tick_block_clock;
    logic pulse_seconds_clock;
    logic solution_clock;

    clock_gate u_gate_block_number (
        .clock      (clock),
        .enable     (commit_read && address == BLOCK_NUMBER),
        .test_enable(scan_enable),
        .gated_clock(block_number_clock)
    );

    clock_gate u_gate_next_tick_block (
        .clock      (clock),
        .enable     (commit_read && address == NEXT_TICK_BLOCK),
        .test_enable(scan_enable),
        .gated_clock(next_tick_block_clock)
    );

    clock_gate u_gate_pulse_seconds (
        .clock      (clock),
        .enable     (commit_read && address == PULSE_SECONDS),
        .test_enable(scan_enable),
        .gated_clock(pulse_seconds_clock)
    );

    clock_gate u_gate_solution (
        .clock      (clock),
        .enable     (commit_read && address == SOLUTION_STATUS),
        .test_enable(scan_enable),
        .gated_clock(solution_clock)
    );

    always_ff @(posedge block_number_clock or negedge region_reset_n) begin
        if (!region_reset_n) begin
            block_number_snapshot <= '0;
        end else begin
            block_number_snapshot <= block_number[31:8];
        end
    end

    always_ff @(posedge next_tick_block_clock or negedge region_reset_n) begin
        if (!region_reset_n) begin
            next_tick_block_snapshot <= '0;
        end else begin
            next_tick_block_snapshot <= next_tick_block[31:8];
        end
    end

    always_ff @(posedge pulse_seconds_clock or negedge region_reset_n) begin
        if (!region_reset_n) begin
            pulse_seconds_snapshot <= '0;
        end else begin
            pulse_seconds_snapshot <= pulse_seconds[31:8];
        end
    end

    always_ff @(posedge solution_clock or negedge region_reset_n) begin
        if (!region_reset_n) begin
            solution_used_snapshot <= 6'd0;
            solution_bias_snapshot <= 48'd0;
            solution_drift_snapshot <= 32'd0;
            solution_excluded_snapshot[0] <= 6'h3F;
            solution_excluded_snapshot[1] <= 6'h3F;
            solution_excluded_snapshot[2] <= 6'h3F;
            solution_statistic_snapshot <= 60'd0;
            solution_tick_block_snapshot <= 32'd0;
            solution_cycles_snapshot <= 16'd0;
        end else begin
            solution_used_snapshot <= solution_used;
            solution_bias_snapshot <= solution_bias;
            solution_drift_snapshot <= solution_drift;
            solution_excluded_snapshot[0] <= solution_excluded[0];
            solution_excluded_snapshot[1] <= solution_excluded[1];
            solution_excluded_snapshot[2] <= solution_excluded[2];
            solution_statistic_snapshot <= solution_statistic;
            solution_tick_block_snapshot <= solution_tick_block;
            solution_cycles_snapshot <= solution_cycles;
        end
    end

    // READ DATA

    logic [7:0] read_value;
    logic [2:0] byte_index;

    assign byte_index = address[2:0];

    always_comb begin
        read_value = 8'h00;
        case (address)
            CONTROL:               read_value = {7'd0, loop_enable};
            STATUS:                read_value = {2'd0, solution_valid, bist_done, bist_busy, events[2], events[3],
                                                 sample_lost};
            EVENTS:                read_value = {1'b0, events[6:2], fifo_not_empty, events[0]};
            TICK_PERIOD:           read_value = tick_period[7:0];
            TICK_PERIOD + 8'd1:    read_value = {6'd0, tick_period[9:8]};
            BLOCK_NUMBER:          read_value = block_number[7:0];
            BLOCK_NUMBER + 8'd1:   read_value = block_number_snapshot[15:8];
            BLOCK_NUMBER + 8'd2:   read_value = block_number_snapshot[23:16];
            BLOCK_NUMBER + 8'd3:   read_value = block_number_snapshot[31:24];
            NEXT_TICK_BLOCK:       read_value = next_tick_block[7:0];
            NEXT_TICK_BLOCK + 8'd1: read_value = next_tick_block_snapshot[15:8];
            NEXT_TICK_BLOCK + 8'd2: read_value = next_tick_block_snapshot[23:16];
            NEXT_TICK_BLOCK + 8'd3: read_value = next_tick_block_snapshot[31:24];
            CARRIER_K1:            read_value = {3'd0, carrier_k1};
            CARRIER_K2:            read_value = {3'd0, carrier_k2};
            CODE_K1:               read_value = {3'd0, code_k1};
            CODE_K2:               read_value = {3'd0, code_k2};
            RAM_ADDRESS:           read_value = ram_address[7:0];
            RAM_ADDRESS + 8'd1:    read_value = {6'd0, ram_address[9:8]};
            EPOCH_CONTROL:         read_value = {6'd0, epoch_ready};
            EPOCH0_TAG:            read_value = epoch0_tag[7:0];
            EPOCH0_TAG + 8'd1:     read_value = epoch0_tag[15:8];
            EPOCH1_TAG:            read_value = epoch1_tag[7:0];
            EPOCH1_TAG + 8'd1:     read_value = epoch1_tag[15:8];
            THRESHOLD:             read_value = threshold[7:0];
            THRESHOLD + 8'd1:      read_value = threshold[15:8];
            THRESHOLD + 8'd2:      read_value = threshold[23:16];
            THRESHOLD + 8'd3:      read_value = threshold[31:24];
            SOLUTION_STATUS:       read_value = {4'd0, solution_excluded_count, solution_no_epoch, solution_valid};
            8'h81:                 read_value = {2'd0, solution_used_snapshot};
            8'h82, 8'h83, 8'h84,
            8'h85, 8'h86, 8'h87:   read_value = byte_of(64'(solution_bias_snapshot), address[2:0] - 3'd2);
            8'h88, 8'h89, 8'h8A,
            8'h8B:                 read_value = byte_of(64'(solution_drift_snapshot), byte_index);
            8'h8C:                 read_value = excluded_byte(solution_excluded_snapshot[0]);
            8'h8D:                 read_value = excluded_byte(solution_excluded_snapshot[1]);
            8'h8E:                 read_value = excluded_byte(solution_excluded_snapshot[2]);
            8'h98, 8'h99, 8'h9A,
            8'h9B:                 read_value = byte_of(64'(solution_tick_block_snapshot), byte_index);
            8'h9C:                 read_value = solution_cycles_snapshot[7:0];
            8'h9D:                 read_value = solution_cycles_snapshot[15:8];
            FIFO_DATA,
            FIFO_DATA + 8'd1,
            FIFO_DATA + 8'd2,
            FIFO_DATA + 8'd3:      read_value = byte_of(64'(fifo_holding), byte_index);
            FIFO_COUNT:            read_value = fifo_count[7:0];
            FIFO_COUNT + 8'd1:     read_value = {6'd0, fifo_count[9:8]};
            PULSE_SECONDS:         read_value = pulse_seconds[7:0];
            PULSE_SECONDS + 8'd1:  read_value = pulse_seconds_snapshot[15:8];
            PULSE_SECONDS + 8'd2:  read_value = pulse_seconds_snapshot[23:16];
            PULSE_SECONDS + 8'd3:  read_value = pulse_seconds_snapshot[31:24];
            PULSE_STEP:            read_value = pulse_step[7:0];
            PULSE_STEP + 8'd1:     read_value = pulse_step[15:8];
            PULSE_STEP + 8'd2:     read_value = pulse_step[23:16];
            PULSE_STEP + 8'd3:     read_value = pulse_step[31:24];
            BIST_CONTROL:          read_value = {6'd0, bist_done, bist_busy};
            BIST_PASS:             read_value = bist_pass;
            BLOCK_CYCLES_MAX:      read_value = block_cycles_max[7:0];
            BLOCK_CYCLES_MAX + 8'd1: read_value = block_cycles_max[15:8];
            BLOCK_CYCLES_LAST:     read_value = block_cycles_last[7:0];
            BLOCK_CYCLES_LAST + 8'd1: read_value = block_cycles_last[15:8];
            default: begin
                case (address[7:3])
                    CHANNEL_ACTIVE[7:3]:  read_value = byte_of(channel_active, byte_index);
                    CHANNEL_ARMED[7:3]:   read_value = byte_of(channel_armed, byte_index);
                    CHANNEL_MISSED[7:3]:  read_value = byte_of(64'(channel_missed), byte_index);
                    RAM_DATA[7:3]:        read_value = byte_of(ram_data, byte_index);
                    BIAS_PREDICTED[7:3]:  read_value = byte_of(64'(bias_predicted), byte_index);
                    5'b10010:             read_value = byte_of({4'd0, solution_statistic_snapshot}, byte_index);
                    default:              read_value = 8'h00;
                endcase
            end
        endcase
    end

    // The read data changes only when a read commits, and stays until the next one,
    // so it is stable for as long as the APB side can sample it.
    always_ff @(posedge clock or negedge region_reset_n) begin
        if (!region_reset_n) begin
            acknowledge_read_data <= 8'h00;
        end else if (commit) begin
            acknowledge_read_data <= commit_read ? read_value : 8'h00;
        end
    end

endmodule
