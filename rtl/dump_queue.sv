// Sixteen-entry queue that holds correlator dumps until the loop engine takes them.
module dump_queue (
    input  logic         clock,
    input  logic         reset_n,
    input  logic         scan_enable,

    // DUMPS IN
    input  logic         dump_push,
    input  logic [5:0]   dump_channel,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [119:0] dump_data,         // PI[6:0] unused
    /* verilator lint_on UNUSEDSIGNAL */

    // HEAD
    output logic         head_valid,
    output logic [5:0]   head_channel,
    output logic [12:0]  head_in_phase,     // PI[19:7]
    output logic [19:0]  head_quadrature,   // PQ
    output logic [21:0]  head_code_error,
    input  logic         pop
);

    localparam int DEPTH = 16;
    localparam int WIDTH = 61;

    // INPUT REGISTER
    logic        input_clock;
    logic        input_valid;
    logic [5:0]  input_channel;
    logic [19:0] early_in_phase;
    logic [19:0] early_quadrature;
    logic [12:0] prompt_in_phase;
    logic [19:0] prompt_quadrature;
    logic [19:0] late_in_phase;
    logic [19:0] late_quadrature;

    clock_gate u_gate_input (
        .clock       (clock),
        .enable      (dump_push),
        .test_enable (scan_enable),
        .gated_clock (input_clock)
    );

    always_ff @(posedge input_clock) begin
        input_channel <= dump_channel;
        early_in_phase <= dump_data[19:0];
        early_quadrature <= dump_data[39:20];
        prompt_in_phase <= dump_data[59:47];
        prompt_quadrature <= dump_data[79:60];
        late_in_phase <= dump_data[99:80];
        late_quadrature <= dump_data[119:100];
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= dump_push;
        end
    end

    // CODE DISCRIMINATOR
    // A magnitude of -2^19 is 2^19, which still fits 20 bits unsigned.
    function automatic logic [19:0] magnitude(input logic [19:0] value);
        magnitude = value[19] ? -value : value;
    endfunction

    logic [21:0] code_error;

    assign code_error = 22'(magnitude(early_in_phase))
                      + 22'(magnitude(early_quadrature))
                      - 22'(magnitude(late_in_phase))
                      - 22'(magnitude(late_quadrature));

    // POINTERS
    logic [3:0] write_pointer;
    logic [DEPTH-1:0] read_select;      // one-hot read pointer
    logic [4:0] count;
    logic       store;

    // A full queue drops the dump, which the loop budget rules out.
    assign store = input_valid && count != 5'(DEPTH);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            write_pointer <= '0;
            read_select <= DEPTH'(1);
            count <= '0;
        end else begin
            if (store) begin
                write_pointer <= write_pointer + 4'd1;
            end

            if (pop) begin
                read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
            end

            count <= count + 5'(store) - 5'(pop);
        end
    end

    // ENTRIES
    logic [WIDTH-1:0] entry_word [DEPTH];

    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
        logic             entry_clock;
        logic [WIDTH-1:0] word;

        clock_gate u_gate (
            .clock       (clock),
            .enable      (store && write_pointer == 4'(index)),
            .test_enable (scan_enable),
            .gated_clock (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            word <= {input_channel, prompt_in_phase, prompt_quadrature, code_error};
        end

        assign entry_word[index] = word;
    end

    // HEAD
    assign head_valid = count != 5'd0;

    logic [WIDTH-1:0] head_word;

    always_comb begin
        head_word = '0;
        for (int index = 0; index < DEPTH; index++) begin
            head_word = head_word | (entry_word[index] & {WIDTH{read_select[index]}});
        end
    end

    assign {head_channel, head_in_phase, head_quadrature, head_code_error} = head_word;

endmodule
