// Unpacker unit testbench

`timescale 1ns/1ps

module tb_wdec_unpacker;
  import wdec_pkg::*;

  parameter int TILES = 400;

  localparam int SLOTS_PER_WORD = (LANES == 1) ? 2 : 1;
  localparam int ENTRY_BITS = TAG_BITS + 9;

  typedef struct {
    logic        last;
    logic        set;
    logic [15:0] scale;
    logic [63:0] index;
    bit          tile_end;
  } code_word_t;

  logic                             clk;
  logic                             rst_n;
  logic                             code_valid;
  logic                             code_last;
  logic                             code_set;
  logic [15:0]                      code_scale;
  logic [63:0]                      code_index;
  logic                             code_pop;
  logic [DESTS-1:0]                 index_full;
  logic [DESTS-1:0]                 index_push;
  logic [DESTS-1:0][ENTRY_BITS-1:0] index_entry;
  logic                             issue_valid;
  logic [15:0]                      issue_scale;
  logic                             issue_last;
  logic                             retire;
  logic                             release_valid;
  logic                             release_buffer;

  code_word_t words [$];
  int         release_time [$];
  int         release_target [$];
  int         outstanding;
  bit         tile_start;
  int         fill_buffer;
  bit [1:0]   claimed;
  int         phase;
  int         tag;
  int         cycle;
  int         errors;
  int         slots_issued;
  int         words_popped;
  int         tiles_issued;
  int         stall_queue;
  int         stall_window;
  int         stall_buffer;
  int         forced_ends;
  int         tag_wraps;
  int         full_rate;
  int         retire_rate;
  int         release_delay_max;

  wdec_unpacker dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .code_valid     (code_valid),
    .code_last      (code_last),
    .code_set       (code_set),
    .code_scale     (code_scale),
    .code_index     (code_index),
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

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Build tiles of random length, some of them 64 words without the last flag
  task automatic build_tiles();
    code_word_t word;
    int length;
    bit drop_last;
    for (int tile = 0; tile < TILES; tile++) begin
      case ($urandom_range(3))
        0: length = 1;
        1: length = 64;
        default: length = $urandom_range(1, 64);
      endcase
      drop_last = (length == 64) && ($urandom_range(1) == 1);
      word.set = 1'($urandom_range(1));
      for (int row = 0; row < length; row++) begin
        word.scale = 16'($urandom());
        word.index = {$urandom(), $urandom()};
        word.tile_end = (row == length - 1);
        word.last = word.tile_end && !drop_last;
        words.push_back(word);
      end
    end
  endtask

  // Compare one cycle with the admission rule, then advance the model
  task automatic check_cycle();
    bit expect_issue;
    bit first_slot;
    bit last_slot;
    bit word_last;
    int group;
    logic [ENTRY_BITS-1:0] entry;

    first_slot = (phase == 0);
    last_slot = (phase == SLOTS_PER_WORD - 1);
    expect_issue = code_valid && (index_full == '0);
    if (first_slot) begin
      expect_issue = expect_issue && (outstanding <= GATHER_DEPTH - SLOTS_PER_WORD);
      expect_issue = expect_issue && !(tile_start && claimed[fill_buffer]);
    end

    // Count the reasons for stalls
    if (code_valid && !expect_issue) begin
      if (index_full != '0) begin
        stall_queue++;
      end
      else if (first_slot && outstanding > GATHER_DEPTH - SLOTS_PER_WORD) begin
        stall_window++;
      end
      else begin
        stall_buffer++;
      end
    end

    if (issue_valid !== expect_issue) begin
      errors++;
      $error("cycle %0d: issue_valid %b, expected %b", cycle, issue_valid, expect_issue);
    end
    if (index_push !== {DESTS{expect_issue}}) begin
      errors++;
      $error("cycle %0d: index_push %b", cycle, index_push);
    end
    if (code_pop !== (expect_issue && last_slot)) begin
      errors++;
      $error("cycle %0d: code_pop %b", cycle, code_pop);
    end

    if (expect_issue) begin
      word_last = words[0].tile_end;
      if (word_last && !words[0].last) begin
        forced_ends += last_slot ? 1 : 0;
      end
      for (int lane = 0; lane < LANES; lane++) begin
        group = (LANES == 1) ? phase : lane;
        for (int codebook = 0; codebook < CODEBOOKS; codebook++) begin
          entry = {TAG_BITS'(tag), words[0].set, words[0].index[32 * group + 8 * codebook +: 8]};
          if (index_entry[lane * CODEBOOKS + codebook] !== entry) begin
            errors++;
            $error("cycle %0d: lane %0d codebook %0d entry %h, expected %h", cycle, lane, codebook,
                   index_entry[lane * CODEBOOKS + codebook], entry);
          end
        end
      end
      if (issue_scale !== words[0].scale) begin
        errors++;
        $error("cycle %0d: issue_scale %h, expected %h", cycle, issue_scale, words[0].scale);
      end
      if (issue_last !== (word_last && last_slot)) begin
        errors++;
        $error("cycle %0d: issue_last %b", cycle, issue_last);
      end

      if (first_slot && tile_start) begin
        claimed[fill_buffer] = 1'b1;
      end
      tag = (tag == GATHER_DEPTH - 1) ? 0 : tag + 1;
      if (tag == 0) begin
        tag_wraps++;
      end
      slots_issued++;
      outstanding++;
      phase = last_slot ? 0 : phase + 1;
      if (last_slot) begin
        words_popped++;
        tile_start = word_last;
        if (word_last) begin
          release_time.push_back(cycle + $urandom_range(release_delay_max));
          release_target.push_back(fill_buffer);
          fill_buffer = 1 - fill_buffer;
          tiles_issued++;
        end
        void'(words.pop_front());
      end
    end

    if (retire) begin
      outstanding--;
    end
    if (release_valid) begin
      claimed[release_buffer] = 1'b0;
    end
  endtask

  initial begin
    rst_n = 1'b0;
    code_valid = 1'b0;
    code_last = 1'b0;
    code_set = 1'b0;
    code_scale = '0;
    code_index = '0;
    index_full = '0;
    retire = 1'b0;
    release_valid = 1'b0;
    release_buffer = 1'b0;
    errors = 0;
    outstanding = 0;
    tile_start = 1'b1;
    fill_buffer = 0;
    claimed = '0;
    phase = 0;
    tag = 0;
    build_tiles();
    $display("tb_wdec_unpacker: LANES %0d, %0d tiles, %0d words", LANES, TILES, words.size());
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // Release a buffer that holds no tile, which the design's own check must flag
    if ($test$plusargs("bad_release")) begin
      $display("tb_wdec_unpacker: releasing an unclaimed buffer on purpose");
      release_valid = 1'b1;
      @(negedge clk);
      release_valid = 1'b0;
    end

    cycle = 0;
    while (words.size() != 0 && cycle < 200000) begin
      // Change the pressure from time to time
      if (cycle % 1000 == 0) begin
        full_rate = $urandom_range(30);
        retire_rate = $urandom_range(20, 100);
        release_delay_max = $urandom_range(1) ? 300 : 10;
      end

      // Drive the FIFO head, the queue flags, retires and releases
      code_valid = ($urandom_range(99) < 90);
      code_last = words[0].last;
      code_set = words[0].set;
      code_scale = words[0].scale;
      code_index = words[0].index;
      for (int dest = 0; dest < DESTS; dest++) begin
        index_full[dest] = ($urandom_range(99) < full_rate);
      end
      retire = (outstanding > 0) && ($urandom_range(99) < retire_rate);
      release_valid = 1'b0;
      if (release_time.size() != 0 && release_time[0] <= cycle) begin
        release_valid = 1'b1;
        release_buffer = 1'(release_target[0]);
        void'(release_time.pop_front());
        void'(release_target.pop_front());
      end

      #3;
      check_cycle();
      @(negedge clk);
      cycle++;
      if (cycle % 10000 == 0) begin
        $display("tb_wdec_unpacker: %0d cycles, %0d words left, %0d errors", cycle, words.size(), errors);
      end
    end

    $display("tb_wdec_unpacker: %0d slots, %0d words, %0d tiles, %0d forced ends, %0d tag wraps", slots_issued,
             words_popped, tiles_issued, forced_ends, tag_wraps);
    $display("tb_wdec_unpacker: stalls on queue room %0d, gather window %0d, tile buffer %0d", stall_queue,
             stall_window, stall_buffer);
    if (words.size() != 0) begin
      errors++;
      $error("%0d words never admitted", words.size());
    end
    if (stall_queue == 0 || stall_window == 0 || stall_buffer == 0 || forced_ends == 0 || tag_wraps == 0) begin
      errors++;
      $error("stimulus missed a stall reason, a forced tile end or a tag wrap");
    end
    if (errors == 0) begin
      $display("tb_wdec_unpacker: PASS");
    end
    else begin
      $error("tb_wdec_unpacker: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
