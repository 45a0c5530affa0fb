// Row scale multipliers of one lane

module wdec_scale_mul (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic [1:0]   stage_enable,
  input  logic [127:0] sums,
  input  logic [15:0]  scale,
  output logic [127:0] weights
);

  // Scale element j
  for (genvar element = 0; element < 8; element++) begin : g_element
    wdec_bf16_mul u_mul (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .stage_enable (stage_enable),
      .operand      (sums[16*element+:16]),
      .scale        (scale),
      .product      (weights[16*element+:16])
    );
  end

endmodule
