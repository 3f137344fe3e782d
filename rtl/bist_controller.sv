// March C- memory test of the eight macros through their BIST ports, one macro at a time.
module bist_controller (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        test_mode,
    input  logic        scan_enable,

    // CONTROL
    input  logic        start,
    output logic        busy,
    output logic        done,
    output logic [7:0]  pass,   // 0 to 2 rings, 3 state, 4 filter, 5 FIFO, 6 range, 7 measurement

    // BIST PORTS
    output logic        bist_enable,
    output logic [7:0]  bist_chip_enable,
    output logic        bist_write_enable,
    output logic        bist_read_enable,
    output logic [8:0]  bist_address,
    output logic [63:0] bist_write_data,
    input  logic [15:0] ring_gps_read_data,
    input  logic [15:0] ring_bds_read_data,
    input  logic [15:0] ring_glo_read_data,
    input  logic [63:0] state_read_data,
    input  logic [63:0] filter_read_data,
    input  logic [31:0] fifo_read_data,
    input  logic [63:0] range_read_data,
    input  logic [63:0] measure_read_data
);

    // REGION RESET
    logic region_reset_n;

    reset_stage u_reset_region (
        .clock      (clock),
        .reset_in_n (reset_n),
        .test_mode  (test_mode),
        .reset_n    (region_reset_n)
    );

    localparam int MACROS = 8;
    localparam int LAST_ELEMENT = 5;

    // A read result reaches the compare two cycles after the read is issued: one cycle in
    // the macro and one in the wrapper's output register.
    localparam int READ_LATENCY = 2;

    // Alternating bits for a 0, and their complement for a 1
    localparam logic [63:0] PATTERN_ZERO = {32{2'b01}};
    localparam logic [63:0] PATTERN_ONE = {32{2'b10}};

    // Rings, state, filter, FIFO, range, measurement
    function automatic logic [8:0] last_address(input logic [2:0] macro);
        case (macro)
            3'd4:       return 9'd63;
            3'd6, 3'd7: return 9'd255;
            default:    return 9'd511;
        endcase
    endfunction

    // CLOCK GATE

    // Open for one more cycle after busy falls, so that bist_enable returns low.
    logic gated_clock;

    clock_gate u_clock_gate (
        .clock      (clock),
        .enable     (start | busy | bist_enable),
        .test_enable(scan_enable),
        .gated_clock(gated_clock)
    );

    // MARCH SEQUENCE

    // Elements: 0 up w0; 1 up r0 w1; 2 up r1 w0; 3 down r0 w1; 4 down r1 w0; 5 down r0.
    // Each operation takes one cycle, so the read and the write of an element go to the
    // same address on consecutive cycles.
    logic [2:0] macro;
    logic [2:0] element;
    logic [8:0] address;
    logic       second;       // the write of a read-write element
    logic       running;      // operations being issued
    logic       draining;     // last reads in flight
    logic [1:0] drain_count;

    logic       element_reads;
    logic       element_writes;
    logic       descending;
    logic       read_value;   // value that a read expects
    logic       operation_read;
    logic       operation_write;
    logic       operation_value;
    logic       operation_last;
    logic       address_last;

    assign element_reads = element != 3'd0;
    assign element_writes = element != 3'd5;
    assign descending = element >= 3'd3;
    assign read_value = element == 3'd2 || element == 3'd4;
    assign address_last = address == (descending ? 9'd0 : last_address(macro));

    assign operation_read = element_reads && !second;
    assign operation_write = element_writes && (second || !element_reads);
    assign operation_value = operation_read ? read_value : element[0];
    assign operation_last = !element_writes || !element_reads || second;

    always_ff @(posedge gated_clock or negedge region_reset_n) begin
        if (!region_reset_n) begin
            macro <= 3'd0;
            element <= 3'd0;
            address <= 9'd0;
            second <= 1'b0;
            running <= 1'b0;
        end else if (start && !busy) begin
            macro <= 3'd0;
            element <= 3'd0;
            address <= 9'd0;
            second <= 1'b0;
            running <= 1'b1;
        end else if (running) begin
            second <= !operation_last;
            if (operation_last) begin
                if (!address_last) begin
                    address <= descending ? address - 9'd1 : address + 9'd1;
                end else if (element != 3'(LAST_ELEMENT)) begin
                    element <= element + 3'd1;
                    address <= (element + 3'd1 >= 3'd3) ? last_address(macro) : 9'd0;
                end else if (macro != 3'(MACROS - 1)) begin
                    macro <= macro + 3'd1;
                    element <= 3'd0;
                    address <= 9'd0;
                end else begin
                    running <= 1'b0;
                end
            end
        end
    end

    // BIST PORT REGISTERS

    logic       write_value;
    logic [2:0] port_macro;

    always_ff @(posedge gated_clock or negedge region_reset_n) begin
        if (!region_reset_n) begin
            bist_enable <= 1'b0;
            bist_chip_enable <= 8'd0;
            bist_write_enable <= 1'b0;
            bist_read_enable <= 1'b0;
            bist_address <= 9'd0;
            write_value <= 1'b0;
            port_macro <= 3'd0;
        end else begin
            bist_enable <= busy || start;
            bist_chip_enable <= running ? 8'(1 << macro) : 8'd0;
            bist_write_enable <= running && operation_write;
            bist_read_enable <= running && operation_read;
            bist_address <= address;
            write_value <= operation_value;
            port_macro <= macro;
        end
    end

    assign bist_write_data = write_value ? PATTERN_ONE : PATTERN_ZERO;

    // COMPARE

    logic [READ_LATENCY-1:0] read_pending;
    logic [READ_LATENCY-1:0] expected_pending;
    logic [2:0]              macro_pending [READ_LATENCY];
    logic [7:0]              failed;
    logic                    mismatch;
    logic [2:0]              compare_macro;
    logic                    expected_one;

    always_ff @(posedge gated_clock or negedge region_reset_n) begin
        if (!region_reset_n) begin
            read_pending <= '0;
            expected_pending <= '0;
            macro_pending[0] <= 3'd0;
            macro_pending[1] <= 3'd0;
        end else begin
            read_pending <= {read_pending[0], bist_read_enable};
            expected_pending <= {expected_pending[0], write_value};
            macro_pending[0] <= port_macro;
            macro_pending[1] <= macro_pending[0];
        end
    end

    assign compare_macro = macro_pending[READ_LATENCY-1];
    assign expected_one = expected_pending[READ_LATENCY-1];

    // Both patterns are constants, so each compare is an AND tree and no data mux is needed.
    logic [7:0] differs_zero;
    logic [7:0] differs_one;

    assign differs_zero = {measure_read_data != PATTERN_ZERO,
                           range_read_data != PATTERN_ZERO,
                           fifo_read_data != PATTERN_ZERO[31:0],
                           filter_read_data != PATTERN_ZERO,
                           state_read_data != PATTERN_ZERO,
                           ring_glo_read_data != PATTERN_ZERO[15:0],
                           ring_bds_read_data != PATTERN_ZERO[15:0],
                           ring_gps_read_data != PATTERN_ZERO[15:0]};
    assign differs_one = {measure_read_data != PATTERN_ONE,
                          range_read_data != PATTERN_ONE,
                          fifo_read_data != PATTERN_ONE[31:0],
                          filter_read_data != PATTERN_ONE,
                          state_read_data != PATTERN_ONE,
                          ring_glo_read_data != PATTERN_ONE[15:0],
                          ring_bds_read_data != PATTERN_ONE[15:0],
                          ring_gps_read_data != PATTERN_ONE[15:0]};
    assign mismatch = expected_one ? differs_one[compare_macro] : differs_zero[compare_macro];

    // STATUS

    always_ff @(posedge gated_clock or negedge region_reset_n) begin
        if (!region_reset_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            pass <= 8'd0;
            failed <= 8'd0;
            draining <= 1'b0;
            drain_count <= 2'd0;
        end else if (start && !busy) begin
            busy <= 1'b1;
            done <= 1'b0;
            pass <= 8'd0;
            failed <= 8'd0;
        end else if (busy) begin
            if (read_pending[READ_LATENCY-1] && mismatch) begin
                failed[compare_macro] <= 1'b1;
            end

            if (running && operation_last && address_last && element == 3'(LAST_ELEMENT)
                && macro == 3'(MACROS - 1)) begin
                draining <= 1'b1;
                drain_count <= 2'(READ_LATENCY + 1);
            end

            if (draining) begin
                if (drain_count != 2'd0) begin
                    drain_count <= drain_count - 2'd1;
                end else begin
                    draining <= 1'b0;
                    busy <= 1'b0;
                    done <= 1'b1;
                    pass <= ~failed;
                end
            end
        end
    end

endmodule
