// Row sums and scaling

module wdec_row_math
  import wdec_pkg::LANES;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_mode,
  input  logic                             in_valid,
  input  logic                             in_last,
  input  logic [15:0]                      in_scale,
  input  logic [LANES-1:0][3:0][127:0]     in_vectors,
  output logic                             out_valid,
  output logic                             out_last,
  output logic [LANES-1:0][127:0]          out_weights
);

  localparam int STAGES = 5;
  localparam int SUM_STAGES = 3;

  logic [STAGES-1:0]     valid_stage;
  logic [STAGES-1:0]     last_stage;
  logic [STAGES-1:0]     stage_enable;
  logic [SUM_STAGES-1:0] scale_clk;
  logic [SUM_STAGES:0][15:0] scale_stage;

  // Carry valid and last beside the data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
      last_stage <= '0;
    end
    else begin
      valid_stage <= {valid_stage[STAGES-2:0], in_valid};
      last_stage <= {last_stage[STAGES-2:0], in_last & in_valid};
    end
  end

  assign stage_enable = {valid_stage[STAGES-2:0], in_valid};
  assign out_valid = valid_stage[STAGES-1];
  assign out_last = last_stage[STAGES-1];

  // Hold the scale until the multipliers take it
  for (genvar stage = 0; stage < SUM_STAGES; stage++) begin : g_scale
    wdec_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .enable    (stage_enable[stage]),
      .gated_clk (scale_clk[stage])
    );

    always_ff @(posedge scale_clk[stage]) begin
      scale_stage[stage+1] <= scale_stage[stage];
    end
  end

  assign scale_stage[0] = in_scale;

  // Sum and scale each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [127:0] sums;

    wdec_adder_tree u_tree (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .stage_enable (stage_enable[SUM_STAGES-1:0]),
      .vectors      (in_vectors[lane]),
      .sums         (sums)
    );

    wdec_scale_mul u_scale (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .stage_enable (stage_enable[STAGES-1:SUM_STAGES]),
      .sums         (sums),
      .scale        (scale_stage[SUM_STAGES]),
      .weights      (out_weights[lane])
    );
  end

endmodule
