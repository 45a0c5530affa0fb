// BF16 multiply

module wdec_bf16_mul (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [1:0]  stage_enable,
  input  logic [15:0] operand,
  input  logic [15:0] scale,
  output logic [15:0] product
);

  logic [1:0] stage_clk;

  // Gate each rank with the valid entering it
  for (genvar stage = 0; stage < 2; stage++) begin : g_gate
    wdec_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .enable    (stage_enable[stage]),
      .gated_clk (stage_clk[stage])
    );
  end

  // Product stage

  logic              operand_zero;
  logic              operand_infinity;
  logic              operand_nan;
  logic              scale_zero;
  logic              scale_infinity;
  logic              scale_nan;
  logic              sign;
  logic              special;
  logic              special_ones;
  logic              special_quiet;
  logic [15:0]       significand_product;
  logic signed [9:0] exponent_sum;

  // Classify both inputs
  assign operand_zero = (operand[14:7] == 8'd0);
  assign operand_infinity = (operand[14:7] == 8'hFF) & (operand[6:0] == 7'd0);
  assign operand_nan = (operand[14:7] == 8'hFF) & (operand[6:0] != 7'd0);
  assign scale_zero = (scale[14:7] == 8'd0);
  assign scale_infinity = (scale[14:7] == 8'hFF) & (scale[6:0] == 7'd0);
  assign scale_nan = (scale[14:7] == 8'hFF) & (scale[6:0] != 7'd0);
  assign sign = operand[15] ^ scale[15];

  // Resolve NaN, infinity and zero results
  assign special_quiet = operand_nan | scale_nan | (operand_infinity & scale_zero) | (operand_zero & scale_infinity);
  assign special_ones = special_quiet | operand_infinity | scale_infinity;
  assign special = special_ones | operand_zero | scale_zero;

  // Multiply and add with the bias taken off
  assign significand_product = {1'b1, operand[6:0]} * {1'b1, scale[6:0]};
  assign exponent_sum = 10'(operand[14:7]) + 10'(scale[14:7]) - 10'sd127;

  logic [15:0]       held_product;
  logic signed [9:0] held_exponent;
  logic              held_sign;
  logic [2:0]        held_special;

  always_ff @(posedge stage_clk[0]) begin
    held_product <= significand_product;
    held_exponent <= exponent_sum;
    held_sign <= sign & ~special_quiet;
    held_special <= {special, special_ones, special_quiet};
  end

  // Rounding stage

  logic [6:0]        kept;
  logic [6:0]        rounded_fraction;
  logic              round_carry;
  logic signed [9:0] result_exponent;
  logic [15:0]       result;

  // Round to nearest even on eight significant bits
  always_comb begin
    logic round_bit;
    logic sticky;
    logic increment;

    if (held_product[15]) begin
      kept = held_product[14:8];
      round_bit = held_product[7];
      sticky = |held_product[6:0];
    end
    else begin
      kept = held_product[13:7];
      round_bit = held_product[6];
      sticky = |held_product[5:0];
    end
    increment = round_bit & (sticky | kept[0]);
    rounded_fraction = kept + 7'(increment);
    round_carry = increment & (&kept);
  end

  // Pack with the exponent range checks
  assign result_exponent = held_exponent + 10'(held_product[15]) + 10'(round_carry);

  always_comb begin
    if (held_special[2]) begin
      result = {held_sign, {8{held_special[1]}}, held_special[0], 6'd0};
    end
    else if (result_exponent >= 10'sd255) begin
      result = {held_sign, 8'hFF, 7'd0};
    end
    else if (result_exponent <= 10'sd0) begin
      result = {held_sign, 15'd0};
    end
    else begin
      result = {held_sign, result_exponent[7:0], rounded_fraction};
    end
  end

  always_ff @(posedge stage_clk[1]) begin
    product <= result;
  end

endmodule
