// Core reset copy for one region, one register stage behind the core reset synchroniser.
module reset_stage (
    input  logic clock,
    input  logic reset_in_n,
    input  logic test_mode,
    output logic reset_n
);

    logic region_stage;

    // Every region has an equal stage, so synthesis must keep each one beside its region.
    (* keep *)
    always_ff @(posedge clock or negedge reset_in_n) begin
        if (!reset_in_n) begin
            region_stage <= 1'b0;
        end else begin
            region_stage <= 1'b1;
        end
    end

    // A scan shift through the stage would clear its region, so test mode takes the synchroniser's
    // output directly, as the synchroniser takes the pin.
    assign reset_n = test_mode ? reset_in_n : region_stage;

endmodule
