package loches_host;

  import loches_model::*;

  // APB DOMAIN
  localparam bit [9:0] ID = 10'h000;
  localparam bit [9:0] VERSION = 10'h001;
  localparam bit [9:0] LANE_COUNT = 10'h002;
  localparam bit [9:0] CORE_STATE = 10'h003;
  localparam bit [9:0] IRQ_STATUS = 10'h004;
  localparam bit [9:0] IRQ_ENABLE = 10'h005;

  // CORE DOMAIN
  localparam bit [9:0] CONTROL = 10'h010;
  localparam bit [9:0] STATUS = 10'h011;
  localparam bit [9:0] EVENTS = 10'h012;
  localparam bit [9:0] TICK_PERIOD = 10'h014;
  localparam bit [9:0] BLOCK_NUMBER = 10'h018;
  localparam bit [9:0] NEXT_TICK_BLOCK = 10'h01C;
  localparam bit [9:0] CARRIER_K1 = 10'h020;
  localparam bit [9:0] CARRIER_K2 = 10'h021;
  localparam bit [9:0] CODE_K1 = 10'h022;
  localparam bit [9:0] CODE_K2 = 10'h023;
  localparam bit [9:0] CHANNEL_COMMAND = 10'h024;
  localparam bit [9:0] CHANNEL_ACTIVE = 10'h028;
  localparam bit [9:0] CHANNEL_ARMED = 10'h030;
  localparam bit [9:0] CHANNEL_MISSED = 10'h038;
  localparam bit [9:0] RAM_ADDRESS = 10'h040;
  localparam bit [9:0] RAM_COMMAND = 10'h042;
  localparam bit [9:0] RAM_DATA = 10'h048;
  localparam bit [9:0] EPOCH_CONTROL = 10'h050;
  localparam bit [9:0] EPOCH0_TAG = 10'h052;
  localparam bit [9:0] BIAS_PREDICTED = 10'h058;
  localparam bit [9:0] THRESHOLD = 10'h060;
  localparam bit [9:0] SOLUTION_STATUS = 10'h080;
  localparam bit [9:0] FIFO_DATA = 10'h0A0;
  localparam bit [9:0] FIFO_COUNT = 10'h0A4;
  localparam bit [9:0] PULSE_SECONDS = 10'h0A8;
  localparam bit [9:0] PULSE_STEP = 10'h0AC;
  localparam bit [9:0] BIST_CONTROL = 10'h0B0;
  localparam bit [9:0] BIST_PASS = 10'h0B1;
  localparam bit [9:0] BLOCK_CYCLES_MAX = 10'h0B4;
  localparam bit [9:0] BLOCK_CYCLES_LAST = 10'h0B6;

  // Interrupt sources
  localparam int SOLUTION = 0;
  localparam int FIFO_LEVEL = 1;
  localparam int FIFO_OVERFLOW = 2;
  localparam int OVERRUN = 3;
  localparam int SAMPLE_LOST = 4;
  localparam int MISSED = 5;
  localparam int BIST_DONE = 6;

  // RAMs of RAM_COMMAND
  localparam int STATE_RAM = 0;
  localparam int FILTER_RAM = 1;
  localparam int RANGE_TABLE = 2;
  localparam int MEASUREMENT_STORE = 3;

  typedef struct {
    bit       write;
    bit [9:0] address;
    bit [7:0] data;
  } step_t;

  // TRANSFER LISTS
  // RAM_ADDRESS and RAM_DATA keep their value, so a RAM command writes only the bytes that
  // change. Multi-byte values are little-endian, lowest address first.
  class host_plan;

    step_t     steps [$];
    bit [7:0]  results [$];
    bit [15:0] address_shadow;
    bit [1:0]  address_known;
    bit [63:0] data_shadow;
    bit [7:0]  data_known;

    function new();
      forget();
    endfunction

    function void forget();
      address_known = 2'b00;
      data_known = 8'h00;
    endfunction

    function void add(bit write, bit [9:0] address, bit [7:0] data);
      step_t step;

      step.write = write;
      step.address = address;
      step.data = data;
      steps.push_back(step);
    endfunction

    function void write_bytes(bit [9:0] address, bit [63:0] value, int count);
      for (int i = 0; i < count; i++) begin
        add(1'b1, address + 10'(i), value[8 * i +: 8]);
      end
    endfunction

    function void read_bytes(bit [9:0] address, int count);
      for (int i = 0; i < count; i++) begin
        add(1'b0, address + 10'(i), 8'h00);
      end
    endfunction

    // Value of the last count results
    function bit [63:0] value(int count);
      bit [63:0] result = 64'd0;

      for (int i = 0; i < count; i++) begin
        result[8 * i +: 8] = results[results.size() - count + i];
      end
      return result;
    endfunction

    function void ram_address(int address);
      bit [15:0] word = 16'(address);

      for (int i = 0; i < 2; i++) begin
        if (!address_known[i] || address_shadow[8 * i +: 8] != word[8 * i +: 8]) begin
          add(1'b1, RAM_ADDRESS + 10'(i), word[8 * i +: 8]);
          address_shadow[8 * i +: 8] = word[8 * i +: 8];
          address_known[i] = 1'b1;
        end
      end
    endfunction

    function void ram_data(bit [63:0] word);
      for (int i = 0; i < 8; i++) begin
        if (!data_known[i] || data_shadow[8 * i +: 8] != word[8 * i +: 8]) begin
          add(1'b1, RAM_DATA + 10'(i), word[8 * i +: 8]);
          data_shadow[8 * i +: 8] = word[8 * i +: 8];
          data_known[i] = 1'b1;
        end
      end
    endfunction

    function void ram_write(int ram, int address, bit [63:0] word);
      ram_address(address);
      ram_data(word);
      add(1'b1, RAM_COMMAND, {5'd0, 1'b1, 2'(ram)});
    endfunction

    function void ram_read(int ram, int address);
      ram_address(address);
      add(1'b1, RAM_COMMAND, {5'd0, 1'b0, 2'(ram)});
      read_bytes(RAM_DATA, 8);
    endfunction

    // Words 0 to 5 (those set in words) of channels first, first + step, ..., word by word so
    // that RAM_DATA changes little, and their filter words
    function void load_channels(int first, int count, int step, channel_t state [MAX_CHANNELS],
                                bit [63:0] filter [MAX_CHANNELS], bit with_filter, bit [5:0] words);
      for (int w = 0; w < 6; w++) begin
        if (words[w]) begin
          for (int i = 0; i < count; i++) begin
            int c = first + i * step;

            ram_write(STATE_RAM, 8 * c + w, state_word(state[c], w));
          end
        end
      end
      if (with_filter) begin
        for (int i = 0; i < count; i++) begin
          int c = first + i * step;

          ram_write(FILTER_RAM, c, filter[c]);
        end
      end
    endfunction

    // Rate words, each followed by the filter word of the same value
    function void load_rates(int first, int count, channel_t state [MAX_CHANNELS]);
      for (int c = first; c < first + count; c++) begin
        ram_write(STATE_RAM, 8 * c, state_word(state[c], 0));
        ram_write(FILTER_RAM, c, state_word(state[c], 0));
      end
    endfunction

    // After a RAM read, RAM_DATA holds the word read.
    function bit [63:0] ram_result();
      data_shadow = value(8);
      data_known = 8'hFF;
      return data_shadow;
    endfunction

  endclass

endpackage
