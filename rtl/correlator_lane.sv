// Correlator lane that tracks one channel per round with early, prompt and late accumulators.
module correlator_lane #(
  // Lane index from the core. The lane logic does not use it.
  /* verilator lint_off UNUSEDPARAM */
  parameter int LANE = 0
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         test_mode,
  input  logic         scan_enable,

  // SAMPLES
  input  logic         sample_valid,
  input  logic [11:0]  sample_bus,      // {gps, beidou, glonass}, each {i[1:0], q[1:0]}

  // STATE LOAD
  input  logic         load_enable,
  input  logic [2:0]   load_word,
  input  logic [63:0]  load_data,

  // STATE STORE
  input  logic [2:0]   store_word,
  output logic [63:0]  store_data,

  // DUMP
  output logic         dump_valid,
  output logic [119:0] dump_data,       // {LQ, LI, PQ, PI, EQ, EI}
  input  logic         dump_clear,

  output logic         idle
);

  // REGION RESET
  logic region_reset_n;

  reset_stage u_reset_region (
    .clock      (clock),
    .reset_in_n (reset_n),
    .test_mode  (test_mode),
    .reset_n    (region_reset_n)
  );

  // LOAD DECODE
  logic load_rate;
  logic load_phase;
  logic load_code;
  logic load_config;
  logic [1:0] load_accumulator;

  assign load_rate = load_enable && (load_word == 3'd0);
  assign load_phase = load_enable && (load_word == 3'd1);
  assign load_code = load_enable && (load_word == 3'd2);
  assign load_config = load_enable && (load_word == 3'd3);
  assign load_accumulator[0] = load_enable && (load_word == 3'd4);
  assign load_accumulator[1] = load_enable && (load_word == 3'd5);

  // RATES AND CONFIGURATION
  logic [31:0] carrier_rate;
  logic [31:0] code_rate;
  logic [1:0]  band;
  logic [10:0] generator_2_initial;
  logic        rate_clock;
  logic        config_clock;

  clock_gate u_rate_gate (
    .clock       (clock),
    .enable      (load_rate),
    .test_enable (scan_enable),
    .gated_clock (rate_clock)
  );

  always_ff @(posedge rate_clock or negedge region_reset_n) begin
    if (!region_reset_n) begin
      carrier_rate <= 32'd0;
      code_rate <= 32'd0;
    end else begin
      carrier_rate <= load_data[63:32];
      code_rate <= load_data[31:0];
    end
  end

  clock_gate u_config_gate (
    .clock       (clock),
    .enable      (load_config),
    .test_enable (scan_enable),
    .gated_clock (config_clock)
  );

  always_ff @(posedge config_clock or negedge region_reset_n) begin
    if (!region_reset_n) begin
      band <= 2'd0;
      generator_2_initial <= 11'd0;
    end else begin
      band <= load_data[1:0];
      generator_2_initial <= load_data[12:2];
    end
  end

  // CARRIER AND CODE NCOS
  // The code state steps one cycle after the NCOs, from the registered carry. That is still
  // before the next sample's products read the chips.
  logic [31:0] carrier_phase;
  logic [31:0] code_phase;
  logic [31:0] carrier_sum;
  logic [32:0] code_sum;
  logic        half_chip_step;
  logic        nco_clock;

  assign carrier_sum = carrier_phase + carrier_rate;
  assign code_sum = {1'b0, code_phase} + {1'b0, code_rate};

  clock_gate u_nco_gate (
    .clock       (clock),
    .enable      (sample_valid | load_phase),
    .test_enable (scan_enable),
    .gated_clock (nco_clock)
  );

  always_ff @(posedge nco_clock or negedge region_reset_n) begin
    if (!region_reset_n) begin
      carrier_phase <= 32'd0;
      code_phase <= 32'd0;
    end else if (load_phase) begin
      carrier_phase <= load_data[63:32];
      code_phase <= load_data[31:0];
    end else begin
      carrier_phase <= carrier_sum;
      code_phase <= code_sum[31:0];
    end
  end

  always_ff @(posedge clock or negedge region_reset_n) begin
    if (!region_reset_n) begin
      half_chip_step <= 1'b0;
    end else begin
      half_chip_step <= sample_valid & code_sum[32];
    end
  end

  // HALF-CHIP COUNT AND CHIPS
  logic [11:0] half_chip_count;
  logic [11:0] last_half_chip;
  logic [2:0]  chips;             // {early, prompt, late}
  logic [15:0] epoch_count;
  logic        code_epoch;
  logic        generator_step;
  logic        generator_chip;
  logic [10:0] generator_1;
  logic [10:0] generator_2;
  logic        code_clock;
  logic        epoch_clock;

  always_comb begin
    case (band)
      2'd1: last_half_chip = 12'd4091;
      2'd2: last_half_chip = 12'd1021;
      default: last_half_chip = 12'd2045;
    endcase
  end

  assign code_epoch = half_chip_step && (half_chip_count == last_half_chip);
  assign generator_step = half_chip_step && half_chip_count[0];

  clock_gate u_code_gate (
    .clock       (clock),
    .enable      (half_chip_step | load_code),
    .test_enable (scan_enable),
    .gated_clock (code_clock)
  );

  always_ff @(posedge code_clock or negedge region_reset_n) begin
    if (!region_reset_n) begin
      half_chip_count <= 12'd0;
      chips <= 3'd0;
    end else if (load_code) begin
      half_chip_count <= load_data[11:0];
      chips <= load_data[36:34];
    end else begin
      half_chip_count <= code_epoch ? 12'd0 : half_chip_count + 12'd1;
      chips <= {generator_chip, chips[2:1]};
    end
  end

  clock_gate u_epoch_gate (
    .clock       (clock),
    .enable      (code_epoch | load_code),
    .test_enable (scan_enable),
    .gated_clock (epoch_clock)
  );

  always_ff @(posedge epoch_clock or negedge region_reset_n) begin
    if (!region_reset_n) begin
      epoch_count <= 16'd0;
    end else if (load_code) begin
      epoch_count <= load_data[52:37];
    end else begin
      epoch_count <= epoch_count + 16'd1;
    end
  end

  code_generator u_code_generator (
    .clock            (clock),
    .reset_n          (region_reset_n),
    .scan_enable      (scan_enable),
    .band             (band),
    .initial_state    (generator_2_initial),
    .load             (load_code),
    .load_generator_1 (load_data[22:12]),
    .load_generator_2 (load_data[33:23]),
    .restart          (code_epoch),
    .step             (generator_step),
    .generator_1      (generator_1),
    .generator_2      (generator_2),
    .chip             (generator_chip)
  );

  // SAMPLE CAPTURE
  logic       capture_valid;
  logic [3:0] capture_sample;
  logic [2:0] capture_phase;
  logic [3:0] band_sample;

  always_comb begin
    case (band)
      2'd1: band_sample = sample_bus[7:4];
      2'd2: band_sample = sample_bus[3:0];
      default: band_sample = sample_bus[11:8];
    endcase
  end

  always_ff @(posedge clock or negedge region_reset_n) begin
    if (!region_reset_n) begin
      capture_valid <= 1'b0;
      capture_sample <= 4'd0;
      capture_phase <= 3'd0;
    end else begin
      capture_valid <= sample_valid;
      capture_sample <= band_sample;
      capture_phase <= carrier_phase[31:29];
    end
  end

  // MIXER
  // The chips register holds this sample's chips in this stage. The sample's code epoch
  // travels with its products, so the dump includes them.
  logic signed [4:0] mixed_i;
  logic signed [4:0] mixed_q;
  logic              product_valid;
  logic              product_epoch;
  logic        [2:0] product_chips;
  logic signed [4:0] product_i;
  logic signed [4:0] product_q;

  carrier_mixer u_carrier_mixer (
    .sample  (capture_sample),
    .phase   (capture_phase),
    .mixed_i (mixed_i),
    .mixed_q (mixed_q)
  );

  always_ff @(posedge clock or negedge region_reset_n) begin
    if (!region_reset_n) begin
      product_valid <= 1'b0;
      product_epoch <= 1'b0;
      product_chips <= 3'd0;
      product_i <= 5'sd0;
      product_q <= 5'sd0;
    end else begin
      product_valid <= capture_valid;
      product_epoch <= code_epoch;
      product_chips <= chips;
      product_i <= mixed_i;
      product_q <= mixed_q;
    end
  end

  // ACCUMULATORS
  // Order EI, EQ, PI, PQ, LI, LQ. A chip of 1 negates the product by inverting the operand
  // and adding the chip as carry, which keeps one adder in the loop.
  logic [5:0][19:0] accumulator;
  logic [5:0][19:0] accumulator_sum;
  logic [1:0]       accumulator_clock;
  logic             dump_clock;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    clock_gate u_accumulator_gate (
      .clock       (clock),
      .enable      (product_valid | load_accumulator[bank]),
      .test_enable (scan_enable),
      .gated_clock (accumulator_clock[bank])
    );
  end

  for (genvar index = 0; index < 6; index++) begin : g_accumulator
    logic              negate;
    logic signed [4:0] product;
    logic       [19:0] operand;
    logic       [19:0] total;

    assign negate = product_chips[2 - index / 2];
    assign product = (index % 2 == 0) ? product_i : product_q;
    assign operand = {{15{product[4]}}, product} ^ {20{negate}};
    assign accumulator_sum[index] = accumulator[index] + operand + {19'd0, negate};

    always_ff @(posedge accumulator_clock[index / 3] or negedge region_reset_n) begin
      if (!region_reset_n) begin
        total <= 20'd0;
      end else if (load_accumulator[index / 3]) begin
        total <= load_data[20 * (index % 3) +: 20];
      end else if (product_epoch) begin
        total <= 20'd0;
      end else begin
        total <= accumulator_sum[index];
      end
    end

    assign accumulator[index] = total;
  end

  // DUMP LATCH
  clock_gate u_dump_gate (
    .clock       (clock),
    .enable      (product_valid & product_epoch),
    .test_enable (scan_enable),
    .gated_clock (dump_clock)
  );

  always_ff @(posedge dump_clock or negedge region_reset_n) begin
    if (!region_reset_n) begin
      dump_data <= 120'd0;
    end else begin
      dump_data <= accumulator_sum;
    end
  end

  // An epoch in the same cycle as a clear wins, so no dump is lost.
  always_ff @(posedge clock or negedge region_reset_n) begin
    if (!region_reset_n) begin
      dump_valid <= 1'b0;
    end else if (product_valid && product_epoch) begin
      dump_valid <= 1'b1;
    end else if (dump_clear) begin
      dump_valid <= 1'b0;
    end
  end

  // IDLE
  always_ff @(posedge clock or negedge region_reset_n) begin
    if (!region_reset_n) begin
      idle <= 1'b1;
    end else begin
      idle <= !(sample_valid || capture_valid);
    end
  end

  // STATE STORE
  // The store word arrives a cycle ahead of its access, so the word leaves the lane from a
  // register: the swap bus then starts at a flop rather than behind this multiplexer.
  logic [63:0] store_select;
  logic        store_clock;

  always_comb begin
    case (store_word)
      3'd0: store_select = {carrier_rate, code_rate};
      3'd1: store_select = {carrier_phase, code_phase};
      3'd2: store_select = {11'd0, epoch_count, chips, generator_2, generator_1, half_chip_count};
      3'd3: store_select = {51'd0, generator_2_initial, band};
      3'd4: store_select = {4'd0, accumulator[2:0]};
      3'd5: store_select = {4'd0, accumulator[5:3]};
      default: store_select = 64'd0;
    endcase
  end

  clock_gate u_store_gate (
    .clock       (clock),
    .enable      (idle),
    .test_enable (scan_enable),
    .gated_clock (store_clock)
  );

  always_ff @(posedge store_clock or negedge region_reset_n) begin
    if (!region_reset_n) begin
      store_data <= 64'd0;
    end else begin
      store_data <= store_select;
    end
  end

endmodule
