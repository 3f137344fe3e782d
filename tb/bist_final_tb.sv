// Memory BIST on the chip's netlist, started and read over APB at the pins.
`timescale 1ns/1ps

module bist_final_tb;

    localparam int  MACROS = 8;
    localparam real CORE_PERIOD = 8.51;
    localparam real FE_PERIOD = 61.09;
    localparam real APB_PERIOD = 40.0;

    localparam logic [9:0] ID = 10'h000;
    localparam logic [9:0] CORE_STATE = 10'h003;
    localparam logic [9:0] STATUS = 10'h011;
    localparam logic [9:0] BIST_CONTROL = 10'h0B0;
    localparam logic [9:0] BIST_PASS = 10'h0B1;

    // MACROS
    // March C- makes ten one-cycle operations a word, so a macro of N words takes 10 N cycles.
    localparam string MACRO_NAME [MACROS] = '{"GPS ring", "BeiDou ring", "GLONASS ring", "state RAM",
                                              "loop filter", "dump FIFO", "range table", "measurement store"};
    localparam int    MACRO_WORDS [MACROS] = '{512, 512, 512, 512, 64, 512, 256, 256};

    // CLOCKS
    logic core_clk = 1'b0;
    logic fe_clk = 1'b0;
    logic apb_pclk = 1'b0;

    initial begin
        #2.113;
        forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
    end

    initial begin
        #3.217;
        forever #(FE_PERIOD / 2.0) fe_clk = ~fe_clk;
    end

    initial begin
        #7.391;
        forever #(APB_PERIOD / 2.0) apb_pclk = ~apb_pclk;
    end

    // CHIP
    logic       core_rst_n = 1'b1;
    logic       apb_presetn = 1'b1;
    logic       apb_psel = 1'b0;
    logic       apb_penable = 1'b0;
    logic       apb_pwrite = 1'b0;
    logic [9:0] apb_paddr = '0;
    logic [7:0] apb_pwdata = '0;
    wire        apb_pready;
    wire        apb_pslverr;
    wire  [7:0] apb_prdata;
    wire        irq;
    wire        pps_out;

    loches dut (
        .fe_clk      (fe_clk),
        .fe_gps_i    (2'b00),
        .fe_gps_q    (2'b00),
        .fe_bds_i    (2'b00),
        .fe_bds_q    (2'b00),
        .fe_glo_i    (2'b00),
        .fe_glo_q    (2'b00),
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
        .scan_en     (1'b0),
        .test_mode   (1'b0)
    );

`ifdef BIST_FAULT
    `include "bist_fault.svh"
`endif

    // CYCLES UNDER TEST
    // Each macro's BIST memory enables, on its instance in the netlist
    wire [MACROS-1:0] selected = {
        dut.\u_core/u_solver/u_measure_ram/u_macro .A_BIST_MEN,
        dut.\u_core/u_solver/u_range_ram/u_macro .A_BIST_MEN,
        dut.\u_core/u_loop/u_fifo_ram/u_macro .A_BIST_MEN,
        dut.\u_core/u_loop/u_filter_ram/u_macro .A_BIST_MEN,
        dut.\u_core/u_sequencer/u_state_ram/u_macro .A_BIST_MEN,
        dut.\u_core/u_capture/u_ring_glo/u_macro .A_BIST_MEN | dut.\u_core/u_capture/u_ring_glo/u_macro .B_BIST_MEN,
        dut.\u_core/u_capture/u_ring_bds/u_macro .A_BIST_MEN | dut.\u_core/u_capture/u_ring_bds/u_macro .B_BIST_MEN,
        dut.\u_core/u_capture/u_ring_gps/u_macro .A_BIST_MEN | dut.\u_core/u_capture/u_ring_gps/u_macro .B_BIST_MEN
    };

    int  macro_cycles [MACROS];
    int  first_cycle [MACROS];
    int  last_cycle [MACROS];
    int  core_cycle = 0;
    bit  counting = 1'b0;

    always @(posedge core_clk) begin
        core_cycle <= core_cycle + 1;
        if (counting) begin
            for (int macro = 0; macro < MACROS; macro++) begin
                if (selected[macro] === 1'b1) begin
                    if (macro_cycles[macro] == 0) begin
                        first_cycle[macro] = core_cycle;
                    end
                    last_cycle[macro] = core_cycle;
                    macro_cycles[macro]++;
                end
            end
        end
    end

    // APB HOST
    // Inputs change 1 ns after a rising edge of apb_pclk; read data is taken on the falling edge of
    // the access cycle that has apb_pready high.
    int failures = 0;

    task automatic transfer(input logic write, input logic [9:0] address, input logic [7:0] data,
                            output logic [7:0] read_data);
        int waits = 0;

        @(posedge apb_pclk);
        #1;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = write ? data : 8'h00;
        @(posedge apb_pclk);
        #1;
        apb_penable = 1'b1;
        forever begin
            @(negedge apb_pclk);
            if (apb_pready === 1'b1) begin
                break;
            end
            if (++waits > 5000) begin
                $display("BIST FINAL FAIL: apb_pready stays low at 0x%03h", address);
                $finish(1);
            end
        end
        read_data = apb_prdata;
        if (apb_pslverr !== 1'b0) begin
            $display("%s of 0x%03h ended with apb_pslverr", write ? "write" : "read", address);
            failures++;
        end
        @(posedge apb_pclk);
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic write_register(logic [9:0] address, logic [7:0] data);
        logic [7:0] unused;

        transfer(1'b1, address, data, unused);
    endtask

    task automatic read_register(input logic [9:0] address, output logic [7:0] data);
        transfer(1'b0, address, 8'h00, data);
    endtask

    // RUN
    logic [7:0] data;
    logic [7:0] pass;
    int         start_cycle;
    int         done_cycle;
    int         limit;
    int         total_limit = 0;

    initial begin
        // A flop behind a clock gate takes its reset only on its reset's falling edge, and the
        // synchronised resets start unknown, so both resets are pulsed before the real one.
        #10;
        core_rst_n = 1'b0;
        apb_presetn = 1'b0;
        repeat (3) @(posedge apb_pclk);
        core_rst_n = 1'b1;
        #300;
        core_rst_n = 1'b0;
        repeat (3) @(posedge apb_pclk);
        #1;
        apb_presetn = 1'b1;
        #137.3;
        core_rst_n = 1'b1;

        data = 8'hFF;
        for (int i = 0; i < 200 && data[0] !== 1'b0; i++) begin
            read_register(CORE_STATE, data);
        end
        if (data[0] !== 1'b0) begin
            $display("BIST FINAL FAIL: CORE_STATE still shows the core in reset");
            $finish(1);
        end
        read_register(ID, data);
        if (data !== 8'h4C) begin
            $display("BIST FINAL FAIL: ID reads 0x%02h, not 0x4C", data);
            $finish(1);
        end

        // Start, then poll BIST_CONTROL until done
        for (int macro = 0; macro < MACROS; macro++) begin
            total_limit += 10 * MACRO_WORDS[macro];
        end
        counting = 1'b1;
        start_cycle = core_cycle;
        write_register(BIST_CONTROL, 8'h01);
        data = 8'h00;
        while (data[1] !== 1'b1) begin
            repeat (10) @(posedge apb_pclk);
            read_register(BIST_CONTROL, data);
            if (core_cycle - start_cycle > 2 * total_limit) begin
                $display("BIST FINAL FAIL: no done within %0d core cycles", 2 * total_limit);
                $finish(1);
            end
        end
        done_cycle = core_cycle;
        counting = 1'b0;
        if (data[0] !== 1'b0) begin
            $display("BIST_CONTROL 0x%02h: busy still set with done", data);
            failures++;
        end
        read_register(STATUS, data);
        if (data[4:3] !== 2'b10) begin
            $display("STATUS 0x%02h: expected BIST done set and busy clear", data);
            failures++;
        end
        read_register(BIST_PASS, pass);

        // REPORT
        for (int macro = 0; macro < MACROS; macro++) begin
            limit = 10 * MACRO_WORDS[macro];
            $display("macro %0d %-17s %s  %5d cycles, limit %5d  (core cycles %0d to %0d after the start)", macro,
                     MACRO_NAME[macro], pass[macro] === 1'b1 ? "pass" : "FAIL", macro_cycles[macro], limit,
                     first_cycle[macro] - start_cycle, last_cycle[macro] - start_cycle);
            if (pass[macro] !== 1'b1) begin
                failures++;
            end
            if (macro_cycles[macro] == 0 || macro_cycles[macro] > limit) begin
                failures++;
            end
        end
        $display("BIST_PASS 0x%02h, done seen %0d core cycles after the start write began (polled every 10 APB cycles), %0d cycles under test, limit %0d",
                 pass, done_cycle - start_cycle, macro_cycles.sum(), total_limit);
        if (failures == 0) begin
            $display("BIST FINAL PASS");
        end else begin
            $display("BIST FINAL FAIL: %0d failed checks", failures);
        end
        $finish(0);
    end

endmodule
