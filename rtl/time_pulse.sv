// GNSS time and the 1PPS output on the core clock, steered by valid clock solutions.
module time_pulse (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  // TIME STAMPS
  input  logic        block_flag_pulse,
  input  logic        tick_latch,
  input  logic [31:0] tick_rx_ms,
  input  logic [9:0]  tick_rx_rem,

  // SOLUTION
  input  logic        solution_event,
  input  logic        solution_valid,
  input  logic [47:0] solution_bias,

  // PULSE
  output logic        pps_out,
  output logic [31:0] pulse_seconds,
  output logic [31:0] pulse_step
);

  localparam logic [31:0] NOMINAL_STEP = 32'd2395531717;

  typedef enum logic [3:0] {
    IDLE,
    GNSS_TIME,
    FRACTION,
    MILLISECONDS,
    INCREMENT,
    START_MODULO,
    MODULO,
    APPLY,
    TIME_DIFFERENCE,
    DIFFERENCE,
    RATE_CHECK,
    START_RATE,
    RATE,
    FINISH
  } steer_state_t;

  steer_state_t state;

  // CORE TIME
  // The count runs in two halves. The high half steps when the low half wraps, from a flag
  // registered one cycle before the wrap.
  logic [47:0] core_time;
  logic        low_wraps;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      core_time <= '0;
      low_wraps <= 1'b0;
    end else begin
      core_time[23:0] <= core_time[23:0] + 1'b1;
      if (low_wraps) begin
        core_time[47:24] <= core_time[47:24] + 1'b1;
      end
      low_wraps <= core_time[23:0] == 24'hFF_FFFE;
    end
  end

  // PHASE ACCUMULATOR
  // The millisecond count for each possible carry out of the fraction is formed beside the
  // fraction adder, so that the carry only selects among them. The seconds can only count
  // down when the base count is negative, so the next seconds value is chosen from the base
  // count, and the carry only enables it.
  logic [47:0]        frac;
  logic [9:0]         ms;
  logic [33:0]        operand_low;
  logic [15:0]        operand_high;
  logic [49:0]        operand;
  logic signed [10:0] error_ms;
  logic               apply;
  logic [49:0]        step_addend;
  logic [24:0]        sum_low;
  logic [25:0]        sum_high_carry_clear;
  logic [25:0]        sum_high_carry_set;
  logic [49:0]        frac_sum;
  logic [1:0]         carry;
  logic signed [11:0] ms_base;
  logic [9:0]         ms_candidate [3];
  logic               wrap_candidate [3];
  logic               pps_candidate [3];
  logic [31:0]        second_next;
  logic               locked;
  logic               pps_register;

  assign apply = state == APPLY;
  assign step_addend = apply ? operand : 50'(pulse_step);

  // The upper half of the fraction sum is formed for both carries out of the lower half, and the
  // carry only selects one. The full-width ripple sum missed the clock by up to 1 ns after placement.
  assign sum_low = {1'b0, frac[23:0]} + {1'b0, step_addend[23:0]};
  assign sum_high_carry_clear = {2'b00, frac[47:24]} + step_addend[49:24];
  assign sum_high_carry_set = {2'b00, frac[47:24]} + step_addend[49:24] + 26'd1;
  assign frac_sum = {sum_low[24] ? sum_high_carry_set : sum_high_carry_clear, sum_low[23:0]};
  assign carry = frac_sum[49:48];
  assign ms_base = $signed({2'b00, ms}) + (apply ? 12'(error_ms) : 12'sd0);

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      logic signed [11:0] candidate;
      candidate = ms_base + 12'(index);
      if (candidate < 12'sd0) begin
        ms_candidate[index] = 10'(candidate + 12'sd1000);
        wrap_candidate[index] = 1'b1;
      end else if (candidate >= 12'sd1000) begin
        ms_candidate[index] = 10'(candidate - 12'sd1000);
        wrap_candidate[index] = 1'b1;
      end else begin
        ms_candidate[index] = 10'(candidate);
        wrap_candidate[index] = 1'b0;
      end
      pps_candidate[index] = ms_candidate[index] < 10'd100;
    end
  end

  assign second_next = ms_base < 12'sd0 ? pulse_seconds - 1'b1 : pulse_seconds + 1'b1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frac <= '0;
      ms <= '0;
      pulse_seconds <= '0;
      locked <= 1'b0;
      pps_register <= 1'b0;
    end else begin
      frac <= frac_sum[47:0];
      ms <= ms_candidate[carry];
      if (wrap_candidate[carry]) begin
        pulse_seconds <= second_next;
      end
      locked <= locked || apply;
      pps_register <= (locked || apply) && pps_candidate[carry];
    end
  end

  assign pps_out = pps_register;

  // BLOCK AND TICK STAMPS
  logic [47:0] block_time;
  logic [9:0]  block_ms;
  logic [47:0] block_frac;
  logic [47:0] tick_time;
  logic [9:0]  tick_ms;
  logic [47:0] tick_frac;
  logic        block_clock;
  logic        tick_clock;

  clock_gate u_block_gate (
    .clock       (clock),
    .enable      (block_flag_pulse),
    .test_enable (scan_enable),
    .gated_clock (block_clock)
  );

  always_ff @(posedge block_clock or negedge reset_n) begin
    if (!reset_n) begin
      block_time <= '0;
      block_ms <= '0;
      block_frac <= '0;
    end else begin
      block_time <= core_time;
      block_ms <= ms;
      block_frac <= frac;
    end
  end

  clock_gate u_tick_gate (
    .clock       (clock),
    .enable      (tick_latch),
    .test_enable (scan_enable),
    .gated_clock (tick_clock)
  );

  always_ff @(posedge tick_clock or negedge reset_n) begin
    if (!reset_n) begin
      tick_time <= '0;
      tick_ms <= '0;
      tick_frac <= '0;
    end else begin
      tick_time <= block_time;
      tick_ms <= block_ms;
      tick_frac <= block_frac;
    end
  end

  // STEERING ADDER
  // One adder forms, in turn, the GNSS time of the tick sample, the phase error and the
  // GNSS time difference. The receiver time's fraction 4198404 x rx_rem needs no adder,
  // since 4198404 is 2^22 + 2^12 + 2^2 and rx_rem has ten bits. The adder is 34 bits wide,
  // and each step takes two cycles, the low half and then the high half with the carry.
  logic [33:0]        gnss_low;
  logic [31:0]        gnss_high;
  logic signed [65:0] gnss_time;
  logic signed [65:0] previous_gnss_time;
  logic [47:0]        previous_time;
  logic               previous_valid;
  logic [33:0]        work_low;
  logic [32:0]        work_high;
  logic signed [66:0] work;
  logic               borrow;
  logic [15:0]        ms_offset;
  logic signed [66:0] adder_x;
  logic signed [66:0] adder_y;
  logic               adder_subtract;
  logic [66:0]        addend;
  logic               adder_step;
  logic               high_half;
  logic               low_carry;
  logic [33:0]        half_x;
  logic [33:0]        half_y;
  logic               half_carry;
  logic [34:0]        half_sum;
  logic               rate_fits;

  // The millisecond offset adds 64 seconds, a multiple of 1,000 ms, so that the value to reduce stays positive.
  assign ms_offset = 16'd64000 - 16'(tick_ms) - 16'(borrow);

  always_comb begin
    adder_x = '0;
    adder_y = '0;
    adder_subtract = 1'b1;
    case (state)
      GNSS_TIME: begin
        adder_x = 67'({tick_rx_ms, tick_rx_rem, tick_rx_rem, tick_rx_rem, 2'b00});
        adder_y = 67'(signed'(solution_bias));
        adder_subtract = 1'b0;
      end
      FRACTION: begin
        adder_x = 67'({gnss_time[31:0], 16'd0});
        adder_y = 67'(tick_frac);
      end
      MILLISECONDS: begin
        adder_x = 67'($signed(gnss_time[65:32]));
        adder_y = 67'(ms_offset);
        adder_subtract = 1'b0;
      end
      INCREMENT: begin
        adder_x = 67'(operand[47:0]);
        adder_y = 67'(pulse_step);
        adder_subtract = 1'b0;
      end
      TIME_DIFFERENCE: begin
        adder_x = 67'(tick_time);
        adder_y = 67'(previous_time);
      end
      DIFFERENCE: begin
        adder_x = 67'(gnss_time);
        adder_y = 67'(previous_gnss_time);
      end
      RATE_CHECK: begin
        adder_x = work >>> 16;
        adder_y = 67'(operand[47:0]);
      end
      default: begin
      end
    endcase
  end

  assign addend = adder_subtract ? ~adder_y : adder_y;
  assign half_x = high_half ? 34'(adder_x[66:34]) : adder_x[33:0];
  assign half_y = high_half ? 34'(addend[66:34]) : addend[33:0];
  assign half_carry = high_half ? low_carry : adder_subtract;
  assign half_sum = 35'(half_x) + 35'(half_y) + 35'(half_carry);

  assign adder_step = state == GNSS_TIME || state == FRACTION || state == MILLISECONDS || state == INCREMENT
                      || state == TIME_DIFFERENCE || state == DIFFERENCE || state == RATE_CHECK;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      high_half <= 1'b0;
    end else begin
      high_half <= adder_step && !high_half;
    end
  end

  always_ff @(posedge clock) begin
    if (adder_step && !high_half) begin
      low_carry <= half_sum[34];
    end
  end

  // The new step must fit 32 bits, which holds when the difference shifted down by 16 is below the cycle count.
  assign rate_fits = half_sum[32] && !work[66] && work != '0 && !operand[47] && operand[47:0] != '0;

  // Each result register takes its low half in the first cycle of a step and its high half in the second.
  logic gnss_step;
  logic operand_step;
  logic work_step;
  logic gnss_low_clock;
  logic gnss_high_clock;
  logic operand_low_clock;
  logic operand_high_clock;
  logic work_low_clock;
  logic work_high_clock;

  assign gnss_step = state == GNSS_TIME;
  assign operand_step = state == FRACTION || state == INCREMENT || state == TIME_DIFFERENCE;
  assign work_step = state == MILLISECONDS || state == DIFFERENCE;

  clock_gate u_gnss_low_gate (
    .clock       (clock),
    .enable      (gnss_step && !high_half),
    .test_enable (scan_enable),
    .gated_clock (gnss_low_clock)
  );

  clock_gate u_gnss_high_gate (
    .clock       (clock),
    .enable      (gnss_step && high_half),
    .test_enable (scan_enable),
    .gated_clock (gnss_high_clock)
  );

  always_ff @(posedge gnss_low_clock) begin
    gnss_low <= half_sum[33:0];
  end

  always_ff @(posedge gnss_high_clock) begin
    gnss_high <= half_sum[31:0];
  end

  assign gnss_time = {gnss_high, gnss_low};

  // The operand register holds the phase error's fraction, then that fraction plus the step
  // for the steering cycle, then the core cycle count between the two ticks.
  clock_gate u_operand_low_gate (
    .clock       (clock),
    .enable      (operand_step && !high_half),
    .test_enable (scan_enable),
    .gated_clock (operand_low_clock)
  );

  clock_gate u_operand_high_gate (
    .clock       (clock),
    .enable      (operand_step && high_half),
    .test_enable (scan_enable),
    .gated_clock (operand_high_clock)
  );

  always_ff @(posedge operand_low_clock) begin
    operand_low <= half_sum[33:0];
  end

  always_ff @(posedge operand_high_clock) begin
    operand_high <= half_sum[15:0];
  end

  assign operand = {operand_high, operand_low};

  always_ff @(posedge clock) begin
    if (state == FRACTION && high_half) begin
      borrow <= half_sum[14];
    end
  end

  clock_gate u_work_low_gate (
    .clock       (clock),
    .enable      (work_step && !high_half),
    .test_enable (scan_enable),
    .gated_clock (work_low_clock)
  );

  clock_gate u_work_high_gate (
    .clock       (clock),
    .enable      (work_step && high_half),
    .test_enable (scan_enable),
    .gated_clock (work_high_clock)
  );

  always_ff @(posedge work_low_clock) begin
    work_low <= half_sum[33:0];
  end

  always_ff @(posedge work_high_clock) begin
    work_high <= half_sum[32:0];
  end

  assign work = {work_high, work_low};

  // DIVIDER
  logic        divide_start;
  logic        divide_done;
  logic [47:0] numerator_high;
  logic [31:0] numerator_low;
  logic [47:0] divisor;
  logic [31:0] quotient;
  logic [47:0] remainder;
  logic        rate_divide;

  // The divisor select is a register, since it leads the divider's subtraction.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      rate_divide <= 1'b0;
    end else if (state == RATE_CHECK && high_half) begin
      rate_divide <= rate_fits;
    end else if (divide_done) begin
      rate_divide <= 1'b0;
    end
  end
  assign divide_start = state == START_MODULO || state == START_RATE;
  assign numerator_high = rate_divide ? work[63:16] : 48'(work[32]);
  assign numerator_low = rate_divide ? {work[15:0], 16'd0} : work[31:0];
  assign divisor = rate_divide ? operand[47:0] : 48'd1000;

  serial_divider #(
    .WIDTH (48)
  ) u_divider (
    .clock          (clock),
    .reset_n        (reset_n),
    .scan_enable    (scan_enable),
    .start          (divide_start),
    .numerator_high (numerator_high),
    .numerator_low  (numerator_low),
    .divisor        (divisor),
    .done           (divide_done),
    .quotient       (quotient),
    .remainder      (remainder)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      error_ms <= '0;
    end else if (state == MODULO && divide_done) begin
      error_ms <= remainder >= 48'd500 ? 11'(remainder) - 11'sd1000 : 11'(remainder);
    end
  end

  // STEERING SEQUENCE
  logic previous_clock;

  clock_gate u_previous_gate (
    .clock       (clock),
    .enable      (state == FINISH),
    .test_enable (scan_enable),
    .gated_clock (previous_clock)
  );

  always_ff @(posedge previous_clock or negedge reset_n) begin
    if (!reset_n) begin
      previous_gnss_time <= '0;
      previous_time <= '0;
    end else begin
      previous_gnss_time <= gnss_time;
      previous_time <= tick_time;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      previous_valid <= 1'b0;
      pulse_step <= NOMINAL_STEP;
    end else begin
      case (state)
        IDLE: begin
          if (solution_event) begin
            if (solution_valid) begin
              state <= GNSS_TIME;
            end else begin
              previous_valid <= 1'b0;
            end
          end
        end
        GNSS_TIME: begin
          if (high_half) begin
            state <= FRACTION;
          end
        end
        FRACTION: begin
          if (high_half) begin
            state <= MILLISECONDS;
          end
        end
        MILLISECONDS: begin
          if (high_half) begin
            state <= INCREMENT;
          end
        end
        INCREMENT: begin
          if (high_half) begin
            state <= START_MODULO;
          end
        end
        START_MODULO: begin
          state <= MODULO;
        end
        MODULO: begin
          if (divide_done) begin
            state <= APPLY;
          end
        end
        APPLY: begin
          if (previous_valid) begin
            state <= TIME_DIFFERENCE;
          end else begin
            state <= FINISH;
          end
        end
        TIME_DIFFERENCE: begin
          if (high_half) begin
            state <= DIFFERENCE;
          end
        end
        DIFFERENCE: begin
          if (high_half) begin
            state <= RATE_CHECK;
          end
        end
        RATE_CHECK: begin
          if (high_half) begin
            if (rate_fits) begin
              state <= START_RATE;
            end else begin
              state <= FINISH;
            end
          end
        end
        START_RATE: begin
          state <= RATE;
        end
        RATE: begin
          if (divide_done) begin
            pulse_step <= quotient;
            state <= FINISH;
          end
        end
        FINISH: begin
          previous_valid <= 1'b1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
