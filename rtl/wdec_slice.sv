// Decoder slice

module wdec_slice
  import wdec_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         code_valid,
  input  logic         code_last,
  input  logic         code_set,
  input  logic [15:0]  code_scale,
  input  logic [63:0]  code_index,
  output logic         code_credit,
  input  logic         book_valid,
  input  logic [10:0]  book_addr,
  input  logic [127:0] book_data,
  output logic         book_credit,
  output logic [1:0]   tile_full,
  input  logic         drain_read,
  input  logic         drain_buffer,
  input  logic [5:0]   drain_row,
  input  logic         drain_release,
  output logic         row_valid,
  output logic [255:0] row_data,
  output logic         stat_conflict
);

  localparam int CODE_WORD_BITS = 1 + 1 + 16 + 64;
  localparam int BOOK_WORD_BITS = 11 + VECTOR_BITS;
  localparam int ENTRY_BITS = TAG_BITS + 9;

  logic                               local_rst_n;
  logic                               code_input_valid;
  logic [CODE_WORD_BITS-1:0]          code_input_word;
  logic                               code_input_clk;
  logic                               code_fifo_full;
  logic                               code_head_valid;
  logic [CODE_WORD_BITS-1:0]          code_head;
  logic                               code_pop;
  logic                               book_input_valid;
  logic [BOOK_WORD_BITS-1:0]          book_input_word;
  logic                               book_input_clk;
  logic                               book_fifo_full;
  logic                               book_head_valid;
  logic [BOOK_WORD_BITS-1:0]          book_head;
  logic                               book_pop;
  logic                               release_valid;
  logic                               release_buffer;
  logic [DESTS-1:0]                   index_full;
  logic [DESTS-1:0]                   index_push;
  logic [DESTS-1:0][ENTRY_BITS-1:0]   index_entry;
  logic [DESTS-1:0]                   index_valid;
  logic [DESTS-1:0][ENTRY_BITS-1:0]   index_head;
  logic [DESTS-1:0]                   index_pop;
  logic                               issue_valid;
  logic [15:0]                        issue_scale;
  logic                               issue_last;
  logic                               retire;
  logic                               gather_valid;
  logic                               gather_last;
  logic [15:0]                        gather_scale;
  logic [LANES-1:0][3:0][VECTOR_BITS-1:0] gather_vectors;
  logic                               conflict;
  logic                               result_valid;
  logic                               result_last;
  logic [LANES-1:0][VECTOR_BITS-1:0]  result_weights;
`ifdef WDEC_LANES
  logic                               tile_read;
  logic                               tile_read_buffer;
  logic [5:0]                         tile_read_row;
`endif

  // Leave the scan chains to stitching
  assign scan_out = '0;

  // Register the reset from the spine
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // Register the code input
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      code_input_valid <= 1'b0;
    end
    else begin
      code_input_valid <= code_valid;
    end
  end

  wdec_clock_gate u_code_input_gate (
    .clk       (clk),
    .rst_n     (local_rst_n),
    .test_mode (test_mode),
    .enable    (code_valid),
    .gated_clk (code_input_clk)
  );

  always_ff @(posedge code_input_clk) begin
    code_input_word <= {code_last, code_set, code_scale, code_index};
  end

  // Queue code words and return a credit for every word taken
  wdec_fifo #(
    .WIDTH (CODE_WORD_BITS),
    .DEPTH (CODE_FIFO_DEPTH)
  ) u_code_fifo (
    .clk       (clk),
    .rst_n     (local_rst_n),
    .test_mode (test_mode),
    .push      (code_input_valid),
    .push_data (code_input_word),
    .full      (code_fifo_full),
    .pop_valid (code_head_valid),
    .pop_data  (code_head),
    .pop       (code_pop)
  );

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      code_credit <= 1'b0;
    end
    else begin
      code_credit <= code_pop;
    end
  end

  // Register the codebook input
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      book_input_valid <= 1'b0;
    end
    else begin
      book_input_valid <= book_valid;
    end
  end

  wdec_clock_gate u_book_input_gate (
    .clk       (clk),
    .rst_n     (local_rst_n),
    .test_mode (test_mode),
    .enable    (book_valid),
    .gated_clk (book_input_clk)
  );

  always_ff @(posedge book_input_clk) begin
    book_input_word <= {book_addr, book_data};
  end

  // Queue codebook writes and return a credit for every write performed
  wdec_fifo #(
    .WIDTH (BOOK_WORD_BITS),
    .DEPTH (BOOK_FIFO_DEPTH)
  ) u_book_fifo (
    .clk       (clk),
    .rst_n     (local_rst_n),
    .test_mode (test_mode),
    .push      (book_input_valid),
    .push_data (book_input_word),
    .full      (book_fifo_full),
    .pop_valid (book_head_valid),
    .pop_data  (book_head),
    .pop       (book_pop)
  );

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      book_credit <= 1'b0;
    end
    else begin
      book_credit <= book_pop;
    end
  end

  // Register the drain release beside the buffer it names
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      release_valid <= 1'b0;
    end
    else begin
      release_valid <= drain_release;
    end
  end

`ifdef WDEC_LANES
  // Register the drain read beside the tile SRAMs at two lanes, in place of the spine's issue register.
  // The path from the spine's issue logic to the SRAM pins did not fit between the SRAM's setup at SS and its hold at FF.
  if (LANES == 2) begin : g_drain_register
    always_ff @(posedge clk) begin
      if (!local_rst_n) begin
        tile_read <= 1'b0;
      end
      else begin
        tile_read <= drain_read;
      end
    end

    // Take the buffer and row at every edge, because they matter only with the read, and an enable on the read pin
    // would put its multiplexer into the pin's short window between setup at SS and hold at FF
    always_ff @(posedge clk) begin
      tile_read_buffer <= drain_buffer;
      tile_read_row <= drain_row;
    end
  end
  else begin : g_drain_pins
    assign tile_read = drain_read;
    assign tile_read_buffer = drain_buffer;
    assign tile_read_row = drain_row;
  end

  always_ff @(posedge clk) begin
    release_buffer <= tile_read_buffer;
  end
`else
  always_ff @(posedge clk) begin
    release_buffer <= drain_buffer;
  end
`endif

  // Split code words into index queue entries
  wdec_unpacker u_unpacker (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .code_valid     (code_head_valid),
    .code_last      (code_head[CODE_WORD_BITS-1]),
    .code_set       (code_head[CODE_WORD_BITS-2]),
    .code_scale     (code_head[79:64]),
    .code_index     (code_head[63:0]),
    .code_pop       (code_pop),
    .index_full     (index_full),
    .index_push     (index_push),
    .index_entry    (index_entry),
    .issue_valid    (issue_valid),
    .issue_scale    (issue_scale),
    .issue_last     (issue_last),
    .retire         (retire),
    .release_valid  (release_valid),
    .release_buffer (release_buffer)
  );

  // Queue indices per lane and codebook
  // The index queues present their head from flip-flops, so the bank queue write starts a new cycle.
  for (genvar dest = 0; dest < DESTS; dest++) begin : g_index_queue
    wdec_fifo #(
      .WIDTH        (ENTRY_BITS),
      .DEPTH        (INDEX_QUEUE_DEPTH),
      .PASS_THROUGH (1'b0)
    ) u_index_fifo (
      .clk       (clk),
      .rst_n     (local_rst_n),
      .test_mode (test_mode),
      .push      (index_push[dest]),
      .push_data (index_entry[dest]),
      .full      (index_full[dest]),
      .pop_valid (index_valid[dest]),
      .pop_data  (index_head[dest]),
      .pop       (index_pop[dest])
    );
  end

  // Schedule lookups and codebook writes on the banks
  wdec_bank_sched u_bank_sched (
    .clk             (clk),
    .rst_n           (local_rst_n),
    .test_mode       (test_mode),
    .index_valid     (index_valid),
    .index_head      (index_head),
    .index_pop       (index_pop),
    .issue_valid     (issue_valid),
    .issue_scale     (issue_scale),
    .issue_last      (issue_last),
`ifdef WDEC_LANES
    .release_valid   (release_valid),
    .release_buffer  (release_buffer),
`endif
    .retire          (retire),
    .book_head_valid (book_head_valid),
    .book_head_addr  (book_head[BOOK_WORD_BITS-1:VECTOR_BITS]),
    .book_head_data  (book_head[VECTOR_BITS-1:0]),
    .book_pop        (book_pop),
    .row_valid       (gather_valid),
    .row_last        (gather_last),
    .row_scale       (gather_scale),
    .row_vectors     (gather_vectors),
    .conflict        (conflict)
  );

  // Sum and scale each row
  wdec_row_math u_row_math (
    .clk         (clk),
    .rst_n       (local_rst_n),
    .test_mode   (test_mode),
    .in_valid    (gather_valid),
    .in_last     (gather_last),
    .in_scale    (gather_scale),
    .in_vectors  (gather_vectors),
    .out_valid   (result_valid),
    .out_last    (result_last),
    .out_weights (result_weights)
  );

  // Write rows into the tile buffers and read them out for the drain
  wdec_tile_buffer u_tile_buffer (
    .clk            (clk),
    .rst_n          (local_rst_n),
    .test_mode      (test_mode),
    .result_valid   (result_valid),
    .result_last    (result_last),
    .result_weights (result_weights),
`ifdef WDEC_LANES
    .drain_read     (tile_read),
    .drain_buffer   (tile_read_buffer),
    .drain_row      (tile_read_row),
`else
    .drain_read     (drain_read),
    .drain_buffer   (drain_buffer),
    .drain_row      (drain_row),
`endif
    .release_valid  (release_valid),
    .release_buffer (release_buffer),
    .tile_full      (tile_full),
    .row_valid      (row_valid),
    .row_data       (row_data)
  );

  // Register the conflict statistic
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      stat_conflict <= 1'b0;
    end
    else begin
      stat_conflict <= conflict;
    end
  end

`ifndef SYNTHESIS
  // Hold the checks off until this unit's reset has been seen
  logic reset_seen;

  wdec_check_enable u_check_enable (
    .clk     (clk),
    .rst_n   (local_rst_n),
    .enabled (reset_seen)
  );

  // Check that the spine keeps to its credits
  property code_credit_respected;
    @(posedge clk) disable iff (!reset_seen || local_rst_n !== 1'b1) code_fifo_full |-> !code_input_valid;
  endproperty
  assert property (code_credit_respected)
    else $error("wdec_slice: code word beyond the code FIFO credits");

  property book_credit_respected;
    @(posedge clk) disable iff (!reset_seen || local_rst_n !== 1'b1) book_fifo_full |-> !book_input_valid;
  endproperty
  assert property (book_credit_respected)
    else $error("wdec_slice: codebook write beyond the book FIFO credits");

  // Check the slice's part of the two-cycle stop at both tile SRAMs: a low drain read pin allows no read at the next
  // edge at two lanes, where the slice registers the read, and none at the same edge at one lane
  logic tile_ram_read;

  assign tile_ram_read = |(u_tile_buffer.ram_enable & ~u_tile_buffer.ram_write);

  property read_follows_drain_pin;
    @(posedge clk) disable iff (!reset_seen || local_rst_n !== 1'b1)
      ((LANES == 2) ? !$past(drain_read) : !drain_read) |-> !tile_ram_read;
  endproperty
  assert property (read_follows_drain_pin)
    else $error("wdec_slice: tile SRAM read without a drain read pin at the edge before it");
`endif

endmodule
