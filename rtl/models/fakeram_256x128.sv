// Codebook bank SRAM simulation model

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // Corrupt the whole array on an unknown enable, write enable or address, because the macro gives no guarantee then
  always_ff @(posedge clk) begin
    if (ce_in !== 1'b0) begin
      if ((ce_in !== 1'b1) || (^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (int row = 0; row < 256; row++) begin
          memory[row] <= 'x;
        end
        rd_out <= 'x;
      end
      else begin
        // Return the old row on a write, as the macro does
        rd_out <= memory[addr_in];
        if (we_in) begin
          memory[addr_in] <= wd_in;
        end
      end
    end
  end

endmodule
