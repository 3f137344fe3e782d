// Reset synchroniser with asynchronous assertion and synchronised release.
module reset_sync (
    input  logic clock,
    input  logic reset_in_n,
    input  logic test_mode,
    output logic reset_n
);

    logic sync_stage1;
    logic sync_stage2;

    always_ff @(posedge clock or negedge reset_in_n) begin
        if (!reset_in_n) begin
            sync_stage1 <= 1'b0;
            sync_stage2 <= 1'b0;
        end else begin
            sync_stage1 <= 1'b1;
            sync_stage2 <= sync_stage1;
        end
    end

    // Scan controls the reset straight from the pin, so the synchroniser is bypassed in test mode.
    assign reset_n = test_mode ? reset_in_n : sync_stage2;

endmodule
