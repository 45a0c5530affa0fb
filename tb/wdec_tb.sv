// Weight decoder testbench

module wdec_tb;
  import wdec_model_pkg::*;
  import wdec_tb_pkg::*;

  // Port signals
  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          code_valid = 1'b0;
  logic          code_last = 1'b0;
  logic [255:0]  code_data = '0;
  logic          code_ready;
  logic          book_valid = 1'b0;
  logic [10:0]   book_addr = '0;
  logic [127:0]  book_data = '0;
  logic          book_ready;
  logic          reg_req = 1'b0;
  logic          reg_write = 1'b0;
  logic [7:0]    reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          weight_valid;
  logic          weight_last;
  logic [1023:0] weight_data;
  logic          weight_ready = 1'b0;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [35:0]   scan_in = '0;
  logic [35:0]   scan_out;

  wdec dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .code_valid   (code_valid),
    .code_last    (code_last),
    .code_data    (code_data),
    .code_ready   (code_ready),
    .book_valid   (book_valid),
    .book_addr    (book_addr),
    .book_data    (book_data),
    .book_ready   (book_ready),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .weight_valid (weight_valid),
    .weight_last  (weight_last),
    .weight_data  (weight_data),
    .weight_ready (weight_ready),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Generate the clock from the period that the run is given
  real period_ns = 0.709;

  // verilator lint_off ZERODLY
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns / 2.0) clk = 1'b0;
    end
  end
  // verilator lint_on ZERODLY

  // Output ready patterns
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_TOGGLE, READY_LOW, READY_SCRIPT} ready_mode_t;

  // Tile framing phases seen on the code port
  localparam int PHASE_HEADER = 0;
  localparam int PHASE_CODE = SCALE_WORDS + 1;

  typedef struct {
    logic [1023:0] data;
    logic [7:0]    defined;
    bit            last;
    int            tile;
    int            row;
  } expected_row_t;

  // Bench state
  string          test_name = "workload";
  longint         cycle = 0;
  longint         cycle_limit = 60000;
  int             errors = 0;
  int             max_errors = 20;
  bit             stopping = 1'b0;
  wdec_model      model;

  port_word_t     code_queue[$];
  book_write_t    book_queue[$];
  expected_row_t  expected_rows[$];
  book_write_t    pending_set0[$];
  book_write_t    pending_set1[$];

  ready_mode_t    ready_mode = READY_ALWAYS;
  int             ready_percent = 50;
  bit             ready_script[$];
  int             code_idle_percent = 0;
  int             book_idle_percent = 0;
  longint         code_interval = 1;
  longint         code_offer_cycle = 0;
  bit             offers_paused = 1'b0;
  bit             offer_at_assert = 1'b0;
  bit             code_flush = 1'b0;
  bit             book_flush = 1'b0;

  // Reset control and observation
  int             reset_pending = 0;
  int             reset_countdown = RESET_CYCLES;
  int             reset_low_edges = 0;
  int             since_release = 0;
  int             resets_applied = 0;
  int             lost_transfers = 0;

  // Framing mirror of the code port
  int             frame_phase = PHASE_HEADER;
  logic           frame_set = 1'b0;
  logic [15:0]    frame_scales[TILE_ROWS];
  int             frame_row = 0;
  int             tile_count = 0;
  int             headers_accepted = 0;
  int             tiles_accepted = 0;
  int             rows_checked = 0;
  int             rows_compared = 0;
  int             groups_skipped = 0;
  logic [31:0]    expected_errors = '0;

  // Edge records
  int             same_edge_pairs = 0;
  longint         last_word_edge[int];
  int             latency_tile = -1;
  int             latency_cycles = -1;
  int             stall_cycles = 0;
  int             count_tiles = 0;
  int             count_groups = 0;
  int             count_stalls = 0;
  longint         last_progress = 0;
  int             code_words_taken = 0;
  longint         code_word_edge = -1;

  // Output checks
  bit             row_was_stalled = 1'b0;
  logic [1023:0]  stalled_data;
  logic           stalled_last;
  bit             tile_streaming = 1'b0;
  bit             ready_held = 1'b0;
  int             offered_tile = -1;
  int             gaps_seen = 0;

  // Port trace window, from +trace_from and +trace_cycles
  longint         trace_from = -1;
  longint         trace_cycles = 40;

  // Throughput window
  int             measure_state = 0;
  longint         measure_start = 0;
  longint         measure_length = 2048;
  int             measure_rows = 0;
  longint         book_first_offer = -1;
  longint         book_last_accept = -1;
  int             books_accepted = 0;

  // Report an error, and end the run once there are too many
  function automatic void fail(input string message);
    if (stopping) begin
      return;
    end
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= max_errors) begin
      stop_run("too many errors");
    end
  endfunction

  // End the run at once with a failure
  function automatic void stop_run(input string message);
    if (!stopping) begin
      $display("ERROR cycle %0d: %s, stopping", cycle, message);
      $display("BENCH FAIL");
      stopping = 1'b1;
      $finish(0);
    end
  endfunction

  // Forget everything in flight, as a reset does
  function automatic void flush_scoreboard();
    expected_rows.delete();
    pending_set0.delete();
    pending_set1.delete();
    model.invalidate();
    frame_phase = PHASE_HEADER;
    frame_row = 0;
    tile_streaming = 1'b0;
    row_was_stalled = 1'b0;
    expected_errors = '0;
    count_tiles = 0;
    count_groups = 0;
    count_stalls = 0;
  endfunction

  // Apply the writes of a set that were accepted before this header
  function automatic void commit_writes(input logic set);
    if (set) begin
      foreach (pending_set1[i]) begin
        model.write_book(pending_set1[i].addr, pending_set1[i].data);
      end
      pending_set1.delete();
    end else begin
      foreach (pending_set0[i]) begin
        model.write_book(pending_set0[i].addr, pending_set0[i].data);
      end
      pending_set0.delete();
    end
  endfunction

  // Follow the tile framing and predict each row at its code word
  function automatic void accept_code_word(input logic [255:0] data, input logic last);
    expected_row_t expected;
    logic [255:0] reserved;

    if (frame_phase == PHASE_HEADER) begin
      frame_set = data[16];
      reserved = data;
      reserved[16] = 1'b0;
      if (reserved != '0 || last) begin
        expected_errors[ERROR_FRAMING_BIT] = 1'b1;
      end
      commit_writes(frame_set);
      headers_accepted++;
      frame_phase = 1;
      return;
    end

    if (frame_phase < PHASE_CODE) begin
      for (int slot = 0; slot < 16; slot++) begin
        frame_scales[16*(frame_phase-1)+slot] = data[16*slot+:16];
      end
      if (last) begin
        expected_errors[ERROR_FRAMING_BIT] = 1'b1;
      end
      frame_phase++;
      frame_row = 0;
      return;
    end

    code_words_taken++;
    code_word_edge = cycle;
    expected.data = model.decode_row(frame_set, data, frame_scales[frame_row]);
    for (int group = 0; group < 8; group++) begin
      expected.defined[group] = model.group_defined(frame_set, data, group);
    end
    expected.tile = tile_count;
    expected.row = frame_row;
    expected.last = last || frame_row == TILE_ROWS - 1;
    expected_rows.push_back(expected);
    if (frame_row == TILE_ROWS - 1 && !last) begin
      expected_errors[ERROR_OVERLONG_BIT] = 1'b1;
    end
    if (expected.last) begin
      last_word_edge[tile_count] = cycle;
      tile_count++;
      tiles_accepted++;
      frame_phase = PHASE_HEADER;
    end
    frame_row++;
  endfunction

  function automatic void accept_book_write(input logic [10:0] addr, input logic [127:0] data);
    book_write_t write;

    write.addr = addr;
    write.data = data;
    if (addr[10]) begin
      pending_set1.push_back(write);
    end else begin
      pending_set0.push_back(write);
    end
    book_last_accept = cycle;
    books_accepted++;
  endfunction

  // Compare one output row with its prediction
  function automatic void check_row(input logic [1023:0] data, input logic last);
    expected_row_t expected;

    if (expected_rows.size() == 0) begin
      fail("output row taken with no row outstanding");
      return;
    end
    expected = expected_rows.pop_front();
    for (int group = 0; group < 8; group++) begin
      if (!expected.defined[group]) begin
        groups_skipped++;
        continue;
      end
      if (data[128*group+:128] !== expected.data[128*group+:128]) begin
        for (int weight = 0; weight < 8; weight++) begin
          if (data[128*group+16*weight+:16] !== expected.data[128*group+16*weight+:16]) begin
            fail($sformatf("tile %0d row %0d group %0d weight %0d: got %h, expected %h",
                           expected.tile, expected.row, group, weight,
                           data[128*group+16*weight+:16], expected.data[128*group+16*weight+:16]));
            break;
          end
        end
      end
    end
    if (expected.defined != 0) begin
      rows_compared++;
    end
    if (last !== expected.last) begin
      fail($sformatf("tile %0d row %0d: weight_last %b, expected %b", expected.tile, expected.row, last,
                     expected.last));
    end
    if (expected.row == 0) begin
      tile_streaming = !expected.last;
    end else if (expected.last) begin
      tile_streaming = 1'b0;
    end
    rows_checked++;
    count_groups += 8;
    if (expected.last) begin
      count_tiles++;
    end
    if (measure_state == 2) begin
      measure_rows++;
    end
  endfunction

  // Sample every port, check it and drive the next cycle
  always @(posedge clk) begin
    bit code_fire;
    bit book_fire;
    bit row_fire;
    bit quiet;
    bit lost;
    bit asserting;
    bit offers_open;

    cycle++;
    if (trace_from >= 0 && cycle >= trace_from && cycle < trace_from + trace_cycles) begin
      $display("trace %0d: rst_n %b code %b%b%b book %b%b weight %b%b%b reg %b%b, next row %0d of tile %0d", cycle, rst_n,
               code_valid, code_ready, code_last, book_valid, book_ready, weight_valid, weight_ready, weight_last,
               reg_req, reg_ack, expected_rows.size() != 0 ? expected_rows[0].row : -1,
               expected_rows.size() != 0 ? expected_rows[0].tile : -1);
    end
    code_fire = code_valid && code_ready === 1'b1;
    book_fire = book_valid && book_ready === 1'b1;
    row_fire = weight_valid === 1'b1 && weight_ready;

    // Follow the reset
    if (!rst_n) begin
      reset_low_edges++;
      since_release = 0;
      if (reset_low_edges == 1) begin
        flush_scoreboard();
      end
      if (reset_low_edges == RESET_ACCEPT_EDGES + 1) begin
        code_flush = 1'b1;
        book_flush = 1'b1;
      end
    end else begin
      if (reset_low_edges > 0) begin
        since_release = 1;
      end else if (since_release > 0 && since_release < 1000000) begin
        since_release++;
      end
      reset_low_edges = 0;
    end
    lost = reset_low_edges > 0;
    quiet = reset_low_edges > RESET_ACCEPT_EDGES || (since_release >= 1 && since_release <= RELEASE_QUIET_EDGES);

    // Check that no port takes a transfer in reset
    if (quiet) begin
      if (code_ready !== 1'b0 || book_ready !== 1'b0 || reg_ack !== 1'b0 || weight_valid !== 1'b0) begin
        fail($sformatf("handshake output not low in reset: code_ready %b book_ready %b reg_ack %b weight_valid %b",
                       code_ready, book_ready, reg_ack, weight_valid));
      end
    end else if (since_release == RELEASE_QUIET_EDGES + 1 && (code_ready !== 1'b1 || book_ready !== 1'b1)) begin
      fail($sformatf("code_ready %b and book_ready %b of an idle block not high at the fifth edge after release",
                     code_ready, book_ready));
    end else if (reset_low_edges == 0) begin
      if ($isunknown({code_ready, book_ready, reg_ack, weight_valid})) begin
        fail($sformatf("unknown handshake output: code_ready %b book_ready %b reg_ack %b weight_valid %b",
                       code_ready, book_ready, reg_ack, weight_valid));
      end
    end

    // Code port
    if (code_fire && book_fire && !lost && frame_phase == PHASE_HEADER && code_data[16] == book_addr[10]) begin
      same_edge_pairs++;
    end
    if (code_fire) begin
      if (lost) begin
        lost_transfers++;
      end else begin
        accept_code_word(code_data, code_last);
      end
      void'(code_queue.pop_front());
      last_progress = cycle;
    end

    // Codebook port
    if (book_fire) begin
      if (lost) begin
        lost_transfers++;
      end else begin
        accept_book_write(book_addr, book_data);
      end
      void'(book_queue.pop_front());
      last_progress = cycle;
    end

    // Output port
    if (!lost) begin
      if (row_was_stalled) begin
        if (weight_valid !== 1'b1 || weight_data !== stalled_data || weight_last !== stalled_last) begin
          fail("output row changed or withdrawn while weight_ready was low");
        end
      end
      if (weight_valid === 1'b1 && expected_rows.size() == 0) begin
        fail("weight_valid high with no row outstanding");
      end
      if (weight_valid === 1'b1 && expected_rows.size() != 0 && expected_rows[0].row == 0 &&
          expected_rows[0].tile != latency_tile && last_word_edge.exists(expected_rows[0].tile)) begin
        latency_tile = expected_rows[0].tile;
        latency_cycles = int'(cycle - 1 - last_word_edge[latency_tile]);
      end
      if (weight_valid === 1'b1 && expected_rows.size() != 0 && expected_rows[0].row == 0 &&
          expected_rows[0].tile != offered_tile) begin
        offered_tile = expected_rows[0].tile;
        ready_held = 1'b1;
      end
      if (tile_streaming && ready_held && weight_ready && weight_valid !== 1'b1) begin
        gaps_seen++;
        fail($sformatf("gap inside a tile while weight_ready stayed high, next row %0d of tile %0d",
                       expected_rows.size() != 0 ? expected_rows[0].row : -1,
                       expected_rows.size() != 0 ? expected_rows[0].tile : -1));
        ready_held = 1'b0;
      end
      if (!weight_ready) begin
        ready_held = 1'b0;
      end
      if (weight_valid === 1'b1 && !weight_ready) begin
        stall_cycles++;
        count_stalls++;
      end
      if (row_fire) begin
        check_row(weight_data, weight_last);
        last_progress = cycle;
      end
      row_was_stalled = weight_valid === 1'b1 && !weight_ready;
      stalled_data = weight_data;
      stalled_last = weight_last;
    end else begin
      row_was_stalled = 1'b0;
      if (row_fire) begin
        lost_transfers++;
      end
    end

    // Throughput window
    if (measure_state == 1 && row_fire) begin
      measure_state = 2;
      measure_start = cycle + 128;
      measure_rows = 0;
    end
    if (measure_state == 2 && cycle < measure_start) begin
      measure_rows = 0;
    end
    if (measure_state == 2 && cycle == measure_start + measure_length) begin
      measure_state = 3;
    end

    // Watchdogs
    if (cycle >= cycle_limit) begin
      stop_run($sformatf("watchdog, run did not finish (%0d rows outstanding, %0d words queued)",
                         expected_rows.size(), code_queue.size()));
    end
    if (ready_mode != READY_LOW && (expected_rows.size() != 0 || code_queue.size() != 0 || book_queue.size() != 0) &&
        cycle - last_progress > 3000) begin
      stop_run($sformatf("watchdog, no transfer for 3000 cycles (%0d rows outstanding, %0d words, %0d writes queued)",
                         expected_rows.size(), code_queue.size(), book_queue.size()));
    end
    if (reset_low_edges > 0 || (expected_rows.size() == 0 && code_queue.size() == 0 && book_queue.size() == 0)) begin
      last_progress = cycle;
    end

    // Drive the reset
    asserting = 1'b0;
    if (reset_countdown > 0) begin
      reset_countdown--;
      if (reset_countdown == 0) begin
        rst_n <= 1'b1;
      end
    end else if (reset_pending > 0) begin
      rst_n <= 1'b0;
      reset_countdown = reset_pending;
      reset_pending = 0;
      asserting = 1'b1;
      resets_applied++;
    end
    offers_open = (asserting && offer_at_assert) || (!offers_paused && reset_countdown == 0);

    // Drive the code port
    if (code_flush) begin
      code_queue.delete();
      code_flush = 1'b0;
      code_valid <= 1'b0;
    end else if (code_valid && !code_fire) begin
      code_valid <= 1'b1;
    end else if (code_queue.size() != 0 && offers_open && cycle - code_offer_cycle >= code_interval &&
                 !stimulus::percent(code_idle_percent)) begin
      code_offer_cycle = cycle;
      code_valid <= 1'b1;
      code_data <= code_queue[0].data;
      code_last <= code_queue[0].last;
    end else begin
      code_valid <= 1'b0;
      code_data <= stimulus::word();
      code_last <= stimulus::next() % 2 == 1;
    end

    // Drive the codebook port
    if (book_flush) begin
      book_queue.delete();
      book_flush = 1'b0;
      book_valid <= 1'b0;
    end else if (book_valid && !book_fire) begin
      book_valid <= 1'b1;
    end else if (book_queue.size() != 0 && offers_open && !stimulus::percent(book_idle_percent)) begin
      book_valid <= 1'b1;
      book_addr <= book_queue[0].addr;
      book_data <= book_queue[0].data;
      if (book_first_offer < 0) begin
        book_first_offer = cycle;
      end
    end else begin
      book_valid <= 1'b0;
      book_addr <= 11'(stimulus::next());
      book_data <= 128'(stimulus::word());
    end

    // Drive weight_ready from the pattern alone, never from weight_valid
    case (ready_mode)
      READY_ALWAYS: weight_ready <= 1'b1;
      READY_RANDOM: weight_ready <= stimulus::percent(ready_percent);
      READY_TOGGLE: weight_ready <= !weight_ready;
      READY_SCRIPT: weight_ready <= ready_script.size() != 0 ? ready_script.pop_front() : 1'b1;
      default:      weight_ready <= 1'b0;
    endcase
  end

  // Check the register handshake timing: reg_ack rises after the second edge at which reg_req is
  // sampled high and falls after the second edge at which it is sampled low
  bit reg_clean = 1'b0;
  bit reg_acked = 1'b0;
  int reg_high_edges = 0;
  int reg_low_edges = 0;

  always @(posedge clk) begin
    if (reset_low_edges > 0 || since_release <= RELEASE_QUIET_EDGES) begin
      reg_clean = 1'b0;
    end else if (!reg_clean) begin
      if (!reg_req && reg_ack === 1'b0) begin
        reg_clean = 1'b1;
        reg_acked = 1'b0;
        reg_high_edges = 0;
        reg_low_edges = 1;
      end
    end else begin
      if (!reg_acked && reg_ack !== (reg_high_edges >= 2)) begin
        fail($sformatf("reg_ack %b after %0d edges with reg_req high", reg_ack, reg_high_edges));
      end
      if (reg_acked && reg_ack !== (reg_low_edges < 2)) begin
        fail($sformatf("reg_ack %b after %0d edges with reg_req low", reg_ack, reg_low_edges));
      end
      reg_acked = reg_ack === 1'b1;
      if (reg_req) begin
        reg_high_edges++;
        reg_low_edges = 0;
      end else begin
        reg_low_edges++;
        reg_high_edges = 0;
      end
    end
  end

  // Wait on the falling edge, where the bench's own state is settled
  task automatic tick(input int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  // Assert rst_n for the minimum time and wait until the ports have been flushed
  task automatic reset_dut(input bit wait_release = 1'b1);
    @(negedge clk);
    reset_pending = RESET_CYCLES;
    @(negedge clk);
    while (rst_n || reset_low_edges <= RESET_ACCEPT_EDGES + 1) begin
      @(negedge clk);
    end
    if (wait_release) begin
      while (!rst_n) begin
        @(negedge clk);
      end
    end
  endtask

  // Four-phase register access, abandoned if a reset comes
  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    int waited;
    int epoch;

    epoch = resets_applied;
    done = 1'b0;
    rdata = 'x;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200 && epoch == resets_applied);
    if (reg_ack === 1'b1) begin
      rdata = reg_rdata;
      done = epoch == resets_applied;
    end
    reg_req = 1'b0;
    reg_write = 1'(stimulus::next());
    reg_addr = 8'(stimulus::next());
    reg_wdata = stimulus::next();
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (!done && epoch == resets_applied) begin
      fail($sformatf("register access to %h not acknowledged", addr));
    end
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] rdata);
    bit done;

    reg_access(1'b0, addr, '0, rdata, done);
  endtask

  task automatic reg_write_word(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    bit done;

    reg_access(1'b1, addr, wdata, rdata, done);
  endtask

  // Queue one codebook write
  function automatic void push_write(input logic [10:0] addr, input logic [127:0] data);
    book_write_t write;

    write.addr = addr;
    write.data = data;
    book_queue.push_back(write);
  endfunction

  // Queue writes for the first rows of every bank of a set's four codebooks
  function automatic void load_set(input logic set, input int rows_per_bank, input int special_per_1024 = 8);
    for (int book = 0; book < 4; book++) begin
      for (int entry = 0; entry < 8 * rows_per_bank; entry++) begin
        push_write({set, 2'(book), 8'(entry)}, stimulus::vector(special_per_1024));
      end
    end
  endfunction

  // Queue writes of one value in every element, for the same entries as load_set
  function automatic void fill_set(input logic set, input int rows_per_bank, input logic [15:0] value);
    for (int book = 0; book < 4; book++) begin
      for (int entry = 0; entry < 8 * rows_per_bank; entry++) begin
        push_write({set, 2'(book), 8'(entry)}, {8{value}});
      end
    end
  endfunction

  function automatic void push_words(input port_word_queue_t words);
    foreach (words[i]) begin
      code_queue.push_back(words[i]);
    end
  endfunction

  // Code word generators
  localparam int CODES_UNIFORM = 0;
  localparam int CODES_LIMITED = 1;
  localparam int CODES_SPREAD = 2;

  function automatic logic [255:0] make_code_word(input int kind, input int rows_per_bank);
    case (kind)
      CODES_UNIFORM: return stimulus::word();
      CODES_SPREAD:  return stimulus::spread_code_word(rows_per_bank);
      default:       return stimulus::limited_code_word(rows_per_bank);
    endcase
  endfunction

  // Queue one well-formed tile
  function automatic void send_tile(input logic set, input int rows, input int kind = CODES_LIMITED,
                                    input int rows_per_bank = 4, input int special_per_1024 = 8);
    scale_queue_t scales;
    code_word_queue_t code_words;

    for (int row = 0; row < rows; row++) begin
      scales.push_back(stimulus::scale(special_per_1024));
      code_words.push_back(make_code_word(kind, rows_per_bank));
    end
    push_words(stimulus::frame(set, scales, code_words));
  endfunction

  // Queue a tile built from given code words
  function automatic void send_code_words(input logic set, input code_word_queue_t code_words,
                                          input int special_per_1024 = 8);
    scale_queue_t scales;

    foreach (code_words[row]) begin
      scales.push_back(stimulus::scale(special_per_1024));
    end
    push_words(stimulus::frame(set, scales, code_words));
  endfunction

  // Wait until every queued transfer is taken and every accepted row is out
  task automatic wait_drained(input int limit = 20000);
    int waited;

    waited = 0;
    while ((code_queue.size() != 0 || code_valid || book_queue.size() != 0 || book_valid ||
            expected_rows.size() != 0 || frame_phase != PHASE_HEADER) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("not drained after %0d cycles: %0d words, %0d writes queued, %0d rows outstanding",
                     limit, code_queue.size(), book_queue.size(), expected_rows.size()));
    end
  endtask

  task automatic wait_books_taken(input int limit = 20000);
    int waited;

    waited = 0;
    while ((book_queue.size() != 0 || book_valid) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("codebook writes not taken after %0d cycles", limit));
    end
  endtask

  // Workload: back-to-back tiles on a loaded set while the other set loads at the full port rate
  task automatic run_workload();
    longint load_cycles;
    real weights_per_cycle;

    $display("workload: loading set 0");
    load_set(1'b0, 32);
    wait_books_taken();
    load_cycles = book_last_accept - book_first_offer + 1;
    $display("workload: set 0 loaded alone in %0d cycles", load_cycles);
    wait_drained();

    $display("workload: tiles of set 0 with set 1 loading");
    measure_state = 1;
    book_first_offer = -1;
    load_set(1'b1, 32);
    while (measure_state != 3 || book_queue.size() != 0 || book_valid) begin
      if (code_queue.size() < 2 * (TILE_ROWS + SCALE_WORDS + 1)) begin
        send_tile(1'b0, TILE_ROWS, CODES_UNIFORM);
      end
      tick();
    end
    load_cycles = book_last_accept - book_first_offer + 1;
    weights_per_cycle = real'(measure_rows * WEIGHTS_PER_ROW) / real'(measure_length);
    wait_drained();
    $display("workload: %0d rows in %0d cycles from cycle %0d", measure_rows, measure_length, measure_start);
    $display("workload: set 1 of 1024 entries loaded in %0d cycles while decoding", load_cycles);
    $display("FIGURE weights_per_cycle %0.2f", weights_per_cycle);
    $display("FIGURE set_load_cycles %0d", load_cycles);

    $display("workload: tiles of set 1 on the new values");
    for (int tile = 0; tile < 2; tile++) begin
      send_tile(1'b1, TILE_ROWS, CODES_UNIFORM);
    end
    wait_drained();
  endtask

  // Latency: one tile with nothing else in flight. The code words come at the rate at which the
  // lanes take them, so that no queue holds more than the word in flight.
  task automatic run_latency();
    int figure;

    $display("latency: loading set 1");
    load_set(1'b1, 4);
    wait_drained();
    tick(64);

    $display("latency: one 64-row tile, one code word every %0d cycles with %0d lanes", CYCLES_PER_CODE_WORD,
             wdec_pkg::LANES);
    code_interval = CYCLES_PER_CODE_WORD;
    send_tile(1'b1, TILE_ROWS, CODES_SPREAD);
    wait_drained();
    code_interval = 1;
    if (latency_tile != tile_count - 1) begin
      fail("latency of the tile was not measured");
    end
    figure = latency_cycles;
    if (figure > LATENCY_LIMIT) begin
      fail($sformatf("tile latency %0d cycles, over the limit of %0d", figure, LATENCY_LIMIT));
    end else if (figure != LATENCY_EXPECTED) begin
      fail($sformatf("tile latency %0d cycles, the pipeline table gives %0d with %0d lanes", figure, LATENCY_EXPECTED,
                     wdec_pkg::LANES));
    end

    tick(64);
    send_tile(1'b1, 1, CODES_SPREAD);
    wait_drained();
    $display("latency: a 1-row tile took %0d cycles", latency_cycles);

    tick(64);
    send_tile(1'b1, TILE_ROWS, CODES_SPREAD);
    wait_drained();
    $display("latency: a 64-row tile at the full code port rate took %0d cycles", latency_cycles);
    $display("FIGURE tile_latency_cycles %0d", figure);

    // Take the service order streams here too, because the sign-off command runs twelve runs at most
    if (wdec_pkg::LANES == 2) begin
      run_service_order();
    end
  endtask

  // Service order: short conflict streams from an idle block, each as one tile at the full code port rate. The
  // order in which the banks serve the lookups sets the tile latency, which must be the queue model's.
  task automatic run_service_order();
    code_word_queue_t code_words;
    string banks;
    logic [63:0] part;
    int expected;

    $display("service_order: loading set 0");
    load_set(1'b0, 4);
    wait_drained();

    for (int stream = 0; stream < SERVICE_ORDER_STREAMS; stream++) begin
      banks = {SERVICE_ORDER_LEAD_IN, " ", SERVICE_ORDER_BANKS[stream]};
      code_words.delete();
      for (int word = 0; 9 * word < banks.len(); word++) begin
        for (int lookup = 0; lookup < 8; lookup++) begin
          part[8*lookup+:8] = stimulus::entry_index(banks[9*word+lookup] - "0", stimulus::below(4));
        end
        code_words.push_back({4{part}});
      end
      tick(64);
      send_code_words(1'b0, code_words);
      wait_drained();

      expected = LATENCY_EXPECTED + SERVICE_ORDER_EXTRA_CYCLES[stream];
      if (latency_tile != tile_count - 1) begin
        fail($sformatf("service_order: latency of stream %0d was not measured", stream));
      end else if (wdec_pkg::LANES != 2) begin
        $display("service_order: stream %0d took %0d cycles, not compared, the model's figures are for two lanes",
                 stream, latency_cycles);
      end else if (latency_cycles != expected) begin
        fail($sformatf("service_order: stream %0d took %0d cycles, the queue model gives %0d", stream,
                       latency_cycles, expected));
      end else begin
        $display("service_order: stream %0d took %0d cycles, as in the queue model", stream, latency_cycles);
      end
    end
  endtask

  // Backpressure: weight_ready random, toggling and mostly low
  task automatic run_backpressure();
    $display("backpressure: loading both sets");
    load_set(1'b0, 8);
    load_set(1'b1, 8);
    wait_drained();

    $display("backpressure: weight_ready random at 50%%");
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    code_idle_percent = 10;
    for (int tile = 0; tile < 6; tile++) begin
      send_tile(1'(tile), tile == 0 ? TILE_ROWS : 1 + stimulus::below(TILE_ROWS), CODES_LIMITED, 8);
    end
    wait_drained();

    $display("backpressure: weight_ready toggling every cycle");
    ready_mode = READY_TOGGLE;
    code_idle_percent = 0;
    for (int tile = 0; tile < 4; tile++) begin
      send_tile(1'(tile), TILE_ROWS, CODES_LIMITED, 8);
    end
    wait_drained();

    $display("backpressure: weight_ready mostly low");
    ready_mode = READY_RANDOM;
    ready_percent = 10;
    for (int tile = 0; tile < 2; tile++) begin
      send_tile(1'(tile), TILE_ROWS, CODES_LIMITED, 8);
    end
    wait_drained();

    $display("backpressure: weight_ready mostly high");
    for (int tile = 0; tile < 12; tile++) begin
      ready_percent = 70 + 5 * (tile % 6);
      send_tile(1'(tile), 1 + stimulus::below(TILE_ROWS), CODES_LIMITED, 8);
    end
    wait_drained();

    // Raise weight_ready for a few cycles once a tile waits whole in the slices, then drop it for a few,
    // so that read slots are lost just as the tile starts. Once its first row is offered, the rows
    // must follow on consecutive cycles while weight_ready stays high.
    $display("backpressure: weight_ready pulsed as a waiting tile starts to drain");
    for (int high = 1; high <= 3; high++) begin
      for (int low = 1; low <= 4; low++) begin
        ready_mode = READY_LOW;
        send_tile(1'(high + low), 8, CODES_LIMITED, 8);
        while (code_queue.size() != 0 || code_valid) begin
          tick();
        end
        tick(64);
        ready_script.delete();
        repeat (high) begin
          ready_script.push_back(1'b1);
        end
        repeat (low) begin
          ready_script.push_back(1'b0);
        end
        ready_mode = READY_SCRIPT;
        wait_drained();
      end
    end
    $display("backpressure: tile reads stopped two edges after weight_ready falls");
    for (int rows = 1; rows <= OUTPUT_FIFO_ROWS; rows++) begin
      check_ready_pulse(rows, rows);
      if (rows > 1) begin
        check_ready_pulse(rows, rows - 1);
      end
    end
    ready_mode = READY_ALWAYS;
    $display("backpressure: %0d stall cycles seen at the output", stall_cycles);
  endtask

  // Stop: a waiting tile of a few rows and weight_ready high at a few edges only. A read needs weight_ready
  // high two edges before it, so a pulse of k edges starting at edge u allows reads at edges u + 2 to
  // u + k + 1 and no others. With k equal to the rows, the whole tile is read and offered after edge
  // u + rows + 4 even with weight_ready low. With one edge fewer, the last row stays unread and no row may
  // be offered until weight_ready is high again.
  task automatic check_ready_pulse(input int rows, input int high_edges);
    longint pulse_edge;
    longint offer_edge;
    longint expected_edge;
    longint resume_edge;
    int low_edges;

    ready_mode = READY_LOW;
    send_tile(1'b0, rows, CODES_LIMITED, 8);
    while (code_queue.size() != 0 || code_valid) begin
      tick();
    end
    tick(2 * LATENCY_LIMIT);
    if (weight_valid !== 1'b0) begin
      fail($sformatf("%0d-row tile offered before weight_ready was ever high", rows));
    end

    low_edges = 16;
    ready_script.delete();
    repeat (high_edges) begin
      ready_script.push_back(1'b1);
    end
    repeat (low_edges) begin
      ready_script.push_back(1'b0);
    end
    // Take the first value of the script at the next edge, so that it is sampled at the edge after
    ready_mode = READY_SCRIPT;
    pulse_edge = cycle + 2;
    resume_edge = pulse_edge + high_edges + low_edges;
    expected_edge = high_edges >= rows ? pulse_edge + rows - 1 + READY_TO_READ_EDGES + READ_TO_VALID_EDGES : resume_edge;
    offer_edge = -1;
    while (offer_edge < 0 && cycle < resume_edge) begin
      tick();
      if (weight_valid === 1'b1) begin
        offer_edge = cycle;
      end
    end
    if (offer_edge >= 0) begin
      $display("backpressure: %0d-row tile, weight_ready high at %0d edges from edge %0d, offered after edge %0d",
               rows, high_edges, pulse_edge, offer_edge);
    end else begin
      $display("backpressure: %0d-row tile, weight_ready high at %0d edges from edge %0d, not offered before edge %0d",
               rows, high_edges, pulse_edge, resume_edge);
    end
    if (high_edges >= rows && offer_edge != expected_edge) begin
      fail($sformatf("%0d-row tile, weight_ready high at %0d edges from edge %0d: offered after edge %0d, expected %0d",
                     rows, high_edges, pulse_edge, offer_edge, expected_edge));
    end
    if (high_edges < rows && offer_edge >= 0) begin
      fail($sformatf("%0d-row tile, weight_ready high at %0d edges from edge %0d: offered after edge %0d with %s",
                     rows, high_edges, pulse_edge, offer_edge, "weight_ready low, so a row was read after the stop"));
    end
    wait_drained();
  endtask

  function automatic void send_pattern(input logic set, input int pattern, input int rows);
    code_word_queue_t code_words;

    for (int row = 0; row < rows; row++) begin
      code_words.push_back(stimulus::collision_word(pattern, row));
    end
    send_code_words(set, code_words);
  endfunction

  // Collisions: directed bank and return clashes
  task automatic run_collisions();
    code_word_queue_t code_words;
    logic [31:0] conflicts;
    int reads;

    $display("collisions: loading both sets");
    load_set(1'b0, 4);
    load_set(1'b1, 4);
    wait_drained();

    // The slices are alike and have seen the same inputs since reset, so in every cycle either all four
    // or none count a conflict. Any other step shows a slice that scheduled its banks differently.
    $display("collisions: the same lookups in every slice");
    for (int tile = 0; tile < 6; tile++) begin
      code_words.delete();
      for (int row = 0; row < TILE_ROWS; row++) begin
        code_words.push_back(stimulus::shared_code_word(2 + tile));
      end
      send_code_words(1'(tile), code_words);
    end
    reads = 0;
    while (code_queue.size() != 0 || expected_rows.size() != 0) begin
      reg_read(REG_CONFLICT_CYCLES, conflicts);
      reads++;
      if (conflicts % 4 != 0) begin
        fail($sformatf("conflict counter %0d with the same lookups in every slice, expected a multiple of 4",
                       conflicts));
      end
      tick(16);
    end
    wait_drained();
    reg_read(REG_CONFLICT_CYCLES, conflicts);
    $display("collisions: %0d conflict cycles counted with the same lookups in every slice, read %0d times",
             conflicts, reads + 1);
    if (conflicts == 0 || conflicts % 4 != 0) begin
      fail($sformatf("conflict counter %0d with the same lookups in every slice, expected a nonzero multiple of 4",
                     conflicts));
    end

    $display("collisions: two banks returning to one lookup register");
    send_pattern(1'b0, PATTERN_RETURN_CLASH, TILE_ROWS);
    send_pattern(1'b1, PATTERN_RETURN_CLASH, TILE_ROWS);
    wait_drained();

    $display("collisions: every lookup of a row in one bank");
    send_pattern(1'b1, PATTERN_HOT_BANK, 32);
    wait_drained();

    $display("collisions: one index in every codebook and lane");
    send_pattern(1'b0, PATTERN_SAME_INDEX, TILE_ROWS);
    wait_drained();

    $display("collisions: two banks only, with the output stalling");
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    send_pattern(1'b1, PATTERN_TWO_BANKS, TILE_ROWS);
    send_pattern(1'b0, PATTERN_MIRRORED, TILE_ROWS);
    wait_drained();
    ready_mode = READY_ALWAYS;

    // Trickle the writes, so that every bank takes some while its queue is deep
    $display("collisions: eight rows at a time in one bank, with writes to the other set");
    book_idle_percent = 75;
    load_set(1'b1, 4);
    send_pattern(1'b0, PATTERN_ONE_BANK, TILE_ROWS);
    wait_drained();
    book_idle_percent = 0;

    $display("collisions: mixed patterns back to back with writes to the other set");
    load_set(1'b1, 4);
    for (int tile = 0; tile < 5; tile++) begin
      send_pattern(1'b0, tile, 24);
    end
    wait_drained();
    reg_read(REG_CONFLICT_CYCLES, conflicts);
    $display("collisions: %0d bank conflict cycles counted", conflicts);

    measure_peak();
  endtask

  // Peak: tiles whose lookups never meet on a bank, taken while the slices' queues are full. The output
  // stops until both tile buffers hold a tile and the third tile fills the code FIFOs, then restarts. From
  // then on the third tile's words are taken only as fast as the lanes decode them. The window skips the
  // first words after the restart, while the credits come back, and ends at the tile's last code word.
  task automatic measure_peak();
    code_word_queue_t code_words;
    logic [31:0] conflicts_before;
    logic [31:0] conflicts_after;
    int stalled;
    int words_before;
    int window_words;
    longint window_start;
    longint window_cycles;
    real weights_per_cycle;
    real threshold;

    $display("collisions: peak rate, each lookup register of a slice in a bank of its own");
    ready_mode = READY_LOW;
    for (int tile = 0; tile < 3; tile++) begin
      code_words.delete();
      for (int row = 0; row < TILE_ROWS; row++) begin
        code_words.push_back(stimulus::peak_code_word(4));
      end
      send_code_words(1'b0, code_words);
    end
    stalled = 0;
    while (stalled < 32) begin
      tick();
      stalled = (code_valid && !code_ready) ? stalled + 1 : 0;
    end
    reg_read(REG_CONFLICT_CYCLES, conflicts_before);
    $display("collisions: code port stalled with both tile buffers full and %0d words queued", code_queue.size());

    ready_mode = READY_ALWAYS;
    words_before = code_words_taken;
    while (code_words_taken < words_before + PEAK_SKIP_WORDS) begin
      tick();
    end
    window_words = code_words_taken;
    window_start = code_word_edge;
    while (code_queue.size() != 0 || code_valid) begin
      tick();
    end
    window_words = code_words_taken - window_words;
    window_cycles = code_word_edge - window_start;
    wait_drained();
    reg_read(REG_CONFLICT_CYCLES, conflicts_after);

    weights_per_cycle = real'(window_words * WEIGHTS_PER_ROW) / real'(window_cycles);
    threshold = PEAK_WEIGHTS_PER_CYCLE - PEAK_TOLERANCE;
    $display("collisions: %0d code words taken in %0d cycles with full queues, %0d conflict cycles counted",
             window_words, window_cycles, conflicts_after - conflicts_before);
    $display("FIGURE peak_weights_per_cycle %0.2f", weights_per_cycle);
    if (window_words < PEAK_WINDOW_WORDS) begin
      fail($sformatf("peak window of %0d code words, expected at least %0d", window_words, PEAK_WINDOW_WORDS));
    end
    if (weights_per_cycle < threshold) begin
      fail($sformatf("peak %0.2f weights per cycle, below %0.2f for %0d lanes", weights_per_cycle, threshold,
                     wdec_pkg::LANES));
    end
    if (conflicts_after != conflicts_before) begin
      fail($sformatf("%0d conflict cycles on lookups that never meet on a bank", conflicts_after - conflicts_before));
    end
  endtask

  // Scales: one scale per row, with special and extreme scales, on both sets
  task automatic run_scales();
    scale_queue_t scales;
    code_word_queue_t code_words;
    logic [15:0] specials[12];
    logic [15:0] fills[5];

    $display("scales: loading both sets");
    load_set(1'b0, 4, 30);
    load_set(1'b1, 4, 30);
    wait_drained();

    $display("scales: random row scales");
    for (int tile = 0; tile < 6; tile++) begin
      send_tile(1'(tile), tile < 2 ? TILE_ROWS : 1 + stimulus::below(TILE_ROWS), CODES_LIMITED, 4, 200);
    end
    wait_drained();

    $display("scales: every special scale on both sets");
    specials = '{16'h0000, 16'h8000, BF16_POSITIVE_INFINITY, BF16_NEGATIVE_INFINITY, BF16_NAN, 16'h0011,
                 BF16_ONE, 16'hBF80, 16'h7E00, 16'h0200, BF16_MAX, BF16_MIN_NORMAL};
    for (int set = 0; set < 2; set++) begin
      scales.delete();
      code_words.delete();
      for (int row = 0; row < TILE_ROWS; row++) begin
        scales.push_back(specials[row % 12]);
        code_words.push_back(stimulus::limited_code_word(4));
      end
      push_words(stimulus::frame(1'(set), scales, code_words));
    end
    wait_drained();

    $display("scales: one scale in every row but one");
    for (int set = 0; set < 2; set++) begin
      scales.delete();
      code_words.delete();
      for (int row = 0; row < TILE_ROWS; row++) begin
        scales.push_back(row == 37 ? 16'hC040 : BF16_TWO);
        code_words.push_back(stimulus::limited_code_word(4));
      end
      push_words(stimulus::frame(1'(set), scales, code_words));
    end
    wait_drained();

    $display("scales: sums that cancel to below the smallest normal");
    for (int book = 0; book < 4; book++) begin
      for (int entry = 0; entry < 8; entry++) begin
        push_write({1'b0, 2'(book), 8'(entry)}, stimulus::tiny_vector());
      end
    end
    wait_books_taken();
    send_tile(1'b0, 32, CODES_LIMITED, 1, 0);
    wait_drained();

    // Give each operand position in turn an infinity against the opposite infinity, and an infinity against
    // the largest values of the other sign, which outweigh it if it is taken for a finite value
    $display("scales: infinities against each other and against the largest values");
    fills = '{BF16_POSITIVE_INFINITY, BF16_NEGATIVE_INFINITY, 16'hFF7F, BF16_MAX, BF16_ONE};
    for (int book = 0; book < 4; book++) begin
      foreach (fills[entry]) begin
        push_write({1'b1, 2'(book), 8'(entry)}, {8{fills[entry]}});
      end
    end
    wait_books_taken();
    code_words.delete();
    for (int row = 0; row < 16; row++) begin
      code_words.push_back(infinity_code_word(row));
    end
    send_code_words(1'b1, code_words, 0);
    wait_drained();
  endtask

  // Build a code word over entries 0 to 4 of every codebook (+Inf, -Inf, -max, +max and 1.0 in every
  // element). Group g of row r takes case (r + g) mod 16, whose operand position is the case mod 4.
  function automatic logic [255:0] infinity_code_word(input int row);
    logic [255:0] result;
    int kind;
    int position;
    logic [7:0] entries[4];

    for (int group = 0; group < 8; group++) begin
      kind = ((row + group) % 16) / 4;
      position = (row + group) % 4;
      case (kind)
        0: entries = '{8'd4, 8'd4, 8'd4, 8'd4};
        1: entries = '{8'd4, 8'd4, 8'd4, 8'd4};
        2: entries = '{8'd2, 8'd2, 8'd2, 8'd2};
        default: entries = '{8'd3, 8'd3, 8'd3, 8'd3};
      endcase
      entries[position] = (kind == 0 || kind == 2) ? 8'd0 : 8'd1;
      if (kind < 2) begin
        entries[(position + 1) % 4] = kind == 0 ? 8'd1 : 8'd0;
      end
      for (int book = 0; book < 4; book++) begin
        result[32*group+8*book+:8] = entries[book];
      end
    end
    return result;
  endfunction

  // Build a code word that keeps bank 2 of slice 0 busy and leaves banks 2 and 5 of the other slices idle.
  // With target set, slice 0 also looks up the bank 5 entries of codebook 1 in turn.
  function automatic logic [255:0] late_slice_word(input bit target, input int row);
    logic [255:0] result;
    int other_banks[6];
    int bank;

    other_banks = '{0, 1, 3, 4, 6, 7};
    for (int lookup = 0; lookup < 32; lookup++) begin
      bank = other_banks[stimulus::below(6)];
      result[8*lookup+:8] = stimulus::entry_index(bank, stimulus::below(4));
    end
    for (int group = 0; group < 2; group++) begin
      result[32*group+:8] = stimulus::entry_index(2, stimulus::below(4));
      if (target) begin
        result[32*group+8+:8] = stimulus::entry_index(5, (row + group) % 4);
      end
    end
    return result;
  endfunction

  // Ordering: codebook writes against lookups of the same set
  task automatic run_ordering();
    code_word_queue_t code_words;
    int headers;
    int pairs_before;
    int writes;
    logic set;
    logic [1:0] book;

    $display("ordering: loading set 0");
    load_set(1'b0, 4);
    wait_drained();

    $display("ordering: rewrite set 0 while a tile of set 0 is in flight");
    headers = headers_accepted;
    send_tile(1'b0, TILE_ROWS);
    while (headers_accepted == headers) begin
      tick();
    end
    load_set(1'b0, 4);
    send_tile(1'b0, TILE_ROWS);
    send_tile(1'b0, 16);
    wait_drained();

    $display("ordering: a header and a write of one set offered in the same cycle");
    load_set(1'b1, 4);
    wait_drained();
    pairs_before = same_edge_pairs;
    for (int round = 0; round < 8; round++) begin
      tick(8);
      offers_paused = 1'b1;
      code_words.delete();
      for (int row = 0; row < 4; row++) begin
        code_words.push_back(stimulus::limited_code_word(4));
      end
      send_code_words(1'(round), code_words);
      for (int lookup = 0; lookup < 4; lookup++) begin
        push_write({1'(round), 2'(lookup), code_words[0][8*lookup+:8]}, stimulus::vector(8));
      end
      tick();
      offers_paused = 1'b0;
      wait_drained();
    end
    $display("ordering: a header and a write of its set taken at the same edge in %0d of 8 rounds",
             same_edge_pairs - pairs_before);
    if (same_edge_pairs == pairs_before) begin
      fail("a header and a write were never taken at the same edge");
    end

    $display("ordering: loads of the other set while decoding");
    load_set(1'b1, 4);
    for (int tile = 0; tile < 3; tile++) begin
      send_tile(1'b0, TILE_ROWS);
    end
    wait_drained();
    send_tile(1'b1, TILE_ROWS);
    wait_drained();

    // Slice 0 alone has a busy bank 2, so it performs writes to that bank only after waiting and falls
    // behind the other slices. The next tile's header must wait for slice 0 as well, or its first rows
    // read old entries there. The rounds move the writes against the tiles, because the window is short.
    $display("ordering: a header behind writes that slice 0 performs last");
    for (int round = 0; round < 12; round++) begin
      $display("ordering: round %0d, writes queued %0d words before the second tile's header", round, 12 + 2 * round);
      code_words.delete();
      for (int row = 0; row < 24; row++) begin
        code_words.push_back(late_slice_word(1'b0, row));
      end
      send_code_words(1'b0, code_words);
      code_words.delete();
      for (int row = 0; row < 8; row++) begin
        code_words.push_back(late_slice_word(1'b1, row));
      end
      send_code_words(1'b1, code_words);
      while (code_queue.size() > 8 + SCALE_WORDS + 1 + 12 + 2 * round) begin
        tick();
      end
      for (int write = 0; write < 20; write++) begin
        if (write < 12 || write % 2 == 0) begin
          push_write({1'b1, 2'(write % 4), stimulus::entry_index(2, (write / 4) % 4)}, stimulus::vector(8));
        end else begin
          push_write({1'b1, 2'd1, stimulus::entry_index(5, (write - 12) / 2)}, stimulus::vector(8));
        end
      end
      wait_drained();
    end

    $display("ordering: tiles and writes of both sets interleaved at random");
    book_idle_percent = 30;
    code_idle_percent = 5;
    for (int step = 0; step < 14; step++) begin
      set = 1'(stimulus::below(2));
      send_tile(set, 1 + stimulus::below(TILE_ROWS));
      writes = stimulus::below(24);
      for (int write = 0; write < writes; write++) begin
        set = 1'(stimulus::below(2));
        book = 2'(stimulus::below(4));
        push_write({set, book, stimulus::random_index(8, 4)}, stimulus::vector(8));
      end
      tick(stimulus::below(40));
    end
    wait_drained();
    book_idle_percent = 0;
    code_idle_percent = 0;
  endtask

  // Reload: a set rewritten with new values must not keep bits of the old ones
  task automatic run_reload();
    logic [15:0] values[4];

    values = '{BF16_ONE, BF16_TWO, 16'hFFFF, 16'h0000};
    foreach (values[step]) begin
      $display("reload: both sets filled with %h", values[step]);
      fill_set(1'b1, 4, values[step]);
      fill_set(1'b0, 4, ~values[step]);
      send_tile(1'b1, 16);
      send_tile(1'b0, 16);
      wait_drained();
    end

    $display("reload: random values, reloaded twice");
    for (int step = 0; step < 2; step++) begin
      load_set(1'b1, 4);
      send_tile(1'b1, TILE_ROWS);
      load_set(1'b0, 4);
      send_tile(1'b0, TILE_ROWS);
    end
    wait_drained();
  endtask

  // Framing: short and long tiles and malformed words
  task automatic run_framing();
    scale_queue_t scales;
    code_word_queue_t code_words;
    port_word_queue_t words;
    logic [31:0] error_register;

    $display("framing: loading both sets");
    load_set(1'b0, 4);
    load_set(1'b1, 4);
    wait_drained();

    $display("framing: 1-row tiles back to back");
    for (int tile = 0; tile < 12; tile++) begin
      send_tile(1'(tile), 1);
    end
    wait_drained();

    $display("framing: 64-row tiles");
    send_tile(1'b1, TILE_ROWS);
    send_tile(1'b0, TILE_ROWS);
    wait_drained();
    reg_read(REG_ERROR, error_register);
    if (error_register != 0) begin
      fail($sformatf("error register %h after well-formed tiles", error_register));
    end

    $display("framing: scales beyond the tile's rows are not zero");
    for (int tile = 0; tile < 2; tile++) begin
      scales.delete();
      code_words.delete();
      for (int row = 0; row < TILE_ROWS; row++) begin
        scales.push_back(stimulus::scale(8));
      end
      for (int row = 0; row < 5 + 20 * tile; row++) begin
        code_words.push_back(stimulus::limited_code_word(4));
      end
      words = stimulus::frame(1'(tile), scales, code_words);
      for (int slot = 0; slot < TILE_ROWS; slot++) begin
        words[1+slot/16].data[16*(slot%16)+:16] = scales[slot];
      end
      push_words(words);
    end
    wait_drained();

    $display("framing: a header with reserved bits set");
    scales.delete();
    code_words.delete();
    for (int row = 0; row < 8; row++) begin
      scales.push_back(stimulus::scale(8));
      code_words.push_back(stimulus::limited_code_word(4));
    end
    words = stimulus::frame(1'b1, scales, code_words);
    words[0].data = stimulus::word();
    words[0].data[16] = 1'b1;
    push_words(words);
    send_tile(1'b0, 3);
    wait_drained();
    check_error_register("reserved header bits");

    $display("framing: code_last on a header");
    words = stimulus::frame(1'b0, scales, code_words);
    words[0].last = 1'b1;
    push_words(words);
    send_tile(1'b1, 2);
    wait_drained();
    check_error_register("code_last on a header");

    $display("framing: code_last on each scale word");
    for (int scale_word = 0; scale_word < SCALE_WORDS; scale_word++) begin
      words = stimulus::frame(1'(scale_word), scales, code_words);
      words[1+scale_word].last = 1'b1;
      push_words(words);
    end
    send_tile(1'b0, 2);
    wait_drained();
    check_error_register("code_last on a scale word");

    $display("framing: a 64th code word without code_last");
    scales.delete();
    code_words.delete();
    for (int row = 0; row < TILE_ROWS; row++) begin
      scales.push_back(stimulus::scale(8));
      code_words.push_back(stimulus::limited_code_word(4));
    end
    push_words(stimulus::frame(1'b1, scales, code_words, 1'b0));
    send_tile(1'b0, 7);
    push_words(stimulus::frame(1'b0, scales, code_words, 1'b0));
    send_tile(1'b1, 1);
    wait_drained();
    check_error_register("overlong tile");
  endtask

  // Compare the sticky error register with the errors the bench has sent, then clear it
  task automatic check_error_register(input string what);
    logic [31:0] error_register;

    reg_read(REG_ERROR, error_register);
    if (error_register !== expected_errors) begin
      fail($sformatf("%s: error register %h, expected %h", what, error_register, expected_errors));
    end
    reg_write_word(REG_ERROR, expected_errors);
    reg_read(REG_ERROR, error_register);
    if (error_register !== 0) begin
      fail($sformatf("%s: error register %h after writing ones to clear it", what, error_register));
    end
    expected_errors = '0;
  endtask

  // Read a counter three times with one and two idle cycles between the reads. Nothing is counted
  // meanwhile, so every read must give the bench's count, at an even and at an odd edge.
  task automatic check_counter(input string what, input string name, input logic [7:0] addr, input int expected);
    logic [31:0] value;

    for (int read = 0; read < 3; read++) begin
      tick(read);
      reg_read(addr, value);
      if (value !== expected) begin
        fail($sformatf("%s: %s counter %0d at read %0d, the bench saw %0d", what, name, value, read, expected));
      end
    end
  endtask

  // Compare the counters with the bench's own counts since the last reset or clear
  task automatic check_counters(input string what);
    tick(4);
    check_counter(what, "tile", REG_TILES, count_tiles);
    check_counter(what, "group", REG_GROUPS, count_groups);
    check_counter(what, "stall", REG_STALL_CYCLES, count_stalls);
  endtask

  // Clear the four counters by writing them, with nothing in flight
  task automatic clear_counters();
    logic [31:0] value;
    logic [7:0] counters[4];

    counters = '{REG_TILES, REG_GROUPS, REG_STALL_CYCLES, REG_CONFLICT_CYCLES};
    foreach (counters[i]) begin
      reg_write_word(counters[i], stimulus::next());
      reg_read(counters[i], value);
      if (value !== 0) begin
        fail($sformatf("counter at %h reads %0d after a write", counters[i], value));
      end
    end
    count_tiles = 0;
    count_groups = 0;
    count_stalls = 0;
  endtask

  // Registers: identification, status, in-flight field, counters and sticky errors
  task automatic run_registers();
    logic [31:0] value;
    logic [7:0] unlisted[3];
    port_word_queue_t words;
    scale_queue_t scales;
    code_word_queue_t code_words;

    $display("registers: identification, status and cleared registers after reset");
    reg_read(REG_IDENTIFICATION, value);
    if (value !== IDENTIFICATION_VALUE) begin
      fail($sformatf("identification %h, expected %h", value, IDENTIFICATION_VALUE));
    end
    reg_write_word(REG_IDENTIFICATION, ~IDENTIFICATION_VALUE);
    reg_read(REG_IDENTIFICATION, value);
    if (value !== IDENTIFICATION_VALUE) begin
      fail($sformatf("identification %h after a write, expected %h", value, IDENTIFICATION_VALUE));
    end
    reg_read(REG_STATUS, value);
    if (value[STATUS_RESET_DONE_BIT] !== 1'b1) begin
      fail($sformatf("status %h does not show the logic out of reset", value));
    end
    reg_read(REG_IN_FLIGHT, value);
    if (value !== 0) begin
      fail($sformatf("in-flight register %h with nothing in flight", value));
    end
    reg_read(REG_ERROR, value);
    if (value !== 0) begin
      fail($sformatf("error register %h after reset", value));
    end
    reg_read(REG_CONFLICT_CYCLES, value);
    if (value !== 0) begin
      fail($sformatf("conflict counter %0d after reset", value));
    end
    check_counters("after reset");

    $display("registers: counters over tiles with the output stalling");
    load_set(1'b0, 4);
    wait_drained();
    clear_counters();
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    send_tile(1'b0, TILE_ROWS);
    send_tile(1'b0, 9);
    send_tile(1'b0, 1);
    wait_drained();
    ready_mode = READY_ALWAYS;
    check_counters("three tiles");
    if (count_tiles != 3 || count_groups != 8 * (TILE_ROWS + 10)) begin
      fail($sformatf("the bench counted %0d tiles and %0d groups", count_tiles, count_groups));
    end
    reg_read(REG_CONFLICT_CYCLES, value);
    $display("registers: %0d conflict cycles over three tiles", value);
    if (value == 0) begin
      fail("no bank conflict counted over three tiles of random codes");
    end
    clear_counters();
    check_counters("after clearing");

    $display("registers: in-flight field with the output stopped");
    ready_mode = READY_LOW;
    for (int tile = 0; tile < 4; tile++) begin
      send_tile(1'b0, TILE_ROWS);
    end
    send_tile(1'b1, TILE_ROWS);
    for (int write = 0; write < 6; write++) begin
      push_write({1'b0, 2'(write % 4), stimulus::entry_index(write, 7)}, stimulus::vector(8));
    end
    tick(400);
    reg_read(REG_IN_FLIGHT, value);
    $display("registers: in-flight %h with the output stopped", value);
    if (value[7:0] == 0) begin
      fail($sformatf("in-flight register %h shows no tile of set 0 in flight", value));
    end
    ready_mode = READY_ALWAYS;
    wait_drained();
    tick(8);
    reg_read(REG_IN_FLIGHT, value);
    if (value !== 0) begin
      fail($sformatf("in-flight register %h after every tile has left", value));
    end
    check_counters("after the stopped output");

    $display("registers: sticky errors");
    for (int row = 0; row < 2; row++) begin
      scales.push_back(stimulus::scale(8));
      code_words.push_back(stimulus::limited_code_word(4));
    end
    words = stimulus::frame(1'b0, scales, code_words);
    words[0].data[200] = 1'b1;
    push_words(words);
    wait_drained();
    reg_read(REG_ERROR, value);
    if (value !== expected_errors) begin
      fail($sformatf("error register %h, expected %h", value, expected_errors));
    end
    send_tile(1'b0, 2);
    wait_drained();
    reg_read(REG_ERROR, value);
    if (value !== expected_errors) begin
      fail($sformatf("error register %h not sticky, expected %h", value, expected_errors));
    end
    reg_write_word(REG_ERROR, 32'h0);
    reg_read(REG_ERROR, value);
    if (value !== expected_errors) begin
      fail($sformatf("error register %h after writing zeros, expected %h", value, expected_errors));
    end
    check_error_register("reserved header bit");

    scales.delete();
    code_words.delete();
    for (int row = 0; row < TILE_ROWS; row++) begin
      scales.push_back(stimulus::scale(8));
      code_words.push_back(stimulus::limited_code_word(4));
    end
    push_words(stimulus::frame(1'b1, scales, code_words, 1'b0));
    wait_drained();
    check_error_register("overlong tile");

    $display("registers: accesses to unlisted addresses");
    unlisted = '{REG_UNLISTED, 8'h02, 8'hFC};
    foreach (unlisted[i]) begin
      reg_read(unlisted[i], value);
      if (value !== 0) begin
        fail($sformatf("read of unlisted address %h gave %h", unlisted[i], value));
      end
      expected_errors[ERROR_ADDRESS_BIT] = 1'b1;
      check_error_register("unlisted read");
      reg_write_word(unlisted[i], 32'hFFFF_FFFF);
      expected_errors[ERROR_ADDRESS_BIT] = 1'b1;
      check_error_register("unlisted write");
    end
    check_counters("end of run");
  endtask

  // Reset in mid-traffic with every queue full
  task automatic run_reset_mid();
    int low_cycles;
    int rows_before;

    $display("reset_mid: loading both sets");
    load_set(1'b0, 4);
    load_set(1'b1, 4);
    wait_drained();

    $display("reset_mid: filling every queue with weight_ready low");
    ready_mode = READY_LOW;
    for (int tile = 0; tile < 6; tile++) begin
      send_tile(1'(tile), TILE_ROWS);
    end
    load_set(1'b0, 2);
    low_cycles = 0;
    while (low_cycles < 40 && cycle < 20000) begin
      tick();
      low_cycles = code_ready ? 0 : low_cycles + 1;
    end
    $display("reset_mid: code port stalled with %0d rows outstanding and %0d writes queued, resetting",
             expected_rows.size(), book_queue.size());
    reset_dut();
    ready_mode = READY_ALWAYS;
    tick(200);

    $display("reset_mid: reload and decode after the reset");
    load_set(1'b0, 4);
    load_set(1'b1, 4);
    wait_books_taken();
    send_tile(1'b0, TILE_ROWS);
    send_tile(1'b1, 20);
    wait_drained();

    $display("reset_mid: reset while a tile drains");
    for (int tile = 0; tile < 3; tile++) begin
      send_tile(1'(tile), TILE_ROWS);
    end
    load_set(1'b0, 1);
    rows_before = rows_checked;
    while (rows_checked < rows_before + 30 && cycle < 30000) begin
      tick();
    end
    reset_dut();
    tick(100);
    load_set(1'b0, 4);
    wait_books_taken();
    send_tile(1'b0, TILE_ROWS);
    send_tile(1'b0, 5);
    wait_drained();
  endtask

  // Transfers offered in the cycle of assertion and in the first cycle after release
  task automatic reset_with_offers(input bit mid_tile);
    logic [31:0] value;
    bit done;

    // Offer a word, a write and a register read in the cycle of assertion, with rows draining
    @(negedge clk);
    if (mid_tile) begin
      send_tile(1'b0, TILE_ROWS);
      code_idle_percent = 0;
      while (code_queue.size() > 30) begin
        @(negedge clk);
      end
      offers_paused = 1'b1;
      tick(2);
    end else begin
      offers_paused = 1'b1;
      send_tile(1'b0, 4);
    end
    push_write({1'b0, 2'd1, 8'd3}, stimulus::vector(8));
    offer_at_assert = 1'b1;
    reset_pending = RESET_CYCLES;
    @(negedge clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = REG_IDENTIFICATION;
    @(negedge clk);
    offers_paused = 1'b0;
    offer_at_assert = 1'b0;
    while (reset_low_edges <= RESET_ACCEPT_EDGES + 1) begin
      @(negedge clk);
    end
    reg_req = 1'b0;

    // Queue a tile and writes to be offered in the first cycle after release
    send_tile(1'b0, 3);
    load_set(1'b0, 4);
    while (!rst_n) begin
      @(negedge clk);
    end
    reg_access(1'b0, REG_IDENTIFICATION, '0, value, done);
    if (!done || value !== IDENTIFICATION_VALUE) begin
      fail($sformatf("first register read after release gave %h", value));
    end
    wait_books_taken();
    send_tile(1'b0, TILE_ROWS);
    wait_drained();
  endtask

  task automatic run_reset_edges();
    logic [31:0] value;
    bit done;

    $display("reset_edges: transfers offered in the first cycle after the power-up reset");
    while (!rst_n) begin
      @(negedge clk);
    end
    reg_access(1'b0, REG_IDENTIFICATION, '0, value, done);
    if (!done || value !== IDENTIFICATION_VALUE) begin
      fail($sformatf("first register read after power-up gave %h", value));
    end
    wait_drained();
    load_set(1'b0, 4);
    wait_books_taken();
    send_tile(1'b0, TILE_ROWS);
    wait_drained();

    $display("reset_edges: offers in the cycle of assertion between tiles");
    ready_mode = READY_ALWAYS;
    send_tile(1'b0, TILE_ROWS);
    while (code_queue.size() != 0 || expected_rows.size() < 60) begin
      @(negedge clk);
    end
    tick(22);
    reset_with_offers(1'b0);

    $display("reset_edges: offers in the cycle of assertion inside a tile");
    reset_with_offers(1'b1);
    $display("reset_edges: %0d transfers completed at the start of a reset and were dropped", lost_transfers);
  endtask

  // Back-to-back resets of minimum length, cutting random traffic
  task automatic run_reset_random();
    int cycles;
    int waited;
    logic set;

    for (int round = 0; round < 8; round++) begin
      cycles = 50 + stimulus::below(500);
      set = 1'(stimulus::below(2));
      $display("reset_random: round %0d, reset after %0d cycles of traffic", round, cycles);
      load_set(set, 4);
      waited = 0;
      while ((book_queue.size() != 0 || book_valid) && waited < cycles) begin
        tick();
        waited++;
      end
      ready_mode = ready_mode_t'(stimulus::below(3));
      code_idle_percent = stimulus::below(20);
      for (int tile = 0; tile < 4; tile++) begin
        if (tile != 0) begin
          set = 1'(stimulus::below(2));
        end
        send_tile(set, 1 + stimulus::below(TILE_ROWS));
      end
      if (waited < cycles) begin
        tick(cycles - waited);
      end
      reset_dut(1'b0);
      if (stimulus::below(2) == 0) begin
        $display("reset_random: a second reset right after release");
        while (!rst_n) begin
          @(negedge clk);
        end
        reset_dut(1'b0);
      end
      while (!rst_n) begin
        @(negedge clk);
      end
    end

    $display("reset_random: decoding after the last reset");
    ready_mode = READY_ALWAYS;
    code_idle_percent = 0;
    load_set(1'b0, 4);
    load_set(1'b1, 4);
    wait_books_taken();
    send_tile(1'b0, TILE_ROWS);
    send_tile(1'b1, TILE_ROWS);
    wait_drained();
    check_counters("after the last reset");
  endtask

  // Long stall: one row held with weight_ready low for more than 2^22 cycles, then the counters compared.
  // It runs for over four million cycles, so it is run by hand and is not one of the sign-off runs.
  task automatic run_long_stall();
    $display("long_stall: loading set 0");
    load_set(1'b0, 4);
    wait_drained();

    $display("long_stall: holding a row for %0d cycles with weight_ready low", LONG_STALL_CYCLES);
    send_tile(1'b0, 4);
    while (weight_valid !== 1'b1) begin
      tick();
    end
    ready_mode = READY_LOW;
    for (int step = 0; step < 8; step++) begin
      tick(LONG_STALL_CYCLES / 8);
      $display("long_stall: %0d stall cycles", count_stalls);
    end

    // Restart the progress watchdog, which does not run while weight_ready is held low
    last_progress = cycle;
    ready_mode = READY_ALWAYS;
    wait_drained();
    check_counters("past 2^22 stall cycles");
  endtask

  // Choose the run, run it and give the verdict
  initial begin
    int unsigned seed;

    model = new();
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    for (int i = 0; i < test_name.len(); i++) begin
      seed = seed * 31 + int'(test_name[i]);
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("trace_cycles=%d", trace_cycles));
    stimulus::seed(seed);
    $display("run %s, seed %0d, clock period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": cycle_limit = 14000;
      "collisions": cycle_limit = 14000;
      "long_stall": cycle_limit = LONG_STALL_CYCLES + 20000;
      default: cycle_limit = 12000;
    endcase

    while (!rst_n) begin
      @(negedge clk);
    end
    if (test_name != "reset_edges") begin
      tick(8);
    end

    case (test_name)
      "workload":     run_workload();
      "latency":      run_latency();
      "service_order": run_service_order();
      "backpressure": run_backpressure();
      "collisions":   run_collisions();
      "scales":       run_scales();
      "ordering":     run_ordering();
      "reload":       run_reload();
      "framing":      run_framing();
      "registers":    run_registers();
      "reset_mid":    run_reset_mid();
      "reset_edges":  run_reset_edges();
      "reset_random": run_reset_random();
      "long_stall":   run_long_stall();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase

    tick(16);
    $display("%s: %0d tiles, %0d rows checked, %0d compared, %0d groups on unwritten entries skipped, %0d resets",
             test_name, tiles_accepted, rows_checked, rows_compared, groups_skipped, resets_applied);
    $display("FIGURE cycles %0d", cycle);
    if (rows_checked == 0) begin
      fail("no row was checked");
    end
    if (stopping) begin
      $finish(0);
    end else if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
  end

endmodule
