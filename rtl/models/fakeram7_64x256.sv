// Tile buffer SRAM simulation model

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [64];

  // Corrupt the whole array on an unknown enable, write enable or address, because the macro gives no guarantee then
  always_ff @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if ((ce_in !== 1'b1) || (^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int row = 0; row < 64; row++) begin
          memory[row] <= 'x;
        end
        rd_out <= 'x;
      end
      else if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
