`timescale 1ns/1ps

module loches_tb;

  import loches_model::*;
  import loches_scene::*;
  import loches_host::*;

  // Test signal
  localparam bit [31:0] FAST_CODE = 32'hFF80_0000;         // 1,022 half chips per block: an epoch per block
  localparam bit [31:0] CALIBRATION_CARRIER = 32'h1357_9BDF;
  localparam bit [31:0] CALIBRATION_CODE = 32'h0100_3C41;   // too slow for an epoch during calibration
  localparam real MS_UNITS = 4294967296.0;                  // 2^-32 ms per ms

  // CLOCKS
  // core_clk takes its period from the command line; the three clocks start at unrelated
  // phases and fe_clk edges are placed from a real-valued period, so it can run a few ppm off.
  real    core_period = 8.51;
  real    fe_period = 61.09;
  real    apb_period = 40.0;
  logic   core_clk = 1'b0;
  logic   fe_clk = 1'b0;
  logic   apb_pclk = 1'b0;
  bit     fe_stopped = 1'b0;

  initial begin : core_clock
    #(2.113);
    forever begin
      #(core_period / 2.0) core_clk = ~core_clk;
    end
  end

  initial begin : apb_clock
    #(7.391);
    forever begin
      #(apb_period / 2.0) apb_pclk = ~apb_pclk;
    end
  end

  realtime next_edge = 3.217;

  initial begin : sample_clock
    forever begin
      #(next_edge - $realtime) fe_clk = 1'b1;
      next_edge = next_edge + fe_period / 2.0;
      #(next_edge - $realtime) fe_clk = 1'b0;
      next_edge = next_edge + fe_period / 2.0;
      if (fe_stopped) begin
        wait (!fe_stopped);
        next_edge = $realtime + fe_period / 2.0;
      end
    end
  end

  // PINS
  // Both resets start high and fall at the start of a run. A flop behind a clock gate takes
  // its reset only on the falling edge of its reset, and the synchronised resets start in an
  // unknown state, so core_rst_n is released for a few cycles of every clock and asserted
  // again before the run begins.
  logic       core_rst_n = 1'b1;
  logic       apb_presetn = 1'b1;
  logic       apb_psel = 1'b0;
  logic       apb_penable = 1'b0;
  logic       apb_pwrite = 1'b0;
  logic [9:0] apb_paddr = '0;
  logic [7:0] apb_pwdata = '0;
  logic [11:0] sample = '0;
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [7:0]  apb_prdata;
  wire        irq;
  wire        pps_out;

  loches dut (
    .fe_clk      (fe_clk),
    .fe_gps_i    (sample[11:10]),
    .fe_gps_q    (sample[9:8]),
    .fe_bds_i    (sample[7:6]),
    .fe_bds_q    (sample[5:4]),
    .fe_glo_i    (sample[3:2]),
    .fe_glo_q    (sample[1:0]),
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

  // MODEL AND SIGNAL
  chip_model model = new();
  scene      world = new(128, 32'd1, 1.0);

  // SAMPLE DRIVER
  // Entry j of the sample memory is launched 5 ns after fe_clk edge j and captured on edge j + 1.
  realtime fe_edge_time [$];

  always @(posedge fe_clk) begin
    automatic longint edge_index = fe_edge_time.size();

    fe_edge_time.push_back($realtime);
    #5;
    if (edge_index < model.sample_memory.size()) begin
      sample = model.sample_memory[edge_index];
    end else begin
      sample = 12'h000;
    end
  end

  function automatic realtime edge_time(longint edge_index);
    longint last = fe_edge_time.size() - 1;

    if (edge_index <= last) begin
      return fe_edge_time[edge_index];
    end
    return fe_edge_time[last] + real'(edge_index - last) * fe_period;
  endfunction

  // Launch and capture edges of a block's first sample
  function automatic realtime block_launch_time(longint block);
    return edge_time(model.sample_origin + BLOCK * block);
  endfunction

  function automatic realtime block_capture_time(longint block);
    return edge_time(model.sample_origin + BLOCK * block + 1);
  endfunction

  // MONITORS
  realtime irq_rise_time [$];
  realtime pps_rise_time [$];

  // Outputs count only once the first reset has acted.
  bit watching = 1'b0;

  always @(posedge irq) begin
    if (watching) begin
      irq_rise_time.push_back($realtime);
    end
  end

  always @(posedge pps_out) begin
    if (watching) begin
      pps_rise_time.push_back($realtime);
    end
  end

  // RESULTS
  int    failures = 0;
  string test_name = "workload";

  function automatic void fail(string message);
    failures = failures + 1;
    if (failures <= 40) begin
      $display("BENCH FAIL %t %s: %s", $realtime, test_name, message);
    end
  endfunction

  function automatic void note(string message);
    $display("%t %s: %s", $realtime, test_name, message);
  endfunction

  function automatic void expect_value(string what, longint got, longint wanted);
    if (got != wanted) begin
      fail($sformatf("%s: expected 0x%0h, got 0x%0h", what, wanted, got));
    end
  endfunction

  task automatic finish_run();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failed checks", test_name, failures);
    end
    $finish;
  endtask

  // Watchdog on simulated time
  realtime deadline = 20.0e6;

  initial begin : watchdog
    forever begin
      #(10000.0);
      if ($realtime > deadline) begin
        fail($sformatf("watchdog: the run did not finish by %0.0f ns", deadline));
        finish_run();
      end
    end
  end

  // APB HOST
  // One process runs every transfer from the plan's list, so the many calls stay small. Inputs
  // change 1 ns after a rising edge; outputs are sampled on the falling edge of each access
  // cycle, and the transfer ends on the rising edge after one with apb_pready high.
  host_plan plan = new();
  bit       host_checked;
  int       last_waits;
  bit       last_error;
  event     host_start;
  event     host_done;

  initial begin : apb_host
    forever begin
      @(host_start);
      plan.results.delete();
      while (plan.steps.size() > 0) begin
        step_t step;
        int waits;

        step = plan.steps.pop_front();
        waits = 0;
        @(posedge apb_pclk);
        #1;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = step.write;
        apb_paddr = step.address;
        apb_pwdata = step.write ? step.data : 8'h00;
        @(posedge apb_pclk);
        #1;
        apb_penable = 1'b1;
        forever begin
          @(negedge apb_pclk);
          if (apb_pready) begin
            break;
          end
          waits = waits + 1;
          if (waits > 5000) begin
            fail($sformatf("APB transfer to 0x%03h has had apb_pready low for 5,000 cycles", step.address));
            finish_run();
          end
        end
        plan.results.push_back(apb_prdata);
        last_error = apb_pslverr;
        last_waits = waits;
        if (host_checked && last_error) begin
          fail($sformatf("%s of 0x%03h ended with apb_pslverr", step.write ? "write" : "read", step.address));
        end
        @(posedge apb_pclk);
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
      end
      -> host_done;
    end
  end

  task automatic run_steps(bit checked);
    host_checked = checked;
    -> host_start;
    @(host_done);
  endtask

  task automatic apb_transfer(input bit write, input bit [9:0] address, input bit [7:0] data,
                              output bit [7:0] read_data, output bit error);
    plan.add(write, address, data);
    run_steps(1'b0);
    read_data = plan.results[0];
    error = last_error;
  endtask

  // Transfers that must end without apb_pslverr
  task automatic write_register(bit [9:0] address, bit [7:0] data);
    plan.add(1'b1, address, data);
    run_steps(1'b1);
  endtask

  task automatic read_register(input bit [9:0] address, output bit [7:0] data);
    plan.add(1'b0, address, 8'h00);
    run_steps(1'b1);
    data = plan.results[0];
  endtask

  task automatic write_bytes(bit [9:0] address, bit [63:0] value, int count);
    plan.write_bytes(address, value, count);
    run_steps(1'b1);
  endtask

  task automatic read_bytes(input bit [9:0] address, input int count, output bit [63:0] value);
    plan.read_bytes(address, count);
    run_steps(1'b1);
    value = plan.value(count);
  endtask

  task automatic check_register(bit [9:0] address, bit [7:0] wanted, string what);
    bit [7:0] data;

    read_register(address, data);
    expect_value(what, data, wanted);
  endtask

  task automatic wait_apb(int cycles);
    repeat (cycles) @(posedge apb_pclk);
  endtask

  task automatic wait_until(realtime moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  // RAM COMMANDS
  task automatic set_ram_address(int address);
    plan.ram_address(address);
    run_steps(1'b1);
  endtask

  task automatic set_ram_data(bit [63:0] value);
    plan.ram_data(value);
    run_steps(1'b1);
  endtask

  task automatic ram_write(int ram, int address, bit [63:0] value);
    plan.ram_write(ram, address, value);
    run_steps(1'b1);
  endtask

  task automatic ram_read(input int ram, input int address, output bit [63:0] value);
    plan.ram_read(ram, address);
    run_steps(1'b1);
    value = plan.ram_result();
  endtask

  // CHANNELS
  task automatic arm_channel(int c);
    write_register(CHANNEL_COMMAND, {2'b01, 6'(c)});
  endtask

  task automatic disable_channel(int c);
    write_register(CHANNEL_COMMAND, {2'b10, 6'(c)});
  endtask

  // Loads words 0 to 5 (those set in words) and the filter words of several channels
  task automatic load_channels(int first, int count, int step, channel_t state [MAX_CHANNELS],
                               bit [63:0] filter [MAX_CHANNELS], bit with_filter, bit [5:0] words);
    plan.load_channels(first, count, step, state, filter, with_filter, words);
    run_steps(1'b1);
  endtask

  // Rate words with the filter words that start equal to them
  task automatic load_rates(int first, int count, channel_t state [MAX_CHANNELS]);
    plan.load_rates(first, count, state);
    run_steps(1'b1);
  endtask

  task automatic read_block_number(output longint block);
    bit [63:0] value;

    read_bytes(BLOCK_NUMBER, 4, value);
    block = longint'(value[31:0]);
  endtask

  task automatic wait_block(longint block);
    longint now;

    forever begin
      read_block_number(now);
      if (now >= block) begin
        break;
      end
      wait_apb(50);
    end
  endtask

  // GLONASS-band channel with an epoch in every block. Channels of round 0 reach it on the
  // last sample of their round and those of round 1 on the second sample of theirs, so each
  // lane dumps twice within a swap; the other channels have their own samples.
  function automatic channel_t fast_state(int c, bit [15:0] start_block);
    int half_chips = (c < lanes) ? 0 : (c < 2 * lanes) ? 1021 : (13 * c) % 1022;

    return code_state(config_word(GLONASS, 11'd0, start_block), 32'h0400_0000 + 32'(c) * 32'h0531_0F0B,
                      FAST_CODE, half_chips, 32'd0, 32'(c) << 27);
  endfunction

  // RESET AND BRING-UP
  // The lane count is read with the core still in reset, and sizes every test.
  longint release_edge;
  int     lanes = 6;
  int     channels = 36;

  task automatic read_lane_count();
    bit [7:0] count;

    core_rst_n = 1'b0;
    apb_presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    wait_apb(3);
    core_rst_n = 1'b1;
    #(300.0);
    core_rst_n = 1'b0;
    wait_apb(3);
    #1;
    apb_presetn = 1'b1;
    read_register(LANE_COUNT, count);
    if (count < 8'd6 || count > 8'd10) begin
      fail($sformatf("LANES reads %0d, outside 6 to 10", count));
      finish_run();
    end
    lanes = int'(count);
    channels = 6 * lanes;
    model.size(lanes);
    note($sformatf("%0d lanes, %0d channels", lanes, channels));
  endtask

  task automatic bring_up();
    #(137.3);
    core_rst_n = 1'b1;
    release_edge = fe_edge_time.size();
    wait_core_ready();
    watching = 1'b1;
    plan.forget();
    model.reset();
  endtask

  task automatic wait_core_ready();
    bit [7:0] state;

    for (int i = 0; i < 200; i++) begin
      read_register(CORE_STATE, state);
      if (!state[0]) begin
        return;
      end
    end
    fail("CORE_STATE bit 0 did not clear after the core reset was released");
  endtask

  // CALIBRATION
  // The bench cannot see which fe_clk edge carries sample 0, so it runs channel 0 over a few
  // blocks, reads its state back and finds the sample origin at which the model agrees.
  channel_t calibration_state;
  longint   calibration_start;

  task automatic calibration_begin(longint start_block);
    channel_t states [MAX_CHANNELS];
    bit [63:0] filters [MAX_CHANNELS];

    calibration_start = start_block;
    calibration_state = code_state(config_word(GPS, {1'b0, gps_generator2_initial(1)}, 16'(start_block)),
                                   CALIBRATION_CARRIER, CALIBRATION_CODE, 0, 32'd0, 32'd0);
    states[0] = calibration_state;
    load_channels(0, 1, 1, states, filters, 1'b0, 6'b111111);
    arm_channel(0);
  endtask

  task automatic calibration_end();
    bit [63:0] word [6];
    longint blocks = -1;
    int fits = 0;
    longint found = 0;

    wait_block(calibration_start + 2);
    disable_channel(0);
    for (int w = 1; w < 6; w++) begin
      if (w != 3) begin
        ram_read(STATE_RAM, w, word[w]);
      end
    end
    for (longint n = 1; n < 2000; n++) begin
      if (word[1][63:32] == 32'(n * BLOCK) * CALIBRATION_CARRIER) begin
        blocks = n;
        break;
      end
    end
    if (blocks < 0) begin
      fail($sformatf("calibration: channel 0 carrier phase 0x%08h is no whole number of blocks",
                     word[1][63:32]));
      return;
    end
    fits = model.fit_origin(calibration_state, calibration_start, blocks, word, release_edge - 4,
                            release_edge + 20, found);
    if (fits != 1) begin
      fail($sformatf("calibration: %0d sample origins fit the state of channel 0 after %0d blocks",
                     fits, blocks));
      return;
    end
    model.sample_origin = found;
    note($sformatf("sample 0 is launched by fe_clk edge %0d (reset released before edge %0d)",
                   found, release_edge));
  endtask

  // DUMP FIFO
  longint model_horizon = 64'h7FFF_FFFF_FFFF;
  longint dumps_read = 0;

  task automatic read_fifo_entry(output bit [31:0] entry);
    bit [63:0] value;

    read_bytes(FIFO_DATA, 4, value);
    entry = value[31:0];
  endtask

  function automatic void check_entry(bit [31:0] entry);
    bit [31:0] wanted;
    int block;

    if (!model.next_expected(wanted, block, model_horizon)) begin
      fail($sformatf("dump entry 0x%08h (channel %0d) read, but the model has none", entry,
                     entry[31:26]));
      return;
    end
    dumps_read = dumps_read + 1;
    if (entry != wanted) begin
      fail($sformatf("dump %0d (block %0d): expected 0x%08h (channel %0d), got 0x%08h (channel %0d)",
                     dumps_read, block, wanted, wanted[31:26], entry, entry[31:26]));
    end
  endfunction

  // The FIFO's own count decides how many entries to read: the fifo_data source in IRQ_STATUS
  // reaches the APB domain only after the pop has crossed to the core and back.
  task automatic read_fifo_count(output int count);
    bit [63:0] value;

    read_bytes(FIFO_COUNT, 2, value);
    count = int'(value[9:0]);
  endtask

  // Reads and checks up to count entries of those in the FIFO
  task automatic drain_fifo(int count);
    int available;
    bit [31:0] entry;

    read_fifo_count(available);
    for (int i = 0; i < count && i < available; i++) begin
      read_fifo_entry(entry);
      check_entry(entry);
    end
  endtask

  // Drains until every dump of the blocks before the given one has been read
  task automatic drain_through(longint block);
    realtime limit = $realtime + 2.0e6;
    int available;
    bit [31:0] entry;

    model.run_to(block);
    while (model.fifo_block.size() > 0 && model.fifo_block[0] < block) begin
      read_fifo_count(available);
      if (available == 0) begin
        wait_apb(20);
      end
      for (int i = 0; i < available && model.fifo_block.size() > 0 && model.fifo_block[0] < block; i++) begin
        read_fifo_entry(entry);
        check_entry(entry);
      end
      if ($realtime > limit) begin
        fail($sformatf("%0d dumps of blocks before %0d never reached the FIFO", model.fifo_block.size(), block));
        break;
      end
    end
  endtask

  // SOLUTIONS
  int      solutions_read = 0;
  longint  solve_cycles_max = 0;
  longint  tick_to_solution_max = 0;
  realtime solution_irq_time [$];

  task automatic read_solution(output solution_t s, output bit [15:0] cycles);
    bit [63:0] value;

    read_bytes(SOLUTION_STATUS, 2, value);
    s.valid = value[0];
    s.no_epoch = value[1];
    s.excluded_count = value[3:2];
    s.used = value[15:8];
    read_bytes(SOLUTION_STATUS + 10'h02, 6, value);
    s.bias = value[47:0];
    read_bytes(SOLUTION_STATUS + 10'h08, 4, value);
    s.drift = value[31:0];
    read_bytes(SOLUTION_STATUS + 10'h0C, 3, value);
    s.excluded = value[23:0];
    read_bytes(SOLUTION_STATUS + 10'h10, 8, value);
    s.statistic = value;
    read_bytes(SOLUTION_STATUS + 10'h18, 4, value);
    s.tick_block = value[31:0];
    read_bytes(SOLUTION_STATUS + 10'h1C, 2, value);
    cycles = value[15:0];
  endtask

  function automatic void compare_solution(solution_t got, solution_t wanted, string label);
    bit same = got.valid == wanted.valid && got.no_epoch == wanted.no_epoch
               && got.excluded_count == wanted.excluded_count && got.tick_block == wanted.tick_block
               && got.used == wanted.used && got.bias == wanted.bias && got.drift == wanted.drift
               && got.excluded == wanted.excluded && got.statistic == wanted.statistic;

    if (!same) begin
      fail($sformatf("%s: expected %s", label, solution_text(wanted)));
      fail($sformatf("%s:      got %s", label, solution_text(got)));
    end
  endfunction

  function automatic solution_t model_solution(int index);
    while (model.solutions.size() <= index && model.next_block < MAX_BLOCKS) begin
      model.step_block();
    end
    return model.solutions[index];
  endfunction

  // SOLUTION BOUND
  // The solution must be readable within 9,987 core cycles of both the tick sample and the
  // programmed time, each taken at the fe_clk edge that presents its sample at the pins. One
  // ms is 16,368 samples, so the programmed time falls on a sample.
  localparam longint SOLUTION_BOUND_CYCLES = 9987;
  localparam longint SAMPLES_PER_MS = 16368;

  longint programmed_to_solution_max = 0;

  function automatic void check_solution_bound(int index, realtime launch, realtime rise, longint tick_cycles);
    longint due = model.tick_dues[index];
    realtime programmed = edge_time(model.sample_origin + SAMPLES_PER_MS * due);
    longint programmed_cycles = longint'((rise - programmed) / core_period + 0.999);

    if (launch > programmed) begin
      fail($sformatf("solution %0d: the tick sample comes %0.0f ns after the programmed time %0d ms",
                     index, launch - programmed, due));
    end
    if (tick_cycles > SOLUTION_BOUND_CYCLES) begin
      fail($sformatf("solution %0d: readable %0d cycles after the tick sample", index, tick_cycles));
    end
    if (programmed_cycles > SOLUTION_BOUND_CYCLES) begin
      fail($sformatf("solution %0d: readable %0d cycles after the programmed time %0d ms", index,
                     programmed_cycles, due));
    end
    if (programmed_cycles > programmed_to_solution_max) begin
      programmed_to_solution_max = programmed_cycles;
    end
    note($sformatf("solution %0d: programmed time %0d ms, %0d samples after the tick sample, readable %0d cycles after it",
                   index, due, SAMPLES_PER_MS * due - BLOCK * longint'(model.tick_blocks[index]), programmed_cycles));
  endfunction

  // Waits for the solution interrupt (the only source enabled), checks solution number index
  // against the model, records the figures and clears the source.
  task automatic take_solution(input int index, output solution_t got);
    solution_t wanted;
    bit [15:0] cycles;
    realtime launch;
    realtime rise;
    longint tick_cycles;

    // The edge monitor may run after the caller in the time step of the edge.
    #1;
    rise = (irq_rise_time.size() > 0) ? irq_rise_time[$] : 0.0;
    wanted = model_solution(index);
    read_solution(got, cycles);
    compare_solution(got, wanted, $sformatf("solution %0d", index));
    launch = block_launch_time(longint'(wanted.tick_block));
    tick_cycles = longint'((rise - launch) / core_period + 0.999);
    if (got.tick_block == wanted.tick_block && rise > launch) begin
      if (tick_cycles > tick_to_solution_max) begin
        tick_to_solution_max = tick_cycles;
      end
    end
    if (longint'(cycles) > solve_cycles_max) begin
      solve_cycles_max = longint'(cycles);
    end
    solution_irq_time.push_back(rise);
    check_solution_bound(index, launch, rise, tick_cycles);
    note($sformatf("solution %0d: %s, solve %0d cycles, tick sample to irq %0d cycles", index,
                   solution_text(got), cycles, tick_cycles));
    write_register(EVENTS, 8'h01 << SOLUTION);
    for (int i = 0; i < 20 && irq; i++) begin
      wait_apb(1);
    end
    if (irq) begin
      fail("irq stayed high after the solution source was cleared");
    end
    solutions_read = solutions_read + 1;
  endtask

  // The same for a run that keeps irq for other sources: the solution source is polled in
  // IRQ_STATUS, and only its value is checked.
  task automatic poll_solution(input int index, output solution_t got);
    bit [7:0] status;
    bit [15:0] cycles;

    for (int i = 0; i < 2000; i++) begin
      read_register(IRQ_STATUS, status);
      if (status[SOLUTION]) begin
        break;
      end
      wait_apb(20);
    end
    if (!status[SOLUTION]) begin
      fail($sformatf("solution %0d never came", index));
    end
    read_solution(got, cycles);
    compare_solution(got, model_solution(index), $sformatf("solution %0d", index));
    note($sformatf("solution %0d: %s, solve %0d cycles", index, solution_text(got), cycles));
    write_register(EVENTS, 8'h01 << SOLUTION);
  endtask

  // Range table epoch for a tick: predicted code phase and rate of the first count channels,
  // and the weights of every channel, since the table starts with unknown contents
  task automatic write_epoch(int epoch, longint block, int count, bit [31:0] phase [MAX_CHANNELS],
                             bit [31:0] rate [MAX_CHANNELS], bit [15:0] weight [MAX_CHANNELS],
                             bit with_weights);
    // In steps of three channels first, so that the rates of one band follow each other
    for (int first = 0; first < 3; first++) begin
      for (int c = first; c < count; c += 3) begin
        plan.ram_write(RANGE_TABLE, 128 * epoch + 2 * c, {phase[c], rate[c]});
        model.range_table[128 * epoch + 2 * c] = {phase[c], rate[c]};
      end
    end
    if (with_weights) begin
      for (int c = 0; c < channels; c++) begin
        plan.ram_write(RANGE_TABLE, 128 * epoch + 2 * c + 1, {48'd0, weight[c]});
        model.range_table[128 * epoch + 2 * c + 1] = {48'd0, weight[c]};
      end
    end
    plan.write_bytes(EPOCH0_TAG + 10'(2 * epoch), {48'd0, block[15:0]}, 2);
    plan.add(1'b1, EPOCH_CONTROL, 8'h01 << epoch);
    run_steps(1'b1);
    model.epoch_tag[epoch] = block[15:0];
    model.epoch_ready[epoch] = 1'b1;
  endtask

  task automatic start_ticks_now(int period, output longint first_tick);
    bit [63:0] value;

    write_bytes(TICK_PERIOD, 64'(period), 2);
    read_bytes(NEXT_TICK_BLOCK, 4, value);
    first_tick = longint'(value[31:0]);
    model.start_ticks(period, first_tick);
    note($sformatf("ticks every %0d ms from block %0d", period, first_tick));
  endtask

  // Tick blocks of the schedule from the first one
  function automatic longint tick_block_number(longint first_tick, int period, int k);
    return tick_block_of(due_in_block(first_tick) + longint'(period) * k);
  endfunction

  // ROUND TIMING
  // A block is processed once its last word is in the ring; each round follows a swap.
  real swap_cycles = 140.0;

  task automatic measure_schedule();
    bit [63:0] value;

    read_bytes(BLOCK_CYCLES_LAST, 2, value);
    if (value[15:0] > 16'd6144) begin
      swap_cycles = real'(value[15:0] - 16'd6144) / 7.0;
    end
    note($sformatf("last block schedule %0d cycles, about %0.0f cycles a swap", value[15:0], swap_cycles));
  endtask

  function automatic realtime round_time(longint block, int round, real fraction);
    realtime ready = edge_time(model.sample_origin + BLOCK * (block + 1)) + fe_period + 3.0 * core_period;

    return ready + core_period * (swap_cycles * real'(round + 1) + 1024.0 * (real'(round) + fraction));
  endfunction

  // Waits for a point in a round of a block, less the lead that a command needs
  task automatic wait_round(longint block, int round, real fraction, realtime lead);
    realtime moment = round_time(block, round, fraction) - lead;

    if ($realtime > moment) begin
      fail($sformatf("the bench reached round %0d of block %0d too late to place its command", round, block));
    end
    wait_until(moment);
  endtask

  // SCENES
  // The band turns with the round as well as the lane, so every lane serves all three bands.
  function automatic void all_in_view_scene(int entries, bit [31:0] seed);
    int count [3] = '{0, 0, 0};

    world = new(128, seed, 1.0);
    for (int c = 0; c < channels; c++) begin
      int band = (c + c / lanes) % 3;
      int index = count[band];
      int doppler = (world.random_below(2000) - 1000) * 1000;

      case (band)
        0: void'(world.add_satellite(GPS, {1'b0, gps_generator2_initial(index + 1)}, CARRIER_IF + 32'(doppler),
                               GPS_CODE + 32'(doppler / 1540), 32));
        1: void'(world.add_satellite(BEIDOU, 11'(37 * index + 5), CARRIER_IF + 32'(doppler),
                               BEIDOU_CODE + 32'(doppler / 763), 32));
        default: void'(world.add_satellite(GLONASS, 11'd0, CARRIER_IF + 32'(index - 7) * GLONASS_SPACING
                                     + 32'(doppler), GLONASS_CODE + 32'(doppler / 3134), 32));
      endcase
      count[band] = count[band] + 1;
    end
    world.generate_samples(entries);
    model.sample_memory = world.samples;
  endfunction

  function automatic void gps_scene(int entries, int level, bit [31:0] seed, real clock_ratio);
    world = new(128, seed, clock_ratio);
    for (int s = 0; s < 8; s++) begin
      int doppler = (world.random_below(2000) - 1000) * 1000;

      void'(world.add_satellite(GPS, {1'b0, gps_generator2_initial(2 * s + 3)}, CARRIER_IF + 32'(doppler),
                          GPS_CODE + 32'(doppler / 1540), level));
    end
    world.generate_samples(entries);
    model.sample_memory = world.samples;
  endfunction

  // Tracking states of satellites 0 to count - 1 on channels first, first + step, ...
  task automatic load_tracking(int first, int count, int step, longint start_block, bit with_filter);
    channel_t states [MAX_CHANNELS];
    bit [63:0] filters [MAX_CHANNELS];

    for (int i = 0; i < count; i++) begin
      int c = first + i * step;

      states[c] = world.tracking_state(i, model.sample_origin + BLOCK * start_block, 16'(start_block));
      filters[c] = {states[c].carrier_rate, states[c].code_rate};
      model.load(c, states[c], filters[c], start_block);
    end
    load_channels(first, count, step, states, filters, with_filter, 6'b111111);
  endtask

  // WORKLOAD
  // Every channel tracks its own satellite on the three bands with loop closure, the host
  // drains the FIFO, and every 1 ms tick solves with three faulty satellites and one channel of
  // zero weight.
  localparam int FAULTY [3] = '{9, 22, 29};
  localparam real FAULT_US [3] = '{9.0, -7.0, 5.0};
  localparam int ZERO_WEIGHT = 4;                           // tracked, but never in the sums

  // Receiver time of a block's first sample in ms, as the host knows it
  function automatic real receiver_ms_real(longint block);
    return real'(receiver_time(block)) / MS_UNITS;
  endfunction

  // The host's predicted code phase: the satellite's transmit time at the tick sample's
  // receiver time, from its known code position and rate, with the faults added
  function automatic bit [31:0] workload_phase(int c, longint block);
    bit [31:0] phase = world.transmit_phase(c, receiver_ms_real(block));

    for (int f = 0; f < 3; f++) begin
      if (FAULTY[f] == c) begin
        phase = phase + 32'(longint'(FAULT_US[f] * 1.0e-3 * MS_UNITS));
      end
    end
    return phase;
  endfunction

  task automatic test_workload();
    int ticks = 3;
    longint first_tick;
    longint start;
    longint now;
    real bias_ms = 0.123456;
    bit [31:0] phase [MAX_CHANNELS];
    bit [31:0] rate [MAX_CHANNELS];
    bit [15:0] weight [MAX_CHANNELS];
    channel_t states [MAX_CHANNELS];
    bit [63:0] filters [MAX_CHANNELS];
    solution_t got;
    bit [63:0] value;
    int next_solution = 0;

    void'($value$plusargs("ticks=%d", ticks));
    deadline = 3.0e6 + real'(ticks) * 1.1e6;
    all_in_view_scene(16368 * (ticks + 4), 32'h9E37_79B9);
    bring_up();
    write_register(IRQ_ENABLE, 8'h01 << SOLUTION);
    calibration_begin(2);

    // The first tick comes before the channels start and has no epoch.
    start_ticks_now(1, first_tick);

    // Rate, filter and accumulator words of the other channels while channel 0 calibrates
    for (int c = 0; c < channels; c++) begin
      states[c] = world.tracking_state(c, 0, 16'd0);
      filters[c] = {states[c].carrier_rate, states[c].code_rate};
    end
    load_rates(1, channels - 1, states);
    load_channels(1, channels - 1, 1, states, filters, 1'b0, 6'b110000);
    calibration_end();

    // GNSS time runs with the samples, bias_ms ahead of the receiver time.
    world.zero_entry = real'(model.sample_origin) - bias_ms / world.sample_ms;

    // Phase, code and config words at the start block, then channel 0 in full
    read_block_number(now);
    start = now + 11;
    for (int c = 0; c < channels; c++) begin
      states[c] = world.tracking_state(c, model.sample_origin + BLOCK * start, 16'(start));
      model.load(c, states[c], filters[c], start);
    end
    load_channels(1, channels - 1, 1, states, filters, 1'b0, 6'b001110);
    load_channels(0, 1, 1, states, filters, 1'b1, 6'b111111);

    // Loop and solver settings
    write_register(CARRIER_K1, 8'd1);
    write_register(CODE_K1, 8'd2);
    model.gain_carrier_k1 = 5'd1;
    model.gain_code_k1 = 5'd2;
    write_register(CONTROL, 8'h01);
    model.loop_closure = 1'b1;
    write_bytes(THRESHOLD, 64'd20_000_000, 4);
    model.threshold = 32'd20_000_000;
    write_bytes(BIAS_PREDICTED, {16'd0, coarse_bias(longint'(bias_ms * MS_UNITS))}, 6);
    model.predicted_bias = coarse_bias(longint'(bias_ms * MS_UNITS));
    read_block_number(now);
    if (now >= start - 1) begin
      fail($sformatf("set-up ran into block %0d, past the start block %0d", now, start));
    end
    for (int c = 0; c < channels; c++) begin
      arm_channel(c);
    end

    // Epochs of the first two ticks with the channels running; the host predicts the nominal
    // code rate of each band.
    for (int c = 0; c < channels; c++) begin
      weight[c] = (c == ZERO_WEIGHT) ? 16'd0 : 16'(100 + 13 * c);
      case (band_of(world.satellite[c].config_word))
        BEIDOU:  rate[c] = BEIDOU_CODE;
        GLONASS: rate[c] = GLONASS_CODE;
        default: rate[c] = GPS_CODE;
      endcase
    end
    for (int k = 1; k <= 2; k++) begin
      longint block = tick_block_number(first_tick, 1, k);

      for (int c = 0; c < channels; c++) begin
        phase[c] = workload_phase(c, block);
      end
      write_epoch(k - 1, block, channels, phase, rate, weight, 1'b1);
    end
    if (tick_block_number(first_tick, 1, 1) <= start) begin
      fail($sformatf("the second tick (block %0d) comes before the channels start", tick_block_number(first_tick, 1, 1)));
    end
    model_horizon = tick_block_number(first_tick, 1, 3);

    // Host loop: solutions first, then the FIFO
    while (next_solution <= ticks) begin
      if (irq) begin
        longint block;

        take_solution(next_solution, got);
        if (next_solution > 0) begin
          real error_ns = (real'(longint'(signed'(got.bias))) / MS_UNITS - bias_ms) * 1.0e6;

          for (int f = 0; f < 3; f++) begin
            if (got.excluded[7:0] != 8'(FAULTY[f]) && got.excluded[15:8] != 8'(FAULTY[f])
                && got.excluded[23:16] != 8'(FAULTY[f])) begin
              fail($sformatf("solution %0d did not exclude the faulty channel %0d", next_solution, FAULTY[f]));
            end
          end
          if (got.used != 8'(channels - 4)) begin
            fail($sformatf("solution %0d used %0d channels; all but the zero weight and three faulty ones were expected",
                           next_solution, got.used));
          end
          note($sformatf("solution %0d: bias %0.1f ns from GNSS time less receiver time", next_solution,
                         error_ns));
          if (error_ns > 20.0 || error_ns < -20.0) begin
            fail($sformatf("solution %0d: the bias is %0.1f ns from GNSS time less receiver time",
                           next_solution, error_ns));
          end
        end

        // One tick's measurement store in full, against the model
        if (next_solution == 1) begin
          for (int a = 0; a < 2 * channels; a++) begin
            bit [63:0] wanted = model.tick_measurements[2 * channels * next_solution + a];

            ram_read(MEASUREMENT_STORE, a, value);
            if (value != wanted) begin
              fail($sformatf("measurement word %0d of channel %0d at tick block %0d: expected 0x%016h, got 0x%016h",
                             a % 2, a / 2, got.tick_block, wanted, value));
            end
          end
        end

        if (next_solution > 0) begin
          block = tick_block_number(first_tick, 1, next_solution + 2);
          for (int c = 0; c < channels; c++) begin
            phase[c] = workload_phase(c, block);
          end
          write_epoch((next_solution - 1) % 2, block, channels, phase, rate, weight, 1'b0);
          model_horizon = tick_block_number(first_tick, 1, next_solution + 3);
        end
        next_solution = next_solution + 1;
      end else begin
        drain_fifo(8);
        wait_apb(2);
      end
    end

    // Every dump up to the last tick, and the status
    drain_through(longint'(tick_block_number(first_tick, 1, ticks)));
    read_register(STATUS, value[7:0]);
    if (value[1]) begin
      fail("STATUS shows a ring overrun");
    end
    if (value[2]) begin
      fail("STATUS shows a FIFO overflow");
    end
    if (!value[5]) begin
      fail("STATUS does not show the last solution valid");
    end
    note($sformatf("%0d dumps read and matched; model made %0d", dumps_read, model.dump_count));
    read_bytes(BLOCK_CYCLES_MAX, 2, value);
    $display("FIGURE block_cycles %0d", value[15:0]);
    $display("FIGURE solve_cycles %0d", solve_cycles_max);
    $display("FIGURE tick_to_solution_cycles %0d", tick_to_solution_max);
  endtask

  // SOLVER CASES
  // The bench writes predicted phases from the model's measurements so that each tick has the
  // residuals and weights of its case, on channels 0 to 3. The solver run takes the cases with
  // two to four channels; the others ride on the first tick of other runs: a missing epoch in
  // the workload, no valid channel in the retune run, all weights zero in the start-block run
  // and one channel in the epochs run.
  task automatic solver_case_epoch(int epoch, longint block, int weights [4], int residual [4],
                                   bit [31:0] rate_error = 32'd0);
    bit [31:0] phase [MAX_CHANNELS];
    bit [31:0] rate [MAX_CHANNELS];
    bit [15:0] weight [MAX_CHANNELS];

    model.run_to(block);
    for (int c = 0; c < channels; c++) begin
      weight[c] = (c < 4) ? 16'(weights[c % 4]) : 16'd0;
      rate[c] = model.channel[c].code_rate - 32'd1000 + ((c == 0) ? rate_error : 32'd0);
      phase[c] = code_fraction(measurement_word0(model.channel[c], 1'b1)) - 32'(residual[c % 4])
                 - model.predicted_bias[31:0];
    end
    write_epoch(epoch, block, 4, phase, rate, weight, 1'b1);
  endtask

  // The pulse step stays at its reset value until two consecutive ticks have valid solutions,
  // and then follows the model for the stamp difference, which is known to a few cycles.
  localparam bit [31:0] NOMINAL_STEP = 32'd2395531717;

  task automatic check_pulse_step(string when, bit nominal, longint gnss, longint gnss_previous,
                                  longint tick, longint tick_previous);
    bit [63:0] value;
    longint cycles = longint'((block_capture_time(tick) - block_capture_time(tick_previous)) / core_period + 0.5);
    bit found = 1'b0;

    read_bytes(PULSE_STEP, 4, value);
    if (nominal) begin
      expect_value($sformatf("PULSE_STEP %s", when), value[31:0], NOMINAL_STEP);
      return;
    end
    for (longint d = -3; d <= 3; d++) begin
      if (pulse_step(gnss, gnss_previous, cycles + d, 0) == longint'(value[31:0])) begin
        found = 1'b1;
      end
    end
    note($sformatf("PULSE_STEP %0d %s (%0.3f ns a cycle)", value[31:0], when,
                   real'(value[31:0]) / 281474976710656.0 * 1.0e6));
    if (!found) begin
      fail($sformatf("PULSE_STEP %0d %s is no step of the model for %0d +- 3 cycles between stamps (%0d for %0d)",
                     value[31:0], when, cycles, pulse_step(gnss, gnss_previous, cycles, 0), cycles));
    end
  endtask

  // Three cases on ticks 0, 2 and 3; tick 1 has no epoch, so the valid solution after it
  // leaves the pulse step alone and the next one sets it. In the tie case the predicted rate
  // of channel 0 is far too high, so its rate residual saturates. Tick 4 repeats the first
  // case with the predicted bias moved back by 2 ms, so GNSS time runs backwards between two
  // valid solutions and the pulse keeps its step.
  task automatic test_solver();
    longint first_tick;
    longint now;
    longint tick [5];
    solution_t got;
    solution_t previous;
    bit [63:0] value;
    bit [63:0] step;
    int residual [3][4] = '{'{1000000, -2000000, 0, 0}, '{0, 256000, -128000, 0}, '{1024000, -1024000, 0, 0}};
    int weights [3][4] = '{'{100, 300, 0, 0}, '{100, 200, 300, 0}, '{1000, 1000, 1000, 1000}};
    string cases [3] = '{"two channels", "three channels, one exclusion", "four channels, exact tie"};

    deadline = 6.5e6;
    gps_scene(16368 * 6, 64, 32'h0BAD_5EED, 1.0);
    bring_up();
    write_bytes(THRESHOLD, 64'd1000, 4);
    model.threshold = 32'd1000;
    write_bytes(BIAS_PREDICTED, 64'h0000_8765_4321_0FED, 6);
    model.predicted_bias = 48'h8765_4321_0FED;
    write_register(IRQ_ENABLE, 8'h01 << SOLUTION);
    start_ticks_now(1, first_tick);
    for (int k = 0; k < 5; k++) begin
      tick[k] = tick_block_number(first_tick, 1, k);
    end
    calibration_begin(1);
    calibration_end();
    read_block_number(now);
    load_tracking(0, 4, 1, now + 3, 1'b0);

    // Channel 1 has band code 3, which runs as GPS and is reported as band 0.
    model.channel[1].config_word[1:0] = 2'd3;
    ram_write(STATE_RAM, 8 * 1 + 3, model.channel[1].config_word);
    for (int c = 0; c < 4; c++) begin
      arm_channel(c);
    end

    for (int k = 0; k < 4; k++) begin
      int n = (k == 0) ? 0 : k - 1;
      int earlier = (k == 0) ? 0 : k - 1;

      if (k != 1) begin
        solver_case_epoch(n % 2, tick[k], weights[n], residual[n], (n == 2) ? 32'h4000_0000 : 32'd0);
      end
      model_horizon = (k < 3) ? tick[k + 1] : tick[k] + 1;

      // The last tick: re-read the one before slowly across its update
      if (k == 3) begin
        bit [15:0] cycles;
        realtime update = block_capture_time(tick[3]) + (solution_irq_time[$] - block_capture_time(tick[2]));
        realtime first_read;
        realtime last_read;

        wait_until(update - 4000.0);
        first_read = $realtime;
        read_solution(got, cycles);
        last_read = $realtime;
        compare_solution(got, previous, "solution 2 read across the update of solution 3");
        if (!irq || irq_rise_time[$] < first_read + 300.0 || irq_rise_time[$] > last_read - 500.0) begin
          fail($sformatf("the read from %t to %t did not span the update (irq rose at %t)", first_read,
                         last_read, irq_rise_time[$]));
        end else begin
          note($sformatf("read from %t to %t spanned the update; irq rose at %t", first_read, last_read,
                         irq_rise_time[$]));
        end
      end

      wait (irq);
      take_solution(k, got);
      if (k == 1) begin
        if (got.valid || !got.no_epoch) begin
          fail("the tick without an epoch did not give an invalid solution with no_epoch");
        end
        check_pulse_step("after an invalid solution", 1'b1, 0, 0, 0, 0);
      end else begin
        note($sformatf("case %s passed the model comparison", cases[n]));
        check_pulse_step($sformatf("after case %s", cases[n]), k < 3,
                         gnss_time(tick[k], got.bias), gnss_time(tick[earlier], previous.bias), tick[k],
                         tick[earlier]);
      end
      if (k == 2) begin
        ram_read(MEASUREMENT_STORE, 2, value);
        expect_value("measurement word 0 of channel 1 (band code 3)", value,
                     model.tick_measurements[2 * channels * k + 2]);
      end
      previous = got;
    end

    // Tick 4 with the predicted bias 2 ms back
    read_bytes(PULSE_STEP, 4, step);
    model.predicted_bias = model.predicted_bias - 48'(64'd2 << 32);
    write_bytes(BIAS_PREDICTED, {16'd0, model.predicted_bias}, 6);
    solver_case_epoch(1, tick[4], weights[0], residual[0]);
    model_horizon = tick[4] + 1;
    wait (irq);
    take_solution(4, got);
    if (pulse_step(gnss_time(tick[4], got.bias), gnss_time(tick[3], previous.bias), 7351, 0) >= 0) begin
      fail("solution 4 does not put the GNSS time of its tick before that of tick 3");
    end
    read_bytes(PULSE_STEP, 4, value);
    expect_value("PULSE_STEP after a valid solution whose GNSS time runs backwards", value[31:0], step[31:0]);
  endtask

  // FRONT END A FEW PPM OFF
  // fe_clk runs 3 ppm slow of 16.368 MHz, so every code advances 3 ppm more per sample. GNSS
  // time is the simulation time less target_second, a second boundary after the second valid
  // solution, and a sample's time is that of the fe_clk edge that captures it. The receiver
  // time then runs a few ms ahead of GNSS time, and the host predicts each satellite's code
  // phase at the receiver time of the tick sample, which is all that it knows.
  realtime target_second;

  function automatic longint true_gnss(realtime moment);
    return longint'((moment - target_second) * 1.0e-6 * MS_UNITS);
  endfunction

  // The host's first bias, to 0.1 ms
  function automatic bit [47:0] coarse_bias(longint bias);
    longint step = longint'(0.1 * MS_UNITS);

    return 48'(longint'($floor(real'(bias) / real'(step) + 0.5)) * step);
  endfunction

  task automatic test_fe_ppm();
    longint first_tick;
    longint start;
    longint now;
    longint tick [8];
    int first_valid = -1;
    bit [31:0] phase [MAX_CHANNELS];
    bit [31:0] rate [MAX_CHANNELS];
    bit [15:0] weight [MAX_CHANNELS];
    bit [47:0] bias_true [8];
    solution_t got [8];
    bit [63:0] value;
    longint gnss [8];

    fe_period = (1000.0 / 16.368) * (1.0 + 3.0e-6);
    deadline = 3.5e6;
    gps_scene(16368 * 6, 64, 32'h5EED_0FE5, 1.0 + 3.0e-6);
    bring_up();
    // The phase counts from zero at reset and, before any solution, has run well under a second.
    read_bytes(PULSE_SECONDS, 4, value);
    expect_value("PULSE_SECONDS before any solution", value[31:0], 0);
    write_register(IRQ_ENABLE, 8'h01 << SOLUTION);
    start_ticks_now(1, first_tick);
    calibration_begin(2);
    calibration_end();
    for (int k = 0; k < 5; k++) begin
      tick[k] = tick_block_number(first_tick, 1, k);
    end

    read_block_number(now);
    start = now + 8;
    for (int k = 0; k < 5; k++) begin
      if (first_valid < 0 && tick[k] - 1 >= start) begin
        first_valid = k;
      end
    end
    target_second = block_capture_time(tick[first_valid + 1]) + 0.15e6;
    for (int k = 0; k < 5; k++) begin
      longint entry = model.sample_origin + BLOCK * tick[k];

      bias_true[k] = 48'(true_gnss(edge_time(entry + 1)) - receiver_time(tick[k]));
    end
    world.sample_ms = fe_period * 1.0e-6;
    world.zero_entry = (target_second - edge_time(0)) / fe_period - 1.0;
    note($sformatf("channels start at block %0d, first valid tick %0d (block %0d), GNSS second at %t",
                   start, first_valid, tick[first_valid], target_second));

    write_register(CONTROL, 8'h01);
    model.loop_closure = 1'b1;
    write_bytes(BIAS_PREDICTED, {16'd0, coarse_bias(longint'(signed'(bias_true[first_valid])))}, 6);
    model.predicted_bias = coarse_bias(longint'(signed'(bias_true[first_valid])));
    write_bytes(THRESHOLD, 64'hFFFF_FFFF, 4);
    model.threshold = 32'hFFFF_FFFF;
    load_tracking(0, 8, 1, start, 1'b1);
    for (int c = 0; c < 8; c++) begin
      arm_channel(c);
      weight[c] = 16'd1000;
      rate[c] = world.gnss_code_rate[c];
    end

    if (first_valid < 0 || first_valid > 2) begin
      fail($sformatf("the channels start at block %0d, too late for the ticks", start));
      return;
    end
    for (int k = 0; k <= first_valid + 1; k++) begin
      if (k >= first_valid) begin
        for (int c = 0; c < 8; c++) begin
          phase[c] = world.transmit_phase(c, receiver_ms_real(tick[k]));
        end
        write_epoch(k % 2, tick[k], 8, phase, rate, weight, 1'b1);
      end
      model_horizon = tick[k + 1];
      wait (irq);
      take_solution(k, got[k]);
      if (k >= first_valid) begin
        longint error = longint'(signed'(got[k].bias - bias_true[k]));

        gnss[k] = gnss_time(tick[k], got[k].bias);
        note($sformatf("tick %0d: bias %0.6f ms, %0.1f ns from GNSS time less receiver time; drift %0.3f ppm",
                       k, real'(longint'(signed'(got[k].bias))) / MS_UNITS, real'(error) / MS_UNITS * 1.0e6,
                       real'(signed'(got[k].drift)) / MS_UNITS * 1.0e6));
        if (!got[k].valid || error > longint'(25.0e-6 * MS_UNITS) || error < -longint'(25.0e-6 * MS_UNITS)) begin
          fail($sformatf("tick %0d: the solved bias is %0.1f ns from the true offset", k,
                         real'(error) / MS_UNITS * 1.0e6));
        end
      end

      // The rate from two ticks
      if (k == first_valid + 1) begin
        check_pulse_step("after two valid solutions", 1'b0, gnss[k], gnss[k - 1], tick[k], tick[k - 1]);
      end
    end

    // The run ends within its 3.5 ms deadline, so GNSS time, from -3.5 ms on, never lies 500 ms
    // from the phase, which counts from zero at reset. Each steer then moves the phase to GNSS
    // time itself rather than to another second, and PULSE_SECONDS reads the whole seconds of
    // GNSS time: all ones (-1) from the first steer up to the GNSS second, and 0 after it.
    if ($realtime > target_second - 20000.0) begin
      fail($sformatf("the second solution ends at %t, too close to the GNSS second to read PULSE_SECONDS before it",
                     $realtime));
    end else begin
      read_bytes(PULSE_SECONDS, 4, value);
      expect_value("PULSE_SECONDS between the first steer and the GNSS second", value[31:0], 32'hFFFF_FFFF);
    end

    wait_until(target_second + 20000.0);
    if (pps_rise_time.size() != 1) begin
      fail($sformatf("pps_out rose %0d times; once was expected, at %t", pps_rise_time.size(), target_second));
    end
    foreach (pps_rise_time[i]) begin
      real error = pps_rise_time[i] - target_second;

      note($sformatf("pps_out rose at %t, %0.1f ns from the GNSS second", pps_rise_time[i], error));
      if (error > 50.0 || error < -50.0) begin
        fail($sformatf("pps_out rose %0.1f ns from the GNSS second", error));
      end
    end
    if (!pps_out) begin
      fail("pps_out is low 20 us after the GNSS second");
    end
    read_bytes(PULSE_SECONDS, 4, value);
    expect_value("PULSE_SECONDS after the GNSS second", value[31:0], 0);
  endtask

  // CODE PHASE ON THE SIGNAL
  // Two satellites on each band, each tracked by a channel loaded with the transmitter's own
  // state, so that its prompt chip is the chip on the signal, and loop closure off. GNSS time
  // runs with the samples, CODE_PHASE_BIAS_MS ahead of the receiver time, and the range table
  // holds every transmit time at the receiver time of the tick sample. Each residual, and so
  // the bias, is then GNSS time less receiver time whatever the band, and the statistic bounds
  // the spread of the residuals.
  localparam real CODE_PHASE_BIAS_MS = 0.0712345;
  localparam real CODE_PHASE_BOUND_NS = 3.0;

  // Chip index of a code, from the generators' initial states
  function automatic bit code_chip(bit [63:0] configuration, int index);
    bit [1:0] band = band_of(configuration);
    bit [10:0] g1 = generator1_initial(band);
    bit [10:0] g2 = generator2_initial(configuration);

    for (int i = 0; i < index; i++) begin
      g1 = generator1_step(band, g1);
      g2 = generator2_step(band, g2);
    end
    return generator_chip(band, g1, g2);
  endfunction

  // The bench's transmit time against the prompt chip on the signal, at a few samples of a block
  function automatic void check_signal_chips(int count, longint block);
    for (int s = 0; s < count; s++) begin
      int length = code_length(band_of(world.satellite[s].config_word));

      for (int i = 0; i < 16; i++) begin
        longint entry = model.sample_origin + BLOCK * block + 61 * i;
        channel_t state = world.satellite_at(s, entry);
        real chips = real'(world.transmit_phase(s, world.entry_time(entry))) / MS_UNITS * real'(length);
        int index = int'($floor(chips));

        if (chips - real'(index) > 1.0e-4 && chips - real'(index) < 1.0 - 1.0e-4
            && state.prompt != code_chip(world.satellite[s].config_word, index)) begin
          fail($sformatf("satellite %0d sends prompt chip %0b at sample entry %0d, not chip %0d of its code",
                         s, state.prompt, entry, index));
        end
      end
    end
  endfunction

  task automatic test_code_phase();
    longint first_tick;
    longint start;
    longint now;
    longint tick [4];
    int first_valid = -1;
    bit [31:0] phase [MAX_CHANNELS];
    bit [31:0] rate [MAX_CHANNELS];
    bit [15:0] weight [MAX_CHANNELS];
    solution_t got;
    longint bias_true = longint'(CODE_PHASE_BIAS_MS * MS_UNITS);
    bit [1:0] bands [6] = '{GPS, BEIDOU, GLONASS, GPS, BEIDOU, GLONASS};

    deadline = 3.0e6;
    world = new(128, 32'hC0DE_0B1A, 1.0);
    for (int s = 0; s < 6; s++) begin
      int doppler = (world.random_below(2000) - 1000) * 1000;

      case (bands[s])
        BEIDOU:  void'(world.add_satellite(BEIDOU, 11'(37 * s + 5), CARRIER_IF + 32'(doppler),
                                           BEIDOU_CODE + 32'(doppler / 763), 32));
        GLONASS: void'(world.add_satellite(GLONASS, 11'd0, CARRIER_IF + 32'(s - 3) * GLONASS_SPACING
                                           + 32'(doppler), GLONASS_CODE + 32'(doppler / 3134), 32));
        default: void'(world.add_satellite(GPS, {1'b0, gps_generator2_initial(3 * s + 4)},
                                           CARRIER_IF + 32'(doppler), GPS_CODE + 32'(doppler / 1540), 32));
      endcase
    end
    world.generate_samples(16368 * 3);
    model.sample_memory = world.samples;

    bring_up();
    write_register(IRQ_ENABLE, 8'h01 << SOLUTION);
    start_ticks_now(1, first_tick);
    calibration_begin(2);
    calibration_end();
    world.zero_entry = real'(model.sample_origin) - CODE_PHASE_BIAS_MS / world.sample_ms;
    for (int k = 0; k < 4; k++) begin
      tick[k] = tick_block_number(first_tick, 1, k);
    end
    read_block_number(now);
    start = now + 8;
    for (int k = 0; k < 3; k++) begin
      if (first_valid < 0 && tick[k] - 1 >= start) begin
        first_valid = k;
      end
    end
    if (first_valid < 0 || first_valid > 1) begin
      fail($sformatf("the channels start at block %0d, too late for the ticks", start));
      return;
    end
    check_signal_chips(6, tick[first_valid]);

    write_bytes(BIAS_PREDICTED, {16'd0, 48'(bias_true + longint'(217.0e-6 * MS_UNITS))}, 6);
    model.predicted_bias = 48'(bias_true + longint'(217.0e-6 * MS_UNITS));
    write_bytes(THRESHOLD, 64'hFFFF_FFFF, 4);
    model.threshold = 32'hFFFF_FFFF;
    load_tracking(0, 6, 1, start, 1'b1);
    for (int c = 0; c < channels; c++) begin
      weight[c] = (c < 6) ? 16'd1000 : 16'd0;
      rate[c] = (c < 6) ? world.gnss_code_rate[c] : 32'd0;
    end
    for (int c = 0; c < 6; c++) begin
      arm_channel(c);
    end

    for (int k = 0; k <= first_valid + 1; k++) begin
      if (k >= first_valid) begin
        for (int c = 0; c < 6; c++) begin
          phase[c] = world.transmit_phase(c, receiver_ms_real(tick[k]));
        end
        write_epoch(k % 2, tick[k], 6, phase, rate, weight, 1'b1);
      end
      model_horizon = tick[k + 1];
      wait (irq);
      take_solution(k, got);
      if (k >= first_valid) begin
        real error_ns = real'(longint'(signed'(got.bias)) - bias_true) / MS_UNITS * 1.0e6;
        real spread_ns = $sqrt(real'(got.statistic) / 6000.0) * 256.0 / MS_UNITS * 1.0e6;

        note($sformatf("tick %0d: bias %0.2f ns from GNSS time less receiver time, residuals %0.2f ns rms about it",
                       k, error_ns, spread_ns));
        if (!got.valid || got.used != 8'd6 || got.excluded_count != 2'd0) begin
          fail($sformatf("tick %0d: a valid solution with all six channels was expected", k));
        end
        if (error_ns > CODE_PHASE_BOUND_NS || error_ns < -CODE_PHASE_BOUND_NS) begin
          fail($sformatf("tick %0d: the solved bias is %0.1f ns from GNSS time less receiver time", k, error_ns));
        end
        if (spread_ns > CODE_PHASE_BOUND_NS) begin
          fail($sformatf("tick %0d: the residuals of the three bands spread %0.1f ns rms", k, spread_ns));
        end
      end
    end
  endtask

  // RETUNE
  // The host rewrites the rate word of a channel of lane 1 in round 2 while it is resident. A
  // write that the core commits during the round applies from the next round; one that lands
  // just before the swap-in applies to this round. The bench cannot place its write more
  // exactly than the handshake allows, so it accepts those two outcomes and no other.
  task automatic test_retune();
    longint start;
    longint now;
    longint target;
    channel_t states [MAX_CHANNELS];
    bit [63:0] filters [MAX_CHANNELS];
    bit [63:0] new_rate = {32'h0712_3457, FAST_CODE - 32'h0004_0000};
    channel_t resident;
    channel_t early_path;
    channel_t late_path;
    bit [31:0] early_dumps [2];
    bit [31:0] late_dumps [2];
    bit [31:0] seen [2];
    bit [31:0] read_entries [$];
    int seen_count = 0;
    int available;
    longint first_tick;
    bit [31:0] phase [MAX_CHANNELS];
    bit [31:0] rate [MAX_CHANNELS];
    bit [15:0] weight [MAX_CHANNELS];
    solution_t got;
    bit [7:0] status;
    bit [31:0] entry;
    bit [63:0] value;
    longint applied;
    int retuned = 2 * lanes + 1;

    deadline = 2.0e6;
    gps_scene(16368 * 3, 64, 32'h00C0_FFEE, 1.0);
    bring_up();

    // The run's one tick has weights only for channels that never run: no valid channel.
    write_register(IRQ_ENABLE, 8'h01 << SOLUTION);
    start_ticks_now(1, first_tick);
    for (int c = 0; c < channels; c++) begin
      phase[c] = 32'h1234_5678;
      rate[c] = GLONASS_CODE;
      weight[c] = (c >= 3 && c < 8) ? 16'd500 : 16'd0;
    end
    write_epoch(0, first_tick, 8, phase, rate, weight, 1'b1);
    calibration_begin(2);
    calibration_end();

    read_block_number(now);
    start = now + 3;
    states[retuned] = fast_state(retuned, 16'(start));
    model.load(retuned, states[retuned], 64'd0, start);
    load_channels(retuned, 1, 1, states, filters, 1'b0, 6'b111111);
    load_tracking(2, 1, 1, start, 1'b0);
    arm_channel(retuned);
    arm_channel(2);
    wait_block(start + 2);
    measure_schedule();
    drain_through(start + 1);

    // The write lands in the middle of the channel's round in the target block.
    read_block_number(now);
    target = now + 2;
    set_ram_address(8 * retuned);
    set_ram_data(new_rate);
    wait_round(target, retuned / lanes, 0.5, 120.0);
    write_register(RAM_COMMAND, {5'd0, 1'b1, 2'(STATE_RAM)});
    note($sformatf("rate word of channel %0d written in its round of block %0d", retuned, target));

    // Both outcomes for the two blocks from the target on
    model.run_to(target);
    resident = model.channel[retuned];
    early_path = resident;
    late_path = resident;
    early_path.carrier_rate = new_rate[63:32];
    early_path.code_rate = new_rate[31:0];
    for (int i = 0; i < 2; i++) begin
      dump_t dump;

      dump = model.run_round(early_path, (target + i) * BLOCK);
      early_dumps[i] = fifo_entry(retuned, dump.accumulators);
      dump = model.run_round(late_path, (target + i) * BLOCK);
      late_dumps[i] = fifo_entry(retuned, dump.accumulators);
      if (i == 0) begin
        late_path.carrier_rate = new_rate[63:32];
        late_path.code_rate = new_rate[31:0];
      end
    end

    // The host drains the dumps of blocks before the target against the model, then reads on
    // until it has the channel's dumps of the two blocks.
    drain_through(target);
    while (seen_count < 2 && $realtime < deadline - 0.5e6) begin
      read_fifo_count(available);
      if (available > 0) begin
        read_fifo_entry(entry);
        read_entries.push_back(entry);
        if (entry[31:26] == 6'(retuned)) begin
          seen[seen_count] = entry;
          seen_count = seen_count + 1;
        end
      end else begin
        wait_apb(20);
      end
    end
    if (seen[0] == early_dumps[0] && seen[1] == early_dumps[1]) begin
      applied = target;
      note("the new rate applied from the round in which it was written (write before the swap-in)");
    end else if (seen[0] == late_dumps[0] && seen[1] == late_dumps[1]) begin
      applied = target + 1;
      note("the new rate applied from the channel's next round");
    end else begin
      applied = target + 1;
      fail($sformatf("retuned channel dumps 0x%08h 0x%08h fit neither outcome (this round 0x%08h 0x%08h, next 0x%08h 0x%08h)",
                     seen[0], seen[1], early_dumps[0], early_dumps[1], late_dumps[0], late_dumps[1]));
    end

    // The model follows from the chosen block; the dumps of both channels stay in step.
    model.host_writes.push_back('{channel: retuned, word: 0, value: new_rate, block: applied});
    model.run_to(target + 2);
    while (model.fifo_block.size() > 0 && model.fifo_block[0] < target + 2) begin
      if (read_entries.size() > 0) begin
        check_entry(read_entries.pop_front());
      end else begin
        read_fifo_entry(entry);
        check_entry(entry);
      end
    end
    drain_through(target + 4);
    ram_read(STATE_RAM, 8 * retuned, value);
    expect_value("rate word of the retuned channel", value, new_rate);
    wait (irq);
    take_solution(0, got);
    if (got.valid || got.no_epoch) begin
      fail("the tick with weights only for idle channels gave a valid solution or no epoch");
    end
  endtask

  // POPS DURING THE SWAPS
  // A swap window issues one state RAM access a cycle: six loads a lane before round 0, four
  // stores and six loads a lane between rounds, and four stores a lane after round 5. The rest
  // of the measured block schedule is spread evenly over the seven windows. This gives the
  // middle of the stores of the window after a round, where the lanes pass their dumps on.
  function automatic realtime store_middle(longint block, int round, real block_cycles);
    realtime ready = edge_time(model.sample_origin + BLOCK * (block + 1)) + fe_period + 3.0 * core_period;
    real spare = (block_cycles - 6.0 * 1024.0 - 60.0 * real'(lanes)) / 7.0;
    real start = 6.0 * real'(lanes) + spare + 1024.0 * real'(round + 1) + (10.0 * real'(lanes) + spare) * real'(round);
    real middle = (round == 5) ? 2.0 * real'(lanes) : 5.0 * real'(lanes);

    return ready + core_period * (start + spare + middle);
  endfunction

  // With every lane dumping in every round, the loop engine pushes a burst of entries in each
  // swap window. The host keeps a backlog in the FIFO, so that every pop starts a refill of the
  // head from the RAM, and lands one pop in each window, moved by one core cycle from window to
  // window. A push that met a refill and was lost shows as a missing entry against the model.
  localparam int POP_WINDOWS = 36;

  task automatic pops_in_swaps();
    longint now;
    longint first;
    bit [63:0] value;
    bit [7:0] data;
    int late = 0;
    int available;
    real block_cycles;
    realtime lead = 5.5 * apb_period + 3.0 * core_period;   // last-byte read to the pop in the core

    read_bytes(BLOCK_CYCLES_LAST, 2, value);
    block_cycles = real'(value[15:0]);
    read_block_number(now);
    first = now + 2;
    for (int i = 0; i < 400; i++) begin
      read_fifo_count(available);
      if (available >= 8) begin
        break;
      end
      wait_apb(20);
    end

    for (int k = 0; k < POP_WINDOWS; k++) begin
      realtime moment = store_middle(first + k / 6, k % 6, block_cycles) - lead
                        + core_period * (real'(k % 10) - 4.5);

      read_bytes(FIFO_DATA, 3, value);
      if ($realtime > moment) begin
        late = late + 1;
      end
      wait_until(moment);
      read_register(FIFO_DATA + 10'h3, data);
      check_entry({data, value[23:0]});
    end
    if (late > POP_WINDOWS / 4) begin
      fail($sformatf("%0d of %0d pops came too late for their swap window", late, POP_WINDOWS));
    end
    note($sformatf("%0d pops placed in swap windows, %0d late", POP_WINDOWS, late));
    drain_through(first + POP_WINDOWS / 6 + 1);
  endtask

  // EPOCHS, FIFO OVERFLOW AND SAMPLE-CLOCK LOSS
  // Every channel has a code epoch in every block. The host reads and checks every dump of
  // six blocks while the loop engine pushes, then pops inside the swap windows, stops fe_clk
  // for a while, lets the FIFO overflow and checks what it kept.
  task automatic test_epochs();
    longint start;
    longint now;
    longint first_tick;
    solution_t got;
    channel_t states [MAX_CHANNELS];
    bit [63:0] filters [MAX_CHANNELS];
    bit [7:0] status;
    bit [63:0] value;
    bit [31:0] entry;
    realtime stop_time;
    bit [31:0] wanted;
    int block;
    longint fifo_start;
    int count;
    real nominal_period = core_period;

    deadline = 4.0e6;
    gps_scene(16368 * 4, 48, 32'hE90C_4511, 1.0);
    bring_up();
    start_ticks_now(1, first_tick);
    calibration_begin(2);
    for (int c = 0; c < channels; c++) begin
      states[c] = fast_state(c, 16'd0);
    end
    load_channels(1, channels - 1, 1, states, filters, 1'b0, 6'b110111);
    calibration_end();
    write_register(IRQ_ENABLE, (8'h01 << FIFO_OVERFLOW) | (8'h01 << SAMPLE_LOST));

    // Channel 0 again after calibration, then the common config word
    load_channels(0, 1, 1, states, filters, 1'b0, 6'b110111);
    read_block_number(now);
    start = now + 3;
    for (int c = 0; c < channels; c++) begin
      states[c].config_word[31:16] = 16'(start);
      model.load(c, states[c], 64'd0, start);
    end
    load_channels(0, channels, 1, states, filters, 1'b0, 6'b001000);
    for (int c = 0; c < channels; c++) begin
      arm_channel(c);
    end
    read_block_number(now);
    if (now >= start) begin
      fail($sformatf("arming ran into block %0d, past the start block %0d", now, start));
    end

    // The run's one tick weighs channel 0 alone.
    solver_case_epoch(0, first_tick, '{100, 0, 0, 0}, '{12345, 0, 0, 0});

    // Every dump of six blocks, read while the loop engine pushes
    drain_through(start + 6);
    note($sformatf("%0d dumps of %0d channels in six blocks read and matched", dumps_read, channels));
    pops_in_swaps();

    // fe_clk stops for 6 us; the watchdog fires after 256 core cycles without a word.
    fe_stopped = 1'b1;
    stop_time = $realtime;
    wait_until(stop_time + 4000.0);
    read_register(STATUS, status);
    if (!status[0]) begin
      fail("STATUS bit 0 (sample clock lost) is clear 4 us after fe_clk stopped");
    end
    read_register(IRQ_STATUS, status);
    if (!status[SAMPLE_LOST] || !irq) begin
      fail("the sample_lost interrupt is not raised 4 us after fe_clk stopped");
    end
    wait_until(stop_time + 6000.0);
    fe_stopped = 1'b0;
    wait_apb(25);
    read_register(STATUS, status);
    if (status[0]) begin
      fail("STATUS bit 0 (sample clock lost) is still set 1 us after fe_clk resumed");
    end
    write_register(EVENTS, 8'h01 << SAMPLE_LOST);
    wait_apb(6);
    if (irq) begin
      fail("irq stays high after the sample_lost source was cleared");
    end

    // The tick's solution comes while the FIFO fills.
    poll_solution(0, got);
    if (!got.valid || got.used != 8'd1) begin
      fail("the tick that weighs one channel did not give a valid solution from one channel");
    end

    // The host stops reading until the FIFO overflows, then disables the channels.
    fifo_start = dumps_read;
    for (int i = 0; i < 800; i++) begin
      read_register(STATUS, status);
      if (status[2]) begin
        break;
      end
      wait_apb(100);
    end
    if (!status[2]) begin
      fail("STATUS bit 2 (FIFO overflow) never set with the host not reading");
    end
    if (!irq) begin
      fail("irq is low with the fifo_overflow source enabled after an overflow");
    end
    for (int c = 0; c < channels; c++) begin
      disable_channel(c);
    end
    read_block_number(now);
    wait_block(now + 2);
    read_bytes(FIFO_COUNT, 2, value);
    expect_value("FIFO_COUNT of a full FIFO", value[9:0], 512);

    // The FIFO holds the 512 dumps that followed the last one read, those from after the stop
    // of fe_clk among them; later pushes were dropped. Every fourth entry is read in full and
    // the others by their first and last bytes, a fetch and a pop.
    for (int i = 0; i < 512; i++) begin
      if (!model.next_expected(wanted, block, model_horizon)) begin
        fail("the model ran out of dumps while the FIFO was full");
        break;
      end

      // With core_clk at 12.5 MHz the pop of one entry reaches the core a cycle before the
      // fetch of the next, which then waits for the head's refill.
      if (i == 15) begin
        core_period = 80.0;
      end else if (i == 18) begin
        core_period = nominal_period;
      end
      if (i < 8 || i >= 504 || i % 4 == 0) begin
        read_fifo_entry(entry);
      end else begin
        read_register(FIFO_DATA, entry[7:0]);
        read_register(FIFO_DATA + 10'h3, entry[31:24]);
        entry[23:8] = wanted[23:8];
      end
      if (entry != wanted) begin
        fail($sformatf("FIFO entry %0d after the overflow: expected 0x%08h (block %0d), got 0x%08h",
                       i, wanted, block, entry));
      end

      // Without a new fetch the holding register stays, and a second pop does nothing.
      if (i == 8) begin
        read_register(FIFO_DATA + 10'h1, status);
        expect_value("FIFO byte 1 read again after its pop", status, wanted[15:8]);
        read_register(FIFO_DATA + 10'h3, status);
        expect_value("FIFO byte 3 read again after its pop", status, wanted[31:24]);
        read_fifo_count(count);
        expect_value("FIFO_COUNT after a read of 0x0A3 with no fetch since the last pop", count, 512 - 9);
      end
    end
    read_bytes(FIFO_COUNT, 2, value);
    expect_value("FIFO_COUNT after 512 reads", value[9:0], 0);
    wait_apb(10);
    read_register(IRQ_STATUS, status);
    if (status[FIFO_LEVEL]) begin
      fail("the fifo_data source is set with the FIFO empty");
    end
    read_register(STATUS, status);
    if (!status[2]) begin
      fail("STATUS bit 2 (FIFO overflow) is not sticky");
    end
    write_register(EVENTS, 8'h01 << FIFO_OVERFLOW);
    read_register(STATUS, status);
    if (status[2]) begin
      fail("clearing EVENTS bit 2 did not clear STATUS bit 2");
    end
    wait_apb(6);
    if (irq) begin
      fail("irq stays high after the fifo_overflow source was cleared");
    end
  endtask

  // START BLOCK, MISSED START AND COMMANDS WITHIN THE CHANNEL'S OWN ROUND
  task automatic check_channel_bits(bit [9:0] address, int c, bit wanted, string what);
    bit [7:0] data;

    read_register(address + 10'(c / 8), data);
    if (data[c % 8] != wanted) begin
      fail($sformatf("%s: bit %0d is %0d", what, c, data[c % 8]));
    end
  endtask

  task automatic test_start_block();
    longint start;
    longint now;
    longint target;
    longint first_tick;
    bit [31:0] phase [MAX_CHANNELS];
    bit [31:0] rate [MAX_CHANNELS];
    bit [15:0] weight [MAX_CHANNELS];
    solution_t got;
    channel_t states [MAX_CHANNELS];
    bit [63:0] filters [MAX_CHANNELS];
    bit [63:0] value;
    bit [7:0] status;

    deadline = 2.5e6;
    gps_scene(16368 * 3, 48, 32'h57A7_B10C, 1.0);
    bring_up();
    write_register(IRQ_ENABLE, 8'h01 << MISSED);

    // The run's one tick has channel 2 running and every weight zero.
    start_ticks_now(1, first_tick);
    for (int c = 0; c < channels; c++) begin
      phase[c] = 32'd0;
      rate[c] = 32'd0;
      weight[c] = 16'd0;
    end
    write_epoch(0, first_tick, 4, phase, rate, weight, 1'b1);
    calibration_begin(2);
    calibration_end();

    // Future start block: channel 2 starts exactly there. Its epoch falls on the last sample of
    // its round, so the code words stored hold the generators just reloaded.
    read_block_number(now);
    start = now + 4;
    states[2] = fast_state(2, 16'(start));
    model.load(2, states[2], 64'd0, start);
    load_channels(2, 1, 1, states, filters, 1'b0, 6'b111111);
    arm_channel(2);
    read_block_number(now);
    if (now < start - 1) begin
      check_channel_bits(CHANNEL_ARMED, 2, 1'b1, "CHANNEL_ARMED before the start block");
      check_channel_bits(CHANNEL_ACTIVE, 2, 1'b0, "CHANNEL_ACTIVE before the start block");
    end else begin
      fail("set-up reached the start block before the channel could be checked as armed");
    end
    wait_block(start + 2);
    check_channel_bits(CHANNEL_ARMED, 2, 1'b0, "CHANNEL_ARMED after the start block");
    check_channel_bits(CHANNEL_ACTIVE, 2, 1'b1, "CHANNEL_ACTIVE after the start block");
    drain_through(start + 1);
    note($sformatf("channel 2 started at block %0d as the model did (%0d dumps matched)", start, dumps_read));

    // Passed start block: missed flag and interrupt
    read_block_number(now);
    states[4] = fast_state(4, 16'(now - 10));
    load_channels(4, 1, 1, states, filters, 1'b0, 6'b111111);
    arm_channel(4);
    wait_block(now + 2);
    check_channel_bits(CHANNEL_MISSED, 4, 1'b1, "CHANNEL_MISSED after a passed start block");
    check_channel_bits(CHANNEL_ARMED, 4, 1'b0, "CHANNEL_ARMED after a passed start block");
    check_channel_bits(CHANNEL_ACTIVE, 4, 1'b0, "CHANNEL_ACTIVE after a passed start block");
    read_register(IRQ_STATUS, status);
    if (!status[MISSED] || !irq) begin
      fail("the missed interrupt is not raised after a passed start block");
    end
    write_register(CHANNEL_MISSED, 8'h10);
    check_channel_bits(CHANNEL_MISSED, 4, 1'b0, "CHANNEL_MISSED after its write-one-to-clear");
    write_register(EVENTS, 8'h01 << MISSED);
    wait_apb(6);
    if (irq) begin
      fail("irq stays high after the missed source was cleared");
    end

    // A start block half the block count ahead stays armed.
    read_block_number(now);
    states[5] = fast_state(5, 16'(now + 1000));
    load_channels(5, 1, 1, states, filters, 1'b0, 6'b001000);
    arm_channel(5);
    wait_block(now + 2);
    check_channel_bits(CHANNEL_ARMED, 5, 1'b1, "CHANNEL_ARMED with a start block 1,000 blocks ahead");
    check_channel_bits(CHANNEL_MISSED, 5, 1'b0, "CHANNEL_MISSED with a start block 1,000 blocks ahead");
    disable_channel(5);
    check_channel_bits(CHANNEL_ARMED, 5, 1'b0, "CHANNEL_ARMED after a disable command");

    // Disable within the channel's own round: that round is neither written back nor dumped.
    measure_schedule();
    read_block_number(now);
    drain_through(now);
    read_block_number(now);
    target = now + 2;
    wait_round(target, 2 / lanes, 0.5, 100.0);
    disable_channel(2);
    model.active_until[2] = target;
    note($sformatf("channel 2 disabled in its round of block %0d", target));
    wait_block(target + 2);
    check_channel_bits(CHANNEL_ACTIVE, 2, 1'b0, "CHANNEL_ACTIVE after the disable");
    drain_through(target + 1);
    for (int w = 1; w < 6; w++) begin
      if (w != 3) begin
        ram_read(STATE_RAM, 8 * 2 + w, value);
        expect_value($sformatf("word %0d of channel 2, disabled in its round", w), value,
                     state_word(model.channel[2], w));
      end
    end
    poll_solution(0, got);
    if (got.valid || got.no_epoch) begin
      fail("the tick with every weight zero gave a valid solution or no epoch");
    end

    // Arm within the channel's own round: the state that the host loaded stays.
    read_block_number(now);
    target = now + 3;
    states[6] = fast_state(6, 16'(target + 1));
    states[6].carrier_phase = 32'h1234_5678;
    load_channels(6, 1, 1, states, filters, 1'b0, 6'b111111);
    model.load(6, states[6], 64'd0, target + 1);
    wait_round(target, 6 / lanes, 0.5, 100.0);
    arm_channel(6);
    note($sformatf("channel 6 armed in its round of block %0d for block %0d", target, target + 1));
    wait_block(target + 4);
    drain_through(target + 3);
    check_channel_bits(CHANNEL_ACTIVE, 6, 1'b1, "CHANNEL_ACTIVE of channel 6");
  endtask

  // NEXT TICK BLOCK ACROSS BLOCK STEPS
  // With the tick 1,000 ms away the next tick block stays put while the blocks step. One read
  // a block is aimed at the two core cycles after the step, while the schedule's stages still
  // hold terms of the block before. apb_pclk moves about 4 ns a block against the blocks, so
  // twelve blocks sweep the read across a whole APB cycle.
  task automatic sweep_next_tick();
    bit [63:0] value;
    bit [7:0] data;
    longint now;
    real cycles;

    write_bytes(TICK_PERIOD, 64'd1000, 2);
    read_bytes(BLOCK_CYCLES_LAST, 2, value);
    cycles = real'(value[15:0]);
    read_bytes(NEXT_TICK_BLOCK, 4, value);
    read_block_number(now);
    for (longint b = now + 1; b <= now + 12; b++) begin
      realtime step = edge_time(model.sample_origin + BLOCK * (b + 1)) + fe_period
                      + (cycles + 3.4) * core_period;

      // The setup phase is sampled within 20 ns of 1.2 core cycles before the step.
      wait_until(step - 1.2 * core_period - 20.0 - apb_period);
      read_register(NEXT_TICK_BLOCK, data);
      expect_value($sformatf("NEXT_TICK_BLOCK byte 0 read about the end of block %0d", b), data, value[7:0]);
    end
    write_bytes(TICK_PERIOD, 64'd0, 2);
  endtask

  // RESETS
  // Each reset alone in mid-traffic, and an access in the first cycle after each reset ends.
  // A host in reset drops its APB signals.
  task automatic apb_cut(bit write, bit [9:0] address, bit [7:0] data, int cycles);
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    repeat (cycles) begin
      @(negedge apb_pclk);
      if (apb_pready) begin
        fail($sformatf("access to 0x%03h ended before apb_presetn could cut it", address));
      end
    end
    @(posedge apb_pclk);
    #1;
    apb_presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    wait_apb(3);
  endtask

  // Releases apb_presetn on a clock edge with the setup phase of the next access in the same cycle
  task automatic apb_release_with(input bit write, input bit [9:0] address, input bit [7:0] data,
                                  output bit [7:0] read_data, output bit error);
    int waits;

    @(posedge apb_pclk);
    #1;
    apb_presetn = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_access_phase("the first access after apb_presetn", read_data, error, waits);
  endtask

  // Access phase of a transfer whose setup phase is on the bus, to its end
  task automatic apb_access_phase(input string what, output bit [7:0] read_data, output bit error,
                                  output int waits);
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge apb_pclk);
      if (apb_pready) begin
        break;
      end
      waits = waits + 1;
      if (waits > 5000) begin
        fail($sformatf("%s never ended", what));
        finish_run();
      end
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // A read of THRESHOLD byte 0 set up for edge E0, then apb_presetn low from fall ns after E0,
  // either over E1 alone and released 3 ns after it, or over no edge and released 16 ns after
  // E0. The setup phase of the next access is driven with the release.
  task automatic apb_short_reset(input real fall, input bit over_edge, input bit write,
                                 input bit [9:0] address, input bit [7:0] data,
                                 output bit [7:0] read_data, output bit error, output int waits);
    realtime setup_edge;

    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = THRESHOLD;
    apb_pwdata = 8'h00;
    @(posedge apb_pclk);
    setup_edge = $realtime;
    #1;
    apb_penable = 1'b1;
    #(fall - 1.0);
    if (apb_pready) begin
      fail($sformatf("THRESHOLD read ended before apb_presetn fell %0.0f ns after its setup edge", fall));
    end
    apb_presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (over_edge) begin
      @(posedge apb_pclk);
      #3;
    end else begin
      wait_until(setup_edge + 16.0);
    end
    apb_presetn = 1'b1;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_access_phase($sformatf("access to 0x%03h after a short apb_presetn", address), read_data, error,
                     waits);
  endtask

  // THRESHOLD byte 1 right after a short apb_presetn, written on even steps and read on odd
  // ones; the access must wait for its own answer.
  task automatic short_reset_threshold(input real fall, input bit over_edge, input int step,
                                       inout bit [7:0] threshold_byte);
    bit [7:0] data;
    bit error;
    int waits;

    if (step % 2 == 0) begin
      threshold_byte = 8'h40 + 8'(step % 64);
      apb_short_reset(fall, over_edge, 1'b1, THRESHOLD + 10'h1, threshold_byte, data, error, waits);
      if (error || waits < 3) begin
        fail($sformatf("THRESHOLD byte 1 write after apb_presetn fell at E0 + %0.1f ns: apb_pslverr %0d after %0d wait states",
                       fall, error, waits));
      end
    end else begin
      apb_short_reset(fall, over_edge, 1'b0, THRESHOLD + 10'h1, 8'h00, data, error, waits);
      if (error || data != threshold_byte || waits < 3) begin
        fail($sformatf("THRESHOLD byte 1 read 0x%02h with apb_pslverr %0d after %0d wait states, apb_presetn fell at E0 + %0.1f ns, expected 0x%02h",
                       data, error, waits, fall, threshold_byte));
      end
    end
    check_register(THRESHOLD + 10'h1, threshold_byte, "THRESHOLD byte 1 after a short apb_presetn");
    check_register(THRESHOLD, 8'hA5, "THRESHOLD byte 0 after a short apb_presetn");
  endtask

  // The cut read's acknowledge may come while apb_presetn is low or just after. Whatever it does,
  // the next access waits for its own answer: a THRESHOLD byte 1 access, a first-byte FIFO read,
  // or a filter RAM read command. The fall steps through the core's commit window.
  task automatic sweep_short_resets();
    bit [63:0] filter_word = 64'hC3A5_0F96_5A3C_E187;
    int filter_spare = 63;
    bit [7:0] data;
    bit [7:0] threshold_byte;
    bit [7:0] bytes [4];
    bit error;
    int waits;
    int available;
    bit [63:0] value;

    write_register(THRESHOLD + 10'h1, 8'h3C);
    threshold_byte = 8'h3C;
    ram_write(FILTER_RAM, filter_spare, filter_word);

    // Low over E1 alone
    for (int fall = 18; fall <= 39; fall++) begin
      short_reset_threshold(real'(fall), 1'b1, fall, threshold_byte);

      for (int i = 0; i < 200; i++) begin
        read_fifo_count(available);
        if (available > 0) begin
          break;
        end
        wait_apb(20);
      end
      apb_short_reset(real'(fall), 1'b1, 1'b0, FIFO_DATA, 8'h00, bytes[0], error, waits);
      for (int i = 1; i < 4; i++) begin
        read_register(FIFO_DATA + 10'(i), bytes[i]);
      end
      if (error) begin
        fail($sformatf("FIFO byte 0 read with apb_pslverr after apb_presetn fell at E0 + %0d ns", fall));
      end
      check_entry({bytes[3], bytes[2], bytes[1], bytes[0]});

      set_ram_address(filter_spare);
      set_ram_data(~filter_word ^ 64'(fall));
      apb_short_reset(real'(fall), 1'b1, 1'b1, RAM_COMMAND, {5'd0, 1'b0, 2'(FILTER_RAM)}, data, error,
                      waits);
      plan.forget();
      read_bytes(RAM_DATA, 8, value);
      if (error || value != filter_word) begin
        fail($sformatf("RAM_DATA 0x%016h with apb_pslverr %0d after a filter read command set up right after apb_presetn fell at E0 + %0d ns",
                       value, error, fall));
      end
    end

    // Low over no edge and released 16 ns after E0: an acknowledge that rises after E0 and is
    // still up at E1 is seen only on the second edge after the release. Each extra APB cycle
    // moves the core clock's phase by 5.96 ns, so ten steps cover a core cycle.
    for (int step = 0; step < 300; step++) begin
      wait_apb(1);
      short_reset_threshold(4.3 + 0.4 * real'(step / 10), 1'b0, step, threshold_byte);
    end
    note("short apb_presetn swept from E0 + 18 ns to E0 + 39 ns over one edge, and from E0 + 4.3 ns to E0 + 15.9 ns over none");
  endtask

  task automatic load_fast_channels(int count, output longint start);
    channel_t states [MAX_CHANNELS];
    bit [63:0] filters [MAX_CHANNELS];
    longint now;

    read_block_number(now);
    start = now + 3;
    for (int c = 0; c < count; c++) begin
      states[c] = fast_state(c, 16'(start));
      model.load(c, states[c], 64'd0, start);
    end
    load_channels(0, count, 1, states, filters, 1'b0, 6'b111111);
    for (int c = 0; c < count; c++) begin
      arm_channel(c);
    end
  endtask

  task automatic test_resets();
    longint start;
    longint now;
    bit [7:0] data;
    bit [7:0] held [3];
    bit error;
    bit [63:0] value;
    bit [31:0] wanted;
    bit [31:0] entry;
    int block;
    realtime moment;
    int cycles;

    deadline = 3.5e6;
    gps_scene(16368 * 4, 48, 32'h2E5E_7500, 1.0);
    bring_up();

    // APB-domain registers and the unmapped range
    check_register(ID, 8'h4C, "ID");
    check_register(VERSION, 8'h01, "VERSION");
    check_register(LANE_COUNT, 8'(lanes), "LANES");
    check_register(10'h006, 8'h00, "reserved 0x006");
    apb_transfer(1'b0, 10'h100, 8'h00, data, error);
    if (error || data != 8'h00) begin
      fail($sformatf("unmapped 0x100 read 0x%02h with apb_pslverr %0d", data, error));
    end
    apb_transfer(1'b1, 10'h3FF, 8'h5A, data, error);
    if (error) begin
      fail("write to unmapped 0x3FF ended with apb_pslverr");
    end

    // Reads of a read-write register leave it alone.
    write_register(RAM_ADDRESS + 10'h1, 8'h02);
    check_register(RAM_ADDRESS + 10'h1, 8'h02, "RAM_ADDRESS byte 1");
    check_register(RAM_ADDRESS + 10'h1, 8'h02, "RAM_ADDRESS byte 1 read again");
    plan.forget();

    calibration_begin(2);
    calibration_end();
    write_register(THRESHOLD, 8'hA5);
    write_register(CARRIER_K1, 8'h0C);
    write_register(CARRIER_K2, 8'h03);
    write_register(CODE_K2, 8'h11);
    write_register(IRQ_ENABLE, 8'h01 << BIST_DONE);
    load_fast_channels(8, start);
    wait_block(start + 2);
    drain_through(start + 1);

    // apb_presetn cuts a read; the first access after release reads another register.
    apb_cut(1'b0, THRESHOLD, 8'h00, 3);
    apb_release_with(1'b0, CARRIER_K1, 8'h00, data, error);
    if (error || data != 8'h0C) begin
      fail($sformatf("first access after apb_presetn: CARRIER_K1 read 0x%02h with apb_pslverr %0d, expected 0x0C",
                     data, error));
    end

    // apb_presetn cuts a write; it may or may not have been made.
    apb_cut(1'b1, CARRIER_K2, 8'h07, 2);
    apb_release_with(1'b0, CARRIER_K2, 8'h00, data, error);
    if (error || (data != 8'h03 && data != 8'h07)) begin
      fail($sformatf("CARRIER_K2 after a write cut by apb_presetn: 0x%02h with apb_pslverr %0d", data, error));
    end
    check_register(IRQ_ENABLE, 8'h00, "IRQ_ENABLE after apb_presetn");
    check_register(THRESHOLD, 8'hA5, "THRESHOLD after apb_presetn");
    check_register(CODE_K2, 8'h11, "CODE_K2 after apb_presetn");
    check_register(CHANNEL_ACTIVE, 8'hFF, "CHANNEL_ACTIVE after apb_presetn");

    // The last-byte read of a FIFO entry cut by apb_presetn does not pop.
    read_block_number(now);
    drain_through(now - 1);
    for (int i = 0; i < 200; i++) begin
      read_fifo_count(cycles);
      if (cycles > 0) begin
        break;
      end
      wait_apb(20);
    end
    for (int i = 0; i < 3; i++) begin
      read_register(FIFO_DATA + 10'(i), held[i]);
    end
    apb_cut(1'b0, FIFO_DATA + 10'h3, 8'h00, 2);
    apb_release_with(1'b0, FIFO_DATA, 8'h00, data, error);
    if (error || data != held[0]) begin
      fail($sformatf("FIFO byte 0 after a cut last-byte read: 0x%02h, before 0x%02h", data, held[0]));
    end
    read_register(FIFO_DATA + 10'h1, data);
    expect_value("FIFO byte 1 after a cut last-byte read", data, held[1]);
    read_register(FIFO_DATA + 10'h2, data);
    expect_value("FIFO byte 2 after a cut last-byte read", data, held[2]);
    read_register(FIFO_DATA + 10'h3, data);
    check_entry({data, held[2], held[1], held[0]});

    // apb_presetn cuts a first-byte read while the core waits for the head entry. The fetch
    // has filled the holding register, which serves the first access after the release, and
    // the entry stays at the head.
    for (int i = 0; i < 200; i++) begin
      read_fifo_count(cycles);
      if (cycles > 0) begin
        break;
      end
      wait_apb(20);
    end
    apb_cut(1'b0, FIFO_DATA, 8'h00, 0);
    apb_release_with(1'b0, FIFO_DATA + 10'h1, 8'h00, data, error);
    read_fifo_entry(entry);
    check_entry(entry);
    if (error || data != entry[15:8]) begin
      fail($sformatf("FIFO byte 1 after a cut first-byte read: 0x%02h with apb_pslverr %0d, entry 0x%08h",
                     data, error, entry));
    end

    // apb_presetn falls a few ns after the request rises, so the core sees the request for one
    // cycle at most and never makes the write. The offset steps through a core cycle.
    read_register(CARRIER_K2, held[0]);
    for (int i = 0; i < 6; i++) begin
      @(posedge apb_pclk);
      #1;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = 1'b1;
      apb_paddr = CARRIER_K2;
      apb_pwdata = 8'h15;
      @(posedge apb_pclk);
      #(1.0 + 1.4 * real'(i));
      apb_presetn = 1'b0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      wait_apb(3);
      apb_release_with(1'b0, CARRIER_K2, 8'h00, data, error);
      if (error || data != held[0]) begin
        fail($sformatf("CARRIER_K2 0x%02h with apb_pslverr %0d after a write cut %0.1f ns into its access phase",
                       data, error, 1.0 + 1.4 * real'(i)));
      end
    end

    // apb_presetn cuts a state RAM read that waits behind the swap after round 0. The late
    // end of that read must not answer the first access after the release, and RAM_DATA
    // either keeps the host's value or has the word.
    measure_schedule();
    set_ram_address(8 * 2 + 3);
    set_ram_data(64'h0123_4567_89AB_CDEF);
    read_block_number(now);
    wait_until(round_time(now + 2, 0, 1.0) - 60.0);
    apb_cut(1'b1, RAM_COMMAND, {5'd0, 1'b0, 2'(STATE_RAM)}, 3);
    apb_release_with(1'b0, CARRIER_K1, 8'h00, data, error);
    if (error || data != 8'h0C) begin
      fail($sformatf("first access after a RAM read cut by apb_presetn: CARRIER_K1 read 0x%02h with apb_pslverr %0d, expected 0x0C",
                     data, error));
    end
    plan.forget();
    read_bytes(RAM_DATA, 8, value);
    if (value == model.channel[2].config_word) begin
      note("the RAM read cut by apb_presetn had completed");
    end else if (value != 64'h0123_4567_89AB_CDEF) begin
      fail($sformatf("RAM_DATA 0x%016h after a RAM read cut by apb_presetn", value));
    end

    // A write to BLOCK_CYCLES_MAX clears it, and the next block schedule sets it again.
    write_register(BLOCK_CYCLES_MAX + 10'h1, 8'h00);
    read_bytes(BLOCK_CYCLES_MAX, 2, value);
    if (value[15:0] != 16'd0) begin
      note($sformatf("BLOCK_CYCLES_MAX %0d right after its clearing write", value[15:0]));
    end
    read_block_number(now);
    wait_block(now + 2);
    read_bytes(BLOCK_CYCLES_MAX, 2, value);
    read_bytes(BLOCK_CYCLES_LAST, 2, wanted);
    if (value[15:0] == 16'd0 || value[15:0] < wanted[15:0]) begin
      fail($sformatf("BLOCK_CYCLES_MAX %0d two blocks after its clearing write, last schedule %0d",
                     value[15:0], wanted[15:0]));
    end

    sweep_short_resets();

    // The core kept tracking through both APB resets: no dump lost.
    read_block_number(now);
    drain_through(now);
    note($sformatf("%0d dumps matched through the APB resets", dumps_read));
    sweep_next_tick();

    // Core reset while a RAM read waits, aimed at the swap after round 0
    write_register(IRQ_ENABLE, 8'h01 << BIST_DONE);
    measure_schedule();
    read_block_number(now);
    set_ram_address(8 * 2 + 1);
    wait_until(round_time(now + 2, 0, 1.0) - 60.0);
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = RAM_COMMAND;
    apb_pwdata = {5'd0, 1'b0, 2'(STATE_RAM)};
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    repeat (4) @(negedge apb_pclk);
    if (apb_pready) begin
      fail("the RAM command ended before the core reset could meet it");
    end
    moment = $realtime;
    core_rst_n = 1'b0;
    cycles = 0;
    forever begin
      @(negedge apb_pclk);
      if (apb_pready) begin
        break;
      end
      cycles = cycles + 1;
      if (cycles > 100) begin
        break;
      end
    end
    if (!apb_pready || !apb_pslverr) begin
      fail($sformatf("a RAM command waiting at the core reset ended with apb_pready %0d apb_pslverr %0d",
                     apb_pready, apb_pslverr));
    end else if (cycles > 7) begin
      fail($sformatf("a RAM command waiting at the core reset ended %0d cycles after it", cycles));
    end
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    plan.forget();

    // In reset: core registers answer at once with apb_pslverr and drop writes.
    check_register(CORE_STATE, 8'h01, "CORE_STATE with the core in reset");
    apb_transfer(1'b0, CONTROL, 8'h00, data, error);
    if (!error || data != 8'h00 || last_waits != 0) begin
      fail($sformatf("read of CONTROL in core reset: data 0x%02h apb_pslverr %0d after %0d wait cycles",
                     data, error, last_waits));
    end
    apb_transfer(1'b1, CARRIER_K1, 8'h1F, data, error);
    if (!error || last_waits != 0) begin
      fail($sformatf("write of CARRIER_K1 in core reset: apb_pslverr %0d after %0d wait cycles", error,
                     last_waits));
    end
    check_register(ID, 8'h4C, "ID with the core in reset");
    if (pps_out) begin
      fail("pps_out is high with the core in reset");
    end

    // Release, with an access in the first cycle after it
    wait_apb(10);
    #(11.7);
    moment = $realtime;
    core_rst_n = 1'b1;
    release_edge = fe_edge_time.size();
    apb_transfer(1'b0, CARRIER_K1, 8'h00, data, error);
    if (error && (data != 8'h00 || last_waits != 0)) begin
      fail($sformatf("access right after the core reset: apb_pslverr with data 0x%02h after %0d waits",
                     data, last_waits));
    end
    if (!error && data != 8'h00) begin
      fail($sformatf("access right after the core reset: CARRIER_K1 0x%02h, expected its reset value 0", data));
    end

    // The flag clears two core cycles and two or three APB cycles after the release; each
    // poll takes three APB cycles.
    if (error) begin
      for (int i = 0; i < 20; i++) begin
        read_register(CORE_STATE, data);
        if (!data[0]) begin
          break;
        end
      end
      note($sformatf("CORE_STATE bit 0 seen clear %0.0f ns after the core reset was released",
                     $realtime - moment));
      if (data[0] || $realtime - moment > 3.0 * core_period + 8.0 * apb_period) begin
        fail($sformatf("CORE_STATE bit 0 cleared later than %0.0f ns after the core reset was released",
                       $realtime - moment));
      end
    end
    apb_transfer(1'b0, CARRIER_K1, 8'h00, data, error);
    if (error || data != 8'h00) begin
      fail($sformatf("CARRIER_K1 after the core reset: 0x%02h with apb_pslverr %0d (the write in reset must be dropped)",
                     data, error));
    end

    // Every core register reset; the APB domain kept IRQ_ENABLE.
    check_register(IRQ_ENABLE, 8'h01 << BIST_DONE, "IRQ_ENABLE after the core reset");
    check_register(CONTROL, 8'h00, "CONTROL after the core reset");
    check_register(THRESHOLD, 8'h00, "THRESHOLD after the core reset");
    check_register(TICK_PERIOD, 8'h00, "TICK_PERIOD after the core reset");
    check_register(CARRIER_K2, 8'h00, "CARRIER_K2 after the core reset");
    check_register(CODE_K2, 8'h00, "CODE_K2 after the core reset");
    check_register(SOLUTION_STATUS, 8'h00, "SOLUTION_STATUS after the core reset");
    for (int i = 0; i < 8; i++) begin
      check_register(CHANNEL_ACTIVE + 10'(i), 8'h00, "CHANNEL_ACTIVE after the core reset");
      check_register(CHANNEL_ARMED + 10'(i), 8'h00, "CHANNEL_ARMED after the core reset");
    end
    read_bytes(FIFO_COUNT, 2, value);
    expect_value("FIFO_COUNT after the core reset", value, 0);
    read_register(STATUS, data);
    if (data[5]) begin
      fail("STATUS shows a valid solution after the core reset");
    end
    if (pps_out) begin
      fail("pps_out is high after the core reset");
    end

    // Core reset in the middle of a FIFO entry read; the dumps are not checked here.
    load_fast_channels(8, start);
    wait_block(start + 2);
    read_register(FIFO_DATA, data);
    read_register(FIFO_DATA + 10'h1, data);
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = FIFO_DATA + 10'h2;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;
    @(negedge apb_pclk);
    core_rst_n = 1'b0;
    cycles = 0;
    while (!apb_pready && cycles < 100) begin
      @(negedge apb_pclk);
      cycles = cycles + 1;
    end
    if (!apb_pready || !apb_pslverr) begin
      fail($sformatf("a FIFO read waiting at the core reset ended with apb_pready %0d apb_pslverr %0d",
                     apb_pready, apb_pslverr));
    end
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    wait_apb(20);
    #(3.3);
    core_rst_n = 1'b1;
    wait_core_ready();
    plan.forget();
    read_bytes(FIFO_COUNT, 2, value);
    expect_value("FIFO_COUNT after a core reset during a FIFO read", value, 0);
    check_register(FIFO_DATA, 8'h00, "FIFO_DATA byte 0 with the FIFO empty");
    read_register(FIFO_DATA + 10'h3, data);
    read_bytes(FIFO_COUNT, 2, value);
    expect_value("FIFO_COUNT after a pop of the empty FIFO", value, 0);

    // Pops after the reset remove one entry each.
    begin
      channel_t states [MAX_CHANNELS];
      bit [63:0] filters [MAX_CHANNELS];
      longint count;

      read_block_number(now);
      states[1] = fast_state(1, 16'(now + 2));
      load_channels(1, 1, 1, states, filters, 1'b0, 6'b111111);
      arm_channel(1);
      wait_block(now + 5);
      disable_channel(1);
      wait_block(now + 6);
      read_bytes(FIFO_COUNT, 2, value);
      count = longint'(value[9:0]);
      if (count < 2) begin
        fail($sformatf("channel 1 left %0d dumps after three blocks", count));
      end

      // The last fetch found the FIFO empty and has been popped, so this pop does nothing.
      read_register(FIFO_DATA + 10'h3, data);
      read_bytes(FIFO_COUNT, 2, value);
      expect_value("FIFO_COUNT after a pop with no fetch since the last one", value[9:0], count);
      for (longint i = count; i > 0; i--) begin
        read_fifo_entry(entry);
        expect_value("channel of a dump after the core reset", entry[31:26], 1);
        read_bytes(FIFO_COUNT, 2, value);
        expect_value("FIFO_COUNT after one pop", value[9:0], i - 1);
      end
    end
  endtask

  // DISABLE AFTER THE SWAP-OUT
  // With loop closure on, each rate write of the loop engine waits for the end of the swap,
  // so the dumps of the later lanes wait in the queue until then. The channel on lane 1 of
  // round 3 is disabled after the swap has passed its dump on and before the engine takes
  // it: the round stays written back, and the dump gives no loop update and no FIFO entry.
  // The four gains differ, so that each reaches its own filter term.
  task automatic test_late_disable();
    longint start;
    longint now;
    longint target;
    channel_t states [MAX_CHANNELS];
    bit [63:0] filters [MAX_CHANNELS];
    bit [63:0] value;
    int first = 3 * lanes;
    int late = 3 * lanes + 1;

    deadline = 1.5e6;
    gps_scene(16368 * 2, 16, 32'h1A7E_D15A, 1.0);
    bring_up();
    calibration_begin(2);
    calibration_end();
    write_register(CONTROL, 8'h01);
    model.loop_closure = 1'b1;
    write_register(CARRIER_K1, 8'd1);
    write_register(CARRIER_K2, 8'd2);
    write_register(CODE_K1, 8'd3);
    write_register(CODE_K2, 8'd4);
    model.gain_carrier_k1 = 5'd1;
    model.gain_carrier_k2 = 5'd2;
    model.gain_code_k1 = 5'd3;
    model.gain_code_k2 = 5'd4;

    read_block_number(now);
    start = now + 3;
    for (int c = first; c < first + lanes; c++) begin
      states[c] = fast_state(c, 16'(start));
      filters[c] = {states[c].carrier_rate, states[c].code_rate};
      model.load(c, states[c], filters[c], start);
    end
    load_channels(first, lanes, 1, states, filters, 1'b1, 6'b111111);
    for (int c = first; c < first + lanes; c++) begin
      arm_channel(c);
    end
    wait_block(start + 1);
    measure_schedule();
    drain_through(start + 1);

    read_block_number(now);
    target = now + 2;
    wait_round(target, 3, 1.0 + 54.0 / 1024.0, 100.0);
    disable_channel(late);
    model.active_until[late] = target + 1;
    model.discard_block[late] = target;
    note($sformatf("channel %0d disabled in the swap after its round of block %0d", late, target));
    wait_block(target + 2);
    drain_through(target + 2);
    if (model.discarded_count != 1) begin
      fail($sformatf("the model has no dump of channel %0d in block %0d to discard", late, target));
    end
    check_channel_bits(CHANNEL_ACTIVE, late, 1'b0, "CHANNEL_ACTIVE after the disable");
    for (int w = 0; w < 6; w++) begin
      if (w != 3) begin
        ram_read(STATE_RAM, 8 * late + w, value);
        expect_value($sformatf("word %0d of channel %0d, disabled after its swap-out", w, late), value,
                     state_word(model.channel[late], w));
      end
    end
    ram_read(FILTER_RAM, late, value);
    expect_value($sformatf("filter word of channel %0d, disabled after its swap-out", late), value,
                 model.filter_word[late]);
  endtask

  // MEMORY BIST, RING OVERRUN AND SHIFT MODE
  localparam int SHIFT_CYCLES = 6000;                      // several times the flops of one chain
  task automatic test_bist_overrun();
    bit [7:0] data;
    longint target;
    realtime ready;
    bit busy_seen = 1'b0;
    realtime begun;
    real nominal_period = core_period;
    longint now;
    longint written;
    channel_t states [MAX_CHANNELS];
    bit [63:0] filters [MAX_CHANNELS];

    deadline = 1.5e6;
    gps_scene(16368 * 2, 16, 32'hB157_0001, 1.0);
    bring_up();
    write_register(IRQ_ENABLE, 8'h01 << BIST_DONE);
    write_register(BIST_CONTROL, 8'h01);
    begun = $realtime;
    for (int i = 0; i < 20000; i++) begin
      read_register(BIST_CONTROL, data);
      if (data[0]) begin
        busy_seen = 1'b1;
      end
      if (data[1]) begin
        break;
      end
      wait_apb(20);
    end
    note($sformatf("BIST took about %0.1f us", ($realtime - begun) / 1000.0));
    if (!data[1]) begin
      fail("BIST_CONTROL never showed done");
    end
    if (!busy_seen) begin
      fail("BIST_CONTROL never showed busy");
    end
    check_register(BIST_PASS, 8'hFF, "BIST_PASS");

    // The last March element only reads, so every word keeps the alternating-bit data that
    // the element before it wrote.
    for (int ram = STATE_RAM; ram <= MEASUREMENT_STORE; ram++) begin
      bit [63:0] word;

      ram_read(ram, 0, word);
      expect_value($sformatf("word 0 of RAM %0d after BIST", ram), word, 64'h5555_5555_5555_5555);
    end
    read_register(STATUS, data);
    if (!data[4] || data[3]) begin
      fail($sformatf("STATUS 0x%02h after BIST: expected done set and busy clear", data));
    end
    read_register(IRQ_STATUS, data);
    if (!data[BIST_DONE] || !irq) begin
      fail("the bist_done interrupt is not raised");
    end
    write_register(EVENTS, 8'h01 << BIST_DONE);
    wait_apb(6);
    if (irq) begin
      fail("irq stays high after the bist_done source was cleared");
    end

    // Ring overrun: core_clk runs at 10.5 ns for a while, so a block schedule outlasts a block
    // period. Channels run in rounds 0 and 5 to keep the whole schedule busy.
    read_block_number(now);
    calibration_begin(now + 2);
    calibration_end();
    write_register(IRQ_ENABLE, 8'h01 << OVERRUN);
    read_block_number(now);
    states[0] = fast_state(0, 16'(now + 2));
    states[5 * lanes] = fast_state(5 * lanes, 16'(now + 2));
    load_channels(0, 2, 5 * lanes, states, filters, 1'b0, 6'b111111);
    arm_channel(0);
    arm_channel(5 * lanes);
    wait_block(now + 3);
    read_register(STATUS, data);
    if (data[1]) begin
      fail("STATUS shows an overrun at the nominal core clock");
    end

    // The ring holds two blocks, so block b is intact until the first word of block b + 2 is
    // written. With core_clk slow, fe_clk stops two edges after the last word of block b + 1
    // while the core still reads block b, and starts again once the core has finished it.
    read_block_number(now);
    target = now + 2;
    ready = edge_time(model.sample_origin + BLOCK * (target + 1)) + fe_period + 3.0 * core_period;
    wait_until(ready - 3000.0);
    core_period = 10.5;
    wait_until(edge_time(model.sample_origin + BLOCK * (target + 2) + 3) + 1.0);
    fe_stopped = 1'b1;
    wait_until(ready + 75000.0);
    core_period = nominal_period;
    fe_stopped = 1'b0;
    wait_apb(50);
    read_register(STATUS, data);
    if (data[1]) begin
      fail($sformatf("STATUS shows an overrun with the writer stopped at the first word of block %0d", target + 2));
    end
    write_register(EVENTS, 8'h01 << SAMPLE_LOST);

    core_period = 10.5;
    wait_until($realtime + 200000.0);
    core_period = nominal_period;
    read_register(STATUS, data);
    if (!data[1]) begin
      fail("STATUS bit 1 (overrun) is clear after 200 us of blocks longer than the block period");
    end
    read_register(IRQ_STATUS, data);
    if (!data[OVERRUN] || !irq) begin
      fail("the overrun interrupt is not raised");
    end

    // The block count stays with the samples written.
    wait_until($realtime + 150000.0);
    read_block_number(now);
    written = (longint'(fe_edge_time.size()) - release_edge) / BLOCK;
    if (now < written - 2 || now > written) begin
      fail($sformatf("BLOCK_NUMBER %0d after the overrun; about %0d blocks have been written", now, written));
    end
    write_register(EVENTS, 8'h01 << OVERRUN);
    read_register(STATUS, data);
    if (data[1]) begin
      fail("clearing the overrun source in EVENTS did not clear STATUS bit 1");
    end
    wait_apb(6);
    if (irq) begin
      fail("irq stays high after the overrun source was cleared");
    end

    // Shift mode hands the read-data pins to the scan chains. With the functional read data
    // at 0xFF, zeros are shifted in at 25 MHz for longer than any chain, and every pin must
    // then read 0. The run ends here, since shifting leaves no usable state.
    write_register(THRESHOLD, 8'hFF);
    read_register(THRESHOLD, data);
    expect_value("apb_prdata after a read of 0xFF", apb_prdata, 8'hFF);
    apb_pwdata = 8'h00;
    test_mode = 1'b1;
    scan_en = 1'b1;
    core_period = 40.0;
    repeat (SHIFT_CYCLES) @(posedge core_clk);
    expect_value("apb_prdata in shift mode after zeros were shifted through the chains", apb_prdata, 8'h00);
  endtask

  // RESET IN TEST MODE
  // In test mode every domain runs on core_clk and the reset synchronisers pass core_rst_n
  // straight through, so the front end leaves reset at the pin, together with the core. The
  // bench releases core_rst_n in test mode, lets a known number of core_clk edges register
  // samples and returns to functional mode. Sample 0 was registered on the first of those
  // edges, so the calibration must find sample 0 exactly that many samples before the first
  // fe_clk edge afterwards.
  localparam int TEST_MODE_EDGES = 40;

  longint core_edges = 0;

  always @(posedge core_clk) begin
    core_edges = core_edges + 1;
  end

  // test_mode changes only while all three clock pins are low, so the clock multiplexers
  // switch without making an edge.
  task automatic set_test_mode(bit value);
    forever begin
      @(negedge core_clk);
      #0.5;
      if (!fe_clk && !apb_pclk) begin
        break;
      end
    end
    test_mode = value;
  endtask

  task automatic test_scan_reset();
    longint released;
    longint edges;
    longint expected;

    deadline = 1.0e6;
    gps_scene(16368, 16, 32'h7E57_0DE5, 1.0);
    repeat (64) @(posedge fe_clk);
    set_test_mode(1'b1);
    @(negedge core_clk);
    #1;
    core_rst_n = 1'b1;
    released = core_edges;
    repeat (TEST_MODE_EDGES) @(posedge core_clk);
    set_test_mode(1'b0);
    edges = core_edges - released;

    // The next fe_clk edge registers sample number edges, which it launched one edge before.
    expected = longint'(fe_edge_time.size()) - 1 - edges;
    release_edge = expected + 4;
    wait_core_ready();
    watching = 1'b1;
    plan.forget();
    model.reset();
    note($sformatf("core_rst_n released in test mode, %0d core_clk edges before functional mode", edges));

    calibration_begin(2);
    calibration_end();
    if (model.sample_origin != expected) begin
      fail($sformatf("sample 0 is launched by fe_clk edge %0d, expected %0d: the front end did not leave reset at the pin in test mode",
                     model.sample_origin, expected));
    end
  endtask

  // WRITES OF THE TICK PERIOD
  // Ticks started and restarted at three points of a block: between blocks, in round 0 and in
  // round 5. Each schedule's first solution must be for the block that NEXT_TICK_BLOCK gave
  // after the write, with the epoch tagged from it, and its tick sample must not come after
  // the programmed time. A tick whose block before has begun when P is written is still solved.
  localparam int BETWEEN_BLOCKS = 0;
  localparam int EARLY = 1;
  localparam int LATE = 2;

  real     schedule_cycles = 6560.0;
  int      tag_epoch = 0;
  longint  promised_tick = -1;                 // next tick of the running schedule
  bit      promised_first = 1'b0;              // that tick is the first of its schedule
  realtime promised_time = 0.0;                // and its programmed time
  longint  pending_tick = -1;                  // tick of a stopped schedule that is still solved
  bit      pending_first = 1'b0;
  realtime pending_time = 0.0;
  longint  last_tick = -1;

  // Waits for a point of block n: between blocks is 2.5 us after block n - 1 ends.
  task automatic wait_block_point(longint block, int point, realtime lead);
    realtime moment;

    case (point)
      BETWEEN_BLOCKS: begin
        moment = edge_time(model.sample_origin + BLOCK * block) + fe_period
                 + (schedule_cycles + 3.4) * core_period + 2500.0 - lead;
        if ($realtime > moment) begin
          fail($sformatf("the bench reached the end of block %0d too late to place its write", block - 1));
        end
        wait_until(moment);
      end
      EARLY: wait_round(block, 0, 0.5, lead);
      default: wait_round(block, 5, 0.2, lead);
    endcase
  endtask

  // Reads the next solution, waiting up to two blocks after the tick block
  task automatic check_tick_solution(longint wanted, bit first, realtime programmed, string what);
    bit [63:0] value;
    realtime limit = block_launch_time(wanted + 2);
    longint tick = -1;
    bit no_epoch = 1'b0;

    while (!irq && $realtime < limit) begin
      wait_apb(20);
    end
    if (irq) begin
      read_bytes(SOLUTION_STATUS, 2, value);
      no_epoch = value[1];
      read_bytes(SOLUTION_STATUS + 10'h18, 4, value);
      tick = longint'(value[31:0]);
      write_register(EVENTS, 8'h01 << SOLUTION);
    end
    note($sformatf("%s: solution for tick block %0d, no_epoch %0b", what, tick, no_epoch));
    if (tick != wanted || no_epoch) begin
      fail($sformatf("%s: expected a solution for tick block %0d with its epoch, got block %0d with no_epoch %0b",
                     what, wanted, tick, no_epoch));
    end
    if (first && block_launch_time(wanted) > programmed) begin
      fail($sformatf("%s: the first tick sample of the schedule comes %0.0f ns after its programmed time", what,
                     block_launch_time(wanted) - programmed));
    end
    last_tick = tick;
  endtask

  // Writes P at a point of block n, from zero or as a stop and restart, and tags an epoch
  // with the NEXT_TICK_BLOCK read after it
  task automatic write_tick_period(longint block, int point, int period);
    bit [63:0] value;
    longint now;
    longint due = started_due(block, period);
    string where = point == BETWEEN_BLOCKS ? "between blocks" : point == EARLY ? "in round 0" : "in round 5";

    read_block_number(now);
    if (now > block) begin
      fail($sformatf("the bench reached block %0d before its write in block %0d", now, block));
    end
    wait_block_point(block, point, 400.0);
    if (promised_tick >= 0) begin
      if ((point == BETWEEN_BLOCKS && block == promised_tick) || (point != BETWEEN_BLOCKS && block + 1 == promised_tick)) begin
        pending_tick = promised_tick;
        pending_first = promised_first;
        pending_time = promised_time;
      end
      write_register(TICK_PERIOD, 8'd0);
    end
    write_register(TICK_PERIOD, 8'(period));
    read_bytes(NEXT_TICK_BLOCK, 4, value);
    read_block_number(now);
    note($sformatf("P %0d ms written %s of block %0d (rx_rem %0d): NEXT_TICK_BLOCK %0d", period, where,
                   block, receiver_remainder(block), value[31:0]));
    if (now != block) begin
      fail($sformatf("the write meant for block %0d found BLOCK_NUMBER %0d", block, now));
    end
    expect_value($sformatf("NEXT_TICK_BLOCK after P %0d ms written %s of block %0d", period, where, block),
                 value[31:0], tick_block_of(due));
    promised_tick = longint'(value[31:0]);
    promised_first = 1'b1;
    promised_time = edge_time(model.sample_origin + SAMPLES_PER_MS * due);
    plan.write_bytes(EPOCH0_TAG + 10'(2 * tag_epoch), {48'd0, value[15:0]}, 2);
    plan.add(1'b1, EPOCH_CONTROL, 8'h01 << tag_epoch);
    run_steps(1'b1);
    tag_epoch = 1 - tag_epoch;
  endtask

  // The stopped schedule's tick where it is still solved, then if asked the running schedule's
  // next tick, and the NEXT_TICK_BLOCK that follows
  task automatic check_ticks(bit running);
    bit [63:0] value;

    if (pending_tick >= 0) begin
      check_tick_solution(pending_tick, pending_first, pending_time, "tick of a stopped schedule");
      pending_tick = -1;
    end
    if (running) begin
      check_tick_solution(promised_tick, promised_first, promised_time, "first tick of a schedule");
      read_bytes(NEXT_TICK_BLOCK, 4, value);
      promised_tick = longint'(value[31:0]);
      promised_first = 1'b0;
    end
  endtask

  task automatic test_tick_writes();
    longint now;
    longint block;
    bit [31:0] phase [MAX_CHANNELS];
    bit [31:0] rate [MAX_CHANNELS];
    bit [15:0] weight [MAX_CHANNELS];
    bit [63:0] value;

    deadline = 8.0e6;
    gps_scene(16368 * 2, 48, 32'h71C4_5EED, 1.0);
    bring_up();
    calibration_begin(2);
    calibration_end();
    write_register(IRQ_ENABLE, 8'h01 << SOLUTION);
    for (int c = 0; c < channels; c++) begin
      weight[c] = 16'd0;
    end
    write_epoch(0, 0, 0, phase, rate, weight, 1'b1);
    write_epoch(1, 0, 0, phase, rate, weight, 1'b1);
    read_bytes(BLOCK_CYCLES_LAST, 2, value);
    schedule_cycles = real'(value[15:0]);
    measure_schedule();

    // From zero in round 0 of a block whose due falls in the next block
    read_block_number(now);
    block = now + 2;
    while (receiver_remainder(block) < 896 || receiver_remainder(block) > 959) begin
      block = block + 1;
    end
    write_tick_period(block, EARLY, 1);
    check_ticks(1'b1);

    // Restart in round 5 of that tick block, with due in the block
    write_tick_period(last_tick, LATE, 1);
    check_ticks(1'b1);

    // Restart between blocks, with the block before the next tick not begun: that tick is dropped.
    write_tick_period(last_tick + 1, BETWEEN_BLOCKS, 2);
    check_ticks(1'b0);

    // Restart inside the block before that schedule's first tick. The tick is solved, and
    // NEXT_TICK_BLOCK stays put as its block before ends.
    block = promised_tick - 1;
    write_tick_period(block, EARLY, 3);
    check_ticks(1'b0);
    read_bytes(NEXT_TICK_BLOCK, 4, value);
    expect_value($sformatf("NEXT_TICK_BLOCK after the stopped schedule's tick at block %0d", block + 1), value[31:0],
                 promised_tick);
    write_register(TICK_PERIOD, 8'd0);
  endtask

  // MODEL KNOWN ANSWERS
  // First ten chips of GPS PRNs 1 to 10 (octal, from the GPS interface specification), code
  // periods, and solver cases worked by hand.
  function automatic void check_model();
    int octal [10] = '{'o1440, 'o1620, 'o1710, 'o1744, 'o1133, 'o1455, 'o1131, 'o1454, 'o1626, 'o1504};
    bit [63:0] measurement [2 * MAX_CHANNELS];
    bit [63:0] range [2 * MAX_CHANNELS];
    int residual [4] = '{2560, -2560, 0, 0};
    solution_t s;

    for (int prn = 1; prn <= 10; prn++) begin
      channel_t ch = code_state(config_word(GPS, {1'b0, gps_generator2_initial(prn)}, 16'd0), 32'd0,
                                32'd0, 0, 32'd0, 32'd0);
      bit [9:0] chips;
      bit epoch;

      for (int j = 0; j < 10; j++) begin
        chips[9 - j] = generator_chip(GPS, ch.generator1, ch.generator2);
        epoch = half_chip_step(ch);
        epoch = half_chip_step(ch);
      end
      expect_value($sformatf("model: first chips of GPS PRN %0d", prn), chips, octal[prn - 1]);
    end
    for (int band = 0; band < 3; band++) begin
      channel_t ch = code_state(config_word(2'(band), 11'h155, 16'd0), 32'd0, 32'd0, 0, 32'd0, 32'd0);
      int steps = 1;

      while (!half_chip_step(ch) && steps < 5000) begin
        steps = steps + 1;
      end
      expect_value($sformatf("model: half chips per code period of band %0d", band), steps,
                   2 * code_length(2'(band)));
    end

    // One channel: the bias is the residual; four channels with two equal statistics: the
    // lower channel goes first, then the other one.
    for (int a = 0; a < 2 * MAX_CHANNELS; a++) begin
      measurement[a] = 64'd0;
      range[a] = 64'd0;
    end
    measurement[0] = {1'b1, 2'd0, 16'd3, 1'b0, 12'd100, 32'h1234_5678};
    measurement[1] = {32'd0, 32'h2000_0100};
    range[0] = {code_fraction(measurement[0]) - 32'd1005, 32'h2000_0000};
    range[1] = 64'd7;
    s = solve_clock(MAX_CHANNELS, measurement, range, 48'd5, 32'd0);
    expect_value("model: one-channel bias", s.bias, 1005);
    expect_value("model: one-channel drift", s.drift, 2048);
    for (int c = 0; c < 4; c++) begin
      measurement[2 * c] = {1'b1, 2'd0, 16'd3, 1'b0, 12'(100 + 7 * c), 32'h1234_5678};
      measurement[2 * c + 1] = {32'd0, 32'h2000_0000};
      range[2 * c] = {code_fraction(measurement[2 * c]) - 32'(residual[c]), 32'h2000_0000};
      range[2 * c + 1] = 64'd1;
    end
    s = solve_clock(MAX_CHANNELS, measurement, range, 48'd0, 32'd0);
    expect_value("model: channels left after a tie", s.used, 2);
    expect_value("model: exclusions after a tie", s.excluded, 24'hFF0100);
  endfunction

  // SEQUENCE
  initial begin : run
    $timeformat(-9, 1, " ns", 12);
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("test=%s", test_name));
    check_model();
    #1;
    read_lane_count();
    case (test_name)
      "workload":     test_workload();
      "solver":       test_solver();
      "fe_ppm":       test_fe_ppm();
      "retune":       test_retune();
      "epochs":       test_epochs();
      "start_block":  test_start_block();
      "resets":       test_resets();
      "bist_overrun": test_bist_overrun();
      "late_disable": test_late_disable();
      "scan_reset":   test_scan_reset();
      "code_phase":   test_code_phase();
      "tick_writes":  test_tick_writes();
      default:        fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
