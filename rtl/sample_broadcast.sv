// Reads one block from the three rings in step and drives it to the lanes, one sample per cycle.
module sample_broadcast #(
  parameter int LANES = 8
) (
  input  logic              clock,
  input  logic              reset_n,

  // ROUND CONTROL
  input  logic              round_start,       // read the block from its first word
  input  logic              round_stop,        // stop reading at once
  input  logic              block_half,        // ring half of the block (block number bit 0)
  output logic              reading,           // reads of the round still to issue
  output logic              busy,              // reads or samples still on their way

  // RINGS
  output logic              ring_read_enable,
  output logic [8:0]        ring_read_address,
  input  logic [47:0]       ring_read_data,    // {gps, bds, glo}

  // LANES
  output logic [LANES-1:0]  sample_valid,
  output logic [11:0]       sample_bus [LANES] // {gps, bds, glo}, each {i[1:0], q[1:0]}
);

  // READ SIDE
  // Sample i is counted in cycle i, and its word is read when i[1:0] is 0.
  logic [9:0] read_count;
  logic [9:0] next_read_count;

  assign next_read_count = read_count + 10'd1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reading <= 1'b0;
      read_count <= 10'd0;
      ring_read_enable <= 1'b0;
      ring_read_address <= 9'd0;
    end else if (round_stop) begin
      reading <= 1'b0;
      ring_read_enable <= 1'b0;
    end else if (round_start) begin
      reading <= 1'b1;
      read_count <= 10'd0;
      ring_read_enable <= 1'b1;
      ring_read_address <= {block_half, 8'd0};
    end else if (reading) begin
      reading <= read_count != 10'd1023;
      read_count <= next_read_count;
      ring_read_enable <= next_read_count[1:0] == 2'd0 && read_count != 10'd1023;
      ring_read_address[7:0] <= next_read_count[9:2];
    end
  end

  // SAMPLE SELECT
  // The ring word is registered two cycles after its read and stays until the next read,
  // so sample k of a word is taken from it k cycles later.
  logic       select_valid_1;
  logic       select_valid_2;
  logic [1:0] select_index_1;
  logic [1:0] select_index_2;
  logic [11:0] selected_sample;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      select_valid_1 <= 1'b0;
      select_valid_2 <= 1'b0;
      select_index_1 <= 2'd0;
      select_index_2 <= 2'd0;
    end else begin
      select_valid_1 <= reading;
      select_valid_2 <= select_valid_1;
      select_index_1 <= read_count[1:0];
      select_index_2 <= select_index_1;
    end
  end

  assign selected_sample = {ring_read_data[32 + 4 * select_index_2 +: 4],
                            ring_read_data[16 + 4 * select_index_2 +: 4],
                            ring_read_data[4 * select_index_2 +: 4]};

  // FAN-OUT TREE
  logic        root_valid;
  logic [11:0] root_sample;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      root_valid <= 1'b0;
      root_sample <= 12'd0;
    end else begin
      root_valid <= select_valid_2;
      root_sample <= selected_sample;
    end
  end

  // The leaf registers are identical by design, one beside each lane, so synthesis must keep
  // them apart instead of merging them into one.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_leaf
    (* keep *)
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        sample_valid[lane] <= 1'b0;
        sample_bus[lane] <= 12'd0;
      end else begin
        sample_valid[lane] <= root_valid;
        sample_bus[lane] <= root_sample;
      end
    end
  end

  assign busy = reading || select_valid_1 || select_valid_2 || root_valid || sample_valid[0];

endmodule
