// Top-level unit testbench

`timescale 1ns/1ps

module tb_wdec;
  localparam int MAX_TILES = 4096;

  logic          clk;
  logic          rst_n;
  logic          code_valid;
  logic          code_last;
  logic [255:0]  code_data;
  logic          code_ready;
  logic          book_valid;
  logic [10:0]   book_addr;
  logic [127:0]  book_data;
  logic          book_ready;
  logic          reg_req;
  logic          reg_write;
  logic [7:0]    reg_addr;
  logic [31:0]   reg_wdata;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          weight_valid;
  logic          weight_last;
  logic [1023:0] weight_data;
  logic          weight_ready;
  logic          scan_en;
  logic          test_mode;
  logic [35:0]   scan_in;
  logic [35:0]   scan_out;

  typedef struct {
    logic         last;
    logic [255:0] data;
  } code_word_t;

  typedef struct {
    logic [10:0]  addr;
    logic [127:0] data;
  } book_word_t;

  typedef struct {
    logic          last;
    logic [1023:0] data;
  } row_t;

  // Stimulus and scoreboard state
  code_word_t code_words [$];
  book_word_t book_words [$];
  row_t       expected_rows [$];
  int         cycle;
  int         errors;
  int         code_rate;
  int         book_rate;
  int         ready_mode;
  int         ready_percent;
  int         parse_kind;
  int         parse_scale_word;
  int         parse_row;
  logic       parse_set;
  logic [15:0] scales [64];
  int         tiles_accepted;
  int         writes_accepted [2];
  int         expected_version [MAX_TILES];
  int         rows_out;
  int         tiles_out;
  int         stall_cycles;
  int         last_word_cycle;
  logic       ready_history [2];
  int         sent_to_slices [4];
  int         writes_to_slices;
  logic       code_ready_at_edge;
  logic       book_ready_at_edge;
  bit         hold_chaos;
  int         ready_run;
  bit         expect_next_row;

  wdec dut (.*);

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  function automatic logic [255:0] slice_row(logic [63:0] index, logic [15:0] scale, logic set, logic last);
    return {index, ~index, index ^ {4{scale}}, 32'h0, 7'd0, set, 7'd0, last, scale};
  endfunction

  // Count cycles and follow the ports
  always @(posedge clk) begin
    cycle <= cycle + 1;

    // Parse accepted code words as the specification frames them
    if (rst_n && code_valid && code_ready) begin
      if (parse_kind == 0) begin
        parse_set = code_data[16];
        if (tiles_accepted < MAX_TILES) begin
          expected_version[tiles_accepted] = writes_accepted[parse_set];
        end
        tiles_accepted++;
        parse_kind = 1;
        parse_scale_word = 0;
      end
      else if (parse_kind == 1) begin
        for (int entry = 0; entry < 16; entry++) begin
          scales[16*parse_scale_word + entry] = code_data[16*entry +: 16];
        end
        parse_scale_word++;
        if (parse_scale_word == 4) begin
          parse_kind = 2;
          parse_row = 0;
        end
      end
      else begin
        automatic row_t row;
        row.last = code_last | (parse_row == 63);
        for (int slice = 0; slice < 4; slice++) begin
          row.data[256*slice +: 256] = slice_row(code_data[64*slice +: 64], scales[parse_row], parse_set, row.last);
        end
        expected_rows.push_back(row);
        if (row.last) begin
          parse_kind = 0;
          last_word_cycle = cycle;
        end
        parse_row++;
      end
    end

    // Count codebook writes after the headers of the same edge
    if (rst_n && book_valid && book_ready) begin
      writes_accepted[book_addr[10]]++;
    end

    // Score the output rows
    if (rst_n && weight_valid && weight_ready) begin
      if (expected_rows.size() == 0) begin
        $error("tb: row out with none expected at cycle %0d", cycle);
        errors++;
      end
      else begin
        automatic row_t row = expected_rows.pop_front();
        if ((row.data !== weight_data) || (row.last !== weight_last)) begin
          $error("tb: row %0d differs at cycle %0d (last %b, expected %b)", rows_out, cycle, weight_last, row.last);
          errors++;
        end
      end
      rows_out++;
      if (weight_last) begin
        tiles_out++;
      end
    end
    if (rst_n && weight_valid && !weight_ready) begin
      stall_cycles++;
    end

    // Check that rows of a tile follow on consecutive cycles while weight_ready stays high
    if (rst_n && expect_next_row && (weight_valid !== 1'b1)) begin
      $error("tb: gap inside a tile with weight_ready high, cycle %0d", cycle);
      errors++;
    end
    expect_next_row = rst_n && weight_valid && weight_ready && !weight_last && (ready_run >= 6);
    ready_run = weight_ready ? ready_run + 1 : 0;

    // Check the two-cycle stop at the slice pins
    if (rst_n && (ready_history[0] === 1'b0) && (ready_history[1] === 1'b0) && (dut.drain_read != 4'd0)) begin
      $error("tb: tile read two edges after weight_ready fell, cycle %0d", cycle);
      errors++;
    end
    ready_history[0] = ready_history[1];
    ready_history[1] = weight_ready;

    // Check that every slice receives every word in the same cycle
    if ((dut.slice_code_valid != 4'h0) && (dut.slice_code_valid != 4'hF)) begin
      $error("tb: code word sent to some slices only");
      errors++;
    end
    if ((dut.slice_book_valid != 4'h0) && (dut.slice_book_valid != 4'hF)) begin
      $error("tb: codebook write sent to some slices only");
      errors++;
    end
    for (int slice = 0; slice < 4; slice++) begin
      sent_to_slices[slice] += int'(dut.slice_code_valid[slice]);
    end
    writes_to_slices += int'(dut.slice_book_valid[0]);
  end

  // Drive the code port
  always @(negedge clk) begin
    if (code_valid && code_ready_at_edge) begin
      void'(code_words.pop_front());
    end
    if (!(code_valid && !code_ready_at_edge)) begin
      code_valid = (code_words.size() > 0) && ($urandom_range(99) < code_rate);
    end
    if (code_words.size() > 0) begin
      code_last = code_words[0].last;
      code_data = code_words[0].data;
    end
    else begin
      code_valid = 1'b0;
    end
  end

  always @(posedge clk) begin
    code_ready_at_edge <= code_ready;
    book_ready_at_edge <= book_ready;
  end

  // Drive the codebook port
  always @(negedge clk) begin
    if (book_valid && book_ready_at_edge) begin
      void'(book_words.pop_front());
    end
    if (!(book_valid && !book_ready_at_edge)) begin
      book_valid = (book_words.size() > 0) && ($urandom_range(99) < book_rate);
    end
    if (book_words.size() > 0) begin
      book_addr = book_words[0].addr;
      book_data = book_words[0].data;
    end
    else begin
      book_valid = 1'b0;
    end
  end

  // Drive weight_ready
  always @(negedge clk) begin
    case (ready_mode)
      0: weight_ready = 1'b1;
      1: weight_ready = ($urandom_range(99) < ready_percent);
      2: weight_ready = ~weight_ready;
      default: weight_ready = 1'b0;
    endcase
  end

  // Queue one tile
  task automatic queue_tile(input int rows, input int set, input logic [255:0] header_extra = '0,
                            input bit last_on_header = 0, input bit last_on_scale = 0, input bit omit_last = 0);
    code_word_t word;
    word.last = last_on_header;
    word.data = header_extra | (256'(set[0]) << 16);
    code_words.push_back(word);
    for (int scale_word = 0; scale_word < 4; scale_word++) begin
      word.last = last_on_scale && (scale_word == 2);
      for (int entry = 0; entry < 16; entry++) begin
        word.data[16*entry +: 16] = 16'($urandom());
      end
      code_words.push_back(word);
    end
    for (int row = 0; row < rows; row++) begin
      word.last = (row == rows - 1) && !omit_last;
      for (int part = 0; part < 8; part++) begin
        word.data[32*part +: 32] = $urandom();
      end
      code_words.push_back(word);
    end
  endtask

  task automatic queue_write(input int set);
    book_word_t write;
    write.addr = {set[0], 2'($urandom_range(3)), 8'($urandom())};
    write.data = {$urandom(), $urandom(), $urandom(), $urandom()};
    book_words.push_back(write);
  endtask

  // Register port accesses with the four-phase handshake
  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] wdata,
                                 output logic [31:0] rdata);
    @(negedge clk);
    repeat ($urandom_range(2)) @(negedge clk);
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1) @(negedge clk);
    rdata = reg_rdata;
    repeat ($urandom_range(2)) @(negedge clk);
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) @(negedge clk);
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] rdata);
    register_access(1'b0, address, '0, rdata);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] wdata);
    logic [31:0] unused;
    register_access(1'b1, address, wdata, unused);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    register_read(address, rdata);
    if (rdata !== value) begin
      $error("tb: %s reads %h, expected %h", what, rdata, value);
      errors++;
    end
  endtask

  // Wait for every queued word to leave and every row to arrive
  task automatic wait_idle(input int limit = 20000);
    int waited;
    waited = 0;
    while (((code_words.size() > 0) || (book_words.size() > 0) || (expected_rows.size() > 0) || code_valid || book_valid)
           && (waited < limit)) begin
      @(negedge clk);
      waited++;
    end
    repeat (40) @(negedge clk);
    if (waited >= limit) begin
      $error("tb: traffic did not drain (%0d code words, %0d writes, %0d rows left)",
             code_words.size(), book_words.size(), expected_rows.size());
      errors++;
    end
  endtask

  // Compare each slice's view of the codebook versions with the port order
  task automatic check_versions(input string what);
    int checked;
    checked = 0;
    for (int tile = 0; tile < tiles_accepted && tile < MAX_TILES; tile++) begin
      if ((dut.u_slice_sw.tile_version[tile] != expected_version[tile]) || dut.u_slice_sw.tile_version_bad[tile]
          || (dut.u_slice_nw.tile_version[tile] != expected_version[tile]) || dut.u_slice_nw.tile_version_bad[tile]
          || (dut.u_slice_se.tile_version[tile] != expected_version[tile]) || dut.u_slice_se.tile_version_bad[tile]
          || (dut.u_slice_ne.tile_version[tile] != expected_version[tile]) || dut.u_slice_ne.tile_version_bad[tile]) begin
        $error("tb: %s tile %0d saw codebook version %0d/%0d/%0d/%0d, expected %0d", what, tile,
               dut.u_slice_sw.tile_version[tile], dut.u_slice_nw.tile_version[tile],
               dut.u_slice_se.tile_version[tile], dut.u_slice_ne.tile_version[tile], expected_version[tile]);
        errors++;
      end
      checked++;
    end
    $display("tb: %s: codebook order checked on %0d tiles", what, checked);
  endtask

  task automatic clear_scoreboard();
    code_words.delete();
    book_words.delete();
    expected_rows.delete();
    parse_kind = 0;
    tiles_accepted = 0;
    writes_accepted[0] = 0;
    writes_accepted[1] = 0;
  endtask

  // Apply rst_n for a number of cycles, starting between edges
  task automatic apply_reset(input int low_cycles);
    @(posedge clk);
    #3;
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #3;
    rst_n = 1'b1;
  endtask


  // Hold a slice's code or book FIFO
  task automatic set_hold(input int slice, input int book, input int value);
    case (slice)
      0: if (book != 0) dut.u_slice_sw.hold_book = (value != 0); else dut.u_slice_sw.hold_code = (value != 0);
      1: if (book != 0) dut.u_slice_nw.hold_book = (value != 0); else dut.u_slice_nw.hold_code = (value != 0);
      2: if (book != 0) dut.u_slice_se.hold_book = (value != 0); else dut.u_slice_se.hold_code = (value != 0);
      default: if (book != 0) dut.u_slice_ne.hold_book = (value != 0); else dut.u_slice_ne.hold_code = (value != 0);
    endcase
  endtask

  task automatic release_holds();
    for (int slice = 0; slice < 4; slice++) begin
      set_hold(slice, 0, 0);
      set_hold(slice, 1, 0);
    end
  endtask

  always @(negedge clk) begin
    if (hold_chaos && ($urandom_range(9) == 0)) begin
      set_hold($urandom_range(3), $urandom_range(1), int'($urandom_range(3) == 0));
    end
  end

  int stub_errors;

  function automatic int stub_conflicts();
    return dut.u_slice_sw.conflict_total + dut.u_slice_nw.conflict_total
           + dut.u_slice_se.conflict_total + dut.u_slice_ne.conflict_total;
  endfunction

  initial begin
    logic [31:0] value;
    int sent_before [4];
    int count_before;
    int latency;
    int reset_edge;
    int rows_before;
    int tiles_before;
    int stalls_before;
    int conflicts_before;
    logic [3:0] handshake [48];
    logic       request [48];
    logic       spine_reset [48];
    logic [3:0] slice_reset [48];

    errors = 0;
    cycle = 0;
    rst_n = 1'b0;
    code_valid = 1'b0;
    book_valid = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    weight_ready = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    code_rate = 100;
    book_rate = 100;
    ready_mode = 0;
    ready_percent = 50;
    rows_out = 0;
    tiles_out = 0;
    stall_cycles = 0;
    writes_to_slices = 0;
    hold_chaos = 1'b0;
    clear_scoreboard();
    repeat (10) @(posedge clk);
    #3;
    rst_n = 1'b1;
    wait (code_ready === 1'b1);

    // Latency of a lone tile
    $display("tb: latency");
    queue_tile(8, 0);
    while (weight_valid !== 1'b1) @(negedge clk);
    latency = (cycle - 1) - last_word_cycle;
    $display("tb: last code word accepted at edge 0, weight_valid high after edge %0d", latency);
    if (latency > 20) begin
      $error("tb: latency %0d cycles, more than 20", latency);
      errors++;
    end
    wait_idle();

    // Tile framing
    $display("tb: tile parsing");
    queue_tile(1, 0);
    queue_tile(2, 1);
    queue_tile(3, 0);
    queue_tile(16, 1);
    queue_tile(17, 1);
    queue_tile(63, 0);
    queue_tile(64, 1);
    queue_tile(5, 0);
    wait_idle();
    code_rate = 60;
    for (int tile = 0; tile < 12; tile++) begin
      queue_tile($urandom_range(1, 64), $urandom_range(1));
    end
    wait_idle();
    code_rate = 100;
    expect_register(8'h0C, 32'd0, "error register after clean tiles");

    // Framing errors
    $display("tb: framing errors");
    queue_tile(3, 1, 256'd1 << 40);
    wait_idle();
    expect_register(8'h0C, 32'd1, "error register after a reserved header bit");
    register_write(8'h0C, 32'd1);
    expect_register(8'h0C, 32'd0, "error register after clearing");
    queue_tile(2, 0, '0, 1);
    wait_idle();
    expect_register(8'h0C, 32'd1, "error register after code_last on a header");
    register_write(8'h0C, 32'd1);
    queue_tile(2, 1, '0, 0, 1);
    wait_idle();
    expect_register(8'h0C, 32'd1, "error register after code_last on a scale word");
    register_write(8'h0C, 32'd1);
    queue_tile(64, 0, '0, 0, 0, 1);
    queue_tile(3, 1);
    wait_idle();
    expect_register(8'h0C, 32'd2, "error register after an overlong tile");
    register_write(8'h0C, 32'd3);
    expect_register(8'h0C, 32'd0, "error register after clearing");

    // Code credits
    $display("tb: code and book credits");
    set_hold(1, 0, 1);
    sent_before = sent_to_slices;
    queue_tile(40, 0);
    repeat (200) @(negedge clk);
    for (int slice = 0; slice < 4; slice++) begin
      if (sent_to_slices[slice] - sent_before[slice] != 16) begin
        $error("tb: slice %0d got %0d code words with one slice held, expected 16", slice, sent_to_slices[slice] - sent_before[slice]);
        errors++;
      end
    end
    set_hold(1, 0, 0);
    wait_idle();

    // Book credits
    set_hold(2, 1, 1);
    count_before = writes_to_slices;
    for (int write = 0; write < 20; write++) begin
      queue_write(write % 2);
    end
    repeat (200) @(negedge clk);
    if (writes_to_slices - count_before != 8) begin
      $error("tb: %0d codebook writes sent with one slice held, expected 8", writes_to_slices - count_before);
      errors++;
    end
    set_hold(2, 1, 0);
    wait_idle();
    check_versions("credits");

    // A write waits for an earlier tile of its set, and a write of the other set does not
    $display("tb: codebook ordering");
    set_hold(0, 0, 1);
    queue_tile(4, 0);
    repeat (40) @(negedge clk);
    count_before = dut.u_slice_nw.book_received;
    queue_write(1);
    queue_write(0);
    repeat (100) @(negedge clk);
    if (dut.u_slice_nw.book_received - count_before != 1) begin
      $error("tb: %0d writes reached the slices while a tile of set 0 was in flight, expected 1",
             dut.u_slice_nw.book_received - count_before);
      errors++;
    end
    expect_register(8'h08, 32'h0001_0001, "in-flight status with a tile and a write of set 0 waiting");
    set_hold(0, 0, 0);
    wait_idle();
    expect_register(8'h08, 32'h0, "in-flight status when idle");

    // A header waits for an earlier write of its set
    set_hold(3, 1, 1);
    queue_write(1);
    repeat (20) @(negedge clk);
    rows_before = rows_out;
    queue_tile(2, 1);
    queue_tile(2, 0);
    repeat (100) @(negedge clk);
    if ((rows_out != rows_before) || (code_words.size() == 0)) begin
      $error("tb: tiles passed a header held behind a write (%0d rows out, %0d words left)", rows_out - rows_before, code_words.size());
      errors++;
    end
    set_hold(3, 1, 0);
    wait_idle();

    // A header and a write of one set in the same cycle
    for (int set = 0; set < 2; set++) begin
      repeat (5) @(negedge clk);
      queue_tile(3, set);
      queue_write(set);
      wait_idle();
    end
    check_versions("directed");

    // Random mix of tiles and writes under back pressure
    hold_chaos = 1'b1;
    ready_mode = 1;
    ready_percent = 70;
    for (int step = 0; step < 120; step++) begin
      code_rate = $urandom_range(40, 100);
      book_rate = $urandom_range(20, 100);
      if ($urandom_range(1) == 1) begin
        queue_tile($urandom_range(1, 6), $urandom_range(1));
      end
      else begin
        repeat ($urandom_range(1, 3)) queue_write($urandom_range(1));
      end
      repeat ($urandom_range(0, 12)) @(negedge clk);
    end
    repeat (400) @(negedge clk);
    hold_chaos = 1'b0;
    release_holds();
    wait_idle(40000);
    check_versions("random");
    ready_mode = 0;
    code_rate = 100;
    book_rate = 100;

    // Register port
    $display("tb: register port");
    expect_register(8'h00, {16'h5744, 8'h01, 8'(wdec_pkg::LANES)}, "identification");
    expect_register(8'h04, 32'd1, "status");
    expect_register(8'h20, 32'd0, "unmapped address");
    expect_register(8'h02, 32'd0, "unaligned address");
    expect_register(8'h0C, 32'd4, "error register after unmapped reads");
    register_write(8'h0C, 32'd4);
    expect_register(8'h0C, 32'd0, "error register after clearing");
    register_write(8'h10, 32'd0);
    register_write(8'h14, 32'd0);
    register_write(8'h18, 32'd0);
    register_write(8'h1C, 32'd0);
    rows_before = rows_out;
    tiles_before = tiles_out;
    stalls_before = stall_cycles;
    conflicts_before = stub_conflicts();
    ready_mode = 1;
    ready_percent = 60;
    for (int tile = 0; tile < 6; tile++) begin
      queue_tile($urandom_range(1, 64), $urandom_range(1));
    end
    wait_idle();
    ready_mode = 0;
    expect_register(8'h10, tiles_out - tiles_before, "tile counter");
    expect_register(8'h14, 8 * (rows_out - rows_before), "group counter");
    expect_register(8'h18, stall_cycles - stalls_before, "stall counter");
    expect_register(8'h1C, stub_conflicts() - conflicts_before, "conflict counter");
    register_write(8'h14, 32'h1234_5678);
    expect_register(8'h14, 32'd0, "group counter after a write");

    // Drain under every pattern of weight_ready
    $display("tb: drain and the two-cycle stop");
    ready_mode = 2;
    for (int tile = 0; tile < 6; tile++) begin
      queue_tile($urandom_range(1, 64), $urandom_range(1));
    end
    wait_idle();
    ready_mode = 1;
    ready_percent = 30;
    for (int tile = 0; tile < 6; tile++) begin
      queue_tile($urandom_range(1, 64), $urandom_range(1));
    end
    wait_idle();
    ready_mode = 0;
    queue_tile(64, 0);
    queue_tile(64, 1);
    repeat (60) @(negedge clk);
    ready_mode = 3;
    repeat (50) @(negedge clk);
    ready_mode = 0;
    wait_idle();

    // Reset in mid-traffic at the minimum length
    $display("tb: reset");
    ready_mode = 1;
    ready_percent = 70;
    for (int tile = 0; tile < 6; tile++) begin
      queue_tile(20, tile % 2);
      queue_write(tile % 2);
    end
    repeat (70) @(negedge clk);
    fork
      apply_reset(8);
    join_none
    while (dut.reset_request !== 1'b1) @(negedge clk);
    reset_edge = cycle - 1;
    for (int step = 0; step < 48; step++) begin
      handshake[step] = {code_ready, book_ready, reg_ack, weight_valid};
      request[step] = dut.reset_request;
      spine_reset[step] = ~dut.spine_rst_n;
      slice_reset[step] = ~{dut.u_slice_ne.local_rst_n, dut.u_slice_se.local_rst_n,
                            dut.u_slice_nw.local_rst_n, dut.u_slice_sw.local_rst_n};
      if (step == 3) begin
        clear_scoreboard();
        release_holds();
        code_valid = 1'b0;
        book_valid = 1'b0;
        ready_mode = 0;
        queue_tile(5, 1);
        fork
          register_read(8'h04, value);
        join_none
      end
      @(negedge clk);
    end
    begin
      int first_logic;
      int last_logic;
      int last_request;
      first_logic = -1;
      last_logic = -1;
      last_request = -1;
      for (int step = 0; step < 48; step++) begin
        if (spine_reset[step] && first_logic < 0) first_logic = step;
        if (spine_reset[step]) last_logic = step;
        if (request[step]) last_request = step;
        if (slice_reset[step] != {4{spine_reset[step]}}) begin
          $error("tb: slice and spine resets differ %0d edges after reset_request", step);
          errors++;
        end
        if ((step >= 1) && (step <= last_logic + 1) && (handshake[step] != 4'd0)) begin
          $error("tb: handshake outputs %b %0d edges after reset_request", handshake[step], step);
          errors++;
        end
      end
      $display("tb: reset_request high for %0d edges, logic reset from edge n+%0d to n+%0d, code_ready back after edge n+%0d",
               last_request + 1, first_logic, last_logic, last_logic + 2);
      if ((last_request + 1 != 8) || (first_logic != 2) || (last_logic != 9)) begin
        $error("tb: reset stages differ from the plan");
        errors++;
      end
      if (handshake[last_logic + 2][3] !== 1'b1) begin
        $error("tb: code_ready not high in the first cycle after reset");
        errors++;
      end
    end
    wait_idle();
    if (value !== 32'd1) begin
      $error("tb: status read in the first cycle after reset gave %h", value);
      errors++;
    end
    check_versions("after reset");

    // Finish
    stub_errors = dut.u_slice_sw.errors + dut.u_slice_nw.errors + dut.u_slice_se.errors + dut.u_slice_ne.errors;
    errors += stub_errors;
    $display("tb: %0d rows and %0d tiles out, %0d errors", rows_out, tiles_out, errors);
    if (errors == 0) begin
      $display("tb_wdec: PASS");
    end
    else begin
      $error("tb_wdec: FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("tb: time-out");
    $finish;
  end

endmodule
