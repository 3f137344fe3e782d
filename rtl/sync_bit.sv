// Two-flop synchroniser for one level signal.
module sync_bit #(
    parameter bit RESET_VALUE = 1'b0
) (
    input  logic clock,
    input  logic reset_n,
    input  logic data_in,
    output logic data_out
);

    logic sync_stage1;
    logic sync_stage2;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            sync_stage1 <= RESET_VALUE;
            sync_stage2 <= RESET_VALUE;
        end else begin
            sync_stage1 <= data_in;
            sync_stage2 <= sync_stage1;
        end
    end

    assign data_out = sync_stage2;

endmodule
