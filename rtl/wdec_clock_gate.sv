// Clock gate wrapper

module wdec_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic enable,
  output logic gated_clk
);

  logic gate_enable;

  // Keep the clock running during reset so that the synchronous reset reaches the flops behind the gate
  assign gate_enable = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (test_mode),
    .GCLK (gated_clk)
  );

endmodule
