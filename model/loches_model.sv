package loches_model;

  // SIZES
  // The lane count is read from the chip; arrays are sized for the largest one.
  localparam int MAX_LANES = 10;
  localparam int MAX_CHANNELS = 6 * MAX_LANES;
  localparam int BLOCK = 1024;
  localparam int MAX_BLOCKS = 4096;

  // BANDS
  localparam bit [1:0] GPS = 2'd0;
  localparam bit [1:0] BEIDOU = 2'd1;
  localparam bit [1:0] GLONASS = 2'd2;

  // Accumulator order in a lane and in a dump
  localparam int EI = 0;
  localparam int EQ = 1;
  localparam int PI = 2;
  localparam int PQ = 3;
  localparam int LI = 4;
  localparam int LQ = 5;

  typedef bit [5:0][19:0] accumulators_t;

  typedef struct {
    bit [31:0]     carrier_rate;
    bit [31:0]     code_rate;
    bit [31:0]     carrier_phase;
    bit [31:0]     code_phase;
    bit [11:0]     half_chips;
    bit [10:0]     generator1;
    bit [10:0]     generator2;
    bit            early;
    bit            prompt;
    bit            late;
    bit [15:0]     epochs;
    bit [63:0]     config_word;
    accumulators_t accumulators;
  } channel_t;

  typedef struct {
    bit            valid;
    accumulators_t accumulators;
  } dump_t;

  typedef struct {
    bit        valid;
    bit        no_epoch;
    bit [1:0]  excluded_count;
    bit [7:0]  used;
    bit [47:0] bias;
    bit [31:0] drift;
    bit [23:0] excluded;       // first exclusion in [7:0], 0xFF where none
    bit [63:0] statistic;
    bit [31:0] tick_block;
  } solution_t;

  // A sample word is {gps_i, gps_q, bds_i, bds_q, glo_i, glo_q}.
  function automatic bit [3:0] band_sample(bit [11:0] word, bit [1:0] band);
    case (band)
      BEIDOU:  return word[7:4];
      GLONASS: return word[3:0];
      default: return word[11:8];
    endcase
  endfunction

  function automatic int sample_value(bit [1:0] code);
    int magnitude = code[0] ? 3 : 1;

    return code[1] ? -magnitude : magnitude;
  endfunction

  // MIXER
  function automatic void mix(input bit [31:0] carrier_phase, input int i, input int q,
                              output int mi, output int mq);
    int cosine [8] = '{2, 1, -1, -2, -2, -1, 1, 2};
    int sine [8] = '{1, 2, 2, 1, -1, -2, -2, -1};
    int k = int'(carrier_phase[31:29]);

    mi = i * cosine[k] + q * sine[k];
    mq = q * cosine[k] - i * sine[k];
  endfunction

  // CODE GENERATORS
  function automatic bit [1:0] band_of(bit [63:0] config_word);
    return (config_word[1:0] == 2'd3) ? GPS : config_word[1:0];
  endfunction

  function automatic int code_length(bit [1:0] band);
    case (band)
      BEIDOU:  return 2046;
      GLONASS: return 511;
      default: return 1023;
    endcase
  endfunction

  function automatic bit [10:0] generator1_initial(bit [1:0] band);
    case (band)
      BEIDOU:  return 11'h2AA;
      GLONASS: return 11'h1FF;
      default: return 11'h3FF;
    endcase
  endfunction

  function automatic bit [10:0] generator2_initial(bit [63:0] config_word);
    case (band_of(config_word))
      BEIDOU:  return config_word[12:2];
      GLONASS: return 11'd0;
      default: return {1'b0, config_word[11:2]};
    endcase
  endfunction

  function automatic bit [10:0] generator1_step(bit [1:0] band, bit [10:0] g);
    case (band)
      BEIDOU:  return {g[9:0], g[0] ^ g[6] ^ g[7] ^ g[8] ^ g[9] ^ g[10]};
      GLONASS: return {2'b00, g[7:0], g[4] ^ g[8]};
      default: return {1'b0, g[8:0], g[2] ^ g[9]};
    endcase
  endfunction

  function automatic bit [10:0] generator2_step(bit [1:0] band, bit [10:0] g);
    case (band)
      BEIDOU:  return {g[9:0], g[0] ^ g[1] ^ g[2] ^ g[3] ^ g[4] ^ g[7] ^ g[8] ^ g[10]};
      GLONASS: return 11'd0;
      default: return {1'b0, g[8:0], g[1] ^ g[2] ^ g[5] ^ g[7] ^ g[8] ^ g[9]};
    endcase
  endfunction

  function automatic bit generator_chip(bit [1:0] band, bit [10:0] g1, bit [10:0] g2);
    case (band)
      BEIDOU:  return g1[10] ^ g2[10];
      GLONASS: return g1[6];
      default: return g1[9] ^ g2[9];
    endcase
  endfunction

  // One carry of the code NCO: a half-chip step. Returns 1 on a code epoch.
  function automatic bit half_chip_step(inout channel_t ch);
    /*verilator no_inline_task*/
    bit [1:0] band = band_of(ch.config_word);
    bit chip = generator_chip(band, ch.generator1, ch.generator2);

    ch.late = ch.prompt;
    ch.prompt = ch.early;
    ch.early = chip;
    if (ch.half_chips[0]) begin
      ch.generator1 = generator1_step(band, ch.generator1);
      ch.generator2 = generator2_step(band, ch.generator2);
    end
    ch.half_chips = ch.half_chips + 12'd1;
    if (ch.half_chips == 12'(2 * code_length(band))) begin
      ch.half_chips = 12'd0;
      ch.generator1 = generator1_initial(band);
      ch.generator2 = generator2_initial(ch.config_word);
      ch.epochs = ch.epochs + 16'd1;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // CHANNEL STATE WORDS
  function automatic bit [63:0] state_word(channel_t ch, int w);
    /*verilator no_inline_task*/
    case (w)
      0: return {ch.carrier_rate, ch.code_rate};
      1: return {ch.carrier_phase, ch.code_phase};
      2: return {11'd0, ch.epochs, ch.early, ch.prompt, ch.late, ch.generator2, ch.generator1,
                 ch.half_chips};
      3: return ch.config_word;
      4: return {4'd0, ch.accumulators[PI], ch.accumulators[EQ], ch.accumulators[EI]};
      5: return {4'd0, ch.accumulators[LQ], ch.accumulators[LI], ch.accumulators[PQ]};
      default: return 64'd0;
    endcase
  endfunction

  function automatic void set_state_word(inout channel_t ch, input int w, input bit [63:0] value);
    /*verilator no_inline_task*/
    case (w)
      0: {ch.carrier_rate, ch.code_rate} = value;
      1: {ch.carrier_phase, ch.code_phase} = value;
      2: begin
        ch.half_chips = value[11:0];
        ch.generator1 = value[22:12];
        ch.generator2 = value[33:23];
        {ch.early, ch.prompt, ch.late} = value[36:34];
        ch.epochs = value[52:37];
      end
      3: ch.config_word = value;
      4: begin
        ch.accumulators[EI] = value[19:0];
        ch.accumulators[EQ] = value[39:20];
        ch.accumulators[PI] = value[59:40];
      end
      5: begin
        ch.accumulators[PQ] = value[19:0];
        ch.accumulators[LI] = value[39:20];
        ch.accumulators[LQ] = value[59:40];
      end
      default: ;
    endcase
  endfunction

  // NCO advance without correlation, as a satellite's transmitter uses it
  function automatic bit advance_sample(inout channel_t ch);
    bit [32:0] code_sum = {1'b0, ch.code_phase} + {1'b0, ch.code_rate};

    ch.carrier_phase = ch.carrier_phase + ch.carrier_rate;
    ch.code_phase = code_sum[31:0];
    if (code_sum[32]) begin
      return half_chip_step(ch);
    end
    return 1'b0;
  endfunction

  // LOOP ENGINE
  function automatic int signed extend20(bit [19:0] value);
    return int'(signed'(value));
  endfunction

  function automatic int magnitude(int value);
    return (value < 0) ? -value : value;
  endfunction

  // Updates the filter word and returns the new rate word.
  function automatic bit [63:0] loop_filter(input accumulators_t a, input bit [4:0] carrier_k1,
                                            input bit [4:0] carrier_k2, input bit [4:0] code_k1,
                                            input bit [4:0] code_k2, inout bit [63:0] filter);
    /*verilator no_inline_task*/
    int pi = extend20(a[PI]);
    int pq = extend20(a[PQ]);
    bit [31:0] carrier_error = (pi < 0) ? 32'(-pq) : 32'(pq);
    bit [31:0] code_error = 32'((magnitude(extend20(a[EI])) + magnitude(extend20(a[EQ])))
                                - (magnitude(extend20(a[LI])) + magnitude(extend20(a[LQ]))));
    bit [31:0] carrier_integrator = filter[63:32] + (carrier_error << carrier_k2);
    bit [31:0] code_integrator = filter[31:0] + (code_error << code_k2);

    filter = {carrier_integrator, code_integrator};
    return {carrier_integrator + (carrier_error << carrier_k1),
            code_integrator + (code_error << code_k1)};
  endfunction

  function automatic bit [31:0] fifo_entry(int channel, accumulators_t a);
    return {6'(channel), a[PI][19:7], a[PQ][19:7]};
  endfunction

  // RECEIVER TIME
  // The ms count wraps on a whole second.
  localparam longint RECEIVER_WRAP = 64'd4294967000;

  function automatic longint receiver_ms(longint block);
    return ((64 * block) / 1023) % RECEIVER_WRAP;
  endfunction

  function automatic longint receiver_remainder(longint block);
    return (64 * block) % 1023;
  endfunction

  // Receiver time of a block's first sample in 2^-32 ms
  function automatic longint receiver_time(longint block);
    return (receiver_ms(block) << 32) + receiver_remainder(block) * 64'd4198404;
  endfunction

  // TICK SCHEDULE
  // The tick block is the block that contains the programmed time: 64 b <= 1023 due < 64 (b + 1),
  // with due in ms from block 0.
  function automatic longint tick_block_of(longint due);
    return (1023 * due) / 64;
  endfunction

  // The programmed time within a tick block
  function automatic longint due_in_block(longint block);
    return (64 * block + 1022) / 1023;
  endfunction

  // due of ticks started from zero with BLOCK_NUMBER at block: P after the block's whole ms, or 2P
  // when the tick block would otherwise come less than three blocks on
  function automatic longint started_due(longint block, int period);
    longint due = (64 * block) / 1023 + period;

    if (tick_block_of(due) < block + 3) begin
      due = due + period;
    end
    return due;
  endfunction

  // MEASUREMENTS
  function automatic bit [63:0] measurement_word0(channel_t ch, bit valid);
    return {valid, band_of(ch.config_word), ch.epochs, 1'b0, ch.half_chips, ch.code_phase};
  endfunction

  function automatic bit [63:0] measurement_word1(channel_t ch);
    return {ch.carrier_rate, ch.code_rate};
  endfunction

  // CLOCK SOLVER
  function automatic longint phase_scale(bit [1:0] band);
    case (band)
      BEIDOU:  return 64'd4198404;
      GLONASS: return 64'd16810048;
      default: return 64'd8396808;
    endcase
  endfunction

  function automatic longint rate_scale(bit [1:0] band);
    case (band)
      BEIDOU:  return 64'd4194304;
      GLONASS: return 64'd16793632;
      default: return 64'd8388608;
    endcase
  endfunction

  // Code phase of a measurement's prompt chip as a fraction of the 1 ms code period, 2^-32 ms.
  // The prompt is two half chips behind the count.
  function automatic bit [31:0] code_fraction(bit [63:0] word0);
    /*verilator no_inline_task*/
    bit [1:0] band = (word0[62:61] == 2'd3) ? GPS : word0[62:61];
    longint x = longint'({word0[43:32], word0[31:12]}) - (64'sd2 <<< 20);
    longint product = x * phase_scale(band);

    return product[53:22];
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high = (64'sd1 <<< (bits - 1)) - 1;
    longint low = -(64'sd1 <<< (bits - 1));

    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  // One solve. measurement[2c + w] and range[2c + w] are the channel words of the tick and of
  // the chosen epoch.
  function automatic solution_t solve_clock(input int channels,
                                            input bit [63:0] measurement [2 * MAX_CHANNELS],
                                            input bit [63:0] range [2 * MAX_CHANNELS],
                                            input bit [47:0] predicted_bias,
                                            input bit [31:0] threshold);
    /*verilator no_inline_task*/
    solution_t result;
    bit in_pass [MAX_CHANNELS];
    longint residual [MAX_CHANNELS];
    longint rate_residual [MAX_CHANNELS];
    longint weight [MAX_CHANNELS];
    longint count = 0;
    longint weight_sum = 0;
    longint residual_sum = 0;
    longint rate_sum = 0;
    longint mean = 0;
    longint drift = 0;
    longint unsigned statistic = 0;
    int excluded = 0;

    // An invalid solution reports the predicted bias and nothing else.
    result.valid = 1'b0;
    result.no_epoch = 1'b0;
    result.excluded_count = 2'd0;
    result.used = 8'd0;
    result.bias = predicted_bias;
    result.drift = 32'd0;
    result.excluded = 24'hFFFFFF;
    result.statistic = 64'd0;
    result.tick_block = 32'd0;

    // Load pass
    for (int c = 0; c < channels; c++) begin
      bit [63:0] word0 = measurement[2 * c];
      bit [63:0] word1 = measurement[2 * c + 1];
      bit [63:0] predicted = range[2 * c];
      bit [1:0] band = (word0[62:61] == 2'd3) ? GPS : word0[62:61];

      weight[c] = longint'(range[2 * c + 1][15:0]);
      in_pass[c] = word0[63] && (weight[c] > 0);
      if (in_pass[c]) begin
        bit [31:0] m = code_fraction(word0);
        bit [31:0] d = m - predicted[63:32] - predicted_bias[31:0];
        bit [31:0] rate_difference = word1[31:0] - predicted[31:0];
        longint scaled = longint'(signed'(rate_difference)) * rate_scale(band);

        residual[c] = longint'(signed'(d));
        rate_residual[c] = saturate(scaled >>> 20, 32);
        count = count + 1;
        weight_sum = weight_sum + weight[c];
        residual_sum = residual_sum + weight[c] * residual[c];
        rate_sum = rate_sum + weight[c] * rate_residual[c];
      end
    end
    if (count == 0 || weight_sum == 0) begin
      return result;
    end

    // Statistic and exclusion passes
    forever begin
      longint unsigned largest = 0;
      int worst = -1;

      mean = residual_sum / weight_sum;
      drift = rate_sum / weight_sum;
      statistic = 0;
      for (int c = 0; c < channels; c++) begin
        if (in_pass[c]) begin
          longint error = residual[c] - mean;
          longint scaled = saturate(error >>> 8, 20);
          longint unsigned term = longint'(weight[c]) * longint'(scaled * scaled);

          statistic = statistic + term;
          if (worst < 0 || term > largest) begin
            largest = term;
            worst = c;
          end
        end
      end
      if (statistic > longint'(threshold) * weight_sum && count >= 3 && excluded < 3) begin
        in_pass[worst] = 1'b0;
        count = count - 1;
        weight_sum = weight_sum - weight[worst];
        residual_sum = residual_sum - weight[worst] * residual[worst];
        rate_sum = rate_sum - weight[worst] * rate_residual[worst];
        result.excluded[8 * excluded +: 8] = 8'(worst);
        excluded = excluded + 1;
      end else begin
        break;
      end
    end

    result.valid = 1'b1;
    result.excluded_count = 2'(excluded);
    result.used = 8'(count);
    result.bias = predicted_bias + 48'(mean);
    result.drift = 32'(drift);
    result.statistic = statistic;
    return result;
  endfunction

  function automatic string solution_text(solution_t s);
    /*verilator no_inline_task*/
    return $sformatf("valid %0d no_epoch %0d used %0d excluded %06h (%0d) bias 0x%012h drift %0d T %0d tick %0d",
                     s.valid, s.no_epoch, s.used, s.excluded, s.excluded_count, s.bias,
                     $signed(s.drift), s.statistic, s.tick_block);
  endfunction

  // Bias predicted for the next tick
  function automatic bit [47:0] next_predicted_bias(solution_t s, int period_ms);
    return s.bias + 48'(longint'(signed'(s.drift)) * period_ms);
  endfunction

  // TIME PULSE
  localparam longint MS_UNITS = 64'd1 << 48;
  localparam longint SECOND_UNITS = 64'd1000 * MS_UNITS;

  // GNSS time of the tick sample in 2^-32 ms: receiver time plus the signed bias
  function automatic longint gnss_time(longint block, bit [47:0] bias);
    return receiver_time(block) + longint'(signed'(bias));
  endfunction

  // Phase correction in 2^-48 ms, from -500 ms up to 500 ms, for a phase A within the second
  function automatic longint pulse_error(longint gnss, longint phase);
    /*verilator no_inline_task*/
    longint second = 64'd1000 << 32;
    longint folded = gnss % second;
    longint error;

    if (folded < 0) begin
      folded = folded + second;
    end
    error = ((folded << 16) - phase) % SECOND_UNITS;
    if (error < 0) begin
      error = error + SECOND_UNITS;
    end
    if (error >= SECOND_UNITS / 2) begin
      error = error - SECOND_UNITS;
    end
    return error;
  endfunction

  // Pulse step from two ticks, or -1 when it does not apply
  function automatic longint pulse_step(longint gnss, longint gnss_previous, longint stamp,
                                        longint stamp_previous);
    /*verilator no_inline_task*/
    longint time_difference = gnss - gnss_previous;
    longint cycle_difference = stamp - stamp_previous;
    longint step;

    if (time_difference <= 0 || cycle_difference <= 0) begin
      return -1;
    end
    step = (time_difference << 16) / cycle_difference;
    if (step >= (64'd1 << 32)) begin
      return -1;
    end
    return step;
  endfunction

  // Rate or config words that the host writes during the run: applied at a block
  typedef struct {
    int        channel;
    int        word;
    bit [63:0] value;
    longint    block;
  } host_write_t;

  // CHIP MODEL
  // The channels, loop engine, dump FIFO, tick schedule, range table and solver, stepped one
  // block at a time. The bench tells it what the host wrote and from which block it applies.
  class chip_model;

    // Sample memory by fe_clk launch edge; sample n of the chip is entry sample_origin + n
    bit [11:0] sample_memory [];
    longint    sample_origin;

    // One round: the channel correlates the 1,024 samples from first_sample on.
    function dump_t run_round(inout channel_t ch, input longint first_sample);
      dump_t dump;
      bit [1:0] band = band_of(ch.config_word);
      int length2 = 2 * code_length(band);
      bit [10:0] initial1 = generator1_initial(band);
      bit [10:0] initial2 = generator2_initial(ch.config_word);
      int cosine [8] = '{2, 1, -1, -2, -2, -1, 1, 2};
      int sine [8] = '{1, 2, 2, 1, -1, -2, -2, -1};
      bit [31:0] carrier_phase = ch.carrier_phase;
      bit [31:0] code_phase = ch.code_phase;
      bit [11:0] half_chips = ch.half_chips;
      bit [10:0] g1 = ch.generator1;
      bit [10:0] g2 = ch.generator2;
      bit early = ch.early;
      bit prompt = ch.prompt;
      bit late = ch.late;
      bit [15:0] epochs = ch.epochs;
      bit [19:0] ei = ch.accumulators[EI];
      bit [19:0] eq = ch.accumulators[EQ];
      bit [19:0] pi = ch.accumulators[PI];
      bit [19:0] pq = ch.accumulators[PQ];
      bit [19:0] li = ch.accumulators[LI];
      bit [19:0] lq = ch.accumulators[LQ];

      longint base = sample_origin + first_sample;

      dump.valid = 1'b0;
      dump.accumulators = '0;
      if (base < 0 || base + BLOCK > sample_memory.size()) begin
        $display("BENCH FAIL model: samples %0d to %0d are outside the sample memory", first_sample,
                 first_sample + BLOCK - 1);
        return dump;
      end
      for (int s = 0; s < BLOCK; s++) begin
        bit [3:0] pair = band_sample(sample_memory[base + s], band);
        int i = sample_value(pair[3:2]);
        int q = sample_value(pair[1:0]);
        int k = int'(carrier_phase[31:29]);
        int mi = i * cosine[k] + q * sine[k];
        int mq = q * cosine[k] - i * sine[k];
        bit [32:0] code_sum;
        bit epoch = 1'b0;

        // Correlation
        ei = ei + 20'(early ? -mi : mi);
        eq = eq + 20'(early ? -mq : mq);
        pi = pi + 20'(prompt ? -mi : mi);
        pq = pq + 20'(prompt ? -mq : mq);
        li = li + 20'(late ? -mi : mi);
        lq = lq + 20'(late ? -mq : mq);

        // NCOs
        carrier_phase = carrier_phase + ch.carrier_rate;
        code_sum = {1'b0, code_phase} + {1'b0, ch.code_rate};
        code_phase = code_sum[31:0];
        if (code_sum[32]) begin
          bit chip = generator_chip(band, g1, g2);

          late = prompt;
          prompt = early;
          early = chip;
          if (half_chips[0]) begin
            g1 = generator1_step(band, g1);
            g2 = generator2_step(band, g2);
          end
          half_chips = half_chips + 12'd1;
          if (half_chips == 12'(length2)) begin
            half_chips = 12'd0;
            g1 = initial1;
            g2 = initial2;
            epochs = epochs + 16'd1;
            epoch = 1'b1;
          end
        end

        // Epoch and dump
        if (epoch) begin
          dump.valid = 1'b1;
          dump.accumulators = {lq, li, pq, pi, eq, ei};
          {ei, eq, pi, pq, li, lq} = '0;
        end
      end

      ch.carrier_phase = carrier_phase;
      ch.code_phase = code_phase;
      ch.half_chips = half_chips;
      ch.generator1 = g1;
      ch.generator2 = g2;
      ch.early = early;
      ch.prompt = prompt;
      ch.late = late;
      ch.epochs = epochs;
      ch.accumulators = {lq, li, pq, pi, eq, ei};
      return dump;
    endfunction

    int        lanes;
    int        channels;
    channel_t  channel [MAX_CHANNELS];
    bit [63:0] filter_word [MAX_CHANNELS];
    longint    active_from [MAX_CHANNELS];
    longint    active_until [MAX_CHANNELS];
    longint    discard_block [MAX_CHANNELS];   // block whose dump the loop engine discards
    bit        loop_closure;
    bit [4:0]  gain_carrier_k1;
    bit [4:0]  gain_carrier_k2;
    bit [4:0]  gain_code_k1;
    bit [4:0]  gain_code_k2;

    longint    next_block;
    bit [31:0] fifo_expected [$];
    int        fifo_block [$];
    longint    dump_count;
    longint    discarded_count;

    host_write_t host_writes [$];

    int        tick_period;
    longint    tick_due;
    bit        ticks_on;
    bit [63:0] measurement_store [2 * MAX_CHANNELS];
    bit [63:0] range_table [256];
    bit        epoch_ready [2];
    bit [15:0] epoch_tag [2];
    bit [47:0] predicted_bias;
    bit [31:0] threshold;
    longint    tick_blocks [$];
    longint    tick_dues [$];
    solution_t solutions [$];
    bit [63:0] tick_measurements [$];

    function new();
      size(6);
      reset();
    endfunction

    // Channel c runs on lane c mod lanes in round c div lanes.
    function void size(int lane_count);
      lanes = lane_count;
      channels = 6 * lane_count;
    endfunction

    function void reset();
      channel_t idle;

      idle.carrier_rate = 32'd0;
      idle.code_rate = 32'd0;
      idle.carrier_phase = 32'd0;
      idle.code_phase = 32'd0;
      idle.half_chips = 12'd0;
      idle.generator1 = 11'd0;
      idle.generator2 = 11'd0;
      idle.early = 1'b0;
      idle.prompt = 1'b0;
      idle.late = 1'b0;
      idle.epochs = 16'd0;
      idle.config_word = 64'd0;
      idle.accumulators = '0;
      for (int c = 0; c < MAX_CHANNELS; c++) begin
        channel[c] = idle;
        filter_word[c] = 64'd0;
        active_from[c] = -1;
        active_until[c] = -1;
        discard_block[c] = -1;
      end
      loop_closure = 1'b0;
      gain_carrier_k1 = 5'd0;
      gain_carrier_k2 = 5'd0;
      gain_code_k1 = 5'd0;
      gain_code_k2 = 5'd0;
      next_block = 0;
      fifo_expected.delete();
      fifo_block.delete();
      dump_count = 0;
      discarded_count = 0;
      host_writes.delete();
      tick_period = 0;
      tick_due = 0;
      ticks_on = 1'b0;
      for (int a = 0; a < 2 * MAX_CHANNELS; a++) begin
        measurement_store[a] = 64'd0;
      end
      for (int a = 0; a < 256; a++) begin
        range_table[a] = 64'd0;
      end
      epoch_ready = '{1'b0, 1'b0};
      epoch_tag = '{16'd0, 16'd0};
      predicted_bias = 48'd0;
      threshold = 32'd0;
      tick_blocks.delete();
      tick_dues.delete();
      solutions.delete();
      tick_measurements.delete();
    endfunction

    function bit is_active(int c, longint block);
      return active_from[c] >= 0 && block >= active_from[c]
             && (active_until[c] < 0 || block < active_until[c]);
    endfunction

    // Ticks from the first tick block on, which the bench reads from NEXT_TICK_BLOCK
    function void start_ticks(int period_ms, longint first_tick_block);
      tick_period = period_ms;
      tick_due = due_in_block(first_tick_block);
      ticks_on = 1'b1;
    endfunction

    function bit is_tick_block(longint block);
      return ticks_on && tick_period > 0 && 64 * (block + 1) > 1023 * tick_due;
    endfunction

    // Tick block that follows a given block, with the schedule as it stands
    function longint tick_after(longint block);
      longint b = block;

      while (!is_tick_block(b)) begin
        b = b + 1;
      end
      return b;
    endfunction

    function void apply_host_writes(longint block);
      for (int i = host_writes.size() - 1; i >= 0; i--) begin
        if (host_writes[i].block == block) begin
          channel_t state = channel[host_writes[i].channel];

          set_state_word(state, host_writes[i].word, host_writes[i].value);
          channel[host_writes[i].channel] = state;
          host_writes.delete(i);
        end
      end
    endfunction

    function void run_tick(longint block);
      solution_t s;
      bit [63:0] range [2 * MAX_CHANNELS];
      int epoch = -1;

      tick_blocks.push_back(block);
      tick_dues.push_back(tick_due);
      for (int a = 0; a < 2 * channels; a++) begin
        tick_measurements.push_back(measurement_store[a]);
      end
      for (int e = 0; e < 2; e++) begin
        if (epoch < 0 && epoch_ready[e] && epoch_tag[e] == block[15:0]) begin
          epoch = e;
        end
      end
      if (epoch < 0) begin
        s = '{valid: 1'b0, no_epoch: 1'b1, excluded_count: 2'd0, used: 8'd0, bias: predicted_bias,
              drift: 32'd0, excluded: 24'hFFFFFF, statistic: 64'd0, tick_block: 32'd0};
      end else begin
        epoch_ready[epoch] = 1'b0;
        for (int a = 0; a < 2 * channels; a++) begin
          range[a] = range_table[128 * epoch + a];
        end
        s = solve_clock(channels, measurement_store, range, predicted_bias, threshold);
        if (s.valid) begin
          predicted_bias = next_predicted_bias(s, tick_period);
        end
      end
      s.tick_block = 32'(block);
      solutions.push_back(s);
      tick_due = tick_due + tick_period;
    endfunction

    // Processes one block: rounds in channel order, dumps, loop engine, measurements, tick.
    function void step_block();
      longint block = next_block;
      bit store;
      dump_t dumps [MAX_CHANNELS];

      // The solve of a tick block follows the last measurement of the block before it.
      if (is_tick_block(block)) begin
        run_tick(block);
      end
      store = is_tick_block(block + 1);
      apply_host_writes(block);
      for (int c = 0; c < channels; c++) begin
        dumps[c].valid = 1'b0;
        if (is_active(c, block)) begin
          channel_t state = channel[c];

          dumps[c] = run_round(state, block * BLOCK);
          channel[c] = state;
          if (store) begin
            measurement_store[2 * c] = measurement_word0(state, 1'b1);
            measurement_store[2 * c + 1] = measurement_word1(state);
          end
        end else if (store) begin
          measurement_store[2 * c] = 64'd0;
          measurement_store[2 * c + 1] = 64'd0;
        end
      end
      for (int c = 0; c < channels; c++) begin
        if (dumps[c].valid && block == discard_block[c]) begin
          discarded_count = discarded_count + 1;
        end else if (dumps[c].valid) begin
          bit [63:0] filter = filter_word[c];
          bit [63:0] rate = loop_filter(dumps[c].accumulators, gain_carrier_k1, gain_carrier_k2,
                                        gain_code_k1, gain_code_k2, filter);

          // Without loop closure neither the filter word nor the rate word is written.
          if (loop_closure) begin
            filter_word[c] = filter;
            channel[c].carrier_rate = rate[63:32];
            channel[c].code_rate = rate[31:0];
          end
          fifo_expected.push_back(fifo_entry(c, dumps[c].accumulators));
          fifo_block.push_back(int'(block));
          dump_count = dump_count + 1;
        end
      end
      next_block = block + 1;
    endfunction

    function void load(int c, channel_t state, bit [63:0] filter, longint start_block);
      channel[c] = state;
      filter_word[c] = filter;
      active_from[c] = start_block;
      active_until[c] = -1;
      discard_block[c] = -1;
    endfunction

    // Next dump that the FIFO should give, running the blocks up to a horizon as needed
    function bit next_expected(output bit [31:0] entry, output int block, input longint horizon);
      while (fifo_expected.size() == 0 && next_block < horizon) begin
        step_block();
      end
      if (fifo_expected.size() == 0) begin
        return 1'b0;
      end
      entry = fifo_expected.pop_front();
      block = fifo_block.pop_front();
      return 1'b1;
    endfunction

    // Sample origins from low to high at which a channel started in a given state and run for
    // some blocks has the state words read back; returns how many fit and the last that did.
    function int fit_origin(input channel_t start, input longint first_block, input longint blocks,
                            input bit [63:0] words [6], input longint low, input longint high,
                            output longint found);
      int fits = 0;

      for (longint origin = low; origin <= high; origin++) begin
        channel_t state = start;
        dump_t dump;
        bit same = 1'b1;

        sample_origin = origin;
        for (longint b = first_block; b < first_block + blocks; b++) begin
          dump = run_round(state, b * BLOCK);
        end
        for (int w = 1; w < 6; w++) begin
          if (w != 3 && state_word(state, w) != words[w]) begin
            same = 1'b0;
          end
        end
        if (same) begin
          fits = fits + 1;
          found = origin;
        end
      end
      return fits;
    endfunction

    function void run_to(longint block);
      if (block > next_block + MAX_BLOCKS) begin
        $display("BENCH FAIL model: block %0d is out of reach from block %0d", block, next_block);
        return;
      end
      while (next_block < block) begin
        step_block();
      end
    endfunction

  endclass

endpackage
