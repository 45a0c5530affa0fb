// Weight decoder reference model

// verilator lint_off UNUSEDSIGNAL
// verilator lint_off DECLFILENAME
package wdec_model_pkg;

  localparam logic [15:0] BF16_CANONICAL_NAN = 16'h7FC0;
  localparam int TILE_ROWS_MAX = 64;
  localparam int SCALE_WORDS = 4;
  localparam int SCALES_PER_WORD = 16;

  typedef struct packed {
    logic         last;
    logic [255:0] data;
  } port_word_t;

  typedef port_word_t port_word_queue_t[$];
  typedef logic [15:0] scale_queue_t[$];
  typedef logic [255:0] code_word_queue_t[$];
  typedef logic [1023:0] row_queue_t[$];

  // Classify a BF16 value
  function automatic bit bf16_is_nan(input logic [15:0] value);
    return value[14:7] == 8'hFF && value[6:0] != 7'd0;
  endfunction

  function automatic bit bf16_is_infinity(input logic [15:0] value);
    return value[14:7] == 8'hFF && value[6:0] == 7'd0;
  endfunction

  // A zero exponent is zero: subnormals are flushed and keep their sign
  function automatic bit bf16_is_zero(input logic [15:0] value);
    return value[14:7] == 8'h00;
  endfunction

  function automatic int leading_one(input int unsigned value);
    for (int position = 31; position >= 0; position--) begin
      if (value[position]) begin
        return position;
      end
    end
    return -1;
  endfunction

  // Pack a finite magnitude with exponent range checks
  function automatic logic [15:0] bf16_pack(input logic sign, input int exponent, input int unsigned significand);
    if (exponent >= 255) begin
      return {sign, 8'hFF, 7'd0};
    end
    if (exponent <= 0) begin
      return {sign, 15'd0};
    end
    return {sign, 8'(exponent), significand[6:0]};
  endfunction

  // Round to nearest, ties to even, keeping the bits above position drop
  function automatic int unsigned round_nearest_even(input int unsigned value, input int drop);
    int unsigned kept;
    bit round_bit;
    bit sticky;

    kept = value >> drop;
    round_bit = value[drop-1];
    sticky = (value & ((32'd1 << (drop - 1)) - 32'd1)) != 0;
    if (round_bit && (sticky || kept[0])) begin
      kept++;
    end
    return kept;
  endfunction

  function automatic logic [15:0] bf16_sum4(input logic [15:0] a0, a1, a2, a3);
    logic [15:0] operands[4];
    bit has_nan;
    bit has_positive_infinity;
    bit has_negative_infinity;
    bit all_zero;
    bit all_negative_zero;
    int emax;
    int total;
    int unsigned magnitude;
    int lead;
    int unsigned significand;
    logic sign;

    operands = '{a0, a1, a2, a3};

    // Unknown in, unknown out
    if ($isunknown({a0, a1, a2, a3})) begin
      return 'x;
    end

    // Classify the operands
    has_nan = 0;
    has_positive_infinity = 0;
    has_negative_infinity = 0;
    all_zero = 1;
    all_negative_zero = 1;
    emax = 0;
    foreach (operands[i]) begin
      has_nan |= bf16_is_nan(operands[i]);
      if (bf16_is_infinity(operands[i])) begin
        if (operands[i][15]) begin
          has_negative_infinity = 1;
        end else begin
          has_positive_infinity = 1;
        end
      end
      if (!bf16_is_zero(operands[i])) begin
        all_zero = 0;
        all_negative_zero = 0;
        if (int'(operands[i][14:7]) > emax) begin
          emax = int'(operands[i][14:7]);
        end
      end else if (!operands[i][15]) begin
        all_negative_zero = 0;
      end
    end

    // Special operands
    if (has_nan || (has_positive_infinity && has_negative_infinity)) begin
      return BF16_CANONICAL_NAN;
    end
    if (has_positive_infinity) begin
      return 16'h7F80;
    end
    if (has_negative_infinity) begin
      return 16'hFF80;
    end
    if (all_zero) begin
      return all_negative_zero ? 16'h8000 : 16'h0000;
    end

    // Align to the largest exponent with three guard bits and a sticky bit each
    total = 0;
    foreach (operands[i]) begin
      int unsigned shifted;
      int unsigned aligned;
      int distance;
      bit operand_sticky;
      int unsigned value;

      if (bf16_is_zero(operands[i])) begin
        continue;
      end
      shifted = {21'd0, 1'b1, operands[i][6:0], 3'd0};
      distance = emax - int'(operands[i][14:7]);
      if (distance >= 12) begin
        aligned = 0;
        operand_sticky = 1;
      end else begin
        aligned = shifted >> distance;
        operand_sticky = (shifted & ((32'd1 << distance) - 32'd1)) != 0;
      end
      value = {aligned[30:0], operand_sticky};
      total += operands[i][15] ? -int'(value) : int'(value);
    end

    // Exact cancellation gives a positive zero
    if (total == 0) begin
      return 16'h0000;
    end
    sign = total < 0;
    magnitude = sign ? -total : total;
    lead = leading_one(magnitude);

    // Round once to eight significant bits
    if (lead <= 7) begin
      significand = magnitude << (7 - lead);
    end else begin
      significand = round_nearest_even(magnitude, lead - 7);
      if (significand == 256) begin
        significand = 128;
        lead++;
      end
    end
    return bf16_pack(sign, emax + lead - 11, significand);
  endfunction

  function automatic logic [15:0] bf16_mul(input logic [15:0] x, input logic [15:0] scale);
    logic sign;
    int unsigned product;
    int unsigned significand;
    int exponent;

    if ($isunknown({x, scale})) begin
      return 'x;
    end
    sign = x[15] ^ scale[15];

    // Special operands
    if (bf16_is_nan(x) || bf16_is_nan(scale)) begin
      return BF16_CANONICAL_NAN;
    end
    if ((bf16_is_infinity(x) && bf16_is_zero(scale)) || (bf16_is_zero(x) && bf16_is_infinity(scale))) begin
      return BF16_CANONICAL_NAN;
    end
    if (bf16_is_infinity(x) || bf16_is_infinity(scale)) begin
      return {sign, 8'hFF, 7'd0};
    end
    if (bf16_is_zero(x) || bf16_is_zero(scale)) begin
      return {sign, 15'd0};
    end

    // Multiply the significands and round once
    product = {1'b1, x[6:0]} * {1'b1, scale[6:0]};
    exponent = int'(x[14:7]) + int'(scale[14:7]) - 127;
    if (product[15]) begin
      exponent++;
      significand = round_nearest_even(product, 8);
    end else begin
      significand = round_nearest_even(product, 7);
    end
    if (significand == 256) begin
      significand = 128;
      exponent++;
    end
    return bf16_pack(sign, exponent, significand);
  endfunction

  // Build the port words of one tile
  function automatic port_word_t header_word(input logic set);
    port_word_t word;

    word.data = '0;
    word.data[16] = set;
    word.last = 1'b0;
    return word;
  endfunction

  // Frame a tile as header, four scale words and the code words.
  // Clearing mark_last on a 64-row tile builds the overlong case.
  function automatic port_word_queue_t frame_tile(input logic set, input scale_queue_t scales,
                                                  input code_word_queue_t code_words,
                                                  input bit mark_last = 1'b1);
    port_word_queue_t words;
    port_word_t word;
    int rows;

    rows = code_words.size();
    if (rows < 1 || rows > TILE_ROWS_MAX || scales.size() < rows) begin
      $error("frame_tile: %0d code words and %0d scales", rows, scales.size());
      return words;
    end

    words.push_back(header_word(set));

    for (int scale_word = 0; scale_word < SCALE_WORDS; scale_word++) begin
      word.data = '0;
      word.last = 1'b0;
      for (int slot = 0; slot < SCALES_PER_WORD; slot++) begin
        int row;

        row = scale_word * SCALES_PER_WORD + slot;
        if (row < rows) begin
          word.data[16*slot+:16] = scales[row];
        end
      end
      words.push_back(word);
    end

    for (int row = 0; row < rows; row++) begin
      word.data = code_words[row];
      word.last = mark_last && row == rows - 1;
      words.push_back(word);
    end
    return words;
  endfunction

  // Codebook contents and row decoding
  class wdec_model;
    logic [127:0] books[2][4][256];
    bit written[2][4][256];

    function new();
      invalidate();
    endfunction

    // Forget every entry, as after power-up or a reset
    function void invalidate();
      foreach (books[set, book, entry]) begin
        books[set][book][entry] = 'x;
        written[set][book][entry] = 0;
      end
    endfunction

    function void write_book(logic [10:0] addr, logic [127:0] data);
      books[addr[10]][addr[9:8]][addr[7:0]] = data;
      written[addr[10]][addr[9:8]][addr[7:0]] = 1;
    endfunction

    function bit entry_written(logic [10:0] addr);
      return written[addr[10]][addr[9:8]][addr[7:0]];
    endfunction

    function bit group_defined(logic set, logic [255:0] code_word, int group);
      for (int book = 0; book < 4; book++) begin
        if (!written[set][book][code_word[32*group+8*book+:8]]) begin
          return 0;
        end
      end
      return 1;
    endfunction

    function bit row_defined(logic set, logic [255:0] code_word);
      for (int group = 0; group < 8; group++) begin
        if (!group_defined(set, code_word, group)) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // Decode one row. A group that looks up an unwritten entry comes out unknown.
    function logic [1023:0] decode_row(logic set, logic [255:0] code_word, logic [15:0] scale);
      logic [1023:0] row;
      logic [127:0] vectors[4];

      for (int group = 0; group < 8; group++) begin
        if (!group_defined(set, code_word, group)) begin
          row[128*group+:128] = 'x;
          continue;
        end
        for (int book = 0; book < 4; book++) begin
          vectors[book] = books[set][book][code_word[32*group+8*book+:8]];
        end
        for (int weight = 0; weight < 8; weight++) begin
          row[128*group+16*weight+:16] = bf16_mul(bf16_sum4(vectors[0][16*weight+:16],
                                                             vectors[1][16*weight+:16],
                                                             vectors[2][16*weight+:16],
                                                             vectors[3][16*weight+:16]),
                                                  scale);
        end
      end
      return row;
    endfunction

    // Decode every row of a tile
    function row_queue_t decode_tile(logic set, scale_queue_t scales, code_word_queue_t code_words);
      row_queue_t rows;

      foreach (code_words[row]) begin
        rows.push_back(decode_row(set, code_words[row], scales[row]));
      end
      return rows;
    endfunction
  endclass

endpackage
// verilator lint_on DECLFILENAME
// verilator lint_on UNUSEDSIGNAL
