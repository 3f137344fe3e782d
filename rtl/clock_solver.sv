module clock_solver #(
  parameter int LANES = 8
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        scan_enable,

  // MEASUREMENT WRITES
  input  logic        measure_write,
  input  logic [7:0]  measure_address,
  input  logic [63:0] measure_data,

  // TICK
  input  logic        solve_start,
  input  logic [31:0] tick_block,
  input  logic [9:0]  tick_period,

  // HOST SETTINGS
  input  logic [31:0] threshold,
  input  logic [5:0]  bias_predicted_write,
  input  logic [7:0]  bias_predicted_byte,
  output logic [47:0] bias_predicted,
  input  logic [1:0]  epoch_set,
  input  logic [1:0]  epoch_clear,
  input  logic [15:0] epoch0_tag,
  input  logic [15:0] epoch1_tag,
  output logic [1:0]  epoch_ready,

  // HOST RANGE TABLE PORT
  input  logic        host_range_request,
  input  logic        host_range_write,
  input  logic [7:0]  host_range_address,
  input  logic [63:0] host_range_write_data,
  output logic [63:0] host_range_read_data,
  output logic        host_range_done,

  // HOST MEASUREMENT PORT
  input  logic        host_measure_request,
  input  logic [7:0]  host_measure_address,
  output logic [63:0] host_measure_read_data,
  output logic        host_measure_done,

  // SOLUTION
  output logic        solution_event,
  output logic        solution_valid,
  output logic        solution_no_epoch,
  output logic [1:0]  solution_excluded_count,
  output logic [5:0]  solution_used,
  output logic [47:0] solution_bias,
  output logic [31:0] solution_drift,
  output logic [5:0]  solution_excluded [3],
  output logic [59:0] solution_statistic,
  output logic [31:0] solution_tick_block,
  output logic [15:0] solution_cycles,

  // RANGE TABLE BIST
  input  logic        range_bist_enable,
  input  logic        range_bist_chip_enable,
  input  logic        range_bist_write_enable,
  input  logic        range_bist_read_enable,
  input  logic [7:0]  range_bist_address,
  input  logic [63:0] range_bist_write_data,
  output logic [63:0] range_read_data,

  // MEASUREMENT STORE BIST
  input  logic        measure_bist_enable,
  input  logic        measure_bist_chip_enable,
  input  logic        measure_bist_write_enable,
  input  logic        measure_bist_read_enable,
  input  logic [7:0]  measure_bist_address,
  input  logic [63:0] measure_bist_write_data,
  output logic [63:0] measure_read_data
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
  localparam int COUNT_WIDTH = $clog2(CHANNELS + 5);

  // Code phase constant K and rate constant KR of a band, low or high 16 bits
  function automatic logic [15:0] scale_constant(input logic rate, input logic high, input logic [1:0] band);
    logic [31:0] value;
    case ({rate, band})
      3'b001: value = 32'd4198404;
      3'b010: value = 32'd16810048;
      3'b100, 3'b111: value = 32'd8388608;
      3'b101: value = 32'd4194304;
      3'b110: value = 32'd16793632;
      default: value = 32'd8396808;
    endcase
    return high ? value[31:16] : value[15:0];
  endfunction

  // Product kinds carried in the multiplier tag
  localparam logic [3:0] KIND_BIAS_SUM = 4'd0;
  localparam logic [3:0] KIND_DRIFT_SUM = 4'd1;
  localparam logic [3:0] KIND_WEIGHTED = 4'd2;
  localparam logic [3:0] KIND_PARTIAL = 4'd3;
  localparam logic [3:0] KIND_SQUARE = 4'd4;
  localparam logic [3:0] KIND_PHASE = 4'd5;
  localparam logic [3:0] KIND_RATE = 4'd6;
  localparam logic [3:0] KIND_LIMIT = 4'd7;
  localparam logic [3:0] KIND_PREDICTION = 4'd8;

  typedef enum logic [3:0] {
    IDLE,
    LOAD,
    CHECK,
    DIVIDE_BIAS,
    STATISTIC,
    LIMIT,
    DECIDE,
    EXCLUDE,
    DIVIDE_DRIFT,
    PREDICT,
    PUBLISH
  } solver_state_t;

  // CONTROL CLOCK
  solver_state_t state;
  logic          solver_clock;

  clock_gate u_solver_gate (
    .clock       (clock),
    .enable      (solve_start || state != IDLE),
    .test_enable (scan_enable),
    .gated_clock (solver_clock)
  );

  // EPOCH SELECTION
  logic       epoch0_match;
  logic       epoch1_match;
  logic       epoch_found;
  logic       start_solve;
  logic [1:0] solver_epoch_clear;

  assign epoch0_match = epoch_ready[0] && epoch0_tag == tick_block[15:0];
  assign epoch1_match = epoch_ready[1] && epoch1_tag == tick_block[15:0];
  assign epoch_found = epoch0_match || epoch1_match;
  assign start_solve = solve_start && state == IDLE;
  assign solver_epoch_clear[0] = start_solve && epoch0_match;
  assign solver_epoch_clear[1] = start_solve && !epoch0_match && epoch1_match;

  // The host's set or clear in the same cycle is applied after the solver's clear.
  always_ff @(posedge clock or negedge region_reset_n) begin
    if (!region_reset_n) begin
      epoch_ready <= 2'b00;
    end else begin
      epoch_ready <= ((epoch_ready & ~solver_epoch_clear) | epoch_set) & ~epoch_clear;
    end
  end

  // DIVIDER SIGNALS
  logic               divide_start;
  logic               divide_done;
  logic [31:0]        quotient;
  logic               dividend_negative;
  logic [53:0]        dividend_magnitude;

  // PASS COUNTERS
  // The load pass takes eight cycles a channel, and finishes the previous channel in the same eight.
  logic [2:0]             slot;
  logic [COUNT_WIDTH-1:0] issue_channel;
  logic [COUNT_WIDTH-1:0] previous_channel;
  logic                   issue_in_range;
  logic                   previous_in_range;

  assign previous_channel = issue_channel - 1'b1;

  logic load_pass;
  logic statistic_pass;
  logic exclude_pass;
  logic load_previous;
  logic statistic_error;
  logic channel_clear;
  logic channel_advance;

  // The channel counter carries registered range flags, which many decodes use.
  assign channel_clear = start_solve || (state == DIVIDE_BIAS && divide_done);
  assign channel_advance = (state == LOAD && slot == 3'd7) || (state == STATISTIC && slot == 3'd2);

  always_ff @(posedge solver_clock or negedge region_reset_n) begin
    if (!region_reset_n) begin
      issue_channel <= '0;
      issue_in_range <= 1'b0;
      previous_in_range <= 1'b0;
    end else if (channel_clear) begin
      issue_channel <= '0;
      issue_in_range <= 1'b1;
      previous_in_range <= 1'b0;
    end else if (channel_advance) begin
      issue_channel <= issue_channel + 1'b1;
      issue_in_range <= issue_channel < COUNT_WIDTH'(CHANNELS - 1);
      previous_in_range <= issue_in_range;
    end
  end

  assign load_pass = state == LOAD;
  assign statistic_pass = state == STATISTIC;
  assign exclude_pass = state == EXCLUDE;
  assign load_previous = load_pass && previous_in_range;
  assign statistic_error = statistic_pass && slot == 3'd2;

  // WORKING REGISTERS
  logic                epoch;
  logic                result_valid;
  logic                result_no_epoch;
  logic [15:0]         cycle_count;
  logic [5:0]          used_count;
  logic [1:0]          excluded_count;
  logic [5:0]          excluded [3];
  logic [47:0]         bias_snapshot;
  logic signed [53:0]  bias_sum;
  logic signed [53:0]  drift_sum;
  logic [21:0]         weight_sum;
  logic signed [31:0]  bias_offset;
  logic signed [31:0]  drift;
  logic [59:0]         statistic;
  logic [55:0]         worst_value;
  logic [5:0]          worst_channel;
  logic [1:0]          band;
  logic                measure_valid;
  logic [31:0]         front_value;
  logic signed [31:0]  residual;
  logic signed [31:0]  rate_residual;
  logic [15:0]         weight;
  logic signed [19:0]  scaled_error;
  logic signed [19:0]  scaled_error_held;
  logic                error_ready;
  logic signed [35:0]  square_base;
  logic [5:0]          square_channel;
  logic                square_low_due;
  logic                square_high_due;
  logic signed [52:0]  low_product;
  logic signed [55:0]  term;
  logic [5:0]          term_channel;
  logic                statistic_due;
  logic                compare_wait;
  logic                compare_due;

  // MULTIPLIER SIGNALS
  logic               product_valid;
  logic [9:0]         product_tag;
  logic [3:0]         product_kind;
  logic signed [52:0] product;
  logic               product_partial;

  assign product_kind = product_tag[9:6];
  assign product_partial = product_valid && product_kind == KIND_PARTIAL;

  assign divide_start = (state == DIVIDE_BIAS || state == DIVIDE_DRIFT) && slot == 3'd0;

  // SOLVER RAM ACCESS
  logic        solver_measure_enable;
  logic        solver_measure_write;
  logic [7:0]  solver_measure_address;
  logic [63:0] solver_measure_data;
  logic        solver_range_enable;
  logic [7:0]  solver_range_address;

  always_comb begin
    solver_measure_enable = 1'b0;
    solver_measure_write = 1'b0;
    solver_measure_address = {1'b0, issue_channel[5:0], !slot[0]};
    solver_measure_data = {16'd0, weight, residual};
    solver_range_enable = 1'b0;
    solver_range_address = {epoch, issue_channel[5:0], slot == 3'd6};
    case (state)
      LOAD: begin
        if (slot == 3'd0 || slot == 3'd1) begin
          solver_measure_enable = issue_in_range;
        end else if (slot == 3'd4 || slot == 3'd5) begin
          solver_measure_enable = previous_in_range;
          solver_measure_write = 1'b1;
          solver_measure_address = {1'b1, previous_channel[5:0], slot[0]};
          if (slot[0]) begin
            solver_measure_data = {32'd0, rate_residual};
          end
        end
        // Word 0 is read again after the weight word, so that the phase is on the RAM output
        // when the residual is formed in slot 1.
        solver_range_enable = issue_in_range && (slot == 3'd0 || slot == 3'd6 || slot == 3'd7);
      end
      STATISTIC: begin
        solver_measure_enable = slot == 3'd0 && issue_in_range;
        solver_measure_address = {1'b1, issue_channel[5:0], 1'b0};
      end
      EXCLUDE: begin
        solver_measure_enable = slot == 3'd0 || slot == 3'd1 || slot == 3'd4;
        solver_measure_write = slot == 3'd4;
        solver_measure_address = {1'b1, worst_channel, slot[0]};
        solver_measure_data = {32'd0, residual};
      end
      default: begin
      end
    endcase
  end

  // THREE-TERM DIFFERENCE
  // One subtractor forms the phase residual, the code rate difference and the statistic error.
  logic               residual_step;
  logic signed [32:0] minuend;
  logic signed [32:0] subtrahend;
  logic signed [32:0] offset;
  logic signed [32:0] difference;
  logic signed [24:0] error_shifted;
  logic signed [19:0] error_saturated;

  // Slot 1 always follows slot 0 in the load pass, so the step flag is registered.
  always_ff @(posedge solver_clock or negedge region_reset_n) begin
    if (!region_reset_n) begin
      residual_step <= 1'b0;
    end else begin
      residual_step <= load_pass && slot == 3'd0;
    end
  end

  always_comb begin
    minuend = 33'(signed'(measure_read_data[31:0]));
    subtrahend = 33'(signed'(range_read_data[31:0]));
    offset = '0;
    if (statistic_pass) begin
      subtrahend = 33'(bias_offset);
    end else if (residual_step) begin
      minuend = 33'(signed'(front_value));
      subtrahend = 33'(signed'(range_read_data[63:32]));
      offset = 33'(signed'(bias_snapshot[31:0]));
    end
  end

  assign difference = minuend - subtrahend - offset;
  assign error_shifted = 25'(difference >>> 8);

  always_comb begin
    if (error_shifted > 25'sd524287) begin
      error_saturated = 20'sd524287;
    end else if (error_shifted < -25'sd524288) begin
      error_saturated = -20'sd524288;
    end else begin
      error_saturated = 20'(error_shifted);
    end
  end

  // ACCUMULATE UNIT
  // One 61-bit adder makes every sum, negation and comparison of the solve. The operation is
  // chosen and its operands are registered one cycle before the add, so every result is
  // written one cycle after its trigger, and the schedule leaves that cycle free.
  typedef enum logic [3:0] {
    ADD_NONE,
    ADD_BIAS_SUM,
    ADD_DRIFT_SUM,
    ADD_PHASE,
    ADD_RATE,
    ADD_SQUARE,
    ADD_LIMIT,
    ADD_PREDICTION,
    ADD_WEIGHT,
    ADD_NEGATE,
    ADD_OFFSET,
    ADD_DRIFT,
    ADD_STATISTIC,
    ADD_COMPARE,
    ADD_DECIDE,
    ADD_BIAS
  } add_operation_t;

  add_operation_t     add_operation;    // chosen this cycle
  add_operation_t     alu_operation;    // in the adder this cycle
  logic signed [60:0] operand_x;
  logic signed [60:0] operand_y;
  logic               operand_carry;
  logic signed [60:0] alu_x;
  logic signed [60:0] alu_y;
  logic               alu_carry;
  logic [5:0]         alu_channel;
  logic signed [60:0] alu_result;
  logic               alu_negative;
  logic               weight_update;
  logic               predict_bias;

  assign weight_update = (load_previous && slot == 3'd4) || (exclude_pass && slot == 3'd3);
  assign predict_bias = state == PREDICT && slot == 3'd0;

  always_comb begin
    add_operation = ADD_NONE;
    if (product_valid && product_kind == KIND_BIAS_SUM) begin
      add_operation = ADD_BIAS_SUM;
    end else if (product_valid && product_kind == KIND_DRIFT_SUM) begin
      add_operation = ADD_DRIFT_SUM;
    end else if (product_valid && product_kind == KIND_PHASE) begin
      add_operation = ADD_PHASE;
    end else if (product_valid && product_kind == KIND_RATE) begin
      add_operation = ADD_RATE;
    end else if (product_valid && product_kind == KIND_SQUARE) begin
      add_operation = ADD_SQUARE;
    end else if (product_valid && product_kind == KIND_LIMIT) begin
      add_operation = ADD_LIMIT;
    end else if (product_valid && product_kind == KIND_PREDICTION) begin
      add_operation = ADD_PREDICTION;
    end else if (weight_update) begin
      add_operation = ADD_WEIGHT;
    end else if (divide_start) begin
      add_operation = ADD_NEGATE;
    end else if (divide_done && state == DIVIDE_BIAS) begin
      add_operation = ADD_OFFSET;
    end else if (divide_done) begin
      add_operation = ADD_DRIFT;
    end else if (statistic_due) begin
      add_operation = ADD_STATISTIC;
    end else if (compare_due) begin
      add_operation = ADD_COMPARE;
    end else if (state == DECIDE && slot == 3'd0) begin
      add_operation = ADD_DECIDE;
    end else if (predict_bias) begin
      add_operation = ADD_BIAS;
    end
  end

  // OPERANDS
  always_comb begin
    operand_x = '0;
    operand_y = '0;
    operand_carry = 1'b0;
    case (add_operation)
      ADD_BIAS_SUM: begin
        operand_x = 61'(bias_sum);
        operand_y = 61'(product);
      end
      ADD_DRIFT_SUM: begin
        operand_x = 61'(drift_sum);
        operand_y = 61'(product);
      end
      ADD_PHASE, ADD_RATE, ADD_SQUARE, ADD_LIMIT: begin
        operand_x = 61'(low_product);
        operand_y = 61'(product) <<< 16;
      end
      ADD_PREDICTION: begin
        operand_x = 61'(bias_sum);
        operand_y = 61'(product);
      end
      ADD_WEIGHT: begin
        operand_x = 61'(weight_sum);
        operand_y = exclude_pass ? ~61'(weight) : 61'(weight);
        operand_carry = exclude_pass;
      end
      ADD_NEGATE: begin
        operand_y = state == DIVIDE_BIAS ? ~61'(bias_sum) : ~61'(drift_sum);
        operand_carry = 1'b1;
      end
      ADD_OFFSET, ADD_DRIFT: begin
        operand_y = dividend_negative ? ~61'(quotient) : 61'(quotient);
        operand_carry = dividend_negative;
      end
      ADD_STATISTIC: begin
        operand_x = 61'(statistic);
        operand_y = 61'(term);
      end
      // The term minus the worst minus one keeps its sign bit clear only for a larger term.
      ADD_COMPARE: begin
        operand_x = 61'(term);
        operand_y = ~61'(worst_value);
      end
      ADD_DECIDE: begin
        operand_x = 61'(term);
        operand_y = ~61'(statistic);
        operand_carry = 1'b1;
      end
      ADD_BIAS: begin
        operand_x = 61'(bias_snapshot);
        operand_y = result_valid ? 61'(bias_offset) : '0;
      end
      default: begin
      end
    endcase
  end

  logic alu_clock;

  clock_gate u_alu_gate (
    .clock       (clock),
    .enable      (add_operation != ADD_NONE),
    .test_enable (scan_enable),
    .gated_clock (alu_clock)
  );

  always_ff @(posedge alu_clock) begin
    alu_x <= operand_x;
    alu_y <= operand_y;
    alu_carry <= operand_carry;
    alu_channel <= add_operation == ADD_COMPARE ? term_channel : product_tag[5:0];
  end

  // The operation register returns to none in the publish cycle, before the control clock stops.
  always_ff @(posedge solver_clock or negedge region_reset_n) begin
    if (!region_reset_n) begin
      alu_operation <= ADD_NONE;
    end else begin
      alu_operation <= add_operation;
    end
  end

  assign alu_result = alu_x + alu_y + 61'(alu_carry);
  assign alu_negative = alu_result[60];

  // SCALED RESULTS
  logic [31:0]        phase_ms;
  logic signed [36:0] rate_scaled;
  logic signed [31:0] rate_saturated;

  assign phase_ms = alu_result[53:22];
  assign rate_scaled = alu_result[56:20];

  always_comb begin
    if (rate_scaled > 37'sh0_7FFF_FFFF) begin
      rate_saturated = 32'sh7FFF_FFFF;
    end else if (rate_scaled < -37'sh0_8000_0000) begin
      rate_saturated = -32'sh8000_0000;
    end else begin
      rate_saturated = 32'(rate_scaled);
    end
  end

  // MULTIPLIER ISSUE
  typedef enum logic [2:0] {
    A_RESIDUAL,
    A_RATE_RESIDUAL,
    A_CODE_COUNT,
    A_FRONT,
    A_SCALED_ERROR,
    A_SQUARE_BASE,
    A_THRESHOLD,
    A_DRIFT
  } operand_a_t;

  typedef enum logic [2:0] {
    B_WEIGHT,
    B_NEGATED_WEIGHT,
    B_CONSTANT,
    B_ERROR_LOW,
    B_ERROR_HIGH,
    B_WEIGHT_SUM,
    B_PERIOD
  } operand_b_t;

  logic               issue;
  logic [3:0]         issue_kind;
  logic [5:0]         issue_channel_tag;
  operand_a_t         a_select;
  operand_b_t         b_select;
  logic [15:0]        constant;
  logic signed [32:0] code_count;
  logic signed [35:0] operand_a;
  logic signed [16:0] operand_b;

  // The lane's prompt chip is two half chips behind its count, so two come off the count here,
  // where the path from the store's output register to the multiplier's operand register is short.
  assign code_count = {13'({1'b0, measure_read_data[43:32]} - 13'd2), measure_read_data[31:12]};

  always_comb begin
    issue = 1'b0;
    issue_kind = KIND_BIAS_SUM;
    issue_channel_tag = previous_channel[5:0];
    a_select = A_RESIDUAL;
    b_select = B_WEIGHT;
    constant = '0;
    case (state)
      LOAD: begin
        case (slot)
          3'd2: begin
            issue = previous_in_range;
          end
          3'd3: begin
            issue = issue_in_range;
            issue_kind = KIND_PARTIAL;
            a_select = A_CODE_COUNT;
            b_select = B_CONSTANT;
            constant = scale_constant(1'b0, 1'b0, measure_read_data[62:61]);
          end
          3'd4: begin
            issue = issue_in_range;
            issue_kind = KIND_PHASE;
            a_select = A_CODE_COUNT;
            b_select = B_CONSTANT;
            constant = scale_constant(1'b0, 1'b1, band);
          end
          3'd5: begin
            issue = issue_in_range;
            issue_kind = KIND_PARTIAL;
            a_select = A_FRONT;
            b_select = B_CONSTANT;
            constant = scale_constant(1'b1, 1'b0, band);
          end
          3'd6: begin
            issue = issue_in_range;
            issue_kind = KIND_RATE;
            a_select = A_FRONT;
            b_select = B_CONSTANT;
            constant = scale_constant(1'b1, 1'b1, band);
          end
          3'd7: begin
            issue = previous_in_range;
            issue_kind = KIND_DRIFT_SUM;
            a_select = A_RATE_RESIDUAL;
          end
          default: begin
          end
        endcase
      end
      LIMIT: begin
        issue = slot == 3'd0 || slot == 3'd1;
        issue_kind = slot[0] ? KIND_LIMIT : KIND_PARTIAL;
        a_select = A_THRESHOLD;
        b_select = B_WEIGHT_SUM;
      end
      STATISTIC: begin
        issue_channel_tag = square_channel;
        a_select = A_SQUARE_BASE;
        if (slot == 3'd0) begin
          issue = error_ready;
          issue_kind = KIND_WEIGHTED;
          issue_channel_tag = previous_channel[5:0];
          a_select = A_SCALED_ERROR;
        end else if (slot == 3'd1) begin
          issue = square_low_due;
          issue_kind = KIND_PARTIAL;
          b_select = B_ERROR_LOW;
        end else begin
          issue = square_high_due;
          issue_kind = KIND_SQUARE;
          b_select = B_ERROR_HIGH;
        end
      end
      EXCLUDE: begin
        // The excluded channel's terms are removed by adding products with a negated weight.
        b_select = B_NEGATED_WEIGHT;
        if (slot == 3'd3) begin
          issue = 1'b1;
        end else if (slot == 3'd4) begin
          issue = 1'b1;
          issue_kind = KIND_DRIFT_SUM;
          a_select = A_RATE_RESIDUAL;
        end
      end
      PREDICT: begin
        issue = slot == 3'd1;
        issue_kind = KIND_PREDICTION;
        a_select = A_DRIFT;
        b_select = B_PERIOD;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    operand_a = ({36{a_select == A_RESIDUAL}} & 36'(residual))
                | ({36{a_select == A_RATE_RESIDUAL}} & 36'(rate_residual))
                | ({36{a_select == A_CODE_COUNT}} & 36'(code_count))
                | ({36{a_select == A_FRONT}} & 36'(signed'(front_value)))
                | ({36{a_select == A_SCALED_ERROR}} & 36'(scaled_error))
                | ({36{a_select == A_SQUARE_BASE}} & square_base)
                | ({36{a_select == A_THRESHOLD}} & 36'(threshold))
                | ({36{a_select == A_DRIFT}} & 36'(drift));
    operand_b = ({17{b_select == B_WEIGHT}} & 17'(weight))
                | ({17{b_select == B_NEGATED_WEIGHT}} & (-17'(weight)))
                | ({17{b_select == B_CONSTANT}} & 17'(constant))
                | ({17{b_select == B_ERROR_LOW}} & 17'(scaled_error_held[15:0]))
                | ({17{b_select == B_ERROR_HIGH}} & 17'($signed(scaled_error_held[19:16])))
                | ({17{b_select == B_WEIGHT_SUM}} & (slot[0] ? 17'(weight_sum[21:16]) : 17'(weight_sum[15:0])))
                | ({17{b_select == B_PERIOD}} & 17'(tick_period));
  end

  // The multiplier gates each of its stages on its own valid bit, so it takes the free clock. Behind
  // the solver's gate its stages were a second gating level and were clocked 1 ns after the rest.
  pipelined_multiplier #(
    .A_WIDTH   (36),
    .B_WIDTH   (17),
    .TAG_WIDTH (10)
  ) u_multiplier (
    .clock         (clock),
    .reset_n       (region_reset_n),
    .scan_enable   (scan_enable),
    .issue         (issue),
    .issue_tag     ({issue_kind, issue_channel_tag}),
    .operand_a     (operand_a),
    .operand_b     (operand_b),
    .product_valid (product_valid),
    .product_tag   (product_tag),
    .product       (product)
  );

  // DIVIDER
  // The divider starts in the cycle of the negation, from the magnitude of the sum.
  logic divide_load;

  assign divide_load = alu_operation == ADD_NEGATE;
  assign dividend_magnitude = alu_negative ? 54'(~alu_y) : 54'(alu_result);

  always_ff @(posedge solver_clock) begin
    if (divide_load) begin
      dividend_negative <= !alu_negative;
    end
  end

  serial_divider #(
    .WIDTH (22)
  ) u_divider (
    .clock          (solver_clock),
    .reset_n        (region_reset_n),
    .scan_enable    (scan_enable),
    .start          (divide_load),
    .numerator_high (dividend_magnitude[53:32]),
    .numerator_low  (dividend_magnitude[31:0]),
    .divisor        (weight_sum),
    .done           (divide_done),
    .quotient       (quotient),
    .remainder      ()
  );

  // LOAD STAGES
  logic rate_step;
  logic phase_sum;
  logic rate_sum;
  logic front_clock;
  logic residual_clock;
  logic rate_clock;

  assign rate_step = load_pass && slot == 3'd2;
  assign phase_sum = alu_operation == ADD_PHASE;
  assign rate_sum = alu_operation == ADD_RATE;

  // The front register holds the rate difference, then the code phase in milliseconds.
  clock_gate u_front_gate (
    .clock       (clock),
    .enable      (rate_step || phase_sum),
    .test_enable (scan_enable),
    .gated_clock (front_clock)
  );

  always_ff @(posedge front_clock) begin
    front_value <= phase_sum ? phase_ms : difference[31:0];
  end

  always_ff @(posedge solver_clock) begin
    if (load_pass && slot == 3'd3) begin
      band <= measure_read_data[62:61];
      measure_valid <= measure_read_data[63];
    end
  end

  clock_gate u_residual_gate (
    .clock       (clock),
    .enable      ((residual_step && previous_in_range) || (exclude_pass && slot == 3'd2)),
    .test_enable (scan_enable),
    .gated_clock (residual_clock)
  );

  always_ff @(posedge residual_clock) begin
    residual <= exclude_pass ? signed'(measure_read_data[31:0]) : difference[31:0];
  end

  clock_gate u_rate_gate (
    .clock       (clock),
    .enable      (rate_sum || (exclude_pass && slot == 3'd3)),
    .test_enable (scan_enable),
    .gated_clock (rate_clock)
  );

  always_ff @(posedge rate_clock) begin
    rate_residual <= exclude_pass ? signed'(measure_read_data[31:0]) : rate_saturated;
  end

  always_ff @(posedge solver_clock) begin
    if (load_previous && slot == 3'd0) begin
      weight <= measure_valid ? range_read_data[15:0] : 16'd0;
    end else if (statistic_error || (exclude_pass && slot == 3'd2)) begin
      weight <= measure_read_data[47:32];
    end
  end

  // STATISTIC STAGES
  logic error_clock;
  logic square_clock;
  logic term_clock;

  clock_gate u_error_gate (
    .clock       (clock),
    .enable      (statistic_error),
    .test_enable (scan_enable),
    .gated_clock (error_clock)
  );

  always_ff @(posedge error_clock) begin
    scaled_error <= error_saturated;
    scaled_error_held <= scaled_error;
  end

  clock_gate u_square_gate (
    .clock       (clock),
    .enable      (product_valid && product_kind == KIND_WEIGHTED),
    .test_enable (scan_enable),
    .gated_clock (square_clock)
  );

  always_ff @(posedge square_clock) begin
    square_base <= product[35:0];
    square_channel <= product_tag[5:0];
  end

  // A low partial product waits for the high one, which the adder shifts and adds.
  logic low_clock;

  clock_gate u_low_gate (
    .clock       (clock),
    .enable      (product_partial),
    .test_enable (scan_enable),
    .gated_clock (low_clock)
  );

  always_ff @(posedge low_clock) begin
    low_product <= product;
  end

  // The term register holds a channel's term, and after the statistic pass the threshold
  // times the weight sum.
  clock_gate u_term_gate (
    .clock       (clock),
    .enable      (alu_operation == ADD_SQUARE || alu_operation == ADD_LIMIT),
    .test_enable (scan_enable),
    .gated_clock (term_clock)
  );

  always_ff @(posedge term_clock) begin
    term <= alu_result[55:0];
    term_channel <= alu_channel;
  end

  always_ff @(posedge solver_clock or negedge region_reset_n) begin
    if (!region_reset_n) begin
      error_ready <= 1'b0;
      square_low_due <= 1'b0;
      square_high_due <= 1'b0;
      statistic_due <= 1'b0;
      compare_wait <= 1'b0;
      compare_due <= 1'b0;
    end else begin
      if (statistic_error) begin
        error_ready <= issue_in_range;
      end else if (!statistic_pass) begin
        error_ready <= 1'b0;
      end
      square_low_due <= product_valid && product_kind == KIND_WEIGHTED;
      square_high_due <= square_low_due;
      statistic_due <= alu_operation == ADD_SQUARE;
      compare_wait <= statistic_due;
      compare_due <= compare_wait;
    end
  end

  // SUMS
  logic sum_clock;
  logic drift_sum_clock;
  logic weight_sum_clock;

  clock_gate u_sum_gate (
    .clock       (clock),
    .enable      (start_solve || alu_operation == ADD_BIAS_SUM || alu_operation == ADD_BIAS),
    .test_enable (scan_enable),
    .gated_clock (sum_clock)
  );

  // After the last divide the two sums are free, and hold the bias and the next predicted bias.
  always_ff @(posedge sum_clock) begin
    bias_sum <= start_solve ? '0 : 54'(alu_result);
  end

  clock_gate u_drift_sum_gate (
    .clock       (clock),
    .enable      (start_solve || alu_operation == ADD_DRIFT_SUM || alu_operation == ADD_PREDICTION),
    .test_enable (scan_enable),
    .gated_clock (drift_sum_clock)
  );

  always_ff @(posedge drift_sum_clock) begin
    drift_sum <= start_solve ? '0 : 54'(alu_result);
  end

  clock_gate u_weight_sum_gate (
    .clock       (clock),
    .enable      (start_solve || alu_operation == ADD_WEIGHT),
    .test_enable (scan_enable),
    .gated_clock (weight_sum_clock)
  );

  always_ff @(posedge weight_sum_clock) begin
    weight_sum <= start_solve ? '0 : 22'(alu_result);
  end

  always_ff @(posedge solver_clock) begin
    if (start_solve) begin
      used_count <= '0;
    end else if (load_previous && slot == 3'd4 && weight != '0) begin
      used_count <= used_count + 1'b1;
    end else if (exclude_pass && slot == 3'd3) begin
      used_count <= used_count - 1'b1;
    end
  end

  // QUOTIENTS
  logic offset_clock;
  logic drift_clock;

  clock_gate u_offset_gate (
    .clock       (clock),
    .enable      (alu_operation == ADD_OFFSET),
    .test_enable (scan_enable),
    .gated_clock (offset_clock)
  );

  always_ff @(posedge offset_clock) begin
    bias_offset <= 32'(alu_result);
  end

  clock_gate u_drift_gate (
    .clock       (clock),
    .enable      (alu_operation == ADD_DRIFT),
    .test_enable (scan_enable),
    .gated_clock (drift_clock)
  );

  always_ff @(posedge drift_clock) begin
    drift <= 32'(alu_result);
  end

  // STATISTIC AND WORST CHANNEL
  logic statistic_clear;
  logic statistic_clock;
  logic worst_clock;

  assign statistic_clear = start_solve || (divide_done && state == DIVIDE_BIAS);

  clock_gate u_statistic_gate (
    .clock       (clock),
    .enable      (statistic_clear || alu_operation == ADD_STATISTIC),
    .test_enable (scan_enable),
    .gated_clock (statistic_clock)
  );

  always_ff @(posedge statistic_clock) begin
    statistic <= statistic_clear ? '0 : 60'(alu_result);
  end

  clock_gate u_worst_gate (
    .clock       (clock),
    .enable      (statistic_clear || (alu_operation == ADD_COMPARE && !alu_negative)),
    .test_enable (scan_enable),
    .gated_clock (worst_clock)
  );

  always_ff @(posedge worst_clock) begin
    worst_value <= statistic_clear ? '0 : 56'(alu_x);
    worst_channel <= statistic_clear ? '0 : alu_channel;
  end

  // EXCLUSIONS
  logic exclude_now;

  assign exclude_now = alu_negative && used_count >= 6'd3 && excluded_count != 2'd3;

  always_ff @(posedge solver_clock) begin
    if (start_solve) begin
      excluded_count <= '0;
      excluded[0] <= 6'h3F;
      excluded[1] <= 6'h3F;
      excluded[2] <= 6'h3F;
    end else if (exclude_pass && slot == 3'd0) begin
      excluded[excluded_count] <= worst_channel;
      excluded_count <= excluded_count + 1'b1;
    end
  end

  // SEQUENCE
  always_ff @(posedge solver_clock or negedge region_reset_n) begin
    if (!region_reset_n) begin
      state <= IDLE;
      slot <= '0;
      epoch <= 1'b0;
      result_valid <= 1'b0;
      result_no_epoch <= 1'b0;
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 1'b1;
      case (state)
        IDLE: begin
          if (start_solve) begin
            cycle_count <= 16'd1;
            epoch <= !epoch0_match;
            result_valid <= 1'b0;
            result_no_epoch <= !epoch_found;
            slot <= '0;
            if (epoch_found) begin
              state <= LOAD;
            end else begin
              state <= PREDICT;
            end
          end
        end
        LOAD: begin
          slot <= slot + 1'b1;
          if (slot == 3'd2 && issue_channel == COUNT_WIDTH'(CHANNELS + 1)) begin
            slot <= '0;
            state <= CHECK;
          end
        end
        CHECK: begin
          if (used_count != '0) begin
            result_valid <= 1'b1;
            state <= DIVIDE_BIAS;
          end else begin
            state <= PREDICT;
          end
        end
        DIVIDE_BIAS: begin
          if (slot != 3'd2) begin
            slot <= slot + 1'b1;
          end
          if (divide_done) begin
            slot <= '0;
            state <= STATISTIC;
          end
        end
        STATISTIC: begin
          slot <= slot == 3'd2 ? 3'd0 : slot + 1'b1;
          if (slot == 3'd1 && issue_channel == COUNT_WIDTH'(CHANNELS + 4)) begin
            slot <= '0;
            state <= LIMIT;
          end
        end
        LIMIT: begin
          if (slot != 3'd2) begin
            slot <= slot + 1'b1;
          end
          if (alu_operation == ADD_LIMIT) begin
            slot <= '0;
            state <= DECIDE;
          end
        end
        DECIDE: begin
          slot <= 3'd1;
          if (alu_operation == ADD_DECIDE) begin
            slot <= '0;
            if (exclude_now) begin
              state <= EXCLUDE;
            end else begin
              state <= DIVIDE_DRIFT;
            end
          end
        end
        EXCLUDE: begin
          if (slot != 3'd7) begin
            slot <= slot + 1'b1;
          end
          if (product_valid && product_kind == KIND_DRIFT_SUM) begin
            slot <= '0;
            state <= DIVIDE_BIAS;
          end
        end
        DIVIDE_DRIFT: begin
          if (slot != 3'd2) begin
            slot <= slot + 1'b1;
          end
          if (divide_done) begin
            slot <= '0;
            state <= PREDICT;
          end
        end
        PREDICT: begin
          if (slot != 3'd2) begin
            slot <= slot + 1'b1;
          end
          if (alu_operation == ADD_PREDICTION) begin
            state <= PUBLISH;
          end
        end
        PUBLISH: begin
          slot <= '0;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  logic snapshot_clock;

  clock_gate u_snapshot_gate (
    .clock       (clock),
    .enable      (start_solve),
    .test_enable (scan_enable),
    .gated_clock (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    bias_snapshot <= bias_predicted;
  end

  // PUBLISHED SOLUTION
  logic publish_clock;

  clock_gate u_publish_gate (
    .clock       (clock),
    .enable      (state == PUBLISH),
    .test_enable (scan_enable),
    .gated_clock (publish_clock)
  );

  always_ff @(posedge publish_clock or negedge region_reset_n) begin
    if (!region_reset_n) begin
      solution_valid <= 1'b0;
      solution_no_epoch <= 1'b0;
      solution_excluded_count <= '0;
      solution_used <= '0;
      solution_bias <= '0;
      solution_drift <= '0;
      solution_excluded[0] <= 6'h3F;
      solution_excluded[1] <= 6'h3F;
      solution_excluded[2] <= 6'h3F;
      solution_statistic <= '0;
      solution_tick_block <= '0;
      solution_cycles <= '0;
    end else begin
      solution_valid <= result_valid;
      solution_no_epoch <= result_no_epoch;
      solution_excluded_count <= excluded_count;
      solution_used <= used_count;
      solution_bias <= 48'(bias_sum);
      solution_drift <= result_valid ? drift : '0;
      solution_excluded[0] <= excluded[0];
      solution_excluded[1] <= excluded[1];
      solution_excluded[2] <= excluded[2];
      solution_statistic <= statistic;
      solution_tick_block <= tick_block;
      solution_cycles <= cycle_count + 1'b1;
    end
  end

  always_ff @(posedge clock or negedge region_reset_n) begin
    if (!region_reset_n) begin
      solution_event <= 1'b0;
    end else begin
      solution_event <= state == PUBLISH;
    end
  end

  // PREDICTED BIAS
  // The host's bytes in the same cycle are applied after the solver's update.
  logic [47:0] bias_updated;

  always_comb begin
    bias_updated = (state == PUBLISH && result_valid) ? 48'(drift_sum) : bias_predicted;
    for (int index = 0; index < 6; index++) begin
      if (bias_predicted_write[index]) begin
        bias_updated[8*index +: 8] = bias_predicted_byte;
      end
    end
  end

  always_ff @(posedge clock or negedge region_reset_n) begin
    if (!region_reset_n) begin
      bias_predicted <= '0;
    end else begin
      bias_predicted <= bias_updated;
    end
  end

  // HOST RANGE TABLE ACCESS
  // The load pass keeps words in the RAM output registers for several cycles, so host accesses wait for its end.
  logic       range_request_seen;
  logic       range_pending;
  logic       range_grant;
  logic       range_flight;

  assign range_grant = range_pending && !load_pass;

  always_ff @(posedge clock or negedge region_reset_n) begin
    if (!region_reset_n) begin
      range_request_seen <= 1'b0;
      range_pending <= 1'b0;
      range_flight <= 1'b0;
      host_range_done <= 1'b0;
    end else begin
      range_request_seen <= host_range_request;
      if (host_range_request && !range_request_seen) begin
        range_pending <= 1'b1;
      end else if (range_grant) begin
        range_pending <= 1'b0;
      end
      range_flight <= range_grant;
      host_range_done <= range_flight;
    end
  end

  assign host_range_read_data = range_read_data;

  // HOST MEASUREMENT STORE ACCESS
  logic       measure_request_seen;
  logic       measure_pending;
  logic       measure_grant;
  logic       measure_flight;

  assign measure_grant = measure_pending && !load_pass && !solver_measure_enable && !measure_write;

  always_ff @(posedge clock or negedge region_reset_n) begin
    if (!region_reset_n) begin
      measure_request_seen <= 1'b0;
      measure_pending <= 1'b0;
      measure_flight <= 1'b0;
      host_measure_done <= 1'b0;
    end else begin
      measure_request_seen <= host_measure_request;
      if (host_measure_request && !measure_request_seen) begin
        measure_pending <= 1'b1;
      end else if (measure_grant) begin
        measure_pending <= 1'b0;
      end
      measure_flight <= measure_grant;
      host_measure_done <= measure_flight;
    end
  end

  assign host_measure_read_data = measure_read_data;

  // RANGE TABLE
  logic        range_enable;
  logic        range_write_enable;
  logic [7:0]  range_address;

  assign range_enable = solver_range_enable || range_grant;
  assign range_write_enable = range_grant && host_range_write;
  assign range_address = solver_range_enable ? solver_range_address : host_range_address;

  sram_table u_range_ram (
    .clock             (clock),
    .enable            (range_enable),
    .write_enable      (range_write_enable),
    .read_enable       (!range_write_enable),
    .address           (range_address),
    .write_data        (host_range_write_data),
    .read_data         (range_read_data),
    .bist_enable       (range_bist_enable),
    .bist_clock        (clock),
    .bist_chip_enable  (range_bist_chip_enable),
    .bist_write_enable (range_bist_write_enable),
    .bist_read_enable  (range_bist_read_enable),
    .bist_address      (range_bist_address),
    .bist_write_data   (range_bist_write_data)
  );

  // MEASUREMENT STORE
  // Sequencer writes come first. They never meet a solve, which starts after the tick's last write.
  logic        measure_enable;
  logic        measure_write_enable;
  logic [7:0]  measure_ram_address;
  logic [63:0] measure_write_data;

  assign measure_enable = measure_write || solver_measure_enable || measure_grant;
  assign measure_write_enable = measure_write || (solver_measure_enable && solver_measure_write);

  always_comb begin
    if (measure_write) begin
      measure_ram_address = measure_address;
      measure_write_data = measure_data;
    end else if (solver_measure_enable) begin
      measure_ram_address = solver_measure_address;
      measure_write_data = solver_measure_data;
    end else begin
      measure_ram_address = host_measure_address;
      measure_write_data = measure_data;
    end
  end

  sram_table u_measure_ram (
    .clock             (clock),
    .enable            (measure_enable),
    .write_enable      (measure_write_enable),
    .read_enable       (!measure_write_enable),
    .address           (measure_ram_address),
    .write_data        (measure_write_data),
    .read_data         (measure_read_data),
    .bist_enable       (measure_bist_enable),
    .bist_clock        (clock),
    .bist_chip_enable  (measure_bist_chip_enable),
    .bist_write_enable (measure_bist_write_enable),
    .bist_read_enable  (measure_bist_read_enable),
    .bist_address      (measure_bist_address),
    .bist_write_data   (measure_bist_write_data)
  );

endmodule
