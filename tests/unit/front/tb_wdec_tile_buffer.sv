// Tile buffer unit testbench

`timescale 1ns/1ps

module tb_wdec_tile_buffer;
  import wdec_pkg::*;

  parameter int TILES = 120;

  logic                              clk;
  logic                              rst_n;
  logic                              test_mode;
  logic                              result_valid;
  logic                              result_last;
  logic [LANES-1:0][VECTOR_BITS-1:0] result_weights;
  logic                              drain_read;
  logic                              drain_buffer;
  logic [5:0]                        drain_row;
  logic                              drain_release;
  logic                              release_valid;
  logic                              release_buffer;
  logic [1:0]                        tile_full;
  logic                              row_valid;
  logic [2*VECTOR_BITS-1:0]          row_data;

  logic [2*VECTOR_BITS-1:0] all_rows [$];
  int                       tile_start [TILES];
  int                       tile_length [TILES];
  logic [2*VECTOR_BITS-1:0] expected_rows [$];
  bit   [1:0]               claimed;
  bit   [1:0]               expect_full;
  int                       errors;
  int                       rows_read;
  int                       tiles_drained;
  int                       feed_tile;
  int                       drain_tile;
  bit                       drain_done;
  bit                       feed_done;
  int                       both_full_cycles;
  bit                       read_last_cycle;
  bit                       read_two_cycles;

  wdec_tile_buffer dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .result_valid   (result_valid),
    .result_last    (result_last),
    .result_weights (result_weights),
    .drain_read     (drain_read),
    .drain_buffer   (drain_buffer),
    .drain_row      (drain_row),
    .release_valid  (release_valid),
    .release_buffer (release_buffer),
    .tile_full      (tile_full),
    .row_valid      (row_valid),
    .row_data       (row_data)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  function automatic logic [2*VECTOR_BITS-1:0] random_row();
    logic [2*VECTOR_BITS-1:0] row;
    for (int word = 0; word < 2 * VECTOR_BITS / 32; word++) begin
      row[32 * word +: 32] = $urandom();
    end
    return row;
  endfunction

  // Register the release the way the slice does
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end
    else begin
      release_valid <= drain_release;
    end
    release_buffer <= drain_buffer;
  end

  // Track the expected full flags and the rows read
  always @(posedge clk) begin
    if (rst_n) begin
      if (tile_full !== expect_full) begin
        errors++;
        $error("tile_full %b, expected %b", tile_full, expect_full);
      end
      if (tile_full == 2'b11) begin
        both_full_cycles++;
      end
      if (row_valid !== read_two_cycles) begin
        errors++;
        $error("row_valid %b, expected %b", row_valid, read_two_cycles);
      end
      if (row_valid) begin
        if (row_data !== expected_rows[0]) begin
          errors++;
          $error("row %0d of the drain: data %h, expected %h", rows_read, row_data, expected_rows[0]);
        end
        void'(expected_rows.pop_front());
        rows_read++;
      end
      read_two_cycles = read_last_cycle;
      read_last_cycle = drain_read;
      if (result_valid && result_last) begin
        expect_full[(feed_tile_of_last())] = 1'b1;
      end
      if (release_valid) begin
        expect_full[release_buffer] = 1'b0;
        claimed[release_buffer] = 1'b0;
      end
    end
  end

  int last_tile_written;

  function automatic int feed_tile_of_last();
    int buffer;
    buffer = last_tile_written % 2;
    last_tile_written++;
    return buffer;
  endfunction

  // Keep the feed and drain variables apart, since both processes run at once
  int feed_index;
  int feed_length;
  int feed_row;
  int feed_half;
  int drain_index;
  int drain_length;
  int drain_row_index;
  int drain_buffer_index;

  // Feed result rows tile by tile, waiting for a free buffer like the unpacker does
  task automatic feed();
    for (feed_index = 0; feed_index < TILES; feed_index++) begin
      case ($urandom_range(3))
        0: feed_length = 1;
        1: feed_length = 64;
        default: feed_length = $urandom_range(1, 64);
      endcase
      tile_start[feed_index] = all_rows.size();
      tile_length[feed_index] = feed_length;
      for (feed_row = 0; feed_row < feed_length; feed_row++) begin
        all_rows.push_back(random_row());
      end
      while (claimed[feed_index % 2]) begin
        @(negedge clk);
      end
      claimed[feed_index % 2] = 1'b1;
      feed_tile = feed_index;
      for (feed_row = 0; feed_row < feed_length; feed_row++) begin
        for (feed_half = 0; feed_half < 3 - LANES; feed_half++) begin
          while ($urandom_range(99) < 30) begin
            result_valid = 1'b0;
            @(negedge clk);
          end
          result_valid = 1'b1;
          result_last = (feed_row == feed_length - 1) && (feed_half == 2 - LANES);
          for (int lane = 0; lane < LANES; lane++) begin
            result_weights[lane] = all_rows[tile_start[feed_index] + feed_row][VECTOR_BITS * (lane + feed_half) +: VECTOR_BITS];
          end
          @(negedge clk);
          result_valid = 1'b0;
          result_last = 1'b0;
        end
      end
    end
    feed_done = 1'b1;
  endtask

  // Drain full buffers in order, row by row with random stalls
  task automatic drain();
    for (drain_index = 0; drain_index < TILES; drain_index++) begin
      drain_buffer_index = drain_index % 2;
      while (tile_full[drain_buffer_index] !== 1'b1) begin
        @(negedge clk);
      end
      repeat ($urandom_range(1, 6)) @(negedge clk);
      drain_length = tile_length[drain_index];
      for (drain_row_index = 0; drain_row_index < drain_length; drain_row_index++) begin
        while ($urandom_range(99) < 20) begin
          drain_read = 1'b0;
          @(negedge clk);
        end
        drain_read = 1'b1;
        drain_buffer = 1'(drain_buffer_index);
        drain_row = 6'(drain_row_index);
        drain_release = (drain_row_index == drain_length - 1);
        expected_rows.push_back(all_rows[tile_start[drain_index] + drain_row_index]);
        @(negedge clk);
        drain_read = 1'b0;
        drain_release = 1'b0;
        drain_row = 6'($urandom());
      end
      // Wait for the release to clear the flag before looking at it again
      repeat (2) @(negedge clk);
      tiles_drained++;
      if (tiles_drained % 20 == 0) begin
        $display("tb_wdec_tile_buffer: %0d tiles drained, %0d rows, %0d errors", tiles_drained, rows_read, errors);
      end
    end
    drain_done = 1'b1;
  endtask

  initial begin
    test_mode = 1'b0;
    rst_n = 1'b0;
    result_valid = 1'b0;
    result_last = 1'b0;
    result_weights = '0;
    drain_read = 1'b0;
    drain_buffer = 1'b0;
    drain_row = '0;
    drain_release = 1'b0;
    claimed = '0;
    expect_full = '0;
    errors = 0;
    last_tile_written = 0;
    read_last_cycle = 1'b0;
    read_two_cycles = 1'b0;
    $display("tb_wdec_tile_buffer: LANES %0d, %0d tiles", LANES, TILES);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Read an empty buffer once, which the design's own check must flag
    if ($test$plusargs("bad_read")) begin
      $display("tb_wdec_tile_buffer: reading an empty buffer on purpose");
      drain_read = 1'b1;
      @(negedge clk);
      drain_read = 1'b0;
      repeat (2) @(negedge clk);
      read_last_cycle = 1'b0;
      read_two_cycles = 1'b0;
    end

    fork
      feed();
      drain();
    join

    repeat (4) @(negedge clk);
    $display("tb_wdec_tile_buffer: %0d tiles, %0d rows read, %0d cycles with both buffers full", tiles_drained,
             rows_read, both_full_cycles);
    if (expected_rows.size() != 0) begin
      errors++;
      $error("%0d rows never came out", expected_rows.size());
    end
    if (both_full_cycles == 0) begin
      errors++;
      $error("stimulus never filled both buffers");
    end
    if (errors == 0) begin
      $display("tb_wdec_tile_buffer: PASS");
    end
    else begin
      $error("tb_wdec_tile_buffer: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
