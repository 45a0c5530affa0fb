// Reference model arithmetic check

module model_check;
  import wdec_model_pkg::*;

  int passed;
  int failed;
  int skipped;

  task automatic expect_value(input string name, input logic [15:0] actual, input logic [15:0] expected);
    if (actual === expected) begin
      passed++;
      $display("ok    %s = %h", name, actual);
    end else begin
      failed++;
      $display("FAIL  %s = %h, expected %h", name, actual, expected);
    end
  endtask

  task automatic expect_true(input string name, input bit condition);
    if (condition) begin
      passed++;
      $display("ok    %s", name);
    end else begin
      failed++;
      $display("FAIL  %s", name);
    end
  endtask

  function automatic bit four_state();
    logic probe;

    probe = 1'bx;
    return $isunknown(probe);
  endfunction

  // Return one of the 24 orders of four operands
  function automatic logic [63:0] permute(input logic [15:0] operands[4], input int order);
    int picks[4];
    int remaining[$];
    int code;

    remaining = '{0, 1, 2, 3};
    code = order;
    for (int position = 0; position < 4; position++) begin
      int radix;
      int choice;

      radix = 4 - position;
      choice = code % radix;
      code = code / radix;
      picks[position] = remaining[choice];
      remaining.delete(choice);
    end
    return {operands[picks[3]], operands[picks[2]], operands[picks[1]], operands[picks[0]]};
  endfunction

  function automatic logic [15:0] sum_in_order(input logic [15:0] operands[4], input int order);
    logic [63:0] ordered;

    ordered = permute(operands, order);
    return bf16_sum4(ordered[15:0], ordered[31:16], ordered[47:32], ordered[63:48]);
  endfunction

  // Pick a finite value, sometimes special, near a shared exponent
  function automatic logic [15:0] random_operand(input int base_exponent);
    logic [15:0] value;
    int kind;
    int exponent;

    kind = $urandom_range(0, 19);
    value[15] = 1'($urandom_range(0, 1));
    value[6:0] = 7'($urandom_range(0, 127));
    exponent = base_exponent + $urandom_range(0, 24) - 12;
    if (exponent < 1) exponent = 1;
    if (exponent > 254) exponent = 254;
    value[14:7] = 8'(exponent);
    if (kind == 0) value[14:7] = 8'h00;
    if (kind == 1) value[14:7] = 8'hFF;
    if (kind == 2) value[14:7] = 8'($urandom_range(1, 254));
    return value;
  endfunction

  initial begin
    logic [15:0] operands[4];
    logic [15:0] reference;
    bit orders_agree;
    wdec_model model;
    logic [255:0] code_word;
    logic [1023:0] row;
    port_word_queue_t words;
    scale_queue_t scales;
    code_word_queue_t code_words;

    passed = 0;
    failed = 0;
    skipped = 0;

    $display("sum4: cancellation");
    // 2^127 and 2^-126 and -2^127: emax 254, V = 0x800, 1 (2^-126 is 253 below, only its sticky survives), -0x800.
    // S = 1, p = 0, E = 254 + 0 - 11 = 243, result 2^116 = 0x7980 against an exact sum of 2^-126.
    expect_value("R11 case +2^127 +2^-126 -2^127 +0", bf16_sum4(16'h7F00, 16'h0080, 16'hFF00, 16'h0000), 16'h7980);
    // 2^127 - 2^127: S = 0, positive zero.
    expect_value("+2^127 -2^127 +0 +0", bf16_sum4(16'h7F00, 16'hFF00, 16'h0000, 16'h0000), 16'h0000);
    // 1.0 and -0.99609375: V = 0x800 and 0x7F8 (d = 1, nothing lost), S = 8, p = 3, E = 127 + 3 - 11 = 119, 2^-8.
    expect_value("1.0 - 0.99609375", bf16_sum4(16'h3F80, 16'hBF7F, 16'h0000, 16'h0000), 16'h3B80);
    // -1.0 + 0.99609375: S = -8, same magnitude, negative.
    expect_value("-1.0 + 0.99609375", bf16_sum4(16'hBF80, 16'h3F7F, 16'h0000, 16'h0000), 16'hBB80);
    // -0 + -0 + +0 + -0: not all negative, so +0.
    expect_value("-0 -0 +0 -0", bf16_sum4(16'h8000, 16'h8000, 16'h0000, 16'h8000), 16'h0000);
    // four negative zeros give -0.
    expect_value("-0 -0 -0 -0", bf16_sum4(16'h8000, 16'h8000, 16'h8000, 16'h8000), 16'h8000);

    $display("sum4: overflow");
    // 0x7F7F twice: V = 0xFF0 each, S = 0x1FE0, p = 12, E = 254 + 12 - 11 = 255, +Inf.
    expect_value("max + max", bf16_sum4(16'h7F7F, 16'h7F7F, 16'h0000, 16'h0000), 16'h7F80);
    // the same with negative signs: -Inf.
    expect_value("-max - max", bf16_sum4(16'hFF7F, 16'hFF7F, 16'h8000, 16'h0000), 16'hFF80);
    // 2^127 + 2^126: V = 0x800 + 0x400, S = 0xC00, p = 11, E = 254, 1.5 * 2^127 = 0x7F40, no overflow.
    expect_value("2^127 + 2^126", bf16_sum4(16'h7F00, 16'h7E80, 16'h0000, 16'h0000), 16'h7F40);

    $display("sum4: subnormals");
    // 0x0001 is subnormal and flushes to +0, so 1.0 remains.
    expect_value("subnormal + 1.0", bf16_sum4(16'h0001, 16'h3F80, 16'h0000, 16'h0000), 16'h3F80);
    // negative subnormals are negative zeros: all four negative, -0.
    expect_value("negative subnormals", bf16_sum4(16'h8001, 16'h8000, 16'h807F, 16'h8000), 16'h8000);
    // one positive subnormal among negative zeros: +0.
    expect_value("mixed-sign subnormals", bf16_sum4(16'h8001, 16'h0040, 16'h8000, 16'h8000), 16'h0000);
    // 1.5 * 2^-126 - 2^-126: emax 1, V = 0xC00 - 0x800 = 0x400, p = 10, E = 1 + 10 - 11 = 0, flushed to +0.
    expect_value("subnormal result flushed", bf16_sum4(16'h00C0, 16'h8080, 16'h0000, 16'h0000), 16'h0000);
    // the negative of the same: -0.
    expect_value("negative subnormal result flushed", bf16_sum4(16'h80C0, 16'h0080, 16'h0000, 16'h0000), 16'h8000);
    // 2^-126 + 2^-126: V = 0x1000, p = 12, E = 2, 2^-125 = 0x0100.
    expect_value("2^-126 + 2^-126", bf16_sum4(16'h0080, 16'h0080, 16'h0000, 16'h0000), 16'h0100);

    $display("sum4: NaN and infinities");
    // any NaN gives the canonical NaN.
    expect_value("NaN payload", bf16_sum4(16'h7FC1, 16'h3F80, 16'h0000, 16'h0000), BF16_CANONICAL_NAN);
    expect_value("negative NaN", bf16_sum4(16'h0000, 16'h0000, 16'hFF81, 16'h0000), BF16_CANONICAL_NAN);
    // +Inf and -Inf together: canonical NaN.
    expect_value("Inf - Inf", bf16_sum4(16'h7F80, 16'hFF80, 16'h3F80, 16'h0000), BF16_CANONICAL_NAN);
    // +Inf twice with a finite value: +Inf.
    expect_value("Inf + Inf - 2", bf16_sum4(16'h7F80, 16'h7F80, 16'hC000, 16'h0000), 16'h7F80);
    expect_value("-Inf + 1", bf16_sum4(16'h3F80, 16'h0000, 16'h0000, 16'hFF80), 16'hFF80);

    $display("sum4: rounding");
    // 1.0 + 2^-8: V = 0x800 + 0x8, S = 0x808, p = 11, kept 0x80, round bit 1, sticky 0, even, 1.0.
    expect_value("tie to even, down", bf16_sum4(16'h3F80, 16'h3B80, 16'h0000, 16'h0000), 16'h3F80);
    // (1 + 2^-7) + 2^-8: S = 0x818, kept 0x81, round bit 1, sticky 0, odd, up to 0x82.
    expect_value("tie to even, up", bf16_sum4(16'h3F81, 16'h3B80, 16'h0000, 16'h0000), 16'h3F82);
    // 1.0 + 2^-8 + 2^-20: 2^-20 is 20 below, V = 1, S = 0x809, sticky 1, up to 0x81.
    expect_value("sticky breaks the tie", bf16_sum4(16'h3F80, 16'h3B80, 16'h3580, 16'h0000), 16'h3F81);
    // 1.9921875 + 2^-8: S = 0xFF8, kept 0xFF, tie, odd, up to 0x100, p = 12, E = 128, 2.0.
    expect_value("rounding carry", bf16_sum4(16'h3FFF, 16'h3B80, 16'h0000, 16'h0000), 16'h4000);
    // 1 + 1 + 1 + 1: S = 0x2000, p = 13, E = 129, 4.0.
    expect_value("1 + 1 + 1 + 1", bf16_sum4(16'h3F80, 16'h3F80, 16'h3F80, 16'h3F80), 16'h4080);
    // 3 - 1 + 0.5 - 0.25: emax 128, V = 0xC00, -0x400, 0x200, -0x100 (d = 0, 1, 2, 3), S = 0x900, p = 11, E = 128, 2.25 = 0x4010.
    expect_value("3 - 1 + 0.5 - 0.25", bf16_sum4(16'h4040, 16'hBF80, 16'h3F00, 16'hBE80), 16'h4010);

    $display("mul");
    // 1.5 * 1.5: P = 0xC0 * 0xC0 = 0x9000, P[15] set, E0 = 128, significand 0x90, 2.25.
    expect_value("1.5 * 1.5", bf16_mul(16'h3FC0, 16'h3FC0), 16'h4010);
    // 1.5 * (1 + 2^-7): P = 0x60C0, significand 0xC1, round 1, sticky 0, odd, up to 0xC2.
    expect_value("mul tie to even, up", bf16_mul(16'h3FC0, 16'h3F81), 16'h3FC2);
    // 1.5 * 1.0234375: P = 0x6240, significand 0xC4, round 1, sticky 0, even, stays.
    expect_value("mul tie to even, down", bf16_mul(16'h3FC0, 16'h3F83), 16'h3FC4);
    // (181/128)^2: P = 0x7FF9, significand 0xFF, round 1, up to 0x100, carry, E0 = 128, 2.0.
    expect_value("mul rounding carry", bf16_mul(16'h3FB5, 16'h3FB5), 16'h4000);
    // 2^127 * 2: E0 = 254 + 128 - 127 = 255, +Inf.
    expect_value("mul overflow", bf16_mul(16'h7F00, 16'h4000), 16'h7F80);
    expect_value("mul overflow negative", bf16_mul(16'h7F00, 16'hC000), 16'hFF80);
    // 2^-126 * 0.5: E0 = 1 + 126 - 127 = 0, flushed to +0.
    expect_value("mul subnormal result", bf16_mul(16'h0080, 16'h3F00), 16'h0000);
    expect_value("mul negative subnormal result", bf16_mul(16'h0080, 16'hBF00), 16'h8000);
    // 2^-125 * 0.5: E0 = 1, 2^-126, the smallest normal.
    expect_value("mul smallest normal result", bf16_mul(16'h0100, 16'h3F00), 16'h0080);
    // subnormal operand is a zero of its sign.
    expect_value("mul subnormal operand", bf16_mul(16'h8040, 16'h3F80), 16'h8000);
    expect_value("mul -0 * -2", bf16_mul(16'h8000, 16'hC000), 16'h0000);
    // NaN and invalid products.
    expect_value("mul NaN", bf16_mul(16'h3F80, 16'hFFFF), BF16_CANONICAL_NAN);
    expect_value("mul Inf * 0", bf16_mul(16'h7F80, 16'h0000), BF16_CANONICAL_NAN);
    expect_value("mul 0 * -Inf", bf16_mul(16'h8000, 16'hFF80), BF16_CANONICAL_NAN);
    expect_value("mul Inf * subnormal", bf16_mul(16'h7F80, 16'h0001), BF16_CANONICAL_NAN);
    expect_value("mul -Inf * -1", bf16_mul(16'hFF80, 16'hBF80), 16'h7F80);
    expect_value("mul Inf * Inf", bf16_mul(16'h7F80, 16'hFF80), 16'hFF80);

    $display("sum4: operand order");
    // Check every order of the directed sets and of random sets.
    orders_agree = 1;
    for (int trial = 0; trial < 4000; trial++) begin
      int base_exponent;

      if (trial == 0) operands = '{16'h7F00, 16'h0080, 16'hFF00, 16'h0000};
      else if (trial == 1) operands = '{16'h3F80, 16'h3B80, 16'h3580, 16'h0000};
      else if (trial == 2) operands = '{16'h3F80, 16'hBF7F, 16'h3B81, 16'hB581};
      else begin
        base_exponent = $urandom_range(1, 254);
        foreach (operands[i]) operands[i] = random_operand(base_exponent);
      end
      reference = sum_in_order(operands, 0);
      for (int order = 1; order < 24; order++) begin
        if (sum_in_order(operands, order) !== reference) begin
          if (orders_agree) begin
            $display("order %0d of %h %h %h %h differs", order, operands[0], operands[1], operands[2], operands[3]);
          end
          orders_agree = 0;
        end
      end
      if (bf16_mul(operands[0], operands[1]) !== bf16_mul(operands[1], operands[0])) begin
        orders_agree = 0;
      end
    end
    expect_true("4000 operand sets agree in all 24 orders, and mul commutes", orders_agree);

    $display("model: codebooks and framing");
    model = new();
    code_word = '0;
    for (int group = 0; group < 8; group++) begin
      for (int book = 0; book < 4; book++) begin
        code_word[32*group+8*book+:8] = 8'(group * 4 + book);
      end
    end
    expect_true("fresh model has no defined row", !model.row_defined(1'b1, code_word));

    // Fill set 1 with 1.0 everywhere except weight 3 of codebook 6 entry 22 (group 5, book 2), which is -3.0.
    for (int book = 0; book < 4; book++) begin
      for (int entry = 0; entry < 32; entry++) begin
        logic [127:0] vector;

        vector = {8{16'h3F80}};
        if (book == 2 && entry == 22) vector[16*3+:16] = 16'hC040;
        model.write_book({1'b1, 2'(book), 8'(entry)}, vector);
      end
    end
    expect_true("set 1 row defined", model.row_defined(1'b1, code_word));
    expect_true("set 0 row still undefined", !model.row_defined(1'b0, code_word));
    row = model.decode_row(1'b1, code_word, 16'h3F00);
    // 1 + 1 + 1 + 1 = 4, times 0.5 is 2.0.
    expect_value("group 0 weight 0", row[15:0], 16'h4000);
    // 1 + 1 - 3 + 1 = 0, exact cancellation gives +0, times 0.5 is +0.
    expect_value("group 5 weight 3", row[128*5+16*3+:16], 16'h0000);
    expect_value("group 7 weight 7", row[1023:1008], 16'h4000);

    // Point group 2 of the row at an unwritten entry.
    code_word[32*2+8*1+:8] = 8'd200;
    row = model.decode_row(1'b1, code_word, 16'h3F00);
    expect_true("unwritten entry makes the row undefined", !model.row_defined(1'b1, code_word));
    // Check the unknown group only where the simulator holds four states.
    if (four_state()) begin
      expect_true("unwritten entry leaves its group unknown", $isunknown(row[128*2+:128]) && !$isunknown(row[127:0]));
    end else begin
      skipped++;
      $display("skip  unwritten entry leaves its group unknown (two-state simulator)");
    end

    model.invalidate();
    expect_true("invalidate forgets every entry", !model.entry_written(11'h400));

    for (int row_index = 0; row_index < 17; row_index++) begin
      scales.push_back(16'(16'h3F80 + row_index));
      code_words.push_back({8{32'(row_index)}});
    end
    words = frame_tile(1'b1, scales, code_words);
    expect_true("17-row tile gives 22 port words", words.size() == 22);
    expect_true("header carries the set", words[0].data == 256'h10000 && !words[0].last);
    expect_true("row 16 scale opens scale word 1", words[2].data[15:0] == 16'h3F90 && words[1].data[255:240] == 16'h3F8F);
    expect_true("rows past the tile leave zero scales", words[2].data[255:16] == '0 && words[3].data == '0 && words[4].data == '0);
    expect_true("last flag on the last code word only", words[21].last && !words[20].last && words[21].data == {8{32'd16}});

    $display("%0d passed, %0d failed, %0d skipped", passed, failed, skipped);
    if (failed != 0) begin
      $fatal(1, "model check failed");
    end
    $finish;
  end
endmodule
