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

    // REGION RESETS
    // Every region's copy of the core reset must rise on the same core_clk edge, one cycle after the
    // synchroniser's output, and fall with it.
    localparam int REGIONS = 13;

    wire               synchroniser = dut.u_core.core_reset_n;
    wire [REGIONS-1:0] regions = {
        dut.u_core.u_capture.region_reset_n,
        dut.u_core.u_sequencer.region_reset_n,
        dut.u_core.g_lane[0].u_lane.region_reset_n,
        dut.u_core.g_lane[1].u_lane.region_reset_n,
        dut.u_core.g_lane[2].u_lane.region_reset_n,
        dut.u_core.g_lane[3].u_lane.region_reset_n,
        dut.u_core.g_lane[4].u_lane.region_reset_n,
        dut.u_core.g_lane[5].u_lane.region_reset_n,
        dut.u_core.u_loop.region_reset_n,
        dut.u_core.u_solver.region_reset_n,
        dut.u_core.u_registers.region_reset_n,
        dut.u_core.u_bist.region_reset_n,
        dut.u_core.pulse_reset_n
    };

    logic synchroniser_previous = 1'b0;
    logic expected_previous = 1'b0;
    int   region_errors = 0;
    int   region_releases = 0;

    always @(negedge core_clk) begin
        logic expected;

        expected = synchroniser === 1'b1 && synchroniser_previous === 1'b1;
        if (regions !== {REGIONS{expected}}) begin
            if (region_errors < 10) begin
                $display("%t: region resets %b, expected all %b (synchroniser %b)", $realtime, regions,
                         expected, synchroniser);
            end
            region_errors = region_errors + 1;
        end
        if (expected && !expected_previous) begin
            $display("%t: every region leaves reset on this core_clk cycle", $realtime);
            region_releases = region_releases + 1;
        end
        synchroniser_previous = synchroniser;
        expected_previous = expected;
    end

    // APB READS
    // Each read checks that pready and prdata are known in every cycle of the access phase.
    localparam int ACCESS_LIMIT = 64;

    int access_failures = 0;

    task automatic apb_read(input logic [9:0] address, input logic [7:0] expected, input string name);
        int       waits;
        bit       known;
        logic [7:0] data;
        @(posedge apb_pclk);
        apb_psel <= 1'b1;
        apb_paddr <= address;
        apb_pwrite <= 1'b0;
        @(posedge apb_pclk);
        apb_penable <= 1'b1;

        waits = 0;
        known = 1'b1;
        do begin
            @(posedge apb_pclk);
            if ($isunknown(apb_pready) || $isunknown(apb_prdata) || $isunknown(apb_pslverr)) begin
                known = 1'b0;
            end
            waits++;
        end while (apb_pready !== 1'b1 && waits < ACCESS_LIMIT);
        data = apb_prdata;

        apb_psel <= 1'b0;
        apb_penable <= 1'b0;

        if (!known) begin
            $display("%t: read of %s (0x%03h): unknown pready, pslverr or prdata during the access",
                     $realtime, name, address);
            access_failures++;
        end
        if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0 || data !== expected) begin
            $display("%t: read of %s (0x%03h) after %0d cycles: pready=%b pslverr=%b prdata=%b, expected 0x%02h",
                     $realtime, name, address, waits, apb_pready, apb_pslverr, data, expected);
            access_failures++;
        end else begin
            $display("%t: read of %s (0x%03h) returned 0x%02h after %0d cycles", $realtime, name, address, data, waits);
        end
    endtask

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

        // The core's reset state takes a few APB cycles to reach this domain, so the core
        // register is read after CORE_STATE shows the core running.
        apb_read(10'h000, 8'h4C, "ID");
        repeat (8) @(posedge apb_pclk);
        apb_read(10'h003, 8'h00, "CORE_STATE");
        apb_read(10'h014, 8'h00, "TICK_PERIOD");

        #(CHECK_TIME);
        if (unknown_count == 0 && access_failures == 0 && region_errors == 0 && region_releases == 1) begin
            $display("FOURSTATE PASS");
        end else begin
            $display("FOURSTATE FAIL: %0d samples with an unknown output, %0d failed reads, %0d cycles with region resets apart, %0d releases",
                     unknown_count, access_failures, region_errors, region_releases);
            $fatal(1);
        end
        $finish(0);
    end

endmodule
