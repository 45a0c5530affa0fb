// Decoder parameters

package wdec_pkg;
  // One lane per slice unless the level's design file defines WDEC_LANES (the two-lane derivative sets it to 2)
`ifdef WDEC_LANES
  localparam int LANES = `WDEC_LANES;
`else
  localparam int LANES = 1;
`endif
  localparam int CODEBOOKS = 4;
  localparam int BANKS = 8;
  localparam int DESTS = LANES * CODEBOOKS;
  // 16 groups at one lane and 20 at two: a group holds its slot for about four cycles after its last bank read,
  // so two lanes need the extra slots to stay above 48 weights per cycle
  localparam int GATHER_DEPTH = (LANES == 2) ? 20 : 16;
  localparam int TAG_BITS = $clog2(GATHER_DEPTH);
  localparam int BANK_QUEUE_DEPTH = 16;
  localparam int LOOKAHEAD = 8;
  localparam int INDEX_QUEUE_DEPTH = 4;
  localparam int CODE_FIFO_DEPTH = 16;
  localparam int BOOK_FIFO_DEPTH = 8;
  localparam int VECTOR_BITS = 128;
  localparam int TILE_ROWS = 64;
endpackage
