// Slice smoke testbench

`timescale 1ns/1ps

module tb_wdec_slice_smoke;
  import wdec_pkg::*;
  import wdec_model_pkg::*;

  parameter int TILES_PER_SET = 8;
  parameter int FIXED_LENGTH = 0;

  localparam int RESET_CYCLES = 8;
  localparam int SERIAL_EDGES = (LANES == 1) ? 1 : 0;

  typedef struct {
    logic        last;
    logic        set;
    logic [15:0] scale;
    logic [63:0] index;
  } slice_word_t;

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;
  logic         code_valid;
  logic         code_last;
  logic         code_set;
  logic [15:0]  code_scale;
  logic [63:0]  code_index;
  logic         code_credit;
  logic         book_valid;
  logic [10:0]  book_addr;
  logic [127:0] book_data;
  logic         book_credit;
  logic [1:0]   tile_full;
  logic         drain_read;
  logic         drain_buffer;
  logic [5:0]   drain_row;
  logic         drain_release;
  logic         row_valid;
  logic [255:0] row_data;
  logic         stat_conflict;

  logic [127:0]  codebook [2][CODEBOOKS][256];
  slice_word_t   code_queue [$];
  int            tile_length [$];
  int            tile_set [$];
  logic [255:0]  expected_rows [$];
  logic [10:0]   book_addr_queue [$];
  logic [127:0]  book_data_queue [$];
  int            code_credits;
  int            book_credits;
  int            cycle;
  int            errors;
  int            final_errors;
  int            offered_cycles;
  int            words_sent;
  int            rows_checked;
  int            conflict_cycles;
  int            last_word_cycle;
  int            full_cycle;
  int            first_row_cycle;
  bit            latency_pending;
  bit            latency_done;
  logic [1:0]    full_seen;
  int            drain_next;
  int            drain_tile;
  int            drain_rows_left;
  bit            draining;
  int            tiles_drained;
  int            total_tiles;
  int            drain_row_index;
  int            release_cycle [2];
  bit [1:0]      set_loading;
  bit            hold_after_first;
  slice_word_t   all_words [$];

  wdec_slice dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .code_valid    (code_valid),
    .code_last     (code_last),
    .code_set      (code_set),
    .code_scale    (code_scale),
    .code_index    (code_index),
    .code_credit   (code_credit),
    .book_valid    (book_valid),
    .book_addr     (book_addr),
    .book_data     (book_data),
    .book_credit   (book_credit),
    .tile_full     (tile_full),
    .drain_read    (drain_read),
    .drain_buffer  (drain_buffer),
    .drain_row     (drain_row),
    .drain_release (drain_release),
    .row_valid     (row_valid),
    .row_data      (row_data),
    .stat_conflict (stat_conflict)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Draw a finite BF16 value of moderate size
  function automatic logic [15:0] random_value();
    logic [15:0] value;
    value[15] = 1'($urandom_range(1));
    value[14:7] = 8'($urandom_range(118, 136));
    value[6:0] = 7'($urandom());
    return value;
  endfunction

  function automatic logic [127:0] random_vector();
    logic [127:0] vector;
    for (int element = 0; element < 8; element++) begin
      vector[16 * element +: 16] = random_value();
    end
    return vector;
  endfunction

  // Queue a full codebook set
  task automatic queue_set(input int set);
    for (int book = 0; book < CODEBOOKS; book++) begin
      for (int entry = 0; entry < 256; entry++) begin
        book_addr_queue.push_back({3'(4 * set + book), 8'(entry)});
        book_data_queue.push_back(random_vector());
      end
    end
  endtask

  // Queue a tile and its expected rows
  task automatic queue_tile(input int set, input int length);
    slice_word_t word;
    for (int r = 0; r < length; r++) begin
      word.set = 1'(set);
      word.scale = random_value();
      word.index = {$urandom(), $urandom()};
      word.last = (r == length - 1);
      code_queue.push_back(word);
    end
    tile_length.push_back(length);
    tile_set.push_back(set);
  endtask

  // Compute the rows of a tile once its codebook set is loaded
  task automatic expect_rows(input int first_word, input int length);
    slice_word_t word;
    logic [255:0] row;
    logic [15:0] lookup [CODEBOOKS];
    for (int r = 0; r < length; r++) begin
      word = all_words[first_word + r];
      for (int lane = 0; lane < 2; lane++) begin
        for (int element = 0; element < 8; element++) begin
          for (int book = 0; book < CODEBOOKS; book++) begin
            lookup[book] = codebook[word.set][book][word.index[32 * lane + 8 * book +: 8]][16 * element +: 16];
          end
          row[128 * lane + 16 * element +: 16] = bf16_mul(bf16_sum4(lookup[0], lookup[1], lookup[2], lookup[3]),
                                                          word.scale);
        end
      end
      expected_rows.push_back(row);
    end
  endtask

  // Act as the spine: credits, code words, codebook writes and the drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
      book_valid <= 1'b0;
      code_credits <= CODE_FIFO_DEPTH;
      book_credits <= BOOK_FIFO_DEPTH;
      drain_read <= 1'b0;
      drain_release <= 1'b0;
      full_seen <= '0;
      draining <= 1'b0;
      drain_next <= 0;
      code_last <= 1'b0;
      code_set <= 1'b0;
      code_scale <= '0;
      code_index <= '0;
      book_addr <= '0;
      book_data <= '0;
      drain_buffer <= 1'b0;
      drain_row <= '0;
      drain_row_index <= 0;
      errors <= 0;
      cycle <= 0;
      rows_checked <= 0;
      conflict_cycles <= 0;
      drain_tile <= 0;
      offered_cycles <= 0;
      words_sent <= 0;
      full_cycle <= 0;
      latency_pending <= 1'b0;
      latency_done <= 1'b0;
      release_cycle[0] <= -10;
      release_cycle[1] <= -10;
    end
    else begin
      cycle <= cycle + 1;
      full_seen <= tile_full;
      if (stat_conflict) begin
        conflict_cycles <= conflict_cycles + 1;
      end

      // Send a code word when a credit is free
      code_valid <= 1'b0;
      if (code_send_allowed()) begin
        offered_cycles <= offered_cycles + 1;
      end
      if (code_send_allowed() && (code_credits - (code_valid ? 1 : 0) + (code_credit ? 1 : 0)) > 0) begin
        code_valid <= 1'b1;
        code_last <= code_queue[0].last;
        code_set <= code_queue[0].set;
        code_scale <= code_queue[0].scale;
        code_index <= code_queue[0].index;
        if (code_queue[0].last && !latency_done && !latency_pending) begin
          last_word_cycle <= cycle;
          latency_pending <= 1'b1;
        end
        void'(code_queue.pop_front());
        words_sent <= words_sent + 1;
      end
      code_credits <= code_credits - (code_valid ? 1 : 0) + (code_credit ? 1 : 0);

      // Send a codebook write when a credit is free
      book_valid <= 1'b0;
      if (book_addr_queue.size() != 0 && (book_credits - (book_valid ? 1 : 0) + (book_credit ? 1 : 0)) > 0
          && $urandom_range(99) < 60) begin
        book_valid <= 1'b1;
        book_addr <= book_addr_queue[0];
        book_data <= book_data_queue[0];
        codebook[book_addr_queue[0][10]][book_addr_queue[0][9:8]][book_addr_queue[0][7:0]] = book_data_queue[0];
        void'(book_addr_queue.pop_front());
        void'(book_data_queue.pop_front());
      end
      book_credits <= book_credits - (book_valid ? 1 : 0) + (book_credit ? 1 : 0);

      // Drain a full buffer in order, one row a cycle, from the edge after the flag is registered
      drain_read <= 1'b0;
      drain_release <= 1'b0;
      if (draining || (full_seen[drain_next] && drain_tile < total_tiles && cycle >= release_cycle[drain_next] + 4)) begin
        drain_read <= 1'b1;
        drain_buffer <= 1'(drain_next);
        drain_row <= 6'(drain_row_index);
        if (drain_row_index == tile_length[drain_tile] - 1) begin
          drain_release <= 1'b1;
          draining <= 1'b0;
          drain_row_index <= 0;
          release_cycle[drain_next] <= cycle;
          drain_next <= 1 - drain_next;
          drain_tile <= drain_tile + 1;
        end
        else begin
          draining <= 1'b1;
          drain_row_index <= drain_row_index + 1;
        end
      end

      // Measure the first tile's latency in edges after the spine register takes its last word
      if (latency_pending && tile_full != '0 && full_cycle == 0) begin
        full_cycle <= cycle;
      end
      if (latency_pending && row_valid) begin
        first_row_cycle <= cycle;
        latency_pending <= 1'b0;
        latency_done <= 1'b1;
      end

      // Check every row that comes out
      if (row_valid) begin
        if (expected_rows.size() == 0) begin
          errors <= errors + 1;
          $error("row %0d: not expected", rows_checked);
        end
        else begin
          if (row_data !== expected_rows[0]) begin
            errors <= errors + 1;
            $error("row %0d: data %h, expected %h", rows_checked, row_data, expected_rows[0]);
          end
          void'(expected_rows.pop_front());
        end
        rows_checked <= rows_checked + 1;
      end
    end
  end

  // Check that every control output is low from the second edge of a reset on
  int reset_edges;
  int reset_checks;

  always @(posedge clk) begin
    if (rst_n) begin
      reset_edges = 0;
    end
    else begin
      reset_edges++;
      if (reset_edges > 2) begin
        reset_checks++;
        if ({code_credit, book_credit, tile_full, row_valid, stat_conflict} !== '0) begin
          final_errors++;
          $error("control outputs %b during reset", {code_credit, book_credit, tile_full, row_valid, stat_conflict});
        end
      end
    end
  end

  // Hold the tiles of a set back until that set's writes are all performed
  function automatic bit code_send_allowed();
    if (code_queue.size() == 0) begin
      return 1'b0;
    end
    if (hold_after_first && code_queue.size() <= all_words.size() - tile_length[0]) begin
      return 1'b0;
    end
    return !set_loading[code_queue[0].set];
  endfunction

  task automatic wait_for_load(input int set);
    wait (book_addr_queue.size() == 0);
    @(posedge clk);
    wait (book_credits == BOOK_FIFO_DEPTH && !book_valid);
    $display("tb_wdec_slice_smoke: set %0d loaded at cycle %0d, %0d rows checked", set, cycle, rows_checked);
  endtask

  // Frame tiles, load the sets and decode; an interrupted pass stops in mid-traffic
  task automatic run_traffic(input bit interrupt);
    int tile_first [$];
    int words;

    code_queue.delete();
    all_words.delete();
    tile_length.delete();
    tile_set.delete();
    expected_rows.delete();
    book_addr_queue.delete();
    book_data_queue.delete();
    set_loading = 2'b11;
    hold_after_first = 1'b0;

    // Frame the tiles of both sets, the first one a single row alone for the latency figure
    words = 0;
    for (int tile = 0; tile < 2 * TILES_PER_SET; tile++) begin
      tile_first.push_back(words);
      queue_tile(tile / TILES_PER_SET, (tile == 0) ? 1 : (FIXED_LENGTH != 0) ? FIXED_LENGTH : (tile == 1) ? 64 : $urandom_range(1, 64));
      words += tile_length[tile];
    end

    // Spread the single row's eight lookups over the eight banks, so that it meets no contention
    for (int lane = 0; lane < 2; lane++) begin
      for (int book = 0; book < CODEBOOKS; book++) begin
        code_queue[0].index[32 * lane + 8 * book +: 3] = 3'(4 * lane + book);
      end
    end
    all_words = code_queue;
    total_tiles = 2 * TILES_PER_SET;
    $display("tb_wdec_slice_smoke: LANES %0d, %0d tiles, %0d code words", LANES, total_tiles, code_queue.size());

    // Load set 0, then decode it while set 1 loads
    queue_set(0);
    wait_for_load(0);
    for (int tile = 0; tile < TILES_PER_SET; tile++) begin
      expect_rows(tile_first[tile], tile_length[tile]);
    end
    hold_after_first = 1'b1;
    set_loading[0] = 1'b0;
    wait (latency_done);
    hold_after_first = 1'b0;
    queue_set(1);
    if (interrupt) begin
      wait (rows_checked >= 40);
      $display("tb_wdec_slice_smoke: reset at cycle %0d with %0d code words and %0d writes waiting", cycle,
               code_queue.size(), book_addr_queue.size());
      return;
    end
    wait_for_load(1);
    for (int tile = TILES_PER_SET; tile < total_tiles; tile++) begin
      expect_rows(tile_first[tile], tile_length[tile]);
    end
    set_loading[1] = 1'b0;

    fork
      begin
        wait (drain_tile == total_tiles && expected_rows.size() == 0);
      end
      begin
        repeat (40000) @(posedge clk);
        final_errors++;
        $error("time-out with %0d rows still expected", expected_rows.size());
      end
    join_any
    disable fork;
    repeat (4) @(posedge clk);
  endtask

  initial begin
    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    final_errors = 0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    // Reset once in mid-traffic with every queue busy, then run again from a fresh load
    if ($test$plusargs("mid_reset")) begin
      run_traffic(1'b1);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (RESET_CYCLES) @(negedge clk);
      final_errors += errors;
      rst_n = 1'b1;
    end
    run_traffic(1'b0);

    $display("tb_wdec_slice_smoke: %0d rows checked, %0d conflict cycles, %0d cycles, %0d reset cycles checked",
             rows_checked, conflict_cycles, cycle, reset_checks);
    $display("tb_wdec_slice_smoke: spine register takes the last word at edge 1, tile_full at edge %0d, row_valid at edge %0d",
             full_cycle - last_word_cycle, first_row_cycle - last_word_cycle);
    $display("tb_wdec_slice_smoke: %0d code words taken in %0d cycles with words waiting (%0.1f block weights per cycle)",
             words_sent, offered_cycles, 64.0 * words_sent / offered_cycles);
    // One lane takes the second group of the last word one cycle later
    if (full_cycle - last_word_cycle > 14 + SERIAL_EDGES || first_row_cycle - last_word_cycle > 18 + SERIAL_EDGES) begin
      final_errors++;
      $error("latency beyond the pipeline plan (tile_full at edge %0d, row_valid at edge %0d)", 14 + SERIAL_EDGES, 18 + SERIAL_EDGES);
    end
    if (errors + final_errors == 0) begin
      $display("tb_wdec_slice_smoke: PASS");
    end
    else begin
      $error("tb_wdec_slice_smoke: FAIL, %0d errors", errors + final_errors);
    end
    $finish;
  end

endmodule
