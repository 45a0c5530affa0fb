// Reset synchronizer and distribution

module wdec_reset (
  input  logic       clk,
  input  logic       rst_n,
  output logic       reset_request,
  output logic [3:0] slice_rst_n,
  output logic       spine_rst_n
);

  logic synced_rst_n;
  logic spine_stage_rst_n;

  // Synchronize the reset pin
  wdec_sync u_sync (
    .clk      (clk),
    .async_in (rst_n),
    .sync_out (synced_rst_n)
  );

  assign reset_request = ~synced_rst_n;

  // Drive each slice from a register beside its pins
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      slice_rst_n[slice] <= synced_rst_n;
    end
  end

  // Delay the spine's reset by the same two stages as the slices, which register their reset pin once more
  always_ff @(posedge clk) begin
    spine_stage_rst_n <= synced_rst_n;
    spine_rst_n <= spine_stage_rst_n;
  end

endmodule
