// Four-state check that no control output of the chip is unknown after reset.
`timescale 1ns/1ps

module fourstate_tb;

    localparam real CORE_PERIOD = 8.51;
    localparam real SAMPLE_PERIOD = 61.09;
    localparam real APB_PERIOD = 40.0;
    localparam real RESET_TIME = 1000.0;
    localparam real CHECK_TIME = 150000.0;    // more than two 1,024-sample blocks

    // CLOCKS
    logic core_clk = 1'b0;
    logic fe_clk = 1'b0;
    logic apb_pclk = 1'b0;

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

    always #(SAMPLE_PERIOD / 2.0) fe_clk = ~fe_clk;

    always #(APB_PERIOD / 2.0) apb_pclk = ~apb_pclk;

    // INPUTS
    logic        core_rst_n = 1'b0;
    logic        apb_presetn = 1'b0;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [9:0]  apb_paddr = '0;
    logic [7:0]  apb_pwdata = '0;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [11:0] sample = '0;

    // Samples change on the falling edge, away from the capture edge.
    always @(negedge fe_clk) begin
        sample <= sample + 12'd1;
    end

    // OUTPUTS
    wire       apb_pready;
    wire       apb_pslverr;
    wire [7:0] apb_prdata;
    wire       irq;
    wire       pps_out;

    loches dut (
        .fe_clk      (fe_clk),
        .fe_gps_i    (sample[1:0]),
        .fe_gps_q    (sample[3:2]),
        .fe_bds_i    (sample[5:4]),
        .fe_bds_q    (sample[7:6]),
        .fe_glo_i    (sample[9:8]),
        .fe_glo_q    (sample[11:10]),
        .apb_pclk    (apb_pclk),
        .apb_presetn (apb_presetn),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_paddr   (apb_paddr),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .irq         (irq),
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_n),
        .pps_out     (pps_out),
        .scan_en     (scan_en),
        .test_mode   (test_mode)
    );

    // CHECK
    logic checking = 1'b0;
    int   unknown_count = 0;

    // Icarus misjudges $isunknown on a concatenation, so the outputs are gathered on one net first.
    wire [11:0] control = {apb_pready, apb_pslverr, apb_prdata, irq, pps_out};

    always @(negedge core_clk) begin
        if (checking && $isunknown(control)) begin
            if (unknown_count < 10) begin
                $display("%t: unknown output: apb_pready=%b apb_pslverr=%b apb_prdata=%b irq=%b pps_out=%b",
                         $realtime, apb_pready, apb_pslverr, apb_prdata, irq, pps_out);
            end
            unknown_count = unknown_count + 1;
        end
    end

    // SEQUENCE
    initial begin
        $timeformat(-9, 2, " ns", 0);
        #(RESET_TIME);
        core_rst_n = 1'b1;

        // The host releases its reset on a clock edge.
        @(posedge apb_pclk);
        apb_presetn <= 1'b1;
        @(negedge apb_pclk);
        checking = 1'b1;

        #(CHECK_TIME);
        if (unknown_count == 0) begin
            $display("FOURSTATE PASS");
        end else begin
            $display("FOURSTATE FAIL: %0d samples with an unknown output", unknown_count);
            $fatal(1);
        end
        $finish(0);
    end

endmodule
