// Sample ring of 512 words of 16 bits, written on one clock and read on another.
module sram_ring (
    // WRITE PORT
    input  logic        write_clock,
    input  logic        write_enable,
    input  logic [8:0]  write_address,
    input  logic [15:0] write_data,

    // READ PORT
    input  logic        read_clock,
    input  logic        read_enable,
    input  logic [8:0]  read_address,
    output logic [15:0] read_data,

    // BIST PORT
    input  logic        bist_enable,
    input  logic        bist_clock,
    input  logic        bist_chip_enable,
    input  logic        bist_write_enable,
    input  logic        bist_read_enable,
    input  logic [8:0]  bist_address,
    input  logic [15:0] bist_write_data
);

    logic [15:0] macro_data;

    // The BIST writes through port A and reads through port B, the same paths as in operation.
    // The datasheet requires DLY tied high.
    RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
        .A_CLK       (write_clock),
        .A_MEN       (write_enable),
        .A_WEN       (write_enable),
        .A_REN       (1'b0),
        .A_ADDR      (write_address),
        .A_DIN       (write_data),
        .A_BM        ({16{1'b1}}),
        .A_DLY       (1'b1),
        .A_DOUT      (),
        .A_BIST_EN   (bist_enable),
        .A_BIST_CLK  (bist_clock),
        .A_BIST_MEN  (bist_chip_enable),
        .A_BIST_WEN  (bist_write_enable),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (bist_address),
        .A_BIST_DIN  (bist_write_data),
        .A_BIST_BM   ({16{1'b1}}),
        .B_CLK       (read_clock),
        .B_MEN       (read_enable),
        .B_WEN       (1'b0),
        .B_REN       (read_enable),
        .B_ADDR      (read_address),
        .B_DIN       (16'h0000),
        .B_BM        ({16{1'b1}}),
        .B_DLY       (1'b1),
        .B_DOUT      (macro_data),
        .B_BIST_EN   (bist_enable),
        .B_BIST_CLK  (bist_clock),
        .B_BIST_MEN  (bist_chip_enable),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (bist_read_enable),
        .B_BIST_ADDR (bist_address),
        .B_BIST_DIN  (16'h0000),
        .B_BIST_BM   ({16{1'b1}})
    );

    // OUTPUT REGISTER
    always_ff @(posedge read_clock) begin
        read_data <= macro_data;
    end

endmodule
