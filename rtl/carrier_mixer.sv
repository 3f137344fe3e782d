// Carrier wipe-off of one 2-bit I/Q sample by an eight-step phase table.
module carrier_mixer (
  input  logic              [3:0] sample,    // {i[1:0], q[1:0]}
  input  logic              [2:0] phase,     // carrier phase [31:29]
  output logic signed       [4:0] mixed_i,
  output logic signed       [4:0] mixed_q
);

  logic signed [4:0] in_phase;
  logic signed [4:0] quadrature;
  logic signed [4:0] cosine;
  logic signed [4:0] sine;

  // SAMPLE VALUES
  assign in_phase = sample[3] ? (sample[2] ? -5'sd3 : -5'sd1) : (sample[2] ? 5'sd3 : 5'sd1);
  assign quadrature = sample[1] ? (sample[0] ? -5'sd3 : -5'sd1) : (sample[0] ? 5'sd3 : 5'sd1);

  // PHASE TABLE
  always_comb begin
    case (phase)
      3'd0: begin
        cosine = 5'sd2;
        sine = 5'sd1;
      end
      3'd1: begin
        cosine = 5'sd1;
        sine = 5'sd2;
      end
      3'd2: begin
        cosine = -5'sd1;
        sine = 5'sd2;
      end
      3'd3: begin
        cosine = -5'sd2;
        sine = 5'sd1;
      end
      3'd4: begin
        cosine = -5'sd2;
        sine = -5'sd1;
      end
      3'd5: begin
        cosine = -5'sd1;
        sine = -5'sd2;
      end
      3'd6: begin
        cosine = 5'sd1;
        sine = -5'sd2;
      end
      default: begin
        cosine = 5'sd2;
        sine = -5'sd1;
      end
    endcase
  end

  // ROTATION
  assign mixed_i = in_phase * cosine + quadrature * sine;
  assign mixed_q = quadrature * cosine - in_phase * sine;

endmodule
