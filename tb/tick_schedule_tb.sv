`timescale 1ns/1ps

module tick_schedule_tb;

  localparam longint RECEIVER_WRAP = 64'd4294967000;

  logic        clock = 1'b0;
  logic        reset_n = 1'b0;
  logic [9:0]  tick_period = 10'd0;
  logic        block_advance = 1'b0;
  logic        tick_taken = 1'b0;
  logic        tick_capture = 1'b0;
  logic [31:0] block_number;
  logic        tick_next;
  logic [31:0] next_tick_block;
  logic [31:0] tick_block;
  logic [31:0] tick_rx_ms;
  logic [9:0]  tick_rx_rem;

  always #5 clock = ~clock;

  tick_schedule u_schedule (
    .clock           (clock),
    .reset_n         (reset_n),
    .scan_enable     (1'b0),
    .tick_period     (tick_period),
    .block_advance   (block_advance),
    .tick_taken      (tick_taken),
    .tick_capture    (tick_capture),
    .block_number    (block_number),
    .tick_next       (tick_next),
    .next_tick_block (next_tick_block),
    .tick_block      (tick_block),
    .tick_rx_ms      (tick_rx_ms),
    .tick_rx_rem     (tick_rx_rem)
  );

  // REFERENCE
  // Receiver time in 1/1023 ms, unwrapped: block b starts at origin + 64 (b - origin_block).
  longint origin = 0;
  longint origin_block = 0;
  longint due = 0;
  int     failures = 0;
  string  phase = "";
  int     shown [string];
  int     ticks = 0;
  bit     seen [64];
  bit     ticks_on = 1'b0;
  bit     restarted = 1'b0;                    // a restart since the sequencer's decision
  bit     promise_open = 1'b0;                 // a started schedule has not reached its first tick
  longint promised = 0;
  string  promise_kind = "";
  bit     tick_pending = 1'b0;                 // writes inside the block before a tick
  int     writes = 0;
  int     promises_kept = 0;
  int     kept [string];

  function automatic longint start_of(longint block);
    return origin + 64 * (block - origin_block);
  endfunction

  function automatic void fail(string check, string message);
    string kind = {phase, ", ", check};

    failures = failures + 1;
    shown[kind] = shown.exists(kind) ? shown[kind] + 1 : 1;
    if (shown[kind] <= 3) begin
      $display("TICK FAIL %0t %s: %s", $time, phase, message);
    end
  endfunction

  // Tick block of the reference schedule: the block that contains due, or the next block once due has passed
  function automatic longint wanted_tick_block(longint block);
    longint b = block + 1;

    while (start_of(b + 1) <= 1023 * due) begin
      b = b + 1;
    end
    return b;
  endfunction

  // due of a schedule started from zero in a block: P after the block's ms, or 2P when the block
  // that contains that time begins less than three blocks on
  function automatic longint restart_due(longint block, int period);
    longint start = start_of(block);
    longint started = start / 1023 + period;

    if (1023 * started < start + 192) begin
      started = started + period;
    end
    return started;
  endfunction

  // BLOCK STEPS
  // A block step, the schedule read a few cycles later, and the tick published when the next
  // block is a tick block.
  // Block step, with the tick taken when the block before a tick ends
  task automatic end_block(bit taken);
    @(negedge clock);
    block_advance = 1'b1;
    tick_taken = taken;
    @(negedge clock);
    block_advance = 1'b0;
    tick_taken = 1'b0;
  endtask

  task automatic run_blocks(int count);
    for (int n = 0; n < count; n++) begin
      longint block = longint'(block_number);
      longint wanted = wanted_tick_block(block);
      bit taken;

      repeat (6) @(posedge clock);
      if (longint'(next_tick_block) != (wanted & 64'hFFFF_FFFF)) begin
        fail("next", $sformatf("block %0d: NEXT_TICK_BLOCK %0d, expected %0d", block, next_tick_block, wanted));
      end
      taken = tick_next;
      if (taken != (wanted == block + 1)) begin
        fail("tick", $sformatf("block %0d: tick_next %0b, the tick block is %0d", block, taken, wanted));
      end
      if (taken) begin
        longint time_next = start_of(block + 1);
        longint offset = 1023 * due - time_next;

        @(negedge clock) tick_capture = 1'b1;
        @(negedge clock) tick_capture = 1'b0;
        if (longint'(tick_rx_ms) != (time_next / 1023) % RECEIVER_WRAP || longint'(tick_rx_rem) != time_next % 1023) begin
          fail("time", $sformatf("tick block %0d: receiver time %0d ms + %0d, expected %0d ms + %0d", block + 1,
                         tick_rx_ms, tick_rx_rem, (time_next / 1023) % RECEIVER_WRAP, time_next % 1023));
        end
        if (offset < 0 || offset >= 64) begin
          fail("position", $sformatf("tick block %0d starts %0d samples before the programmed time", block + 1, 16 * offset));
        end else begin
          seen[offset] = 1'b1;
        end
        ticks = ticks + 1;
        due = due + tick_period;
      end
      end_block(taken);
    end
  endtask

  // Stops ticks, sets the receiver time of the current block, and starts ticks of a period
  task automatic restart(string name, longint ms, longint remainder, int period);
    phase = name;
    @(negedge clock) tick_period = 10'd0;
    repeat (4) @(posedge clock);
    origin_block = longint'(block_number);
    origin = 1023 * ms + remainder;
    u_schedule.rx_ms = 32'(ms % RECEIVER_WRAP);
    u_schedule.rx_rem = 10'(remainder);
    @(negedge clock) tick_period = 10'(period);
    due = restart_due(origin_block, period);
    ticks_on = 1'b1;
    repeat (2) @(posedge clock);
  endtask

  // HOST WRITES
  // The reference follows each write as the specification gives it. A tick whose block before
  // has begun is still taken after a stop, and due then moves on unless a restart came since.
  task automatic write_period(int period);
    @(negedge clock) tick_period = 10'(period);
    writes = writes + 1;
    if (period == 0) begin
      ticks_on = 1'b0;
      promise_open = 1'b0;
    end else if (!ticks_on) begin
      due = restart_due(longint'(block_number), period);
      ticks_on = 1'b1;
      restarted = 1'b1;
      promise_open = 1'b1;
      promise_kind = tick_pending ? "first tick after a restart in the block before a tick" : "first tick after a start";
    end
    repeat (5) @(posedge clock);
    check_next("after a write");
    if (promise_open && period != 0) begin
      promised = longint'(next_tick_block);
    end
  endtask

  function automatic void check_next(string when);
    longint block = longint'(block_number);
    longint wanted = ticks_on ? wanted_tick_block(block) : 0;

    if (longint'(next_tick_block) != (wanted & 64'hFFFF_FFFF)) begin
      fail("next", $sformatf("block %0d, %s: NEXT_TICK_BLOCK %0d, expected %0d", block, when, next_tick_block, wanted));
    end
  endfunction

  // One block with writes of P between blocks (before the sequencer's decision) or while it is
  // under way (after it)
  task automatic write_block(int between [$], int under_way [$]);
    longint block = longint'(block_number);
    longint wanted;
    longint tick_due;
    bit taken;

    restarted = 1'b0;
    foreach (between[i]) begin
      write_period(between[i]);
    end
    repeat (6) @(posedge clock);
    check_next("at the start");
    wanted = ticks_on ? wanted_tick_block(block) : 0;
    taken = tick_next;
    if (taken != (ticks_on && wanted == block + 1)) begin
      fail("tick", $sformatf("block %0d: tick_next %0b, the tick block is %0d", block, taken, wanted));
    end
    if (promise_open && (taken || block + 1 >= promised)) begin
      if (taken && block + 1 == promised) begin
        promises_kept = promises_kept + 1;
        kept[promise_kind] = kept.exists(promise_kind) ? kept[promise_kind] + 1 : 1;
      end else begin
        fail(promise_kind, $sformatf("%s: NEXT_TICK_BLOCK gave %0d, the tick is %s", promise_kind,
                                  promised, taken ? $sformatf("%0d", block + 1) : "not there"));
      end
      promise_open = 1'b0;
    end
    tick_due = due;
    restarted = 1'b0;
    tick_pending = taken;
    foreach (under_way[i]) begin
      write_period(under_way[i]);
    end
    tick_pending = 1'b0;
    if (taken) begin
      longint offset = 1023 * tick_due - start_of(block + 1);

      if (offset < 0 || offset >= 64) begin
        fail("position", $sformatf("tick block %0d starts %0d samples before the programmed time", block + 1, 16 * offset));
      end
      if (!restarted) begin
        due = tick_due + tick_period;
      end
      ticks = ticks + 1;
    end
    end_block(taken);
  endtask

  initial begin
    repeat (3) @(posedge clock);
    reset_n = 1'b1;
    repeat (3) @(posedge clock);

    // Every position in the block, from reset
    restart("positions", 0, 0, 1);
    run_blocks(1100);
    foreach (seen[j]) begin
      if (!seen[j]) begin
        fail("coverage", $sformatf("no tick had its programmed time %0d samples into its block", 16 * j));
      end
    end

    // Across the wrap of the ms count, with 1 ms, 3 ms and 1 s ticks
    restart("wrap, 1 ms", RECEIVER_WRAP - 20, 700, 1);
    run_blocks(700);
    restart("wrap, 3 ms", RECEIVER_WRAP - 30, 17, 3);
    run_blocks(700);
    restart("wrap, 1 s", RECEIVER_WRAP - 1500, 1000, 1000);
    run_blocks(40000);

    // Writes of P at every block phase: restarts, stops and starts from zero, and changes
    // between non-zero values, between blocks and under way, at every distance from a tick
    restart("writes", 5000, 0, 1);
    for (int trial = 0; trial < 3000; trial++) begin
      int period;
      longint target;
      int none [$];
      int action [$];

      // From three blocks before the block before a tick to the tick block itself
      period = (trial % 7 == 5) ? 7 : 1 + (trial / 5) % 4;
      if (ticks_on) begin
        target = wanted_tick_block(longint'(block_number)) + (trial % 5) - 4;
        while (longint'(block_number) < target) begin
          write_block(none, none);
        end
      end else begin
        repeat (trial % 19) begin
          write_block(none, none);
        end
      end
      case (trial % 4)
        0, 1: action = ticks_on ? '{0, period} : '{period};
        2: action = ticks_on ? '{0} : '{period};
        default: action = ticks_on ? '{1 + (period % 3)} : '{period};
      endcase
      if ((trial / 5) % 2 == 0) begin
        write_block(action, none);
      end else begin
        write_block(none, action);
      end
      if (!ticks_on) begin
        write_block(none, none);
        write_block(none, '{period});
      end
      while (promise_open && longint'(block_number) < promised) begin
        write_block(none, none);
      end
    end
    if (promises_kept < 1000) begin
      fail("promise", $sformatf("only %0d started schedules reached their first tick", promises_kept));
    end
    $display("%0d writes of P, %0d first ticks at the NEXT_TICK_BLOCK read after the write", writes, promises_kept);
    foreach (kept[kind]) begin
      $display("%0d of them the %s", kept[kind], kind);
    end

    $display("%0d ticks", ticks);
    foreach (shown[kind]) begin
      $display("%0d failed checks of %s", shown[kind], kind);
    end
    if (failures == 0) begin
      $display("TICK PASS");
    end else begin
      $display("TICK FAIL: %0d failed checks", failures);
    end
    $finish;
  end

endmodule
