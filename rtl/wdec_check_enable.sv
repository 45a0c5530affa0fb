// Assertion enable after reset

module wdec_check_enable (
  input  logic clk,
  input  logic rst_n,
  output logic enabled
);

  // Enable the checks once the reset has been low at three edges in a row. Start values in the two
  // registers between the shared reset synchronizer and each slice or the spine can give a shorter
  // pulse, which clears one unit and not its neighbours.
  // verilator lint_off PROCASSINIT
  int unsigned low_edges = 0;
  bit          reset_seen = 1'b0;
  // verilator lint_on PROCASSINIT

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      low_edges <= low_edges + 1;
    end
    else begin
      low_edges <= 0;
    end
    if (rst_n === 1'b0 && low_edges >= 2) begin
      reset_seen <= 1'b1;
    end
  end

  assign enabled = reset_seen;

endmodule
