// Bank scheduler unit testbench

`timescale 1ns/1ps

module tb_wdec_bank_sched;
  import wdec_pkg::*;

  parameter int RANDOM_ROWS = 4000;
  parameter int STREAM_ROWS = 2000;

  typedef struct {
    logic        set;
    logic [7:0]  index [DESTS];
    logic [15:0] scale;
    logic        last;
    int          tag;
  } row_t;

  typedef struct {
    logic [10:0]  addr;
    logic [127:0] data;
  } write_t;

  logic                                   clk;
  logic                                   rst_n;
  logic                                   test_mode;
  logic [DESTS-1:0]                       index_valid;
  logic [DESTS-1:0][TAG_BITS+8:0]         index_head;
  logic [DESTS-1:0]                       index_pop;
  logic                                   issue_valid;
  logic [15:0]                            issue_scale;
  logic                                   issue_last;
  logic                                   retire;
  logic                                   book_head_valid;
  logic [10:0]                            book_head_addr;
  logic [127:0]                           book_head_data;
  logic                                   book_pop;
  logic                                   row_valid;
  logic                                   row_last;
  logic [15:0]                            row_scale;
  logic [LANES-1:0][3:0][VECTOR_BITS-1:0] row_vectors;
  logic                                   conflict;

  // Testbench state
  logic [127:0] memory [BANKS][256];
  logic [TAG_BITS+8:0] index_queue [DESTS][$];
  row_t         row_source [$];
  row_t         in_flight [$];
  write_t       write_source [$];
  write_t       book_fifo [$];
  int           rows_in_flight [2];
  int           writes_pending [2];
  int           cycle;
  int           errors;
  int           issue_tag;
  int           rows_issued;
  int           rows_retired;
  int           writes_done;
  int           conflicts;
  int           head_since;
  int           write_wait_count [4];
  int           idle_cycles;
  int           head_seen_cycle;
  int           last_retire_cycle;
  bit           measure_latency;

  wdec_bank_sched dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .index_valid     (index_valid),
    .index_head      (index_head),
    .index_pop       (index_pop),
    .issue_valid     (issue_valid),
    .issue_scale     (issue_scale),
    .issue_last      (issue_last),
    .retire          (retire),
    .book_head_valid (book_head_valid),
    .book_head_addr  (book_head_addr),
    .book_head_data  (book_head_data),
    .book_pop        (book_pop),
    .row_valid       (row_valid),
    .row_last        (row_last),
    .row_scale       (row_scale),
    .row_vectors     (row_vectors),
    .conflict        (conflict)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  function automatic logic [127:0] random_vector();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  // Queue a write of codebook entry (book, entry)
  function automatic void add_write(int book, int entry);
    write_t write;
    write.addr = {3'(book), 8'(entry)};
    write.data = random_vector();
    write_source.push_back(write);
  endfunction

  // Queue a row with the given indices
  function automatic void add_row(logic set, logic [7:0] index [DESTS], logic last);
    row_t row;
    row.set = set;
    row.index = index;
    row.scale = 16'($urandom());
    row.last = last;
    row.tag = 0;
    row_source.push_back(row);
  endfunction

  function automatic void add_random_row(logic set, logic last);
    logic [7:0] index [DESTS];
    for (int dest = 0; dest < DESTS; dest++) begin
      index[dest] = 8'($urandom());
    end
    add_row(set, index, last);
  endfunction

  // Build an index that lands in the given bank
  function automatic logic [7:0] in_bank(int bank);
    return {5'($urandom()), 3'(bank)};
  endfunction

  function automatic logic [127:0] expected_vector(row_t row, int dest);
    logic [7:0] index;
    index = row.index[dest];
    return memory[index[2:0]][{row.set, 2'(dest % 4), index[7:3]}];
  endfunction

  function automatic bit queues_have_room();
    for (int dest = 0; dest < DESTS; dest++) begin
      if (index_queue[dest].size() >= 4) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Drive the inputs for one cycle
  task automatic drive();
    for (int dest = 0; dest < DESTS; dest++) begin
      index_valid[dest] = index_queue[dest].size() != 0;
      index_head[dest] = index_valid[dest] ? index_queue[dest][0] : '0;
    end
    issue_valid = 1'b0;
    issue_scale = '0;
    issue_last = 1'b0;
    if (row_source.size() != 0 && in_flight.size() < GATHER_DEPTH && queues_have_room()
        && writes_pending[row_source[0].set] == 0) begin
      issue_valid = 1'b1;
      issue_scale = row_source[0].scale;
      issue_last = row_source[0].last;
    end
    if (write_source.size() != 0 && book_fifo.size() < BOOK_FIFO_DEPTH
        && rows_in_flight[write_source[0].addr[10]] == 0
        && !(issue_valid && row_source[0].set == write_source[0].addr[10])) begin
      writes_pending[write_source[0].addr[10]]++;
      book_fifo.push_back(write_source.pop_front());
    end
    book_head_valid = book_fifo.size() != 0;
    book_head_addr = book_head_valid ? book_fifo[0].addr : '0;
    book_head_data = book_head_valid ? book_fifo[0].data : '0;
    if (book_head_valid && head_since < 0) begin
      head_since = cycle;
    end
  endtask

  // Check the outputs and advance the model to the next edge
  task automatic sample();
    row_t row;
    int   wait_cycles;

    for (int dest = 0; dest < DESTS; dest++) begin
      if (index_pop[dest] && !index_valid[dest]) begin
        errors++;
        $error("cycle %0d: index_pop[%0d] without a head", cycle, dest);
      end
      if (index_pop[dest] && index_valid[dest]) begin
        void'(index_queue[dest].pop_front());
      end
    end

    if (issue_valid) begin
      row = row_source.pop_front();
      row.tag = issue_tag;
      issue_tag = (issue_tag + 1) % GATHER_DEPTH;
      for (int dest = 0; dest < DESTS; dest++) begin
        index_queue[dest].push_back({TAG_BITS'(row.tag), row.set, row.index[dest]});
      end
      in_flight.push_back(row);
      rows_in_flight[row.set]++;
      rows_issued++;
    end

    if (book_pop) begin
      if (book_fifo.size() == 0) begin
        errors++;
        $error("cycle %0d: book_pop without a write", cycle);
      end
      else begin
        wait_cycles = cycle - head_since;
        if (wait_cycles < 1 || wait_cycles > 3) begin
          errors++;
          $error("cycle %0d: write to %h performed %0d cycles after it reached the head", cycle,
                 book_fifo[0].addr, wait_cycles);
        end
        else begin
          write_wait_count[wait_cycles]++;
        end
        memory[book_fifo[0].addr[2:0]][{book_fifo[0].addr[10:8], book_fifo[0].addr[7:3]}] = book_fifo[0].data;
        writes_pending[book_fifo[0].addr[10]]--;
        void'(book_fifo.pop_front());
        writes_done++;
        head_since = -1;
      end
    end

    if (retire !== row_valid) begin
      errors++;
      $error("cycle %0d: retire %b differs from row_valid %b", cycle, retire, row_valid);
    end
    if (row_valid === 1'b1) begin
      last_retire_cycle = cycle;
      if (in_flight.size() == 0) begin
        errors++;
        $error("cycle %0d: row retired with none in flight", cycle);
      end
      else begin
        row = in_flight.pop_front();
        rows_in_flight[row.set]--;
        rows_retired++;
        if (row_scale !== row.scale || row_last !== row.last) begin
          errors++;
          $error("cycle %0d: row tag %0d scale %h last %b, expected %h %b", cycle, row.tag, row_scale, row_last,
                 row.scale, row.last);
        end
        for (int dest = 0; dest < DESTS; dest++) begin
          if (row_vectors[dest / 4][dest % 4] !== expected_vector(row, dest)) begin
            errors++;
            $error("cycle %0d: row tag %0d lookup %0d index %h returned %h, expected %h", cycle, row.tag, dest,
                   row.index[dest], row_vectors[dest / 4][dest % 4], expected_vector(row, dest));
          end
        end
      end
    end
    else if (row_valid !== 1'b0) begin
      errors++;
      $error("cycle %0d: row_valid is %b", cycle, row_valid);
    end

    if (conflict === 1'b1) begin
      conflicts++;
    end
  endtask

  task automatic step();
    @(negedge clk);
    drive();
    #4;
    sample();
    cycle++;
  endtask

  // Run until every row and write has gone through
  task automatic drain(string name);
    int start;
    start = cycle;
    // Count the watchdog from here, because writes alone may have run since the last row
    last_retire_cycle = cycle;
    while (row_source.size() != 0 || in_flight.size() != 0 || write_source.size() != 0 || book_fifo.size() != 0) begin
      step();
      if (in_flight.size() != 0 && cycle - last_retire_cycle > 500) begin
        errors++;
        $error("%s: no row retired for 500 cycles, %0d in flight", name, in_flight.size());
        break;
      end
      if (cycle - start > 200000) begin
        errors++;
        $error("%s: did not finish", name);
        break;
      end
    end
    repeat (4) step();
    $display("tb_wdec_bank_sched: %s done at cycle %0d, %0d rows, %0d writes, %0d errors", name, cycle, rows_retired,
             writes_done, errors);
  endtask

  initial begin
    logic [7:0] index [DESTS];
    int         start;
    int         start_rows;
    int         start_conflicts;
    int         start_writes;
    int         latency;

    errors = 0;
    cycle = 0;
    issue_tag = 0;
    head_since = -1;
    last_retire_cycle = 0;
    rows_in_flight = '{0, 0};
    writes_pending = '{0, 0};
    write_wait_count = '{0, 0, 0, 0};
    test_mode = 1'b0;
    rst_n = 1'b0;
    index_valid = '0;
    index_head = '0;
    issue_valid = 1'b0;
    issue_scale = '0;
    issue_last = 1'b0;
    book_head_valid = 1'b0;
    book_head_addr = '0;
    book_head_data = '0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;

    // Load both sets into empty banks
    $display("tb_wdec_bank_sched: loading both codebook sets");
    for (int book = 0; book < 8; book++) begin
      for (int entry = 0; entry < 256; entry++) begin
        add_write(book, entry);
      end
    end
    start = cycle;
    drain("load");
    $display("tb_wdec_bank_sched: 2048 writes in %0d cycles, %0d taken at once", cycle - start, write_wait_count[1]);

    // Measure the latency of one row through idle banks
    for (int dest = 0; dest < DESTS; dest++) begin
      index[dest] = in_bank(dest);
    end
    add_row(1'b0, index, 1'b1);
    while (row_source.size() != 0) begin
      step();
    end
    head_seen_cycle = cycle;
    while (in_flight.size() != 0 && cycle - head_seen_cycle < 50) begin
      step();
    end
    latency = last_retire_cycle - head_seen_cycle;
    $display("tb_wdec_bank_sched: index head to row_valid %0d cycles", latency);
    if (latency != 5) begin
      errors++;
      $error("index head to row_valid took %0d cycles, expected 5", latency);
    end
    drain("latency");

    // Build the collision of two banks returning to one lookup register
    // Row r puts lane 0 codebook 0 into bank 3 behind lane 1 codebook 0, row r+1 sends it to idle bank 5.
    $display("tb_wdec_bank_sched: directed bank collisions");
    for (int repeat_count = 0; repeat_count < 20; repeat_count++) begin
      index[0] = in_bank(3);
      index[1] = in_bank(0);
      index[2] = in_bank(1);
      index[3] = in_bank(2);
      index[4] = in_bank(3);
      index[5] = in_bank(4);
      index[6] = in_bank(6);
      index[7] = in_bank(7);
      add_row(1'b0, index, 1'b0);
      index[0] = in_bank(5);
      index[1] = in_bank(0);
      index[2] = in_bank(1);
      index[3] = in_bank(2);
      index[4] = in_bank(3);
      index[5] = in_bank(4);
      index[6] = in_bank(6);
      index[7] = in_bank(7);
      add_row(1'b0, index, 1'b1);
    end
    drain("collision");

    // Send every lookup of many rows to one bank, filling its queue
    for (int row = 0; row < 30; row++) begin
      for (int dest = 0; dest < DESTS; dest++) begin
        index[dest] = in_bank(0);
      end
      add_row(1'(row % 2), index, row == 29);
    end
    drain("one bank");

    // Read one entry from every lookup register at once
    for (int row = 0; row < 10; row++) begin
      for (int dest = 0; dest < DESTS; dest++) begin
        index[dest] = 8'(row * 8 + 5);
      end
      add_row(1'b1, index, 1'b0);
    end
    drain("one entry");

    // Insert writes into a bank kept busy by reads of the other set
    $display("tb_wdec_bank_sched: write insertion into a busy bank");
    write_wait_count = '{0, 0, 0, 0};
    for (int row = 0; row < 200; row++) begin
      for (int dest = 0; dest < DESTS; dest++) begin
        index[dest] = (dest % 2 == 0) ? in_bank(2) : 8'($urandom());
      end
      add_row(1'b0, index, row % 64 == 63);
    end
    for (int write = 0; write < 40; write++) begin
      add_write(4 + write % 4, 8 * write + 2);
    end
    drain("busy bank writes");
    $display("tb_wdec_bank_sched: write waits 1/2/3 cycles: %0d %0d %0d", write_wait_count[1], write_wait_count[2],
             write_wait_count[3]);
    if (write_wait_count[3] == 0) begin
      errors++;
      $error("no write had to wait for its bank");
    end

    // Stream random rows without writes and measure the rate
    $display("tb_wdec_bank_sched: random stream");
    for (int row = 0; row < STREAM_ROWS; row++) begin
      add_random_row(1'(row / 64 % 2), row % 64 == 63);
    end
    start = cycle;
    start_rows = rows_retired;
    start_conflicts = conflicts;
    drain("stream");
    $display("tb_wdec_bank_sched: %0d rows in %0d cycles (%0.3f rows per cycle), %0d conflict cycles",
             rows_retired - start_rows, cycle - start, real'(rows_retired - start_rows) / real'(cycle - start),
             conflicts - start_conflicts);

    // Stream random rows of set 0 while set 1 reloads in the background
    // The book FIFO is kept full, so the writes come at the rate the banks take them.
    $display("tb_wdec_bank_sched: random stream with set 1 loading");
    for (int book = 4; book < 8; book++) begin
      for (int entry = 0; entry < 256; entry++) begin
        add_write(book, entry);
      end
    end
    for (int row = 0; row < STREAM_ROWS; row++) begin
      add_random_row(1'b0, row % 64 == 63);
    end
    start = cycle;
    start_rows = rows_retired;
    start_writes = writes_done;
    last_retire_cycle = cycle;
    while (in_flight.size() != 0 || row_source.size() != 0) begin
      step();
      if (cycle - last_retire_cycle > 500) begin
        errors++;
        $error("loaded stream: no row retired for 500 cycles");
        break;
      end
    end
    $display("tb_wdec_bank_sched: %0d rows in %0d cycles (%0.3f rows per cycle), %0d writes beside them, %0d still queued",
             rows_retired - start_rows, cycle - start, real'(rows_retired - start_rows) / real'(cycle - start),
             writes_done - start_writes, write_source.size() + book_fifo.size());
    if (write_source.size() + book_fifo.size() == 0) begin
      errors++;
      $error("the set load ended before the stream, so the rate was not measured under load");
    end
    drain("loaded stream");

    // Mix random rows with reloads of the set not in use
    $display("tb_wdec_bank_sched: random rows with codebook reloads");
    write_wait_count = '{0, 0, 0, 0};
    for (int row = 0; row < RANDOM_ROWS; row++) begin
      add_random_row(1'(row / 200 % 2), row % 200 == 199);
      if (row % 3 == 0) begin
        add_write($urandom_range(7), $urandom_range(255));
      end
    end
    drain("random");
    $display("tb_wdec_bank_sched: write waits 1/2/3 cycles: %0d %0d %0d", write_wait_count[1], write_wait_count[2],
             write_wait_count[3]);

    $display("tb_wdec_bank_sched: %0d rows issued, %0d retired, %0d writes", rows_issued, rows_retired, writes_done);
    if (rows_issued != rows_retired) begin
      errors++;
      $error("%0d rows issued but %0d retired", rows_issued, rows_retired);
    end
    if (errors == 0) begin
      $display("tb_wdec_bank_sched: PASS");
    end
    else begin
      $error("tb_wdec_bank_sched: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
