// Signed radix-4 Booth multiplier with three register stages that accepts one product a cycle.
module pipelined_multiplier #(
  parameter int A_WIDTH = 36,
  parameter int B_WIDTH = 17,
  parameter int TAG_WIDTH = 9
) (
  input  logic                              clock,
  input  logic                              reset_n,
  input  logic                              scan_enable,

  // ISSUE
  input  logic                              issue,
  input  logic [TAG_WIDTH-1:0]              issue_tag,
  input  logic signed [A_WIDTH-1:0]         operand_a,
  input  logic signed [B_WIDTH-1:0]         operand_b,

  // RESULT, THREE CYCLES LATER
  output logic                              product_valid,
  output logic [TAG_WIDTH-1:0]              product_tag,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int WIDTH = A_WIDTH + B_WIDTH;
  localparam int GROUPS = (B_WIDTH + 1) / 2;
  localparam int ROWS = GROUPS + 1;
  localparam int LEVELS = 8;

  // Sum of the sign-extension constants of all rows
  function automatic logic [WIDTH-1:0] extension_constant();
    logic [WIDTH-1:0] constant;
    constant = '0;
    for (int group = 0; group < GROUPS; group++) begin
      constant = constant - (WIDTH'(1) << (A_WIDTH + 2 * group));
    end
    return constant;
  endfunction

  localparam logic [WIDTH-1:0] EXTENSION = extension_constant();

  // Rows left after each level of 3:2 compression
  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int index = 0; index < level; index++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  // OPERAND STAGE
  logic                        operand_valid;
  logic [TAG_WIDTH-1:0]        operand_tag;
  logic signed [A_WIDTH-1:0]   a_register;
  logic signed [B_WIDTH-1:0]   b_register;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issue;
    end
  end

  logic operand_clock;

  clock_gate u_operand_gate (
    .clock       (clock),
    .enable      (issue),
    .test_enable (scan_enable),
    .gated_clock (operand_clock)
  );

  always_ff @(posedge operand_clock) begin
    operand_tag <= issue_tag;
    a_register <= operand_a;
    b_register <= operand_b;
  end

  // BOOTH ROWS
  // Each row is a multiple of A in {0, 1, 2} times a sign. A negative row is inverted and
  // its +1 goes into the last row, and the sign extension of every row is replaced by an
  // inverted sign bit plus one constant in that same last row.
  logic [B_WIDTH+1:0] b_extended;
  logic [WIDTH-1:0]   rows [ROWS];

  assign b_extended = {b_register[B_WIDTH-1], b_register, 1'b0};

  always_comb begin
    logic [WIDTH-1:0] last_row;
    last_row = EXTENSION;
    for (int group = 0; group < GROUPS; group++) begin
      logic [2:0]       code;
      logic             negative;
      logic [A_WIDTH:0] multiple;
      code = b_extended[2*group +: 3];
      negative = code[2] && code != 3'b111;
      case (code)
        3'b001, 3'b010, 3'b101, 3'b110: multiple = {a_register[A_WIDTH-1], a_register};
        3'b011, 3'b100: multiple = {a_register, 1'b0};
        default: multiple = '0;
      endcase
      if (negative) begin
        multiple = ~multiple;
      end
      rows[group] = WIDTH'({!multiple[A_WIDTH], multiple[A_WIDTH-1:0]}) << (2 * group);
      last_row[2 * group] = negative;
    end
    rows[GROUPS] = last_row;
  end

  // CARRY-SAVE TREE
  logic [WIDTH-1:0] tree [LEVELS+1][ROWS];
  logic [WIDTH-1:0] partial_sum;
  logic [WIDTH-1:0] partial_carry;

  always_comb begin
    for (int level = 0; level <= LEVELS; level++) begin
      for (int row = 0; row < ROWS; row++) begin
        tree[level][row] = '0;
      end
    end
    for (int row = 0; row < ROWS; row++) begin
      tree[0][row] = rows[row];
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int group = 0; group < ROWS / 3; group++) begin
        if (group < rows_after(level) / 3) begin
          logic [WIDTH-1:0] x;
          logic [WIDTH-1:0] y;
          logic [WIDTH-1:0] z;
          x = tree[level][3*group];
          y = tree[level][3*group+1];
          z = tree[level][3*group+2];
          tree[level+1][2*group] = x ^ y ^ z;
          tree[level+1][2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
        end
      end
      for (int row = 0; row < ROWS; row++) begin
        if (row >= 3 * (rows_after(level) / 3) && row < rows_after(level)) begin
          tree[level+1][row - rows_after(level) / 3] = tree[level][row];
        end
      end
    end
    partial_sum = tree[LEVELS][0];
    partial_carry = tree[LEVELS][1];
  end

  // CARRY-SAVE STAGE
  logic                 partial_valid;
  logic [TAG_WIDTH-1:0] partial_tag;
  logic [WIDTH-1:0]     sum_register;
  logic [WIDTH-1:0]     carry_register;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
    end
  end

  logic partial_clock;

  clock_gate u_partial_gate (
    .clock       (clock),
    .enable      (operand_valid),
    .test_enable (scan_enable),
    .gated_clock (partial_clock)
  );

  always_ff @(posedge partial_clock) begin
    partial_tag <= operand_tag;
    sum_register <= partial_sum;
    carry_register <= partial_carry;
  end

  // CARRY-PROPAGATE STAGE
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
  end

  logic product_clock;

  clock_gate u_product_gate (
    .clock       (clock),
    .enable      (partial_valid),
    .test_enable (scan_enable),
    .gated_clock (product_clock)
  );

  always_ff @(posedge product_clock) begin
    product_tag <= partial_tag;
    product <= sum_register + carry_register;
  end

endmodule
