// Element sums of one lane

module wdec_adder_tree (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic [2:0]           stage_enable,
  input  logic [3:0][127:0]    vectors,
  output logic [127:0]         sums
);

  // Sum element j of the four codebook vectors
  for (genvar element = 0; element < 8; element++) begin : g_element
    logic [3:0][15:0] operands;

    for (genvar book = 0; book < 4; book++) begin : g_book
      assign operands[book] = vectors[book][16*element+:16];
    end

    wdec_bf16_sum4 u_sum (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .stage_enable (stage_enable),
      .operands     (operands),
      .sum          (sums[16*element+:16])
    );
  end

endmodule
