// Shift test that flushes a pseudo-random sequence through every scan chain of the netlist.
`timescale 1ns/1ps

module scan_shift_tb;

    localparam int  CHAINS = 8;
    localparam int  MARGIN = 64;
    localparam int  MAX_CYCLES = 8192;
    localparam real SHIFT_PERIOD = 40.0;

    // EXPECTED LENGTHS
    int expected_length [CHAINS];
    int longest = 0;

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            int length;
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length)) begin
                $display("SCAN SHIFT FAIL: no +length%0d given", chain);
                $fatal(1);
            end
            expected_length[chain] = length;
            longest = (expected_length[chain] > longest) ? expected_length[chain] : longest;
        end
    end

    // CLOCK
    logic core_clk = 1'b0;

    always #(SHIFT_PERIOD / 2.0) core_clk = ~core_clk;

    // CHIP
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;
    wire               apb_pready;
    wire               apb_pslverr;
    wire               irq;
    wire               pps_out;

    loches dut (
        .fe_clk      (1'b0),
        .fe_gps_i    (2'b00),
        .fe_gps_q    (2'b00),
        .fe_bds_i    (2'b00),
        .fe_bds_q    (2'b00),
        .fe_glo_i    (2'b00),
        .fe_glo_q    (2'b00),
        .apb_pclk    (1'b0),
        .apb_presetn (1'b1),
        .apb_psel    (1'b0),
        .apb_penable (1'b0),
        .apb_pwrite  (1'b0),
        .apb_paddr   (10'd0),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .apb_pwdata  (scan_in),
        .apb_prdata  (scan_out),
        .irq         (irq),
        .core_clk    (core_clk),
        .core_rst_n  (1'b1),
        .pps_out     (pps_out),
        .scan_en     (1'b1),
        .test_mode   (1'b1)
    );

    // PATTERNS
    // Each chain gets its own 16-bit maximal-length sequence, so a chain that is joined to another
    // or shifted by one flip-flop cannot match.
    logic [15:0] lfsr [CHAINS];
    bit          sent [CHAINS][MAX_CYCLES];
    logic        received [CHAINS][MAX_CYCLES];

    function automatic logic [15:0] lfsr_step(logic [15:0] state);
        return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    endfunction

    // SHIFT
    // The output is sampled and the next input applied on the falling edge, half a period from
    // the shifting edge. After k rising edges the output holds the bit sent k - length cycles before.
    int cycles;

    initial begin
        #1;
        cycles = 2 * (longest + MARGIN);
        if (cycles > MAX_CYCLES) begin
            $display("SCAN SHIFT FAIL: chains of %0d flip-flops exceed the testbench's %0d cycles", longest, MAX_CYCLES);
            $fatal(1);
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain] = 16'hACE1 ^ (16'h1F35 * (chain + 1));
        end

        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge core_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                received[chain][cycle] = scan_out[chain];
                sent[chain][cycle] = lfsr[chain][15];
                scan_in[chain] = lfsr[chain][15];
                lfsr[chain] = lfsr_step(lfsr[chain]);
            end
        end
        @(negedge core_clk);

        check_chains();
        $finish(0);
    end

    // CHECK
    // A chain's measured length is the smallest delay at which every received bit equals the bit
    // sent that many cycles before. The bits compared outnumber the chain's flip-flops, so every
    // flip-flop has carried known data to the output.
    int measured [CHAINS];
    int failures;
    int unknown;
    bit match;

    task check_chains;
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            measured[chain] = 0;
            for (int delay = 1; delay <= longest + MARGIN && measured[chain] == 0; delay++) begin
                match = 1'b1;
                for (int cycle = delay; cycle < cycles && match; cycle++) begin
                    match = (received[chain][cycle] === logic'(sent[chain][cycle - delay]));
                end
                if (match) begin
                    measured[chain] = delay;
                end
            end

            if (measured[chain] == 0) begin
                unknown = 0;
                for (int cycle = longest + MARGIN; cycle < cycles; cycle++) begin
                    unknown += $isunknown(received[chain][cycle]);
                end
                $display("chain %0d: no length up to %0d matches the bits sent (%0d unknown bits at the end)",
                         chain, longest + MARGIN, unknown);
                failures++;
            end else if (measured[chain] != expected_length[chain]) begin
                $display("chain %0d: length %0d, expected %0d", chain, measured[chain], expected_length[chain]);
                failures++;
            end else begin
                $display("chain %0d: length %0d, %0d bits intact", chain, measured[chain], cycles - measured[chain]);
            end
        end

        if (failures == 0) begin
            $display("SCAN SHIFT PASS");
        end else begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
            $fatal(1);
        end
    endtask

endmodule
