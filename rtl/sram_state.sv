// Channel state RAM of 512 words of 64 bits with a registered command and a registered read.
module sram_state (
    // FUNCTIONAL PORT
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_enable,
    input  logic        enable,
    input  logic        write_enable,
    input  logic        read_enable,
    input  logic [8:0]  address,
    input  logic [63:0] write_data,
    output logic [63:0] read_data,

    // BIST PORT
    input  logic        bist_enable,
    input  logic        bist_clock,
    input  logic        bist_chip_enable,
    input  logic        bist_write_enable,
    input  logic        bist_read_enable,
    input  logic [8:0]  bist_address,
    input  logic [63:0] bist_write_data
);

    // COMMAND REGISTER
    // The whole command passes one stage beside the macro, so accesses keep their order and the
    // lane multiplexer ahead of it gets a cycle of its own.
    logic        command_enable;
    logic        command_write;
    logic        command_read;
    logic [8:0]  command_address;
    logic [63:0] command_data;
    logic        command_clock;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            command_enable <= 1'b0;
            command_write <= 1'b0;
            command_read <= 1'b0;
        end else begin
            command_enable <= enable;
            command_write <= write_enable;
            command_read <= read_enable;
        end
    end

    clock_gate u_command_gate (
        .clock       (clock),
        .enable      (enable),
        .test_enable (scan_enable),
        .gated_clock (command_clock)
    );

    always_ff @(posedge command_clock) begin
        command_address <= address;
        command_data <= write_data;
    end

    // MACRO
    logic [63:0] macro_data;

    // The datasheet requires DLY tied high.
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clock),
        .A_MEN       (command_enable),
        .A_WEN       (command_write),
        .A_REN       (command_read),
        .A_ADDR      (command_address),
        .A_DIN       (command_data),
        .A_BM        ({64{1'b1}}),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_data),
        .A_BIST_EN   (bist_enable),
        .A_BIST_CLK  (bist_clock),
        .A_BIST_MEN  (bist_chip_enable),
        .A_BIST_WEN  (bist_write_enable),
        .A_BIST_REN  (bist_read_enable),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  (bist_write_data),
        .A_BIST_BM   ({64{1'b1}})
    );

    // OUTPUT REGISTER
    always_ff @(posedge clock) begin
        read_data <= macro_data;
    end

endmodule
