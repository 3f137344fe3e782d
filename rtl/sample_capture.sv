// Front-end sample capture into one ring per band, with the word count and block flag crossings.
module sample_capture (
  // FRONT-END DOMAIN
  input  logic        fe_clock,
  input  logic        fe_reset_n,
  input  logic [11:0] fe_samples,              // {gps_i, gps_q, bds_i, bds_q, glo_i, glo_q}

  // CORE DOMAIN
  input  logic        clock,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        ring_read_enable,
  input  logic [8:0]  ring_read_address,
  output logic [47:0] ring_read_data,          // {gps, bds, glo}
  output logic [9:0]  written_words,
  output logic        block_flag_pulse,

  // BIST, rings 0 GPS, 1 BeiDou, 2 GLONASS
  input  logic        ring_bist_enable,
  input  logic [2:0]  ring_bist_chip_enable,
  input  logic        ring_bist_write_enable,
  input  logic        ring_bist_read_enable,
  input  logic [8:0]  ring_bist_address,
  input  logic [15:0] ring_bist_write_data,
  output logic [15:0] ring_gps_read_data,
  output logic [15:0] ring_bds_read_data,
  output logic [15:0] ring_glo_read_data
);

  // REGION RESET
  logic region_reset_n;

  reset_stage u_reset_region (
    .clock      (clock),
    .reset_in_n (reset_n),
    .test_mode  (test_mode),
    .reset_n    (region_reset_n)
  );

  // INPUT REGISTERS
  logic [11:0] input_samples;
  logic        input_valid;
  logic [10:0] input_count;                    // sample index n of input_samples
  logic [10:0] next_count;

  assign next_count = input_valid ? input_count + 11'd1 : 11'd0;

  always_ff @(posedge fe_clock or negedge fe_reset_n) begin
    if (!fe_reset_n) begin
      input_samples <= 12'd0;
      input_valid <= 1'b0;
      input_count <= 11'd0;
    end else begin
      input_samples <= fe_samples;
      input_valid <= 1'b1;
      input_count <= next_count;
    end
  end

  // BLOCK FLAG
  logic block_flag_toggle;

  always_ff @(posedge fe_clock or negedge fe_reset_n) begin
    if (!fe_reset_n) begin
      block_flag_toggle <= 1'b0;
    end else if (next_count[9:0] == 10'd0) begin
      block_flag_toggle <= !block_flag_toggle;
    end
  end

  // PACKING
  logic [2:0][11:0] packed_samples;            // samples k = 0 to 2 of the word
  logic             ring_write;
  logic [8:0]       ring_write_address;
  logic [15:0]      gps_word;
  logic [15:0]      bds_word;
  logic [15:0]      glo_word;

  always_ff @(posedge fe_clock or negedge fe_reset_n) begin
    if (!fe_reset_n) begin
      packed_samples <= '0;
    end else if (input_valid && input_count[1:0] != 2'd3) begin
      packed_samples[input_count[1:0]] <= input_samples;
    end
  end

  assign ring_write = input_valid && input_count[1:0] == 2'd3;
  assign ring_write_address = input_count[10:2];
  assign gps_word = {input_samples[11:8], packed_samples[2][11:8],
                     packed_samples[1][11:8], packed_samples[0][11:8]};
  assign bds_word = {input_samples[7:4], packed_samples[2][7:4],
                     packed_samples[1][7:4], packed_samples[0][7:4]};
  assign glo_word = {input_samples[3:0], packed_samples[2][3:0],
                     packed_samples[1][3:0], packed_samples[0][3:0]};

  // WORD COUNT
  // The Gray register changes on the same edge as the ring write, one bit at a time.
  logic [9:0] word_count;
  logic [9:0] next_word_count;
  logic [9:0] word_count_gray;

  assign next_word_count = word_count + 10'd1;

  always_ff @(posedge fe_clock or negedge fe_reset_n) begin
    if (!fe_reset_n) begin
      word_count <= 10'd0;
      word_count_gray <= 10'd0;
    end else if (ring_write) begin
      word_count <= next_word_count;
      word_count_gray <= next_word_count ^ (next_word_count >> 1);
    end
  end

  // RINGS
  sram_ring u_ring_gps (
    .write_clock       (fe_clock),
    .write_enable      (ring_write),
    .write_address     (ring_write_address),
    .write_data        (gps_word),
    .read_clock        (clock),
    .read_enable       (ring_read_enable),
    .read_address      (ring_read_address),
    .read_data         (ring_gps_read_data),
    .bist_enable       (ring_bist_enable),
    .bist_clock        (clock),
    .bist_chip_enable  (ring_bist_chip_enable[0]),
    .bist_write_enable (ring_bist_write_enable),
    .bist_read_enable  (ring_bist_read_enable),
    .bist_address      (ring_bist_address),
    .bist_write_data   (ring_bist_write_data)
  );

  sram_ring u_ring_bds (
    .write_clock       (fe_clock),
    .write_enable      (ring_write),
    .write_address     (ring_write_address),
    .write_data        (bds_word),
    .read_clock        (clock),
    .read_enable       (ring_read_enable),
    .read_address      (ring_read_address),
    .read_data         (ring_bds_read_data),
    .bist_enable       (ring_bist_enable),
    .bist_clock        (clock),
    .bist_chip_enable  (ring_bist_chip_enable[1]),
    .bist_write_enable (ring_bist_write_enable),
    .bist_read_enable  (ring_bist_read_enable),
    .bist_address      (ring_bist_address),
    .bist_write_data   (ring_bist_write_data)
  );

  sram_ring u_ring_glo (
    .write_clock       (fe_clock),
    .write_enable      (ring_write),
    .write_address     (ring_write_address),
    .write_data        (glo_word),
    .read_clock        (clock),
    .read_enable       (ring_read_enable),
    .read_address      (ring_read_address),
    .read_data         (ring_glo_read_data),
    .bist_enable       (ring_bist_enable),
    .bist_clock        (clock),
    .bist_chip_enable  (ring_bist_chip_enable[2]),
    .bist_write_enable (ring_bist_write_enable),
    .bist_read_enable  (ring_bist_read_enable),
    .bist_address      (ring_bist_address),
    .bist_write_data   (ring_bist_write_data)
  );

  assign ring_read_data = {ring_gps_read_data, ring_bds_read_data, ring_glo_read_data};

  // WORD COUNT CROSSING
  logic [9:0] word_count_synced;
  logic [9:0] word_count_binary;

  for (genvar index = 0; index < 10; index++) begin : g_word_count_sync
    sync_bit u_sync_word_count (
      .clock    (clock),
      .reset_n  (region_reset_n),
      .data_in  (word_count_gray[index]),
      .data_out (word_count_synced[index])
    );
  end

  for (genvar index = 0; index < 10; index++) begin : g_word_count_binary
    assign word_count_binary[index] = ^word_count_synced[9:index];
  end

  always_ff @(posedge clock or negedge region_reset_n) begin
    if (!region_reset_n) begin
      written_words <= 10'd0;
    end else begin
      written_words <= word_count_binary;
    end
  end

  // BLOCK FLAG CROSSING
  // The pulse comes straight from the synchroniser and its delayed copy, so that the time
  // stamp taken on it is two core cycles after the first edge that samples the new value.
  logic block_flag_synced;
  logic block_flag_previous;

  sync_bit u_sync_block_flag (
    .clock    (clock),
    .reset_n  (region_reset_n),
    .data_in  (block_flag_toggle),
    .data_out (block_flag_synced)
  );

  always_ff @(posedge clock or negedge region_reset_n) begin
    if (!region_reset_n) begin
      block_flag_previous <= 1'b0;
    end else begin
      block_flag_previous <= block_flag_synced;
    end
  end

  assign block_flag_pulse = block_flag_synced ^ block_flag_previous;

endmodule
