// Channel state RAM of 512 words of 64 bits with a registered read.
module sram_state (
    // FUNCTIONAL PORT
    input  logic        clock,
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

    logic [63:0] macro_data;

    // The datasheet requires DLY tied high.
    RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
        .A_CLK       (clock),
        .A_MEN       (enable),
        .A_WEN       (write_enable),
        .A_REN       (read_enable),
        .A_ADDR      (address),
        .A_DIN       (write_data),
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
