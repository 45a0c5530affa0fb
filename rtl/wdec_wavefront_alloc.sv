// Bank to lookup register allocator

module wdec_wavefront_alloc
  import wdec_pkg::*;
(
  input  logic [BANKS-1:0]             diagonal,
  input  logic [BANKS-1:0][DESTS-1:0]  rotated_request,
  output logic [BANKS-1:0][DESTS-1:0]  grant
);

  // The array is square, with unused lookup register columns tied off
  localparam int SIZE = BANKS;

  logic [SIZE-1:0][SIZE-1:0] square_request;
  logic [SIZE-1:0][SIZE-1:0] rotated_grant;
  logic [SIZE-1:0][SIZE-1:0] square_grant;
  logic [SIZE-1:0]           row_free;
  logic [SIZE-1:0]           column_free;

  // Row r of the request holds bank (r + p) mod SIZE, where diagonal[p] is set, so the
  // priority diagonal is diagonal 0 here. The rows arrive already rotated from a register.
  always_comb begin
    for (int row = 0; row < SIZE; row++) begin
      square_request[row] = '0;
      square_request[row][DESTS-1:0] = rotated_request[row];
    end
  end

  // Sweep diagonals 0 to SIZE-1 with row and column tokens
  // Cell (row, column) lies on diagonal (row + column) mod SIZE. Every diagonal holds one cell
  // of each row and column, and diagonal 0 starts with all tokens, so the wrapped array unrolls
  // into SIZE steps without a combinational loop.
  always_comb begin
    row_free = '1;
    column_free = '1;
    rotated_grant = '0;
    for (int step = 0; step < SIZE; step++) begin
      for (int row = 0; row < SIZE; row++) begin
        rotated_grant[row][(step + SIZE - row) % SIZE] = square_request[row][(step + SIZE - row) % SIZE]
                                                         & row_free[row]
                                                         & column_free[(step + SIZE - row) % SIZE];
        row_free[row] = row_free[row] & ~rotated_grant[row][(step + SIZE - row) % SIZE];
        column_free[(step + SIZE - row) % SIZE] = column_free[(step + SIZE - row) % SIZE]
                                                  & ~rotated_grant[row][(step + SIZE - row) % SIZE];
      end
    end
  end

  // Rotate the grants back to bank order
  always_comb begin
    square_grant = '0;
    for (int offset = 0; offset < SIZE; offset++) begin
      for (int row = 0; row < SIZE; row++) begin
        square_grant[(row + offset) % SIZE] = square_grant[(row + offset) % SIZE] | ({SIZE{diagonal[offset]}} & rotated_grant[row]);
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      grant[bank] = square_grant[bank][DESTS-1:0];
    end
  end

endmodule
