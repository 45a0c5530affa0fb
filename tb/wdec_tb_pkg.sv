// Weight decoder testbench constants and stimulus

package wdec_tb_pkg;
  import wdec_model_pkg::*;

  // Reset: minimum low time of rst_n in cycles
  localparam int RESET_CYCLES = 8;

  // Edge a is the first edge at which rst_n is sampled low. A transfer may still complete at edge a + 2.
  localparam int RESET_ACCEPT_EDGES = 3;

  // Edge b is the first edge at which rst_n is sampled high. No transfer completes before edge b + 5.
  localparam int RELEASE_QUIET_EDGES = 5;

  // Stall cycles of the long_stall run, past bit 22 of the stall counter
  localparam int LONG_STALL_CYCLES = (1 << 22) + 64;

  // Tile framing
  localparam int TILE_ROWS = 64;
  localparam int WEIGHTS_PER_ROW = 64;

  // Latency limit from a tile's last code word to its first row, and the count of the pipeline table.
  // A second lane takes the last word's second group in the same cycle as the first, one edge earlier.
  localparam int LATENCY_LIMIT = 21;
  localparam int LATENCY_EXPECTED = LATENCY_LIMIT + 1 - wdec_pkg::LANES;

  // Cycles in which one slice takes one code word
  localparam int CYCLES_PER_CODE_WORD = 2 / wdec_pkg::LANES;

  // Peak rate: every lane of the four slices retires one group of eight weights per cycle
  localparam real PEAK_WEIGHTS_PER_CYCLE = 32.0 * wdec_pkg::LANES;

  // The collisions run's window takes 20 code words in exactly 20 cycles with two lanes and 40 words in
  // 80 cycles with one, because the gather window of two lanes holds more of the tile before the port stalls.
  // One lost cycle in it costs 3.05 weights per cycle with two lanes and 0.40 with one, so the tolerance
  // stays below both.
  localparam real PEAK_TOLERANCE = 0.25;
  localparam int PEAK_SKIP_WORDS = 4;
  localparam int PEAK_WINDOW_WORDS = 16;

  // Edges from a weight_ready sample to the tile SRAM read it allows, and from that read to weight_valid
  localparam int READY_TO_READ_EDGES = 2;
  localparam int READ_TO_VALID_EDGES = 3;

  // Rows of the output FIFO
  localparam int OUTPUT_FIFO_ROWS = 5;

  // Register map
  localparam logic [7:0] REG_IDENTIFICATION = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_IN_FLIGHT = 8'h08;
  localparam logic [7:0] REG_ERROR = 8'h0C;
  localparam logic [7:0] REG_TILES = 8'h10;
  localparam logic [7:0] REG_GROUPS = 8'h14;
  localparam logic [7:0] REG_STALL_CYCLES = 8'h18;
  localparam logic [7:0] REG_CONFLICT_CYCLES = 8'h1C;
  localparam logic [7:0] REG_UNLISTED = 8'h20;
  localparam logic [31:0] IDENTIFICATION_VALUE = {16'h5744, 8'h01, 8'(wdec_pkg::LANES)};
  localparam int STATUS_RESET_DONE_BIT = 0;
  localparam int ERROR_FRAMING_BIT = 0;
  localparam int ERROR_OVERLONG_BIT = 1;
  localparam int ERROR_ADDRESS_BIT = 2;

  // Service order streams: the bank of each lookup register of a slice (lane 0 codebooks 0 to 3, then lane 1)
  // in each code word, and the cycles that the queue model adds to the tile latency over a conflict-free tile
  // (model/queue_model.py --streams). Two conflict-free words lead each stream.
  localparam int SERVICE_ORDER_STREAMS = 6;
  localparam string SERVICE_ORDER_LEAD_IN = "01234567 01234567";
  localparam string SERVICE_ORDER_BANKS[SERVICE_ORDER_STREAMS] = '{
    "74737167 77377157 77337566 74737156",
    "17777311 77777604 76407203 72773777",
    "76776767 77667767 66666767",
    "56556666 66665555 56665555 56656565",
    "75777575 77575575 57575557",
    "67756556 64565466 54544575"
  };
  localparam int SERVICE_ORDER_EXTRA_CYCLES[SERVICE_ORDER_STREAMS] = '{12, 14, 9, 12, 11, 6};

  // Collision patterns
  localparam int PATTERN_RETURN_CLASH = 0;
  localparam int PATTERN_HOT_BANK = 1;
  localparam int PATTERN_SAME_INDEX = 2;
  localparam int PATTERN_TWO_BANKS = 3;
  localparam int PATTERN_MIRRORED = 4;
  localparam int PATTERN_ONE_BANK = 5;

  // Codebook writes
  typedef struct packed {
    logic [10:0]  addr;
    logic [127:0] data;
  } book_write_t;

  // Special BF16 values
  localparam logic [15:0] BF16_ONE = 16'h3F80;
  localparam logic [15:0] BF16_TWO = 16'h4000;
  localparam logic [15:0] BF16_POSITIVE_INFINITY = 16'h7F80;
  localparam logic [15:0] BF16_NEGATIVE_INFINITY = 16'hFF80;
  localparam logic [15:0] BF16_NAN = 16'h7FC0;
  localparam logic [15:0] BF16_MAX = 16'h7F7F;
  localparam logic [15:0] BF16_MIN_NORMAL = 16'h0080;

  // Stimulus generators. They are class methods, so that a simulator that inlines package
  // functions at every call compiles each of them once.
  class stimulus;

    // Own generator, so that every simulator sees the same stimulus for a seed
    static longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

    static function void seed(input int unsigned value);
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(value) * 64'hBF58_476D_1CE4_E5B9);
      if (random_state == 0) begin
        random_state = 1;
      end
    endfunction

    static function int unsigned next();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[63:32];
    endfunction

    static function int unsigned below(input int unsigned limit);
      return next() % limit;
    endfunction

    static function bit percent(input int value);
      return below(100) < value;
    endfunction

    // Pick a BF16 value, mostly normal with close exponents so that sums cancel
    static function logic [15:0] value(input int special_per_1024);
      int unsigned pick;
      logic [15:0] specials[10];
      logic [7:0] exponent;

      specials = '{16'h0000, 16'h8000, BF16_POSITIVE_INFINITY, BF16_NEGATIVE_INFINITY, BF16_NAN,
                   16'hFFC1, 16'h0001, 16'h8043, BF16_MAX, BF16_MIN_NORMAL};
      pick = next();
      if (int'(pick[9:0]) < special_per_1024) begin
        return specials[pick[31:16] % 10];
      end
      if (pick[12:10] == 0) begin
        exponent = 8'(100 + int'(pick[21:16]) % 56);
      end else begin
        exponent = 8'(123 + int'(pick[21:16]) % 8);
      end
      return {pick[13], exponent, pick[30:24]};
    endfunction

    static function logic [127:0] vector(input int special_per_1024);
      logic [127:0] result;

      for (int element = 0; element < 8; element++) begin
        result[16*element+:16] = value(special_per_1024);
      end
      return result;
    endfunction

    // Pick a vector of values a little above the smallest normal, so that sums cancel to below it
    static function logic [127:0] tiny_vector();
      logic [127:0] result;
      int unsigned pick;

      for (int element = 0; element < 8; element++) begin
        pick = next();
        result[16*element+:16] = {pick[0], 8'(1 + int'(pick[7:4]) % 3), 5'd0, pick[9:8]};
      end
      return result;
    endfunction

    // Pick a row scale, with rare scales that overflow, underflow or are special
    static function logic [15:0] scale(input int special_per_1024);
      int unsigned pick;
      logic [15:0] specials[12];

      specials = '{16'h0000, 16'h8000, BF16_POSITIVE_INFINITY, BF16_NEGATIVE_INFINITY, BF16_NAN,
                   16'h0011, BF16_ONE, 16'hBF80, 16'h7E00, 16'h0200, BF16_MAX, BF16_MIN_NORMAL};
      pick = next();
      if (int'(pick[9:0]) < special_per_1024) begin
        return specials[pick[31:16] % 12];
      end
      return {pick[10], 8'(120 + int'(pick[15:11]) % 15), pick[22:16]};
    endfunction

    static function logic [255:0] word();
      logic [255:0] result;

      for (int part = 0; part < 8; part++) begin
        result[32*part+:32] = next();
      end
      return result;
    endfunction

    // Build an index from a bank and a row of that bank (entry e is in bank e[2:0])
    static function logic [7:0] entry_index(input int bank, input int bank_row);
      return {5'(bank_row), 3'(bank)};
    endfunction

    // Pick an index in one of the first banks and rows. Calls are kept in separate statements,
    // because the order in which arguments are evaluated differs between simulators.
    static function logic [7:0] random_index(input int banks, input int rows_per_bank);
      int bank;
      int bank_row;

      bank = below(banks);
      bank_row = below(rows_per_bank);
      return entry_index(bank, bank_row);
    endfunction

    // Build a code word whose indices use only the first rows of each bank
    static function logic [255:0] limited_code_word(input int rows_per_bank);
      logic [255:0] result;

      for (int lookup = 0; lookup < 32; lookup++) begin
        result[8*lookup+:8] = random_index(8, rows_per_bank);
      end
      return result;
    endfunction

    // Build a code word in which the eight lookups of every slice use eight different banks
    static function logic [255:0] spread_code_word(input int rows_per_bank);
      logic [255:0] result;
      int unsigned rotation;

      for (int slice = 0; slice < 4; slice++) begin
        rotation = below(8);
        for (int lane = 0; lane < 2; lane++) begin
          for (int book = 0; book < 4; book++) begin
            result[64*slice+32*lane+8*book+:8] = entry_index((4 * lane + book + rotation) % 8, below(rows_per_bank));
          end
        end
      end
      return result;
    endfunction

    // Build a code word that sends lookup k of group g in slice s to bank (4g + k + s) mod 8 in every word.
    // Every bank then serves one lookup register, and no two lookups of a cycle meet on a bank.
    static function logic [255:0] peak_code_word(input int rows_per_bank);
      logic [255:0] result;

      for (int slice = 0; slice < 4; slice++) begin
        for (int group = 0; group < 2; group++) begin
          for (int book = 0; book < 4; book++) begin
            result[64*slice+32*group+8*book+:8] = entry_index((4 * group + book + slice) % 8, below(rows_per_bank));
          end
        end
      end
      return result;
    endfunction

    // Build a code word that gives every slice the same eight lookups, in the first banks only
    static function logic [255:0] shared_code_word(input int banks);
      logic [63:0] part;

      for (int lookup = 0; lookup < 8; lookup++) begin
        part[8*lookup+:8] = random_index(banks, 4);
      end
      return {4{part}};
    endfunction

    // Build one row of a collision pattern, repeated in every slice
    static function logic [255:0] collision_word(input int pattern, input int row);
      logic [255:0] result;
      logic [7:0] index;
      int bank;

      for (int slice = 0; slice < 4; slice++) begin
        case (pattern)
          // Row r queues lane 0 codebook 0 in bank 3 behind four lane 1 requests, row r+1 sends it to idle bank 5
          PATTERN_RETURN_CLASH: begin
            if (row % 2 == 0) begin
              for (int book = 0; book < 4; book++) begin
                result[64*slice+32+8*book+:8] = entry_index(3, below(4));
              end
              result[64*slice+:8] = entry_index(3, below(4));
              result[64*slice+8+:8] = entry_index(0, below(4));
              result[64*slice+16+:8] = entry_index(1, below(4));
              result[64*slice+24+:8] = entry_index(2, below(4));
            end else begin
              result[64*slice+:8] = entry_index(5, below(4));
              result[64*slice+8+:8] = entry_index(6, below(4));
              result[64*slice+16+:8] = entry_index(7, below(4));
              result[64*slice+24+:8] = entry_index(4, below(4));
              for (int book = 0; book < 4; book++) begin
                result[64*slice+32+8*book+:8] = entry_index(book, below(4));
              end
            end
          end
          PATTERN_HOT_BANK: begin
            for (int lookup = 0; lookup < 8; lookup++) begin
              result[64*slice+8*lookup+:8] = entry_index(row % 8, below(4));
            end
          end
          PATTERN_SAME_INDEX: begin
            index = random_index(8, 4);
            for (int lookup = 0; lookup < 8; lookup++) begin
              result[64*slice+8*lookup+:8] = index;
            end
          end
          // Eight rows in a row put every lookup in one bank, which fills that bank's queue
          PATTERN_ONE_BANK: begin
            for (int lookup = 0; lookup < 8; lookup++) begin
              result[64*slice+8*lookup+:8] = entry_index((row / 8) % 8, below(4));
            end
          end
          PATTERN_TWO_BANKS: begin
            for (int lookup = 0; lookup < 8; lookup++) begin
              bank = below(2) == 0 ? 2 : 6;
              result[64*slice+8*lookup+:8] = entry_index(bank, below(4));
            end
          end
          default: begin
            for (int book = 0; book < 4; book++) begin
              index = random_index(8, 4);
              result[64*slice+8*book+:8] = index;
              result[64*slice+32+8*book+:8] = index;
            end
          end
        endcase
      end
      return result;
    endfunction

    // Frame a tile from its scales and code words
    static function port_word_queue_t frame(input logic set, input scale_queue_t scales,
                                            input code_word_queue_t code_words, input bit mark_last = 1'b1);
      return frame_tile(set, scales, code_words, mark_last);
    endfunction

  endclass

endpackage
