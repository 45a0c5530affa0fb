// Weight decoder unknown-state check

module wdec_xcheck_tb;

  localparam int RESET_CYCLES = 8;
  localparam int UNKNOWN_CYCLES = 6;
  localparam int CHECK_CYCLES = 600;

  logic          clk = 1'b0;
  logic          rst_n = 1'bx;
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
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (36'd0),
    .scan_out     (scan_out)
  );

  always #0.3545 clk = ~clk;

  // Edges counted from the first edge at which rst_n is sampled low (edge a)
  int  edge_number = -1;
  int  checked = 0;
  int  unknown_seen = 0;
  int  rows_taken = 0;
  int  words_taken = 0;
  int  writes_taken = 0;
  bit  checking = 1'b0;

  always @(posedge clk) begin
    if (edge_number >= 0) begin
      edge_number++;
    end else if (rst_n === 1'b0) begin
      edge_number = 0;
    end
    if (code_valid && code_ready === 1'b1) begin
      words_taken++;
    end
    if (book_valid && book_ready === 1'b1) begin
      writes_taken++;
    end
    if (weight_valid === 1'b1 && weight_ready) begin
      rows_taken++;
    end
  end

  // Sample the control outputs between edges. The handshake outputs are low from edge a + 2, and
  // weight_last is known once the logic reset has acted at edge a + 4.
  always @(negedge clk) begin
    if (checking) begin
      checked++;
      if ($isunknown({code_ready, book_ready, reg_ack, weight_valid}) || (edge_number >= 4 && $isunknown(weight_last))) begin
        unknown_seen++;
        if (unknown_seen <= 5) begin
          $error("xcheck: unknown control output at edge a + %0d: code_ready %b book_ready %b reg_ack %b weight_valid %b weight_last %b",
                 edge_number, code_ready, book_ready, reg_ack, weight_valid, weight_last);
        end
      end
    end
  end

  // Offer one code word and wait until it is taken
  task automatic send_word(input logic [255:0] data, input logic last);
    code_valid <= 1'b1;
    code_data <= data;
    code_last <= last;
    do @(posedge clk); while (code_ready !== 1'b1);
    code_valid <= 1'b0;
    code_data <= $urandom();
    code_last <= 1'b0;
  endtask

  task automatic send_write(input logic [10:0] addr, input logic [127:0] data);
    book_valid <= 1'b1;
    book_addr <= addr;
    book_data <= data;
    do @(posedge clk); while (book_ready !== 1'b1);
    book_valid <= 1'b0;
  endtask

  task automatic register_read(input logic [7:0] addr);
    @(negedge clk);
    reg_write = 1'b0;
    reg_addr = addr;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1) @(negedge clk);
    reg_req = 1'b0;
    while (reg_ack !== 1'b0) @(negedge clk);
  endtask

  // Send a tile of set 0 whose lookups use entries 0 to 7 of each codebook
  task automatic send_tile(input int rows);
    logic [255:0] word;

    send_word(256'h0, 1'b0);
    for (int scale_word = 0; scale_word < 4; scale_word++) begin
      send_word({16{16'h3F80}}, 1'b0);
    end
    for (int row = 0; row < rows; row++) begin
      for (int lookup = 0; lookup < 32; lookup++) begin
        word[8*lookup+:8] = 8'($urandom_range(0, 7));
      end
      send_word(word, row == rows - 1);
    end
  endtask

  // Drive weight_ready from its own pattern, never from weight_valid
  always @(posedge clk) begin
    weight_ready <= $urandom_range(0, 3) != 0;
  end

  initial begin
    $display("xcheck: %0d lanes per slice", wdec_pkg::LANES);
    $display("xcheck: rst_n unknown for %0d cycles, then low for %0d", UNKNOWN_CYCLES, RESET_CYCLES);
    repeat (UNKNOWN_CYCLES) @(negedge clk);
    rst_n = 1'b0;
    while (edge_number < 2) @(negedge clk);
    checking = 1'b1;
    while (edge_number < RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(negedge clk);

    $display("xcheck: light traffic with the outputs checked every cycle");
    register_read(8'h00);
    for (int book = 0; book < 4; book++) begin
      for (int entry = 0; entry < 8; entry++) begin
        send_write({1'b0, 2'(book), 8'(entry)}, {8{16'h3F80}});
      end
    end
    register_read(8'h04);
    send_tile(3);
    repeat (40) @(negedge clk);
    send_tile(1);
    register_read(8'h08);
    while (checked < CHECK_CYCLES) @(negedge clk);

    $display("xcheck: %0d cycles checked, %0d words, %0d writes and %0d rows taken, %0d unknown",
             checked, words_taken, writes_taken, rows_taken, unknown_seen);
    if (rows_taken != 4) begin
      $error("xcheck: %0d rows taken, expected 4", rows_taken);
    end
    if (unknown_seen == 0 && rows_taken == 4) begin
      $display("xcheck: PASS");
    end else begin
      $display("xcheck: FAIL");
    end
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(2000 * 0.709);
    $error("xcheck: watchdog after 2000 cycles");
    $finish;
  end

endmodule
