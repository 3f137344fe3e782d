package loches_scene;

  import loches_model::*;

  localparam int MAX_SATELLITES = 64;
  localparam int SNAPSHOT_SPACING = 256;

  // Nominal rates in NCO units
  localparam bit [31:0] CARRIER_IF = 32'h4000_0000;         // 4.092 MHz, a quarter of the sample rate
  localparam bit [31:0] GLONASS_SPACING = 32'd147_590_000;  // 562.5 kHz per frequency number
  localparam bit [31:0] GPS_CODE = 32'h2000_0000;
  localparam bit [31:0] BEIDOU_CODE = 32'h4000_0000;
  localparam bit [31:0] GLONASS_CODE = 32'd268_173_056;

  // GPS C/A generator 2 tap pairs by PRN, from the GPS interface specification
  localparam int GPS_TAPS [32][2] = '{
    '{2, 6}, '{3, 7}, '{4, 8}, '{5, 9}, '{1, 9}, '{2, 10}, '{1, 8}, '{2, 9},
    '{3, 10}, '{2, 3}, '{3, 4}, '{5, 6}, '{6, 7}, '{7, 8}, '{8, 9}, '{9, 10},
    '{1, 4}, '{2, 5}, '{3, 6}, '{4, 7}, '{5, 8}, '{6, 9}, '{1, 3}, '{4, 6},
    '{5, 7}, '{6, 8}, '{7, 9}, '{8, 10}, '{1, 6}, '{2, 7}, '{3, 8}, '{4, 9}
  };

  // Generator 2 start state that puts out the PRN's delayed sequence: the first ten chips of
  // the tap pair, read from the ICD register started at all ones.
  function automatic bit [9:0] gps_generator2_initial(int prn);
    /*verilator no_inline_task*/
    bit [9:0] register = 10'h3FF;
    bit [9:0] state;
    int first = GPS_TAPS[prn - 1][0] - 1;
    int second = GPS_TAPS[prn - 1][1] - 1;

    for (int j = 0; j < 10; j++) begin
      state[9 - j] = register[first] ^ register[second];
      register = {register[8:0], register[1] ^ register[2] ^ register[5] ^ register[7]
                  ^ register[8] ^ register[9]};
    end
    return state;
  endfunction

  function automatic bit [63:0] config_word(bit [1:0] band, bit [10:0] generator2, bit [15:0] start);
    /*verilator no_inline_task*/
    return {32'd0, start, 3'd0, generator2, band};
  endfunction

  // A channel state at a given code position, with consistent generators and chips
  function automatic channel_t code_state(bit [63:0] configuration, bit [31:0] carrier_rate,
                                          bit [31:0] code_rate, int half_chips,
                                          bit [31:0] code_phase, bit [31:0] carrier_phase);
    /*verilator no_inline_task*/
    channel_t ch;
    bit [1:0] band = band_of(configuration);
    bit epoch;

    ch.carrier_rate = carrier_rate;
    ch.code_rate = code_rate;
    ch.carrier_phase = carrier_phase;
    ch.code_phase = code_phase;
    ch.half_chips = 12'd0;
    ch.generator1 = generator1_initial(band);
    ch.generator2 = generator2_initial(configuration);
    ch.early = 1'b0;
    ch.prompt = 1'b0;
    ch.late = 1'b0;
    ch.epochs = 16'd0;
    ch.config_word = configuration;
    ch.accumulators = '0;

    // A whole code period first makes the early, prompt and late chips consistent.
    for (int s = 0; s < 2 * code_length(band) + half_chips; s++) begin
      epoch = half_chip_step(ch);
    end
    ch.epochs = 16'd0;
    return ch;
  endfunction

  function automatic bit [1:0] quantize(int value, int threshold);
    int size = (value < 0) ? -value : value;

    return {value < 0, size > threshold};
  endfunction

  // SATELLITES
  // A satellite's transmitter is a channel state advanced once per sample; its prompt chip
  // and carrier phase at a sample are what a channel tracking it exactly would have.
  class scene;

    int        satellite_count;
    channel_t  satellite [MAX_SATELLITES];
    bit [31:0] gnss_code_rate [MAX_SATELLITES];  // code rate with a perfect sample clock
    int        amplitude [MAX_SATELLITES];
    channel_t  snapshot [];
    int        noise_sigma;
    bit [31:0] random_state;
    bit [11:0] samples [];  // by fe_clk launch edge

    // Sample clock against GNSS time: a sample lasts sample_ms, and sample entry zero_entry
    // (fractional) falls on GNSS time 0. Every code advances clock_ratio times its GNSS rate
    // per sample, clock_ratio being the sample length over its nominal length.
    real       clock_ratio;
    real       zero_entry;
    real       sample_ms;

    function new(int sigma, bit [31:0] seed, real ratio);
      satellite_count = 0;
      noise_sigma = sigma;
      random_state = (seed == 32'd0) ? 32'h1234_5678 : seed;
      clock_ratio = ratio;
      zero_entry = 0.0;
      sample_ms = ratio / 16368.0;
    endfunction

    function bit [31:0] next_random();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 17);
      random_state = random_state ^ (random_state << 5);
      return random_state;
    endfunction

    // Uniform in [0, limit)
    function int random_below(int limit);
      return int'(next_random() % 32'(limit));
    endfunction

    // Sum of four uniform bytes, close to a Gaussian of the given sigma
    function int noise(int sigma);
      bit [31:0] bits = next_random();
      int sum = int'(bits[7:0]) + int'(bits[15:8]) + int'(bits[23:16]) + int'(bits[31:24]) - 510;

      return (sum * sigma) / 148;
    endfunction

    // Adds a satellite with a random code and carrier phase; returns its index.
    function int add_satellite(bit [1:0] band, bit [10:0] generator2, bit [31:0] carrier_rate,
                               bit [31:0] code_rate, int level);
      int index = satellite_count;
      int half_chips = random_below(2 * code_length(band));
      bit [31:0] code_phase = next_random();
      bit [31:0] carrier_phase = next_random();
      bit [31:0] sample_rate = 32'($rtoi(real'(code_rate) * clock_ratio + 0.5));

      satellite[index] = code_state(config_word(band, generator2, 16'd0), carrier_rate, sample_rate,
                                    half_chips, code_phase, carrier_phase);
      gnss_code_rate[index] = code_rate;
      amplitude[index] = level;
      satellite_count = satellite_count + 1;
      return index;
    endfunction

    // Fills the sample memory with entries 0 to count - 1. The transmitters are stepped inline
    // here, since this loop dominates the bench's own run time.
    function void generate_samples(int count);
      int cosine [64];
      int power = noise_sigma * noise_sigma;
      int threshold;
      int band [MAX_SATELLITES];
      int length2 [MAX_SATELLITES];
      channel_t state [MAX_SATELLITES];

      for (int k = 0; k < 64; k++) begin
        cosine[k] = $rtoi(1024.0 * $cos(2.0 * 3.14159265358979 * (real'(k) + 0.5) / 64.0) + 1024.5)
                    - 1024;
      end
      for (int s = 0; s < satellite_count; s++) begin
        power = power + amplitude[s] * amplitude[s] / 2;
        state[s] = satellite[s];
        band[s] = int'(band_of(satellite[s].config_word));
        length2[s] = 2 * code_length(2'(band[s]));
      end
      threshold = $rtoi($sqrt(real'(power)));

      samples = new[count];
      snapshot = new[(count / SNAPSHOT_SPACING + 1) * MAX_SATELLITES];
      for (int j = 0; j < count; j++) begin
        int in_phase [3];
        int quadrature [3];

        if (j % SNAPSHOT_SPACING == 0) begin
          for (int s = 0; s < satellite_count; s++) begin
            snapshot[(j / SNAPSHOT_SPACING) * MAX_SATELLITES + s] = state[s];
          end
        end
        for (int b = 0; b < 3; b++) begin
          in_phase[b] = noise(noise_sigma);
          quadrature[b] = noise(noise_sigma);
        end
        for (int s = 0; s < satellite_count; s++) begin
          int k = int'(state[s].carrier_phase[31:26]);
          int level = state[s].prompt ? -amplitude[s] : amplitude[s];
          bit [32:0] code_sum = {1'b0, state[s].code_phase} + {1'b0, state[s].code_rate};

          in_phase[band[s]] = in_phase[band[s]] + ((level * cosine[k]) >>> 10);
          quadrature[band[s]] = quadrature[band[s]] + ((level * cosine[(k + 48) % 64]) >>> 10);
          state[s].carrier_phase = state[s].carrier_phase + state[s].carrier_rate;
          state[s].code_phase = code_sum[31:0];
          if (code_sum[32]) begin
            bit chip = generator_chip(2'(band[s]), state[s].generator1, state[s].generator2);

            state[s].late = state[s].prompt;
            state[s].prompt = state[s].early;
            state[s].early = chip;
            if (state[s].half_chips[0]) begin
              state[s].generator1 = generator1_step(2'(band[s]), state[s].generator1);
              state[s].generator2 = generator2_step(2'(band[s]), state[s].generator2);
            end
            state[s].half_chips = state[s].half_chips + 12'd1;
            if (int'(state[s].half_chips) == length2[s]) begin
              state[s].half_chips = 12'd0;
              state[s].generator1 = generator1_initial(2'(band[s]));
              state[s].generator2 = generator2_initial(state[s].config_word);
              state[s].epochs = state[s].epochs + 16'd1;
            end
          end
        end
        samples[j] = {quantize(in_phase[0], threshold), quantize(quadrature[0], threshold),
                      quantize(in_phase[1], threshold), quantize(quadrature[1], threshold),
                      quantize(in_phase[2], threshold), quantize(quadrature[2], threshold)};
      end
    endfunction

    // Transmitter state of satellite s before sample entry j
    function channel_t satellite_at(int s, longint j);
      longint base = j / SNAPSHOT_SPACING;
      channel_t state = snapshot[base * MAX_SATELLITES + s];
      bit epoch;

      for (longint i = base * SNAPSHOT_SPACING; i < j; i++) begin
        epoch = advance_sample(state);
      end
      return state;
    endfunction

    // The channel state that tracks satellite s exactly from sample entry j on
    function channel_t tracking_state(int s, longint j, bit [15:0] start_block);
      channel_t state = satellite_at(s, j);

      state.config_word[31:16] = start_block;
      state.epochs = 16'd0;
      state.accumulators = '0;
      return state;
    endfunction

    // The GNSS time of sample entry j, in ms
    function real entry_time(longint j);
      return (real'(j) - zero_entry) * sample_ms;
    endfunction

    // Transmit time of satellite s at a GNSS time in ms, modulo 1 ms, in 2^-32 ms: the code
    // phase that a receiver sees at that time. The signal carries the transmitter's prompt chip,
    // which is two half chips behind its count, and its code position moves by its code rate each
    // sample, so it is known at any sample entry, past the generated ones too.
    function bit [31:0] transmit_phase(int s, real gnss_ms);
      real entry = zero_entry + gnss_ms / sample_ms;
      longint whole = longint'($floor(entry));
      bit [1:0] band = band_of(satellite[s].config_word);
      longint period = longint'(2 * code_length(band)) << 32;
      longint position = (((longint'(satellite[s].half_chips) - 2) << 32) + longint'(satellite[s].code_phase)
                          + whole * longint'(satellite[s].code_rate)) % period;
      real half_chips;

      if (position < 0) begin
        position = position + period;
      end
      half_chips = (real'(position) + (entry - real'(whole)) * real'(satellite[s].code_rate)) / 4294967296.0;
      return 32'(longint'($floor(half_chips / real'(2 * code_length(band)) * 4294967296.0 + 0.5)));
    endfunction

  endclass

endpackage
