// GPS C/A, BeiDou B1I and GLONASS L1OF code generators in one pair of shift registers.
module code_generator (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  // CONFIGURATION
  input  logic [1:0]  band,               // 0 GPS, 1 BeiDou, 2 GLONASS, 3 as GPS
  input  logic [10:0] initial_state,      // generator 2 at the code epoch

  // CONTROL
  input  logic        load,
  input  logic [10:0] load_generator_1,
  input  logic [10:0] load_generator_2,
  input  logic        restart,
  input  logic        step,

  // STATE
  output logic [10:0] generator_1,
  output logic [10:0] generator_2,
  output logic        chip
);

  // Bit t-1 of a mask is tap t.
  localparam logic [10:0] GPS_TAPS_1 = 11'b010_0000_0100;        // 3, 10
  localparam logic [10:0] GPS_TAPS_2 = 11'b011_1010_0110;        // 2, 3, 6, 8, 9, 10
  localparam logic [10:0] BEIDOU_TAPS_1 = 11'b111_1100_0001;     // 1, 7, 8, 9, 10, 11
  localparam logic [10:0] BEIDOU_TAPS_2 = 11'b101_1001_1111;     // 1, 2, 3, 4, 5, 8, 9, 11
  localparam logic [10:0] GLONASS_TAPS = 11'b001_0001_0000;      // 5, 9

  logic        beidou;
  logic        glonass;
  logic        feedback_1;
  logic        feedback_2;
  logic [10:0] stepped_1;
  logic [10:0] stepped_2;
  logic [10:0] initial_1;
  logic [10:0] initial_2;
  logic        generator_clock;

  assign beidou = (band == 2'd1);
  assign glonass = (band == 2'd2);

  // GENERATOR 1
  always_comb begin
    if (beidou) begin
      feedback_1 = ^(generator_1 & BEIDOU_TAPS_1);
      stepped_1 = {generator_1[9:0], feedback_1};
      initial_1 = 11'h2AA;
    end else if (glonass) begin
      feedback_1 = ^(generator_1 & GLONASS_TAPS);
      stepped_1 = {2'b00, generator_1[7:0], feedback_1};
      initial_1 = 11'h1FF;
    end else begin
      feedback_1 = ^(generator_1 & GPS_TAPS_1);
      stepped_1 = {1'b0, generator_1[8:0], feedback_1};
      initial_1 = 11'h3FF;
    end
  end

  // GENERATOR 2
  // GLONASS has no second generator, so it is held at zero.
  always_comb begin
    if (beidou) begin
      feedback_2 = ^(generator_2 & BEIDOU_TAPS_2);
      stepped_2 = {generator_2[9:0], feedback_2};
      initial_2 = initial_state;
    end else if (glonass) begin
      feedback_2 = 1'b0;
      stepped_2 = 11'd0;
      initial_2 = 11'd0;
    end else begin
      feedback_2 = ^(generator_2 & GPS_TAPS_2);
      stepped_2 = {1'b0, generator_2[8:0], feedback_2};
      initial_2 = {1'b0, initial_state[9:0]};
    end
  end

  // CODE CHIP
  always_comb begin
    if (beidou) begin
      chip = generator_1[10] ^ generator_2[10];
    end else if (glonass) begin
      chip = generator_1[6];
    end else begin
      chip = generator_1[9] ^ generator_2[9];
    end
  end

  // REGISTERS
  clock_gate u_clock_gate (
    .clock       (clock),
    .enable      (load | restart | step),
    .test_enable (scan_enable),
    .gated_clock (generator_clock)
  );

  always_ff @(posedge generator_clock or negedge reset_n) begin
    if (!reset_n) begin
      generator_1 <= 11'd0;
      generator_2 <= 11'd0;
    end else if (load) begin
      generator_1 <= load_generator_1;
      generator_2 <= load_generator_2;
    end else if (restart) begin
      generator_1 <= initial_1;
      generator_2 <= initial_2;
    end else begin
      generator_1 <= stepped_1;
      generator_2 <= stepped_2;
    end
  end

endmodule
