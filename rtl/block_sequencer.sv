// Block and round schedule, state swap through the state RAM, channel control and tick measurements.
module block_sequencer #(
  parameter int LANES = 8
) (
  input  logic              clock,
  input  logic              reset_n,
  input  logic              test_mode,
  input  logic              scan_enable,

  // CAPTURE
  input  logic [9:0]        written_words,
  output logic              ring_read_enable,
  output logic [8:0]        ring_read_address,
  input  logic [47:0]       ring_read_data,

  // LANES
  output logic [LANES-1:0]  sample_valid,
  output logic [11:0]       sample_bus [LANES],
  output logic [LANES-1:0]  lane_load_enable,
  output logic [2:0]        load_word,
  output logic [63:0]       load_data,
  output logic [2:0]        store_word,
  input  logic [63:0]       lane_store_data [LANES],
  input  logic [LANES-1:0]  lane_dump_valid,
  input  logic [119:0]      lane_dump_data [LANES],
  output logic [LANES-1:0]  lane_dump_clear,
  input  logic [LANES-1:0]  lane_idle,

  // LOOP ENGINE
  output logic              dump_push,
  output logic [5:0]        dump_channel,
  output logic [119:0]      dump_data,
  input  logic              rate_write_request,
  input  logic [5:0]        rate_write_channel,
  input  logic [63:0]       rate_write_data,
  output logic              rate_write_done,
  output logic [63:0]       channel_active,

  // SOLVER
  output logic              measure_write,
  output logic [7:0]        measure_address,
  output logic [63:0]       measure_data,
  output logic              solve_start,
  output logic [31:0]       tick_block,
  output logic [31:0]       tick_rx_ms,
  output logic [9:0]        tick_rx_rem,

  // TIME PULSE
  output logic              tick_latch,

  // REGISTERS
  input  logic [9:0]        tick_period,
  input  logic              channel_command_valid,
  input  logic [1:0]        channel_command_op,      // 1 arm, 2 disable
  input  logic [5:0]        channel_command_channel,
  input  logic              host_state_request,
  input  logic              host_state_write,
  input  logic [8:0]        host_state_address,
  input  logic [63:0]       host_state_write_data,
  output logic [63:0]       host_state_read_data,    // valid while host_state_done is high
  output logic              host_state_done,
  output logic [31:0]       block_number,
  output logic [31:0]       next_tick_block,
  output logic [63:0]       channel_armed,
  output logic [63:0]       missed_set,
  output logic              overrun_event,
  output logic              sample_lost,
  output logic [15:0]       block_cycles_last,
  output logic              block_cycles_valid,

  // BIST
  input  logic              state_bist_enable,
  input  logic              state_bist_chip_enable,
  input  logic              state_bist_write_enable,
  input  logic              state_bist_read_enable,
  input  logic [8:0]        state_bist_address,
  input  logic [63:0]       state_bist_write_data,
  output logic [63:0]       state_read_data
);

  // REGION RESET
  logic region_reset_n;

  reset_stage u_reset_region (
    .clock      (clock),
    .reset_in_n (reset_n),
    .test_mode  (test_mode),
    .reset_n    (region_reset_n)
  );

  localparam int CHANNELS = 6 * LANES;
  localparam int LANE_BITS = $clog2(LANES);
  localparam logic [LANE_BITS-1:0] LAST_LANE = LANE_BITS'(LANES - 1);

  localparam logic [1:0] COMMAND_ARM = 2'd1;
  localparam logic [1:0] COMMAND_DISABLE = 2'd2;

  typedef enum logic [2:0] {
    WAIT_BLOCK,
    WINDOW,
    WINDOW_DRAIN,
    ROUND,
    ROUND_DRAIN,
    ABANDON,
    RESYNC
  } state_t;

  state_t state;

  // BLOCK AVAILABILITY
  // Words of the current block in the ring, counted from its first word modulo 1024.
  logic [9:0] available_words;
  logic       block_complete;
  logic       writer_ahead;

  assign available_words = written_words - {block_number[1:0], 8'd0};
  assign block_complete = available_words[9:8] != 2'd0;
  assign writer_ahead = available_words[9] && available_words[8:0] != 9'd0;

  // SCHEDULE REGISTERS
  logic                 measure_block;                 // the next block is a tick block
  logic                 reading_block;                 // rounds of this block still read the ring
  logic [2:0]           round;
  logic                 window_store;
  logic                 window_load;
  logic [LANE_BITS-1:0] window_lane;
  logic [3:0]           window_step;                   // stores at 0 to 3, loads at 4 to 9
  logic [5:0]           store_channel;
  logic [5:0]           load_channel;
  logic                 slot_live;
  logic [1:0]           resync_count;
  logic [15:0]          block_cycle_count;

  logic [3:0]           first_step;
  logic [3:0]           last_step;
  logic                 window_lane_done;
  logic                 live_now;
  logic [2:0]           step_word;

  logic                 overrun_now;
  logic                 broadcast_reading;
  logic                 broadcast_busy;
  logic                 round_start;
  logic                 lanes_idle;
  logic                 pipeline_empty;
  logic                 abandon_done;
  logic                 block_advance;
  logic                 tick_taken;
  logic                 tick_next;

  assign first_step = window_store ? 4'd0 : 4'd4;
  assign last_step = window_load ? 4'd9 : 4'd3;
  assign window_lane_done = window_step == last_step;
  assign live_now = channel_active[store_channel];
  assign lanes_idle = &lane_idle;

  always_comb begin
    case (window_step)
      4'd0: step_word = 3'd1;
      4'd1: step_word = 3'd2;
      4'd2: step_word = 3'd4;
      4'd3: step_word = 3'd5;
      default: step_word = 3'(window_step - 4'd4);
    endcase
  end

  assign overrun_now = (state == WAIT_BLOCK || reading_block) && writer_ahead;

  // ISSUE STAGE
  // One swap access a cycle: the token names the lane, the word and the channel. The lanes
  // see the word a cycle ahead and register their answer, so the RAM input register takes
  // the lane data directly in the token's cycle.
  logic                 issue_valid;
  logic                 issue_store;
  logic                 issue_first;                   // first store of a lane: take its dump
  logic                 issue_write;                   // write-back allowed
  logic                 issue_final;                   // last lane of the block's last window
  logic [LANE_BITS-1:0] issue_lane;
  logic [5:0]           issue_channel;
  logic [63:0]          issue_data;
  logic [2:0]           issue_word;

  assign store_word = step_word;

  always_ff @(posedge clock or negedge region_reset_n) begin
    if (!region_reset_n) begin
      issue_valid <= 1'b0;
      issue_store <= 1'b0;
      issue_first <= 1'b0;
      issue_write <= 1'b0;
      issue_final <= 1'b0;
      issue_lane <= '0;
      issue_channel <= 6'd0;
      issue_word <= 3'd0;
    end else begin
      issue_valid <= state == WINDOW;
      issue_store <= window_step < 4'd4;
      issue_first <= window_step == 4'd0;
      issue_write <= window_step == 4'd0 ? live_now : slot_live;
      issue_final <= !window_load && window_lane == LAST_LANE;
      issue_lane <= window_lane;
      issue_channel <= window_step < 4'd4 ? store_channel : load_channel;
      issue_word <= step_word;
    end
  end

  assign issue_data = lane_store_data[issue_lane];

  // DUMPS
  // The lane keeps its dump latch until the clear, so the data is taken straight from it.
  logic [LANE_BITS-1:0] dump_lane;

  always_ff @(posedge clock or negedge region_reset_n) begin
    if (!region_reset_n) begin
      dump_push <= 1'b0;
      dump_channel <= 6'd0;
      dump_lane <= '0;
      lane_dump_clear <= '0;
    end else begin
      dump_push <= issue_valid && issue_first && issue_write && lane_dump_valid[issue_lane];
      if (issue_valid && issue_first) begin
        dump_channel <= issue_channel;
        dump_lane <= issue_lane;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        lane_dump_clear[lane] <= (issue_valid && issue_first && issue_lane == LANE_BITS'(lane))
                                 || (state == ABANDON && abandon_done);
      end
    end
  end

  assign dump_data = lane_dump_data[dump_lane];

  // STATE RAM PORT
  // The swap owns the port from its first token to its last; host commands and rate writes
  // take it only outside, the host first. The RAM registers the command once more beside the
  // macro, so every access reaches the macro pins two cycles after its grant.
  logic                 port_free;
  logic                 host_grant;
  logic                 rate_grant;
  logic                 host_pending;
  logic                 rate_pending;
  logic                 host_access;
  logic                 host_array;
  logic                 rate_access;
  logic                 access_next;
  logic                 access_clock;
  logic                 access_load;
  logic                 command_load;
  logic [LANE_BITS-1:0] command_lane;
  logic [8:0]           command_address;
  logic                 host_command;
  logic                 ram_enable;
  logic                 ram_write;
  logic [8:0]           ram_address;
  logic [63:0]          ram_write_data;
  logic [LANE_BITS-1:0] access_lane;

  assign port_free = state != WINDOW && state != WINDOW_DRAIN && !issue_valid;
  assign host_pending = host_access || host_command || host_array || host_state_done;
  assign rate_pending = rate_access || rate_write_done;
  assign host_grant = port_free && host_state_request && !host_pending;
  assign rate_grant = port_free && !host_grant && rate_write_request && !rate_pending;
  assign access_next = issue_valid || host_grant || rate_grant;

  clock_gate u_access_gate (
    .clock       (clock),
    .enable      (access_next),
    .test_enable (scan_enable),
    .gated_clock (access_clock)
  );

  always_ff @(posedge access_clock) begin
    if (issue_valid) begin
      ram_address <= {issue_channel, issue_word};
      ram_write_data <= issue_data;
      access_lane <= issue_lane;
    end else if (host_grant) begin
      ram_address <= host_state_address;
      ram_write_data <= host_state_write_data;
    end else begin
      ram_address <= {rate_write_channel, 3'd0};
      ram_write_data <= rate_write_data;
    end
  end

  always_ff @(posedge clock or negedge region_reset_n) begin
    if (!region_reset_n) begin
      ram_enable <= 1'b0;
      ram_write <= 1'b0;
      access_load <= 1'b0;
      host_access <= 1'b0;
      host_command <= 1'b0;
      host_array <= 1'b0;
      host_state_done <= 1'b0;
      rate_access <= 1'b0;
      rate_write_done <= 1'b0;
    end else begin
      if (issue_valid) begin
        ram_enable <= !issue_store || issue_write;
        ram_write <= issue_store;
      end else begin
        ram_enable <= host_grant || rate_grant;
        ram_write <= rate_grant || host_state_write;
      end
      access_load <= issue_valid && !issue_store;
      host_access <= host_grant;
      host_command <= host_access;
      host_array <= host_command;
      host_state_done <= host_array;
      rate_access <= rate_grant;
      rate_write_done <= rate_access;
    end
  end

  sram_state u_state_ram (
    .clock             (clock),
    .reset_n           (region_reset_n),
    .scan_enable       (scan_enable),
    .enable            (ram_enable),
    .write_enable      (ram_write),
    .read_enable       (ram_enable && !ram_write),
    .address           (ram_address),
    .write_data        (ram_write_data),
    .read_data         (state_read_data),
    .bist_enable       (state_bist_enable),
    .bist_clock        (clock),
    .bist_chip_enable  (state_bist_chip_enable),
    .bist_write_enable (state_bist_write_enable),
    .bist_read_enable  (state_bist_read_enable),
    .bist_address      (state_bist_address),
    .bist_write_data   (state_bist_write_data)
  );

  assign host_state_read_data = state_read_data;
  assign load_data = state_read_data;

  // LOAD RETURN
  // The registered RAM output is the load bus; the lane enable is timed to meet it. The load's
  // lane, channel and word follow the command through the RAM's command register.
  logic                 array_valid;
  logic [LANE_BITS-1:0] array_lane;
  logic [5:0]           array_channel;
  logic [2:0]           array_word;
  logic                 return_valid;
  logic [5:0]           return_channel;
  logic                 return_rate;

  always_ff @(posedge clock or negedge region_reset_n) begin
    if (!region_reset_n) begin
      command_load <= 1'b0;
      command_lane <= '0;
      command_address <= 9'd0;
      array_valid <= 1'b0;
      array_lane <= '0;
      array_channel <= 6'd0;
      array_word <= 3'd0;
      return_valid <= 1'b0;
      return_channel <= 6'd0;
      load_word <= 3'd0;
      lane_load_enable <= '0;
    end else begin
      command_load <= access_load;
      command_lane <= access_lane;
      command_address <= ram_address;
      array_valid <= command_load;
      array_lane <= command_lane;
      array_channel <= command_address[8:3];
      array_word <= command_address[2:0];
      return_valid <= array_valid;
      return_channel <= array_channel;
      load_word <= array_word;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_load_enable[lane] <= array_valid && array_lane == LANE_BITS'(lane);
      end
    end
  end

  assign return_rate = return_valid && load_word == 3'd0;

  // BAND PER LANE
  // Band 3 runs as GPS, so the measurement reports it as 0.
  logic [1:0] lane_band [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_band
    always_ff @(posedge clock or negedge region_reset_n) begin
      if (!region_reset_n) begin
        lane_band[lane] <= 2'd0;
      end else if (lane_load_enable[lane] && load_word == 3'd3) begin
        lane_band[lane] <= load_data[1:0] == 2'd3 ? 2'd0 : load_data[1:0];
      end
    end
  end

  // MEASUREMENTS
  // Word 0 is assembled from the phase and code words as they pass to the RAM, and word 1 is
  // the rate word as it was loaded into the lane. A channel that is not live gives zeros.
  logic measure_phase;
  logic measure_code;
  logic measure_low_clock;
  logic measure_high_clock;
  logic measure_final;
  logic solve_trigger;
  logic [31:0] measure_low;
  logic [31:0] measure_high;

  assign measure_phase = issue_valid && issue_store && issue_word == 3'd1;
  assign measure_code = issue_valid && issue_store && issue_word == 3'd2;

  clock_gate u_measure_low_gate (
    .clock       (clock),
    .enable      (measure_phase || return_rate),
    .test_enable (scan_enable),
    .gated_clock (measure_low_clock)
  );

  clock_gate u_measure_high_gate (
    .clock       (clock),
    .enable      (measure_code || return_rate),
    .test_enable (scan_enable),
    .gated_clock (measure_high_clock)
  );

  always_ff @(posedge measure_low_clock) begin
    if (return_rate) begin
      measure_low <= state_read_data[31:0];
    end else begin
      measure_low <= issue_write ? issue_data[31:0] : 32'd0;
    end
  end

  always_ff @(posedge measure_high_clock) begin
    if (return_rate) begin
      measure_high <= state_read_data[63:32];
    end else begin
      measure_high <= issue_write ? {1'b1, lane_band[issue_lane], issue_data[52:37], 1'b0, issue_data[11:0]}
                                  : 32'd0;
    end
  end

  assign measure_data = {measure_high, measure_low};

  always_ff @(posedge clock or negedge region_reset_n) begin
    if (!region_reset_n) begin
      measure_write <= 1'b0;
      measure_address <= 8'd0;
      measure_final <= 1'b0;
      solve_start <= 1'b0;
    end else begin
      if (return_rate) begin
        measure_write <= measure_block;
        measure_address <= {1'b0, return_channel, 1'b1};
        measure_final <= 1'b0;
      end else begin
        measure_write <= measure_block && measure_code;
        measure_address <= {1'b0, issue_channel, 1'b0};
        measure_final <= issue_final;
      end
      solve_start <= solve_trigger;
    end
  end

  assign solve_trigger = measure_write && measure_final;

  // CHANNEL CONTROL
  // A channel turns active only at its own swap-in, so an active flag that is still set at the
  // swap-out means the channel was active at swap-in and has not been disabled or re-armed.
  logic [15:0] start_distance;
  logic        start_check;
  logic        start_match;
  logic        start_passed;
  logic        command_on_checked;
  logic        missed_valid;
  logic [5:0]  missed_channel;
  logic [CHANNELS-1:0] active_flags;
  logic [CHANNELS-1:0] armed_flags;

  assign start_distance = block_number[15:0] - load_data[31:16];
  assign start_check = return_valid && load_word == 3'd3;
  assign start_match = start_distance == 16'd0;
  assign start_passed = !start_match && !start_distance[15];
  assign command_on_checked = channel_command_valid && channel_command_channel == return_channel
                              && (channel_command_op == COMMAND_ARM || channel_command_op == COMMAND_DISABLE);

  always_ff @(posedge clock or negedge region_reset_n) begin
    if (!region_reset_n) begin
      active_flags <= '0;
      armed_flags <= '0;
    end else begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (channel_command_valid && channel_command_channel == 6'(channel)
            && channel_command_op == COMMAND_DISABLE) begin
          active_flags[channel] <= 1'b0;
          armed_flags[channel] <= 1'b0;
        end else if (channel_command_valid && channel_command_channel == 6'(channel)
                     && channel_command_op == COMMAND_ARM) begin
          active_flags[channel] <= 1'b0;
          armed_flags[channel] <= 1'b1;
        end else if (start_check && return_channel == 6'(channel) && armed_flags[channel]) begin
          if (start_match) begin
            active_flags[channel] <= 1'b1;
            armed_flags[channel] <= 1'b0;
          end else if (start_passed) begin
            armed_flags[channel] <= 1'b0;
          end
        end
      end
    end
  end

  assign channel_active = 64'(active_flags);
  assign channel_armed = 64'(armed_flags);

  always_ff @(posedge clock or negedge region_reset_n) begin
    if (!region_reset_n) begin
      missed_valid <= 1'b0;
      missed_channel <= 6'd0;
    end else begin
      missed_valid <= start_check && armed_flags[return_channel] && start_passed && !command_on_checked;
      missed_channel <= return_channel;
    end
  end

  assign missed_set = missed_valid ? 64'd1 << missed_channel : 64'd0;

  // BROADCAST
  sample_broadcast #(
    .LANES (LANES)
  ) u_broadcast (
    .clock             (clock),
    .reset_n           (region_reset_n),
    .round_start       (round_start),
    .round_stop        (overrun_now),
    .block_half        (block_number[0]),
    .reading           (broadcast_reading),
    .busy              (broadcast_busy),
    .ring_read_enable  (ring_read_enable),
    .ring_read_address (ring_read_address),
    .ring_read_data    (ring_read_data),
    .sample_valid      (sample_valid),
    .sample_bus        (sample_bus)
  );

  // TICK SCHEDULE
  tick_schedule u_tick_schedule (
    .clock           (clock),
    .reset_n         (region_reset_n),
    .scan_enable     (scan_enable),
    .tick_period     (tick_period),
    .block_advance   (block_advance),
    .tick_taken      (tick_taken),
    .tick_capture    (solve_trigger),
    .block_number    (block_number),
    .tick_next       (tick_next),
    .next_tick_block (next_tick_block),
    .tick_block      (tick_block),
    .tick_rx_ms      (tick_rx_ms),
    .tick_rx_rem     (tick_rx_rem)
  );

  // BLOCK STATE MACHINE
  logic block_finish;

  assign pipeline_empty = !issue_valid && !access_load && !command_load && !array_valid && !return_valid;
  assign abandon_done = pipeline_empty && !broadcast_busy && lanes_idle;
  assign round_start = state == WINDOW_DRAIN && window_load && !issue_valid;
  assign block_finish = state == WINDOW_DRAIN && !window_load && !issue_valid;
  assign block_advance = block_finish || (state == RESYNC && resync_count != 2'd0);
  assign tick_taken = measure_block && (block_finish || (state == ABANDON && abandon_done));

  always_ff @(posedge clock or negedge region_reset_n) begin
    if (!region_reset_n) begin
      state <= WAIT_BLOCK;
      measure_block <= 1'b0;
      reading_block <= 1'b0;
      round <= 3'd0;
      window_store <= 1'b0;
      window_load <= 1'b0;
      window_lane <= '0;
      window_step <= 4'd0;
      store_channel <= 6'd0;
      load_channel <= 6'd0;
      slot_live <= 1'b0;
      resync_count <= 2'd0;
      tick_latch <= 1'b0;
      overrun_event <= 1'b0;
    end else begin
      tick_latch <= 1'b0;
      overrun_event <= overrun_now;

      if (state == WINDOW && window_step == 4'd0) begin
        slot_live <= live_now;
      end

      if (overrun_now) begin
        state <= ABANDON;
        reading_block <= 1'b0;
      end else begin
        case (state)
          WAIT_BLOCK: begin
            if (block_complete) begin
              state <= WINDOW;
              measure_block <= tick_next;
              reading_block <= 1'b1;
              round <= 3'd0;
              window_store <= 1'b0;
              window_load <= 1'b1;
              window_lane <= '0;
              window_step <= 4'd4;
              store_channel <= 6'd0;
              load_channel <= 6'd0;
            end
          end

          WINDOW: begin
            if (window_lane_done) begin
              window_step <= first_step;
              window_lane <= window_lane + LANE_BITS'(1);
              if (window_lane == LAST_LANE) begin
                state <= WINDOW_DRAIN;
                window_lane <= '0;
              end
            end else begin
              window_step <= window_step + 4'd1;
            end
            if (window_step == 4'd3) begin
              store_channel <= store_channel + 6'd1;
            end
            if (window_step == 4'd9) begin
              load_channel <= load_channel + 6'd1;
            end
          end

          // The round starts a cycle after the last load leaves the issue stage, which keeps the
          // first sample one cycle behind the last lane's last word through the RAM's command register.
          WINDOW_DRAIN: begin
            if (round_start) begin
              state <= ROUND;
            end else if (block_finish) begin
              state <= WAIT_BLOCK;
              measure_block <= 1'b0;
            end
          end

          ROUND: begin
            if (!broadcast_reading) begin
              state <= ROUND_DRAIN;
              tick_latch <= measure_block && round == 3'd0;
              if (round == 3'd5) begin
                reading_block <= 1'b0;
              end
            end
          end

          ROUND_DRAIN: begin
            if (!broadcast_busy && lanes_idle) begin
              state <= WINDOW;
              window_store <= 1'b1;
              window_load <= round != 3'd5;
              window_lane <= '0;
              window_step <= 4'd0;
              if (round != 3'd5) begin
                round <= round + 3'd1;
              end
            end
          end

          // No swap access is issued after an overrun, so the abandoned rounds write nothing
          // back. Accesses already issued complete, and the dump latches are cleared on the way out.
          ABANDON: begin
            if (abandon_done) begin
              state <= RESYNC;
              measure_block <= 1'b0;
              resync_count <= available_words[9:8] - 2'd1;
            end
          end

          // RESYNC, and the unused state code
          default: begin
            if (resync_count != 2'd0) begin
              resync_count <= resync_count - 2'd1;
            end else begin
              state <= WAIT_BLOCK;
            end
          end
        endcase
      end
    end
  end

  // BLOCK CYCLES
  always_ff @(posedge clock or negedge region_reset_n) begin
    if (!region_reset_n) begin
      block_cycle_count <= 16'd0;
      block_cycles_last <= 16'd0;
      block_cycles_valid <= 1'b0;
    end else begin
      block_cycles_valid <= block_finish;
      if (state == WAIT_BLOCK) begin
        block_cycle_count <= 16'd1;
      end else begin
        block_cycle_count <= block_cycle_count + 16'd1;
      end
      if (block_finish) begin
        block_cycles_last <= block_cycle_count;
      end
    end
  end

  // SAMPLE-CLOCK WATCHDOG
  logic [9:0] previous_words;
  logic [7:0] quiet_cycles;

  always_ff @(posedge clock or negedge region_reset_n) begin
    if (!region_reset_n) begin
      previous_words <= 10'd0;
      quiet_cycles <= 8'd0;
      sample_lost <= 1'b0;
    end else begin
      previous_words <= written_words;
      if (written_words != previous_words) begin
        quiet_cycles <= 8'd0;
        sample_lost <= 1'b0;
      end else if (quiet_cycles != 8'hFF) begin
        quiet_cycles <= quiet_cycles + 8'd1;
      end else begin
        sample_lost <= 1'b1;
      end
    end
  end

endmodule
