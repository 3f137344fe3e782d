// Block number, receiver time of each block and the schedule of tick blocks.
module tick_schedule (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic [9:0]  tick_period,             // ms, 0 stops ticks

  // BLOCK STEPS
  input  logic        block_advance,           // move on to the next block
  input  logic        tick_taken,              // the tick at the next block was solved or lost
  input  logic        tick_capture,            // publish the next block as the tick block

  // SCHEDULE
  output logic [31:0] block_number,
  output logic        tick_next,               // the next block is a tick block
  output logic [31:0] next_tick_block,

  // TICK
  output logic [31:0] tick_block,
  output logic [31:0] tick_rx_ms,
  output logic [9:0]  tick_rx_rem
);

  // RECEIVER TIME
  // Block b starts at b * 64 / 1023 ms, kept as whole ms and a remainder in 1/1023 ms. The ms
  // count wraps at 4,294,967,000 rather than 2^32, so that every wrap falls on a whole second
  // and the time pulse runs on through it.
  localparam logic [31:0] RECEIVER_WRAP = 32'd4294967000;

  logic [31:0] rx_ms;
  logic [9:0]  rx_rem;
  logic [10:0] remainder_sum;
  logic        millisecond_carry;
  logic        last_ms;
  logic [31:0] next_rx_ms;
  logic [9:0]  next_rx_rem;
  logic [31:0] next_block_number;
  logic        block_clock;

  assign remainder_sum = {1'b0, rx_rem} + 11'd64;
  assign millisecond_carry = remainder_sum >= 11'd1023;
  assign next_rx_rem = millisecond_carry ? 10'(remainder_sum - 11'd1023) : remainder_sum[9:0];
  assign last_ms = rx_ms == RECEIVER_WRAP - 32'd1;
  assign next_rx_ms = !millisecond_carry ? rx_ms : last_ms ? 32'd0 : rx_ms + 32'd1;
  assign next_block_number = block_number + 32'd1;

  clock_gate u_block_gate (
    .clock       (clock),
    .enable      (block_advance),
    .test_enable (scan_enable),
    .gated_clock (block_clock)
  );

  always_ff @(posedge block_clock or negedge reset_n) begin
    if (!reset_n) begin
      block_number <= 32'd0;
      rx_ms <= 32'd0;
      rx_rem <= 10'd0;
    end else begin
      block_number <= next_block_number;
      rx_ms <= next_rx_ms;
      rx_rem <= next_rx_rem;
    end
  end

  // DUE TIME
  // Ticks restart P after the current block whenever P leaves zero, or 2P when the tick block
  // would begin less than three blocks on, which only P = 1 ms with rx_rem above 831 gives. The
  // sequencer picks the block before a tick as that block starts, and a stopped schedule may
  // still be solving from the measurement store through the block after its tick. due and the
  // distance are taken modulo the wrap. Adding 296 (2^32 less the wrap) turns the wrap into the
  // carry out of bit 31, so each modulo step is two adders side by side and a select.
  localparam logic [32:0] WRAP_COMPLEMENT = 33'h1_0000_0000 - 33'(RECEIVER_WRAP);

  logic        ticks_enabled;
  logic        restart;
  logic        restart_late;
  logic        restarted;                      // due set afresh since the last block step
  logic [9:0]  due_step;
  logic [31:0] due;
  logic [31:0] due_base;
  logic [31:0] due_sum;
  logic [32:0] due_sum_wrapped;
  logic [31:0] due_next;
  logic [32:0] difference;
  logic [31:0] difference_wrapped;
  logic [31:0] distance;
  logic        due_update;
  logic        due_clock;

  assign restart = !ticks_enabled && tick_period != 10'd0;
  assign restart_late = restart && tick_period == 10'd1 && rx_rem > 10'd831;
  assign due_step = restart_late ? 10'd2 : tick_period;

  assign due_base = ticks_enabled ? due : rx_ms;
  assign due_sum = due_base + {22'd0, due_step};
  assign due_sum_wrapped = {1'b0, due_base} + ({23'd0, due_step} + WRAP_COMPLEMENT);
  assign due_next = due_sum_wrapped[32] ? due_sum_wrapped[31:0] : due_sum;
  assign difference = {1'b0, due} - {1'b0, rx_ms};
  assign difference_wrapped = due - rx_ms - WRAP_COMPLEMENT[31:0];
  assign distance = difference[32] ? difference_wrapped : difference[31:0];

  // A stopped schedule's tick whose block before had begun is still taken. Its step is dropped
  // after a restart, which has set due afresh.
  assign due_update = restart || (tick_taken && !restarted);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ticks_enabled <= 1'b0;
      restarted <= 1'b0;
    end else begin
      ticks_enabled <= tick_period != 10'd0;
      restarted <= !block_advance && (restarted || restart);
    end
  end

  clock_gate u_due_gate (
    .clock       (clock),
    .enable      (due_update),
    .test_enable (scan_enable),
    .gated_clock (due_clock)
  );

  always_ff @(posedge due_clock or negedge reset_n) begin
    if (!reset_n) begin
      due <= 32'd0;
    end else begin
      due <= due_next;
    end
  end

  // The next block is the tick block when the block after it starts after due, that is when
  // due is at most rx_ms, or rx_ms + 1 with rx_rem + 128 past 1,023. A due that has passed
  // ticks at the next block.
  assign tick_next = ticks_enabled && tick_period != 10'd0
                     && (distance[31] || distance == 32'd0 || (distance == 32'd1 && rx_rem > 10'd895));

  // NEXT TICK BLOCK
  // The block that contains due is b + k with k = floor(((due - rx_ms) * 1023 - rx_rem) / 64),
  // at least 1. The result is held for the two cycles after a block step or a change of due,
  // while the stages still hold terms of the old schedule.
  logic        schedule_change;
  logic [1:0]  settling;
  logic        stage1_valid;
  logic        stage1_overdue;
  logic [9:0]  stage1_distance;
  logic [9:0]  stage1_rem;
  logic [20:0] stage1_numerator;
  logic [14:0] stage1_quotient;
  logic [14:0] stage1_steps;
  logic        stage2_valid;
  logic [14:0] stage2_steps;

  assign schedule_change = block_advance || tick_taken || !ticks_enabled;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      settling <= 2'b11;
      stage1_valid <= 1'b0;
      stage1_overdue <= 1'b0;
      stage1_distance <= 10'd0;
      stage1_rem <= 10'd0;
      stage2_valid <= 1'b0;
      stage2_steps <= 15'd0;
    end else begin
      settling <= {settling[0], schedule_change};
      stage1_valid <= ticks_enabled && tick_period != 10'd0;
      stage1_overdue <= distance[31] || distance == 32'd0;
      stage1_distance <= distance[30:10] != 21'd0 ? 10'd1023 : distance[9:0];
      stage1_rem <= rx_rem;
      stage2_valid <= stage1_valid;
      stage2_steps <= stage1_steps;
    end
  end

  assign stage1_numerator = {1'b0, stage1_distance, 10'd0} - {11'd0, stage1_distance} - {11'd0, stage1_rem};
  assign stage1_quotient = 15'(stage1_numerator >> 6);
  assign stage1_steps = (stage1_overdue || stage1_quotient == 15'd0) ? 15'd1 : stage1_quotient;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      next_tick_block <= 32'd0;
    end else if (!stage2_valid) begin
      next_tick_block <= 32'd0;
    end else if (settling == 2'b00) begin
      next_tick_block <= block_number + {17'd0, stage2_steps};
    end
  end

  // TICK
  logic tick_clock;

  clock_gate u_tick_gate (
    .clock       (clock),
    .enable      (tick_capture),
    .test_enable (scan_enable),
    .gated_clock (tick_clock)
  );

  always_ff @(posedge tick_clock or negedge reset_n) begin
    if (!reset_n) begin
      tick_block <= 32'd0;
      tick_rx_ms <= 32'd0;
      tick_rx_rem <= 10'd0;
    end else begin
      tick_block <= next_block_number;
      tick_rx_ms <= next_rx_ms;
      tick_rx_rem <= next_rx_rem;
    end
  end

endmodule
