// Output FIFO pointer range

module wdec_fifo_pointer_bound #(
  parameter int LIMIT = 4
) (
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic push,
  input logic push_data,
  input logic pop
);

  logic full;
  logic pop_valid;
  logic pop_data;

  // Match the depth and pass-through of u_out.u_fifo (the width does not reach the pointers)
  wdec_fifo #(
    .WIDTH        (1),
    .DEPTH        (5),
    .PASS_THROUGH (1'b1)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (push),
    .push_data (push_data),
    .full      (full),
    .pop_valid (pop_valid),
    .pop_data  (pop_data),
    .pop       (pop)
  );

  // Apply reset in the first cycle, then leave every input free
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
  end

  // Check both pointers
  always_comb begin
    if (reset_seen) begin
      read_pointer_in_range: assert (u_fifo.read_pointer <= 3'(LIMIT));
      write_pointer_in_range: assert (u_fifo.write_pointer <= 3'(LIMIT));
    end
  end

endmodule
