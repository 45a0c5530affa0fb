// Behavioural slice for the top-level unit test

module wdec_slice (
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

  // Keep the slice pipeline: pop at edge 3, tile write at edge 14
  localparam int STAGES = 11;
  localparam int MAX_TILES = 4096;

  typedef struct packed {
    logic        last;
    logic        set;
    logic [15:0] scale;
    logic [63:0] index;
  } code_t;

  typedef struct packed {
    logic        valid;
    logic        last;
    logic        set;
    logic [15:0] scale;
    logic [63:0] index;
    logic [5:0]  row;
    logic        buffer;
    logic [11:0] tile;
  } stage_t;

  // Testbench controls and records
  logic hold_code = 1'b0;
  logic hold_book = 1'b0;
  int   tile_version [MAX_TILES];
  bit   tile_version_bad [MAX_TILES];
  int   conflict_total;
  int   code_received;
  int   book_received;
  int   errors = 0;

  logic         local_rst_n;
  logic         input_valid;
  code_t        input_word;
  logic         book_input_valid;
  logic [10:0]  book_input_addr;
  code_t        code_queue [$];
  logic [10:0]  book_queue [$];
  int           version [2];
  stage_t       pipe [STAGES];
  logic [255:0] ram [2][64];
  logic [1:0]   claimed;
  logic         fill_buffer;
  logic         tile_open;
  logic [5:0]   fill_row;
  logic [11:0]  tile_count;
  logic         release_valid;
  logic         release_buffer;
  logic         read_pending;
  logic [255:0] read_data;
  logic [15:0]  lfsr;

  function automatic logic [255:0] row_value(logic [63:0] index, logic [15:0] scale, logic set, logic last);
    return {index, ~index, index ^ {4{scale}}, 32'h0, 7'd0, set, 7'd0, last, scale};
  endfunction

  assign scan_out = '0;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  always @(posedge clk) begin
    if (!local_rst_n) begin
      input_valid <= 1'b0;
      book_input_valid <= 1'b0;
      code_queue.delete();
      book_queue.delete();
      version[0] = 0;
      version[1] = 0;
      for (int stage = 0; stage < STAGES; stage++) begin
        pipe[stage] <= '0;
      end
      claimed <= '0;
      tile_full <= '0;
      fill_buffer <= 1'b0;
      tile_open <= 1'b0;
      fill_row <= '0;
      tile_count <= '0;
      code_credit <= 1'b0;
      book_credit <= 1'b0;
      release_valid <= 1'b0;
      read_pending <= 1'b0;
      row_valid <= 1'b0;
      stat_conflict <= 1'b0;
      lfsr <= 16'hACE1;
      conflict_total = 0;
      code_received = 0;
      book_received = 0;
      for (int tile = 0; tile < MAX_TILES; tile++) begin
        tile_version[tile] = -1;
        tile_version_bad[tile] = 1'b0;
      end
    end
    else begin
      // Register the inputs
      input_valid <= code_valid;
      input_word <= {code_last, code_set, code_scale, code_index};
      book_input_valid <= book_valid;
      book_input_addr <= book_addr;

      // Queue the registered words, checking the credits
      if (input_valid) begin
        code_queue.push_back(input_word);
        code_received++;
        if (code_queue.size() > 16) begin
          $error("%m: code FIFO overrun");
          errors++;
        end
      end
      if (book_input_valid) begin
        book_queue.push_back(book_input_addr);
        book_received++;
        if (book_queue.size() > 8) begin
          $error("%m: book FIFO overrun");
          errors++;
        end
      end

      // Write the row leaving the pipeline, checking the codebook version once more
      if (pipe[STAGES-1].valid) begin
        if (tile_full[pipe[STAGES-1].buffer]) begin
          $error("%m: row written into a full buffer");
          errors++;
        end
        ram[pipe[STAGES-1].buffer][pipe[STAGES-1].row] <= row_value(pipe[STAGES-1].index, pipe[STAGES-1].scale,
                                                                    pipe[STAGES-1].set, pipe[STAGES-1].last);
        if (version[pipe[STAGES-1].set] != tile_version[pipe[STAGES-1].tile]) begin
          tile_version_bad[pipe[STAGES-1].tile] = 1'b1;
        end
      end
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (pipe[STAGES-1].valid & pipe[STAGES-1].last & (pipe[STAGES-1].buffer == 1'(buffer))) begin
          tile_full[buffer] <= 1'b1;
        end
        else if (release_valid & (release_buffer == 1'(buffer))) begin
          tile_full[buffer] <= 1'b0;
        end
      end

      // Shift the pipeline
      for (int stage = STAGES - 1; stage > 0; stage--) begin
        pipe[stage] <= pipe[stage-1];
      end
      pipe[0] <= '0;
      code_credit <= 1'b0;

      // Take a word, claiming a buffer at the first word of a tile
      if (!hold_code && (code_queue.size() > 0) && (tile_open || !claimed[fill_buffer])) begin
        automatic code_t word = code_queue.pop_front();
        automatic logic [11:0] tile = tile_open ? tile_count - 12'd1 : tile_count;
        if (!tile_open) begin
          tile_version[tile] = version[word.set];
          tile_count <= tile_count + 12'd1;
        end
        else if (version[word.set] != tile_version[tile]) begin
          tile_version_bad[tile] = 1'b1;
        end
        pipe[0] <= {1'b1, word.last, word.set, word.scale, word.index, fill_row, fill_buffer, tile};
        code_credit <= 1'b1;
        if (word.last) begin
          tile_open <= 1'b0;
          fill_row <= '0;
          fill_buffer <= ~fill_buffer;
        end
        else begin
          tile_open <= 1'b1;
          fill_row <= fill_row + 6'd1;
        end
        if (!tile_open) begin
          claimed[fill_buffer] <= 1'b1;
        end
      end
      if (release_valid) begin
        claimed[release_buffer] <= 1'b0;
      end

      // Perform one codebook write
      book_credit <= 1'b0;
      if (!hold_book && (book_queue.size() > 0)) begin
        automatic logic [10:0] address = book_queue.pop_front();
        version[address[10]] = version[address[10]] + 1;
        book_credit <= 1'b1;
      end

      // Read the tile buffer from the drain pins
      release_valid <= drain_release;
      release_buffer <= drain_buffer;
      read_pending <= drain_read;
      if (drain_read) begin
        if (!tile_full[drain_buffer]) begin
          $error("%m: drain read of a buffer that is not full");
          errors++;
        end
        read_data <= ram[drain_buffer][drain_row];
      end
      row_valid <= read_pending;
      if (read_pending) begin
        row_data <= read_data;
      end

      // Report conflicts while busy
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      stat_conflict <= lfsr[0] & ((code_queue.size() > 0) | pipe[0].valid);
      if (stat_conflict) begin
        conflict_total++;
      end
    end
  end

endmodule
