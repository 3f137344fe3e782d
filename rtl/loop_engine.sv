// Loop engine that closes the carrier and code loops from queued dumps and fills the dump FIFO.
module loop_engine (
    input  logic         clock,
    input  logic         reset_n,
    input  logic         test_mode,
    input  logic         scan_enable,

    // DUMPS
    input  logic         dump_push,
    input  logic [5:0]   dump_channel,
    input  logic [119:0] dump_data,

    // CONTROL
    input  logic [63:0]  channel_active,
    input  logic         loop_enable,
    input  logic [4:0]   carrier_k1,
    input  logic [4:0]   carrier_k2,
    input  logic [4:0]   code_k1,
    input  logic [4:0]   code_k2,

    // RATE WORD WRITES
    output logic         rate_write_request,
    output logic [5:0]   rate_write_channel,
    output logic [63:0]  rate_write_data,
    input  logic         rate_write_done,

    // HOST FILTER PORT
    input  logic         host_filter_request,
    input  logic         host_filter_write,
    input  logic [5:0]   host_filter_address,
    input  logic [63:0]  host_filter_write_data,
    output logic [63:0]  host_filter_read_data,
    output logic         host_filter_done,

    // DUMP FIFO
    input  logic         fifo_fetch,
    output logic [31:0]  fifo_holding,
    input  logic         fifo_pop,
    output logic [9:0]   fifo_count,
    output logic         fifo_overflow_event,

    // FILTER RAM BIST
    input  logic         filter_bist_enable,
    input  logic         filter_bist_chip_enable,
    input  logic         filter_bist_write_enable,
    input  logic         filter_bist_read_enable,
    input  logic [5:0]   filter_bist_address,
    input  logic [63:0]  filter_bist_write_data,
    output logic [63:0]  filter_read_data,

    // FIFO RAM BIST
    input  logic         fifo_bist_enable,
    input  logic         fifo_bist_chip_enable,
    input  logic         fifo_bist_write_enable,
    input  logic         fifo_bist_read_enable,
    input  logic [8:0]   fifo_bist_address,
    input  logic [31:0]  fifo_bist_write_data,
    output logic [31:0]  fifo_read_data
);

    // REGION RESET
    logic region_reset_n;

    reset_stage u_reset_region (
        .clock      (clock),
        .reset_in_n (reset_n),
        .test_mode  (test_mode),
        .reset_n    (region_reset_n)
    );

    // DUMP QUEUE
    logic        head_valid;
    logic [5:0]  head_channel;
    logic [12:0] head_in_phase;
    logic [19:0] head_quadrature;
    logic [21:0] head_code_error;
    logic        queue_pop;

    dump_queue u_queue (
        .clock           (clock),
        .reset_n         (region_reset_n),
        .scan_enable     (scan_enable),
        .dump_push       (dump_push),
        .dump_channel    (dump_channel),
        .dump_data       (dump_data),
        .head_valid      (head_valid),
        .head_channel    (head_channel),
        .head_in_phase   (head_in_phase),
        .head_quadrature (head_quadrature),
        .head_code_error (head_code_error),
        .pop             (queue_pop)
    );

    // SEQUENCE
    // A dump starts once the previous rate write is done and its FIFO push taken, so the rate
    // register and the current word are free when it reaches UPDATE.
    typedef enum logic [1:0] {
        IDLE,
        READ,
        WAIT,
        UPDATE
    } step_t;

    step_t state;
    logic  select;
    logic  dump_active;
    logic  push_pending;
    logic  push_taken;

    assign select = state == IDLE && head_valid && !push_pending && (!rate_write_request || rate_write_done);
    assign queue_pop = state == READ;

    always_ff @(posedge clock or negedge region_reset_n) begin
        if (!region_reset_n) begin
            state <= IDLE;
            dump_active <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (select) begin
                        state <= READ;
                    end
                end
                READ: begin
                    if (dump_active) begin
                        state <= WAIT;
                    end else begin
                        state <= IDLE;
                    end
                end
                WAIT: begin
                    state <= UPDATE;
                end
                default: begin
                    state <= IDLE;
                end
            endcase

            // Dumps of channels disabled since their round are discarded here.
            if (select) begin
                dump_active <= channel_active[head_channel];
            end
        end
    end

    // DISCRIMINATORS AND FILTERS
    logic        step_clock;
    logic        sum_clock;
    logic [31:0] current_word;
    logic [20:0] carrier_error;
    logic [63:0] filter_word;
    logic [31:0] carrier_integrator;
    logic [31:0] carrier_rate;
    logic [31:0] code_integrator;
    logic [31:0] code_rate;

    clock_gate u_gate_step (
        .clock       (clock),
        .enable      (select || state == READ),
        .test_enable (scan_enable),
        .gated_clock (step_clock)
    );

    clock_gate u_gate_sum (
        .clock       (clock),
        .enable      (state == READ || state == WAIT),
        .test_enable (scan_enable),
        .gated_clock (sum_clock)
    );

    always_ff @(posedge step_clock) begin
        current_word <= {head_channel, head_in_phase, head_quadrature[19:7]};
    end

    assign carrier_error = head_in_phase[12] ? -{head_quadrature[19], head_quadrature}
                                             : {head_quadrature[19], head_quadrature};

    loop_filter u_carrier_filter (
        .step_clock      (step_clock),
        .sum_clock       (sum_clock),
        .combine         (state == WAIT),
        .error           ({carrier_error[20], carrier_error}),
        .shift           (state == READ ? carrier_k2 : carrier_k1),
        .integrator      (filter_word[63:32]),
        .integrator_next (carrier_integrator),
        .rate            (carrier_rate)
    );

    loop_filter u_code_filter (
        .step_clock      (step_clock),
        .sum_clock       (sum_clock),
        .combine         (state == WAIT),
        .error           (head_code_error),
        .shift           (state == READ ? code_k2 : code_k1),
        .integrator      (filter_word[31:0]),
        .integrator_next (code_integrator),
        .rate            (code_rate)
    );

    // RATE WORD WRITE
    logic rate_clock;
    logic rate_load;

    assign rate_load = state == UPDATE && loop_enable;

    clock_gate u_gate_rate (
        .clock       (clock),
        .enable      (rate_load),
        .test_enable (scan_enable),
        .gated_clock (rate_clock)
    );

    always_ff @(posedge rate_clock or negedge region_reset_n) begin
        if (!region_reset_n) begin
            rate_write_channel <= '0;
        end else begin
            rate_write_channel <= current_word[31:26];
        end
    end

    always_ff @(posedge rate_clock) begin
        rate_write_data <= {carrier_rate, code_rate};
    end

    always_ff @(posedge clock or negedge region_reset_n) begin
        if (!region_reset_n) begin
            rate_write_request <= 1'b0;
        end else if (rate_load) begin
            rate_write_request <= 1'b1;
        end else if (rate_write_done) begin
            rate_write_request <= 1'b0;
        end
    end

    // FILTER RAM ARBITRATION
    // The engine owns the port in READ and UPDATE, which are never adjacent, so a host access
    // waits at most one cycle.
    logic        engine_read;
    logic        engine_write;
    logic        engine_access;
    logic        host_served;
    logic        host_start;
    logic        host_issued;
    logic        filter_enable;
    logic        filter_write_enable;
    logic        filter_read_enable;
    logic [5:0]  filter_address;
    logic [63:0] filter_write_data;

    assign engine_read = state == READ && dump_active;
    assign engine_write = rate_load;
    assign engine_access = engine_read || engine_write;
    assign host_start = host_filter_request && !host_served && !engine_access;

    assign filter_enable = engine_access || host_start;
    assign filter_write_enable = engine_write || (host_start && host_filter_write);
    assign filter_read_enable = engine_read || (host_start && !host_filter_write);
    assign filter_address = engine_access ? current_word[31:26] : host_filter_address;
    assign filter_write_data = engine_write ? {carrier_integrator, code_integrator} : host_filter_write_data;

    always_ff @(posedge clock or negedge region_reset_n) begin
        if (!region_reset_n) begin
            host_served <= 1'b0;
            host_issued <= 1'b0;
            host_filter_done <= 1'b0;
        end else begin
            if (host_start) begin
                host_served <= 1'b1;
            end else if (!host_filter_request) begin
                host_served <= 1'b0;
            end

            host_issued <= host_start;
            host_filter_done <= host_issued;
        end
    end

    assign host_filter_read_data = filter_word;
    assign filter_read_data = filter_word;

    // FILTER RAM
    // The clock runs in the access cycle and the next, so the wrapper registers the read data.
    logic filter_clock;
    logic filter_access_previous;
    logic filter_bist_previous;

    always_ff @(posedge clock or negedge region_reset_n) begin
        if (!region_reset_n) begin
            filter_access_previous <= 1'b0;
            filter_bist_previous <= 1'b0;
        end else begin
            filter_access_previous <= filter_enable;
            filter_bist_previous <= filter_bist_enable;
        end
    end

    clock_gate u_gate_filter_ram (
        .clock       (clock),
        .enable      (filter_enable || filter_access_previous || filter_bist_enable || filter_bist_previous),
        .test_enable (scan_enable),
        .gated_clock (filter_clock)
    );

    sram_filter u_filter_ram (
        .clock             (filter_clock),
        .enable            (filter_enable),
        .write_enable      (filter_write_enable),
        .read_enable       (filter_read_enable),
        .address           (filter_address),
        .write_data        (filter_write_data),
        .read_data         (filter_word),
        .bist_enable       (filter_bist_enable),
        .bist_clock        (filter_clock),
        .bist_chip_enable  (filter_bist_chip_enable),
        .bist_write_enable (filter_bist_write_enable),
        .bist_read_enable  (filter_bist_read_enable),
        .bist_address      (filter_bist_address),
        .bist_write_data   (filter_bist_write_data)
    );

    // DUMP FIFO
    logic        push_valid;
    logic        fifo_enable;
    logic        fifo_write_enable;
    logic        fifo_read_enable;
    logic [8:0]  fifo_address;
    logic [31:0] fifo_write_data;
    logic [31:0] fifo_word;

    assign push_valid = state == UPDATE || push_pending;

    always_ff @(posedge clock or negedge region_reset_n) begin
        if (!region_reset_n) begin
            push_pending <= 1'b0;
        end else begin
            push_pending <= push_valid && !push_taken;
        end
    end

    dump_fifo u_fifo (
        .clock            (clock),
        .reset_n          (region_reset_n),
        .scan_enable      (scan_enable),
        .push_valid       (push_valid),
        .push_data        (current_word),
        .push_taken       (push_taken),
        .fetch            (fifo_fetch),
        .pop              (fifo_pop),
        .holding          (fifo_holding),
        .count            (fifo_count),
        .overflow_event   (fifo_overflow_event),
        .ram_enable       (fifo_enable),
        .ram_write_enable (fifo_write_enable),
        .ram_read_enable  (fifo_read_enable),
        .ram_address      (fifo_address),
        .ram_write_data   (fifo_write_data),
        .ram_read_data    (fifo_word)
    );

    assign fifo_read_data = fifo_word;

    // FIFO RAM
    logic fifo_clock;
    logic fifo_access_previous;
    logic fifo_bist_previous;

    always_ff @(posedge clock or negedge region_reset_n) begin
        if (!region_reset_n) begin
            fifo_access_previous <= 1'b0;
            fifo_bist_previous <= 1'b0;
        end else begin
            fifo_access_previous <= fifo_enable;
            fifo_bist_previous <= fifo_bist_enable;
        end
    end

    clock_gate u_gate_fifo_ram (
        .clock       (clock),
        .enable      (fifo_enable || fifo_access_previous || fifo_bist_enable || fifo_bist_previous),
        .test_enable (scan_enable),
        .gated_clock (fifo_clock)
    );

    sram_fifo u_fifo_ram (
        .clock             (fifo_clock),
        .enable            (fifo_enable),
        .write_enable      (fifo_write_enable),
        .read_enable       (fifo_read_enable),
        .address           (fifo_address),
        .write_data        (fifo_write_data),
        .read_data         (fifo_word),
        .bist_enable       (fifo_bist_enable),
        .bist_clock        (fifo_clock),
        .bist_chip_enable  (fifo_bist_chip_enable),
        .bist_write_enable (fifo_bist_write_enable),
        .bist_read_enable  (fifo_bist_read_enable),
        .bist_address      (fifo_bist_address),
        .bist_write_data   (fifo_bist_write_data)
    );

endmodule
