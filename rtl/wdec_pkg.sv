// Decoder parameters

package wdec_pkg;
  localparam int LANES = 1;
  localparam int CODEBOOKS = 4;
  localparam int BANKS = 8;
  localparam int DESTS = LANES * CODEBOOKS;
  localparam int GATHER_DEPTH = (LANES == 2) ? 24 : 16;
  localparam int TAG_BITS = $clog2(GATHER_DEPTH);
  localparam int BANK_QUEUE_DEPTH = 16;
  localparam int LOOKAHEAD = 8;
  localparam int INDEX_QUEUE_DEPTH = 4;
  localparam int CODE_FIFO_DEPTH = 16;
  localparam int BOOK_FIFO_DEPTH = 8;
  localparam int VECTOR_BITS = 128;
  localparam int TILE_ROWS = 64;
endpackage
