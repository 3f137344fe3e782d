// Unsigned restoring divider that produces a 32-bit quotient one bit a cycle.
module serial_divider #(
  parameter int WIDTH = 22
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_enable,

  // OPERANDS
  input  logic             start,
  input  logic [WIDTH-1:0] numerator_high,    // must be below the divisor
  input  logic [31:0]      numerator_low,
  input  logic [WIDTH-1:0] divisor,

  // RESULT
  output logic             done,
  output logic [31:0]      quotient,
  output logic [WIDTH-1:0] remainder
);

  // The divisor is not registered here, so the caller holds it from start to done.
  logic [5:0]     count;
  logic [WIDTH:0] shifted;
  logic [WIDTH:0] trial;
  logic           fits;

  assign shifted = {remainder, quotient[31]};
  assign trial = shifted - {1'b0, divisor};
  assign fits = !trial[WIDTH];

  // STEP COUNT
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      count <= '0;
      done <= 1'b0;
    end else begin
      done <= (count == 6'd1);
      if (start) begin
        count <= 6'd32;
      end else if (count != '0) begin
        count <= count - 6'd1;
      end
    end
  end

  // REMAINDER AND QUOTIENT
  logic step_clock;

  clock_gate u_step_gate (
    .clock       (clock),
    .enable      (start || count != '0),
    .test_enable (scan_enable),
    .gated_clock (step_clock)
  );

  always_ff @(posedge step_clock) begin
    if (start) begin
      remainder <= numerator_high;
      quotient <= numerator_low;
    end else begin
      remainder <= fits ? trial[WIDTH-1:0] : shifted[WIDTH-1:0];
      quotient <= {quotient[30:0], fits};
    end
  end

endmodule
