// Row arithmetic unit check

module row_math_check;
  import wdec_pkg::*;
  import wdec_model_pkg::*;

  localparam int LATENCY = 5;
  localparam int SUM_LATENCY = 3;
  localparam logic [15:0] ONE = 16'h3F80;
  localparam logic [15:0] NEGATIVE_ZERO = 16'h8000;

  typedef struct {
    string                      name;
    longint                     due;
    logic                       last;
    logic [LANES-1:0][127:0]    weights;
    logic [LANES-1:0][127:0]    golden;
    bit                         has_golden;
  } expected_row_t;

  typedef struct {
    string                      name;
    longint                     due;
    logic [LANES-1:0][127:0]    sums;
    logic [LANES-1:0][127:0]    golden;
    bit                         has_golden;
  } expected_sums_t;

  logic                         clk;
  logic                         rst_n;
  logic                         test_mode;
  logic                         in_valid;
  logic                         in_last;
  logic [15:0]                  in_scale;
  logic [LANES-1:0][3:0][127:0] in_vectors;
  logic                         out_valid;
  logic                         out_last;
  logic [LANES-1:0][127:0]      out_weights;

  expected_row_t expected[$];
  expected_sums_t expected_sums[$];
  logic [LANES-1:0][127:0] tree_sums;
  longint        edge_count;
  int            rows_checked;
  int            elements_checked;
  int            model_mismatches;
  int            sum_mismatches;
  int            sums_checked;
  int            golden_mismatches;
  int            golden_model_differences;
  int            order_mismatches;
  int            protocol_errors;
  int            golden_cases;
  int            random_rows;
  int            seed;

  wdec_row_math u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .in_valid    (in_valid),
    .in_last     (in_last),
    .in_scale    (in_scale),
    .in_vectors  (in_vectors),
    .out_valid   (out_valid),
    .out_last    (out_last),
    .out_weights (out_weights)
  );

  // Probe the adder tree outputs
  for (genvar lane = 0; lane < LANES; lane++) begin : g_probe
    assign tree_sums[lane] = u_dut.g_lane[lane].sums;
  end

  // Run the clock
  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // Return one of the 24 orders of four operands
  function automatic logic [3:0][15:0] permute(input logic [3:0][15:0] operands, input int order);
    int picks[4];
    int remaining[$];
    int code;
    logic [3:0][15:0] ordered;

    remaining = '{0, 1, 2, 3};
    code = order;
    for (int position = 0; position < 4; position++) begin
      int choice;

      choice = code % (4 - position);
      code = code / (4 - position);
      picks[position] = remaining[choice];
      remaining.delete(choice);
    end
    for (int position = 0; position < 4; position++) begin
      ordered[position] = operands[picks[position]];
    end
    return ordered;
  endfunction

  // Compute the reference row from the model
  function automatic logic [LANES-1:0][127:0] model_row(input logic [LANES-1:0][3:0][127:0] vectors,
                                                        input logic [15:0] scale);
    logic [LANES-1:0][127:0] row;

    for (int lane = 0; lane < LANES; lane++) begin
      for (int element = 0; element < 8; element++) begin
        row[lane][16*element+:16] = bf16_mul(bf16_sum4(vectors[lane][0][16*element+:16],
                                                       vectors[lane][1][16*element+:16],
                                                       vectors[lane][2][16*element+:16],
                                                       vectors[lane][3][16*element+:16]),
                                             scale);
      end
    end
    return row;
  endfunction

  // Compute the reference sums from the model
  function automatic logic [LANES-1:0][127:0] model_sums(input logic [LANES-1:0][3:0][127:0] vectors);
    logic [LANES-1:0][127:0] sums;

    for (int lane = 0; lane < LANES; lane++) begin
      for (int element = 0; element < 8; element++) begin
        sums[lane][16*element+:16] = bf16_sum4(vectors[lane][0][16*element+:16],
                                               vectors[lane][1][16*element+:16],
                                               vectors[lane][2][16*element+:16],
                                               vectors[lane][3][16*element+:16]);
      end
    end
    return sums;
  endfunction

  // Drive one row and queue its expected sums and result
  task automatic send_row(input string name, input logic [LANES-1:0][3:0][127:0] vectors,
                          input logic [15:0] scale, input logic last,
                          input bit has_golden, input logic [LANES-1:0][127:0] golden,
                          input bit has_golden_sums, input logic [LANES-1:0][127:0] golden_sums);
    expected_row_t row;
    expected_sums_t sums;

    @(negedge clk);
    in_valid = 1'b1;
    in_last = last;
    in_scale = scale;
    in_vectors = vectors;
    row.name = name;
    row.due = edge_count + longint'(LATENCY);
    row.last = last;
    row.weights = model_row(vectors, scale);
    row.golden = golden;
    row.has_golden = has_golden;
    expected.push_back(row);
    sums.name = name;
    sums.due = edge_count + longint'(SUM_LATENCY);
    sums.sums = model_sums(vectors);
    sums.golden = golden_sums;
    sums.has_golden = has_golden_sums;
    expected_sums.push_back(sums);
  endtask

  // Leave the input idle with unknown or random data
  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      in_valid = 1'b0;
      if ($urandom_range(0, 1) == 0) begin
        in_last = 1'bx;
        in_scale = 'x;
        in_vectors = 'x;
      end
      else begin
        in_last = 1'($urandom);
        in_scale = 16'($urandom);
        for (int word = 0; word < LANES * 16; word++) begin
          in_vectors[word/16][(word/4)%4][32*(word%4)+:32] = $urandom;
        end
      end
    end
  endtask

  // Compare every output row and its timing
  always @(negedge clk) begin
    if (rst_n && expected.size() > 0 && expected[0].due == edge_count) begin
      expected_row_t row;

      row = expected.pop_front();
      rows_checked++;
      if (out_valid !== 1'b1 || out_last !== row.last) begin
        protocol_errors++;
        $display("FAIL  %s: out_valid %b out_last %b at edge %0d, expected 1 %b", row.name, out_valid,
                 out_last, edge_count, row.last);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        for (int element = 0; element < 8; element++) begin
          logic [15:0] actual;
          logic [15:0] reference;
          logic [15:0] golden;

          actual = out_weights[lane][16*element+:16];
          reference = row.weights[lane][16*element+:16];
          golden = row.golden[lane][16*element+:16];
          elements_checked++;
          if (actual !== reference) begin
            model_mismatches++;
            if (model_mismatches <= 20) begin
              $display("FAIL  %s lane %0d element %0d: %h, model %h", row.name, lane, element, actual,
                       reference);
            end
          end
          if (row.has_golden && actual !== golden) begin
            golden_mismatches++;
            if (golden_mismatches <= 20) begin
              $display("FAIL  %s lane %0d element %0d: %h, expected %h", row.name, lane, element, actual,
                       golden);
            end
          end
          if (row.has_golden && reference !== golden) begin
            golden_model_differences++;
            if (golden_model_differences <= 20) begin
              $display("FAIL  %s lane %0d element %0d: model %h, expected %h", row.name, lane, element,
                       reference, golden);
            end
          end
        end
      end
    end
    else if (edge_count > 0 && (out_valid !== 1'b0 || out_last !== 1'b0)) begin
      protocol_errors++;
      $display("FAIL  out_valid %b out_last %b at edge %0d with no row due", out_valid, out_last, edge_count);
    end
  end

  // Compare the adder tree outputs of every row
  always @(negedge clk) begin
    if (rst_n && expected_sums.size() > 0 && expected_sums[0].due == edge_count) begin
      expected_sums_t row;

      row = expected_sums.pop_front();
      for (int lane = 0; lane < LANES; lane++) begin
        for (int element = 0; element < 8; element++) begin
          logic [15:0] actual;

          actual = tree_sums[lane][16*element+:16];
          sums_checked++;
          if (actual !== row.sums[lane][16*element+:16]
              || (row.has_golden && actual !== row.golden[lane][16*element+:16])) begin
            sum_mismatches++;
            if (sum_mismatches <= 20) begin
              $display("FAIL  %s lane %0d element %0d: sum %h, model %h, expected %h", row.name, lane, element,
                       actual, row.sums[lane][16*element+:16], row.golden[lane][16*element+:16]);
            end
          end
        end
      end
    end
  end

  // Check one sum in all 24 orders, scaled by one
  task automatic check_sum(input string name, input logic [15:0] a0, a1, a2, a3, input logic [15:0] sum);
    logic [3:0][15:0]             operands;
    logic [LANES-1:0][3:0][127:0] vectors;
    logic [LANES-1:0][127:0]      golden;
    int                           order;

    operands = {a3, a2, a1, a0};
    golden = {LANES * 8{sum}};
    order = 0;
    golden_cases++;
    while (order < 24) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int element = 0; element < 8; element++) begin
          logic [3:0][15:0] ordered;

          ordered = permute(operands, order % 24);
          order++;
          for (int book = 0; book < 4; book++) begin
            vectors[lane][book][16*element+:16] = ordered[book];
          end
        end
      end
      send_row(name, vectors, ONE, 1'b0, 1'b1, golden, 1'b1, golden);
    end
  endtask

  // Check one product, the operand passed through the sum with negative zeros
  task automatic check_product(input string name, input logic [15:0] operand, input logic [15:0] scale,
                               input logic [15:0] product);
    logic [3:0][15:0]             operands;
    logic [LANES-1:0][3:0][127:0] vectors;
    logic [LANES-1:0][127:0]      golden;

    operands = {NEGATIVE_ZERO, NEGATIVE_ZERO, NEGATIVE_ZERO, operand};
    golden = {LANES * 8{product}};
    golden_cases++;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int element = 0; element < 8; element++) begin
        logic [3:0][15:0] ordered;

        ordered = permute(operands, lane * 8 + element);
        for (int book = 0; book < 4; book++) begin
          vectors[lane][book][16*element+:16] = ordered[book];
        end
      end
    end
    send_row(name, vectors, scale, 1'b0, 1'b1, golden, 1'b0, golden);
  endtask

  // Draw an operand that stresses alignment and cancellation
  function automatic logic [15:0] random_operand(input int base_exponent);
    int kind;
    int exponent;

    kind = $urandom_range(0, 99);
    if (kind < 4) begin
      return {1'($urandom), 8'd0, 7'($urandom)};
    end
    if (kind < 6) begin
      return {1'($urandom), 8'hFF, 7'd0};
    end
    if (kind < 7) begin
      return {1'($urandom), 8'hFF, 7'($urandom_range(1, 127))};
    end
    if (kind < 30) begin
      return 16'($urandom);
    end
    exponent = base_exponent + $urandom_range(0, 16) - 14;
    if (exponent < 0) begin
      exponent = 0;
    end
    if (exponent > 254) begin
      exponent = 254;
    end
    return {1'($urandom), 8'(exponent), 7'($urandom)};
  endfunction

  function automatic logic [15:0] random_scale();
    int kind;

    kind = $urandom_range(0, 99);
    if (kind < 3) begin
      return {1'($urandom), 8'd0, 7'($urandom)};
    end
    if (kind < 5) begin
      return {1'($urandom), 8'hFF, 7'($urandom_range(0, 1) * $urandom_range(1, 127))};
    end
    if (kind < 25) begin
      return 16'($urandom);
    end
    return {1'($urandom), 8'($urandom_range(110, 144)), 7'($urandom)};
  endfunction

  // Send random rows. Elements 2k and 2k+1 of every lane hold one operand set in different orders.
  task automatic random_rows_run(input int count);
    logic [LANES-1:0][3:0][127:0] vectors;
    logic [LANES-1:0][127:0]      unused_golden;

    unused_golden = '0;
    for (int row = 0; row < count; row++) begin
      for (int pair = 0; pair < 4; pair++) begin
        logic [3:0][15:0] operands;
        int               base_exponent;

        base_exponent = (($urandom_range(0, 9) == 0) ? $urandom_range(0, 255) : $urandom_range(100, 150));
        for (int book = 0; book < 4; book++) begin
          operands[book] = random_operand(base_exponent);
        end
        if ($urandom_range(0, 7) == 0) begin
          operands[1] = operands[0] ^ 16'h8000;
        end
        for (int lane = 0; lane < LANES; lane++) begin
          for (int element = 2 * pair; element < 2 * pair + 2; element++) begin
            logic [3:0][15:0] ordered;

            ordered = permute(operands, (lane == 0 && element == 2 * pair) ? 0 : $urandom_range(0, 23));
            for (int book = 0; book < 4; book++) begin
              vectors[lane][book][16*element+:16] = ordered[book];
            end
          end
        end
      end
      send_row("random", vectors, random_scale(), 1'($urandom_range(0, 15) == 0), 1'b0, unused_golden, 1'b0,
               unused_golden);
      random_rows++;
      if ($urandom_range(0, 3) == 0) begin
        idle($urandom_range(1, 3));
      end
    end
  endtask

  // Compare results of one operand set in different orders
  always @(negedge clk) begin
    if (out_valid === 1'b1) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int element = 0; element < 8; element++) begin
          if (out_weights[lane][16*element+:16] !== out_weights[0][16*(element/2*2)+:16]) begin
            order_mismatches++;
            $display("FAIL  lane %0d element %0d differs from its reordered twin: %h %h", lane, element,
                     out_weights[lane][16*element+:16], out_weights[0][16*(element/2*2)+:16]);
          end
        end
      end
    end
  end

  // Run every case
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("row math check: seed %0d, %0d lanes", seed, LANES);
    edge_count = 0;
    test_mode = 1'b0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_last = 1'b0;
    in_scale = '0;
    in_vectors = '0;
    repeat (4) begin
      @(negedge clk);
    end
    rst_n = 1'b1;

    $display("row math check: directed sums");
    check_sum("ones", 16'h3F80, 16'h3F80, 16'h3F80, 16'h3F80, 16'h4080);
    check_sum("one to four", 16'h3F80, 16'h4000, 16'h4040, 16'h4080, 16'h4120);
    check_sum("R11 cancellation", 16'h7F00, 16'h0080, 16'hFF00, 16'h0000, 16'h7980);
    check_sum("exact cancellation", 16'h3F80, 16'hBF80, 16'h0000, 16'h8000, 16'h0000);
    check_sum("three minus one", 16'h4040, 16'hBF80, 16'h0000, 16'h0000, 16'h4000);
    check_sum("overflow", 16'h7F7F, 16'h7F7F, 16'h0000, 16'h0000, 16'h7F80);
    check_sum("negative overflow", 16'hFF7F, 16'hFF7F, 16'h0000, 16'h0000, 16'hFF80);
    check_sum("overflow at two to 128", 16'h7F00, 16'h7F00, 16'h0000, 16'h0000, 16'h7F80);
    check_sum("subnormal operand", 16'h0001, 16'h3F80, 16'h0000, 16'h0000, 16'h3F80);
    check_sum("negative subnormals", 16'h8001, 16'h807F, 16'h8000, 16'h8000, 16'h8000);
    check_sum("mixed zero signs", 16'h8001, 16'h8000, 16'h8000, 16'h0001, 16'h0000);
    check_sum("subnormal result", 16'h0100, 16'h80C0, 16'h0000, 16'h0000, 16'h0000);
    check_sum("negative subnormal result", 16'h8100, 16'h00C0, 16'h0000, 16'h0000, 16'h8000);
    check_sum("smallest normal result", 16'h0100, 16'h8080, 16'h0000, 16'h0000, 16'h0080);
    check_sum("subnormal result with fraction", 16'h0100, 16'h80A0, 16'h0000, 16'h0000, 16'h0000);
    check_sum("negative subnormal with fraction", 16'h8100, 16'h00A0, 16'h0000, 16'h0000, 16'h8000);
    check_sum("largest exponent", 16'h7F00, 16'h7E80, 16'h0000, 16'h0000, 16'h7F40);
    check_sum("largest finite", 16'h7F7F, 16'h0000, 16'h8000, 16'h0000, 16'h7F7F);
    check_sum("NaN", 16'h7FC1, 16'h3F80, 16'h0000, 16'h0000, 16'h7FC0);
    check_sum("negative NaN", 16'hFFFF, 16'hFF80, 16'h0000, 16'h0000, 16'h7FC0);
    check_sum("infinity minus infinity", 16'h7F80, 16'hFF80, 16'h3F80, 16'h0000, 16'h7FC0);
    check_sum("infinity plus one", 16'h7F80, 16'h3F80, 16'h0000, 16'h0000, 16'h7F80);
    check_sum("negative infinities", 16'hFF80, 16'hFF80, 16'h7F7F, 16'h0000, 16'hFF80);
    check_sum("infinity and NaN", 16'h7F80, 16'h7F81, 16'h0000, 16'h0000, 16'h7FC0);
    check_sum("tie to even down", 16'h3F80, 16'h3B80, 16'h0000, 16'h0000, 16'h3F80);
    check_sum("tie to even up", 16'h3F81, 16'h3B80, 16'h0000, 16'h0000, 16'h3F82);
    check_sum("above tie by sticky", 16'h3F80, 16'h3B80, 16'h3580, 16'h0000, 16'h3F81);
    check_sum("tie with carry", 16'h3FFF, 16'h3B80, 16'h0000, 16'h0000, 16'h4000);
    check_sum("distance twelve", 16'h3F80, 16'h3980, 16'h0000, 16'h0000, 16'h3F80);

    idle(1);

    $display("row math check: directed products");
    check_product("one and a half squared", 16'h3FC0, 16'h3FC0, 16'h4010);
    check_product("below half", 16'h3F81, 16'h3F81, 16'h3F82);
    check_product("product tie up", 16'h3F81, 16'h3FC0, 16'h3FC2);
    check_product("product tie down", 16'h3F83, 16'h3FC0, 16'h3FC4);
    check_product("negative scale", 16'h3FC0, 16'hBFC0, 16'hC010);
    check_product("product overflow", 16'h7F00, 16'h4000, 16'h7F80);
    check_product("rounding carry overflow", 16'h7F17, 16'h3FD9, 16'h7F80);
    check_product("rounding carry", 16'h7E97, 16'h3FD9, 16'h7F00);
    check_product("product underflow", 16'h0080, 16'h3F00, 16'h0000);
    check_product("negative underflow", 16'h0080, 16'hBF00, 16'h8000);
    check_product("smallest normal", 16'h0080, 16'h3F80, 16'h0080);
    check_product("infinity times zero", 16'h7F80, 16'h0000, 16'h7FC0);
    check_product("zero times infinity", 16'h0000, 16'hFF80, 16'h7FC0);
    check_product("NaN scale", 16'h3F80, 16'h7FFF, 16'h7FC0);
    check_product("infinity times negative", 16'h7F80, 16'hC000, 16'hFF80);
    check_product("negative zero", 16'h8000, 16'h4040, 16'h8000);
    check_product("zero times negative", 16'h0000, 16'hC040, 16'h8000);
    check_product("subnormal scale", 16'h3F80, 16'h0001, 16'h0000);
    check_product("negative subnormal scale", 16'h3F80, 16'h8001, 16'h8000);

    $display("row math check: reset with rows in flight");
    idle(LATENCY + 1);
    check_product("dropped by reset", 16'h3F80, 16'h3F80, 16'h3F80);
    idle(2);
    rst_n = 1'b0;
    expected.delete();
    expected_sums.delete();
    @(negedge clk);
    rst_n = 1'b1;
    check_product("first after reset", 16'h4000, 16'h4000, 16'h4080);
    idle(LATENCY + 1);

    $display("row math check: random rows");
    random_rows_run(20000);
    idle(LATENCY + 1);

    if (expected.size() != 0) begin
      protocol_errors++;
      $display("FAIL  %0d rows never came out", expected.size());
    end
    if (expected_sums.size() != 0) begin
      protocol_errors++;
      $display("FAIL  %0d rows of sums never came out", expected_sums.size());
    end
    $display("row math check: %0d directed cases, %0d random rows, %0d rows, %0d elements and %0d sums checked",
             golden_cases, random_rows, rows_checked, elements_checked, sums_checked);
    $display("row math check: %0d against expected, %0d against model, %0d sums, %0d model against expected, %0d order, %0d protocol",
             golden_mismatches, model_mismatches, sum_mismatches, golden_model_differences, order_mismatches,
             protocol_errors);
    if (golden_mismatches + model_mismatches + sum_mismatches + golden_model_differences + order_mismatches
        + protocol_errors != 0 || rows_checked == 0 || sums_checked == 0) begin
      $error("row math check: FAIL");
    end
    else begin
      $display("row math check: PASS");
    end
    $finish;
  end

endmodule
