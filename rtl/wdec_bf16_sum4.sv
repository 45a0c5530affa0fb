// Four-operand BF16 sum

module wdec_bf16_sum4 (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic [2:0]      stage_enable,
  input  logic [3:0][15:0] operands,
  output logic [15:0]     sum
);

  logic [2:0] stage_clk;

  // Gate each rank with the valid entering it
  for (genvar stage = 0; stage < 3; stage++) begin : g_gate
    wdec_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .enable    (stage_enable[stage]),
      .gated_clk (stage_clk[stage])
    );
  end

  // Alignment stage

  logic [3:0][7:0]      exponent;
  logic [3:0][6:0]      fraction;
  logic [3:0]           sign;
  logic [3:0]           zero;
  logic [3:0]           infinity;
  logic [3:0]           not_a_number;
  logic [3:0]           largest;
  logic [7:0]           largest_exponent;
  logic [3:0][7:0]      full_distance;
  logic [3:0][3:0]      distance;
  logic [3:0][8:0]      signed_significand;
  logic                 special;
  logic                 special_sign;
  logic                 special_ones;
  logic                 special_quiet;

  // Split and classify the operands
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sign[i] = operands[i][15];
      exponent[i] = operands[i][14:7];
      fraction[i] = operands[i][6:0];
      zero[i] = (exponent[i] == 8'd0);
      infinity[i] = (exponent[i] == 8'hFF) & (fraction[i] == 7'd0);
      not_a_number[i] = (exponent[i] == 8'hFF) & (fraction[i] != 7'd0);
    end
  end

  // Resolve NaN, infinity and all-zero results
  always_comb begin
    logic any_nan;
    logic positive_infinity;
    logic negative_infinity;
    logic invalid;

    any_nan = |not_a_number;
    positive_infinity = |(infinity & ~sign);
    negative_infinity = |(infinity & sign);
    invalid = any_nan | (positive_infinity & negative_infinity);
    special = invalid | positive_infinity | negative_infinity | (&zero);
    special_ones = invalid | positive_infinity | negative_infinity;
    special_quiet = invalid;
    if (invalid) begin
      special_sign = 1'b0;
    end
    else if (positive_infinity | negative_infinity) begin
      special_sign = negative_infinity;
    end
    else begin
      special_sign = &sign;
    end
  end

  // Mark every operand that holds the largest exponent
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      largest[j] = 1'b1;
      for (int i = 0; i < 4; i++) begin
        largest[j] = largest[j] & (exponent[j] >= exponent[i]);
      end
    end
  end

  // Select the largest exponent and each operand's distance from it
  always_comb begin
    largest_exponent = '0;
    for (int j = 0; j < 4; j++) begin
      largest_exponent = largest_exponent | ({8{largest[j]}} & exponent[j]);
    end
    for (int i = 0; i < 4; i++) begin
      full_distance[i] = largest_exponent - exponent[i];
      distance[i] = (full_distance[i][7:4] != 4'd0) ? 4'hF : full_distance[i][3:0];
    end
  end

  // Negate the significands of negative operands before alignment
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [8:0] unsigned_significand;

      unsigned_significand = zero[i] ? 9'd0 : {2'b01, fraction[i]};
      signed_significand[i] = sign[i] ? -unsigned_significand : unsigned_significand;
    end
  end

  logic [3:0][8:0] aligned_significand;
  logic [3:0][3:0] aligned_distance;
  logic [7:0]      aligned_exponent;
  logic [3:0]      aligned_special;

  always_ff @(posedge stage_clk[0]) begin
    aligned_significand <= signed_significand;
    aligned_distance <= distance;
    aligned_exponent <= largest_exponent;
    aligned_special <= {special, special_sign, special_ones, special_quiet};
  end

  // Addition stage

  logic signed [14:0] total;

  // Shift each operand right with its sticky bit and add the four
  always_comb begin
    total = '0;
    for (int i = 0; i < 4; i++) begin
      logic signed [11:0] widened;
      logic signed [11:0] shifted;
      logic [11:0]        lost_mask;
      logic               sticky;

      widened = {aligned_significand[i], 3'b000};
      shifted = widened >>> aligned_distance[i];
      lost_mask = ~(12'hFFF << aligned_distance[i]);
      sticky = |(widened & lost_mask);
      total = total + 15'(signed'({shifted, sticky}));
    end
  end

  logic signed [14:0] added_total;
  logic [7:0]         added_exponent;
  logic [3:0]         added_special;

  always_ff @(posedge stage_clk[1]) begin
    added_total <= total;
    added_exponent <= aligned_exponent;
    added_special <= aligned_special;
  end

  // Rounding stage

  logic        result_sign;
  logic [13:0] magnitude;
  logic [13:0] leading;
  logic [12:0] normalized;
  logic [3:0]  position;
  logic [6:0]  rounded_fraction;
  logic        round_carry;
  logic signed [9:0] result_exponent;
  logic [15:0] result;

  // Take the magnitude of the total
  assign result_sign = added_total[14];
  assign magnitude = result_sign ? 14'(-added_total) : added_total[13:0];

  // Find the leading one
  always_comb begin
    logic above;

    above = 1'b0;
    for (int k = 13; k >= 0; k--) begin
      leading[k] = magnitude[k] & ~above;
      above = above | magnitude[k];
    end
  end

  // Shift the bits below the leading one to the top and encode its position
  always_comb begin
    normalized = '0;
    position = '0;
    for (int k = 0; k < 14; k++) begin
      normalized = normalized | ({13{leading[k]}} & 13'(magnitude << (13 - k)));
      position = position | ({4{leading[k]}} & 4'(k));
    end
  end

  // Round to nearest even on eight significant bits
  always_comb begin
    logic round_bit;
    logic sticky;
    logic increment;

    round_bit = normalized[5];
    sticky = |normalized[4:0];
    increment = round_bit & (sticky | normalized[6]);
    rounded_fraction = normalized[12:6] + 7'(increment);
    round_carry = increment & (&normalized[12:6]);
  end

  // Pack with the exponent range checks
  assign result_exponent = 10'(added_exponent) + 10'(position) + 10'(round_carry) - 10'sd11;

  always_comb begin
    if (added_special[3]) begin
      result = {added_special[2], {8{added_special[1]}}, added_special[0], 6'd0};
    end
    else if (added_total == '0) begin
      result = 16'h0000;
    end
    else if (result_exponent >= 10'sd255) begin
      result = {result_sign, 8'hFF, 7'd0};
    end
    else if (result_exponent <= 10'sd0) begin
      result = {result_sign, 15'd0};
    end
    else begin
      result = {result_sign, result_exponent[7:0], rounded_fraction};
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    sum <= result;
  end

endmodule
