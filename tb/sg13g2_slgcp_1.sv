// Functional model of the kit's scan clock gate, which the Liberty-derived cell models leave out.
module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic GATE,
    input  logic SCE,
    input  logic CLK
);

    logic enable;

    // Latch open while the clock is low
    always_latch begin
        if (!CLK) begin
            enable = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable;

endmodule
