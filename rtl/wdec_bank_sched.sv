// Bank scheduler

module wdec_bank_sched
  import wdec_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   test_mode,
  input  logic [DESTS-1:0]                       index_valid,
  input  logic [DESTS-1:0][TAG_BITS+8:0]         index_head,
  output logic [DESTS-1:0]                       index_pop,
  input  logic                                   issue_valid,
  input  logic [15:0]                            issue_scale,
  input  logic                                   issue_last,
`ifdef WDEC_LANES
  input  logic                                   release_valid,
  input  logic                                   release_buffer,
`endif
  output logic                                   retire,
  input  logic                                   book_head_valid,
  input  logic [10:0]                            book_head_addr,
  input  logic [127:0]                           book_head_data,
  output logic                                   book_pop,
  output logic                                   row_valid,
  output logic                                   row_last,
  output logic [15:0]                            row_scale,
  output logic [LANES-1:0][3:0][VECTOR_BITS-1:0] row_vectors,
  output logic                                   conflict
);

  // Request entry: lookup register, row slot tag, set and the row bits of the index
  // The lookup register is kept one-hot to keep the request matrix shallow.
  localparam int ENTRY_BITS = DESTS + TAG_BITS + 6;

  typedef struct packed {
    logic [DESTS-1:0]     dest;
    logic [TAG_BITS-1:0]  tag;
    logic                 set;
    logic [4:0]           entry_row;
  } request_t;

  // Rotate bank rows so that row r holds bank (r + p) mod BANKS, where diagonal[p] is set
  function automatic logic [BANKS-1:0][DESTS-1:0] rotate_rows(logic [BANKS-1:0][DESTS-1:0] matrix,
                                                              logic [BANKS-1:0]            diagonal);
    logic [BANKS-1:0][DESTS-1:0] rotated;
    rotated = '0;
    for (int offset = 0; offset < BANKS; offset++) begin
      for (int row = 0; row < BANKS; row++) begin
        rotated[row] = rotated[row] | ({DESTS{diagonal[offset]}} & matrix[(row + offset) % BANKS]);
      end
    end
    return rotated;
  endfunction

  request_t [DESTS-1:0]                           head_request;
  logic [BANKS-1:0][DESTS-1:0]                    bank_wanted;
  logic [BANKS-1:0][DESTS-1:0]                    first_head;
  logic [BANKS-1:0][DESTS-1:0]                    second_head;
  logic [BANKS-1:0][1:0]                          push;
  request_t [BANKS-1:0][1:0]                      push_data;
  logic [BANKS-1:0][1:0]                          room;
  logic [BANKS-1:0][LOOKAHEAD-1:0]                take;
  logic [BANKS-1:0][LOOKAHEAD-1:0]                eligible;
  request_t [BANKS-1:0][LOOKAHEAD-1:0]            window;
  logic [BANKS-1:0][DESTS-1:0][LOOKAHEAD-1:0]     oldest;
  logic [BANKS-1:0][DESTS-1:0]                    request;
  logic [BANKS-1:0][DESTS-1:0]                    grant;
  logic [BANKS-1:0][LOOKAHEAD:0]                  kept;
  request_t [BANKS-1:0]                           beyond;
  logic [BANKS-1:0][1:0]                          push_in_window;
  logic [BANKS-1:0][DESTS-1:0]                    next_one;
  logic [BANKS-1:0][DESTS-1:0]                    next_two;
  logic [BANKS-1:0][DESTS-1:0]                    next_request;
  logic [BANKS-1:0][DESTS-1:0]                    rotated_request;
  logic [BANKS-1:0]                               diagonal;
  logic [BANKS-1:0]                               next_diagonal;
  logic [TAG_BITS-1:0]                            head_tag;
  logic [BANKS-1:0][DESTS-1:0]                    head_waiting;
  logic [DESTS-1:0]                               head_dest;
  logic [DESTS-1:0]                               head_first;
  logic                                           head_found;
  logic [BANKS-1:0]                               head_diagonal;
  logic                                           head_found_last;
  logic [BANKS-1:0]                               head_diagonal_last;
  logic [BANKS-1:0]                               next_hold;
  logic [BANKS-1:0]                               queue_empty;
  request_t [BANKS-1:0]                           picked;
  logic [BANKS-1:0]                               write_bank;
  logic [7:0]                                     write_row;
  logic                                           write_candidate;
  logic                                           write_now;
  logic                                           write_waited;
  logic                                           write_force;
  logic [BANKS-1:0]                               write_hold;
  logic                                           write_busy;
  logic                                           write_data_clk;
  logic [127:0]                                   write_data;
  logic [BANKS-1:0][DESTS-1:0][LOOKAHEAD-1:0]     matching;
  logic [BANKS-1:0]                               bank_write;
  logic [BANKS-1:0][1:0]                          grant_codebook;

  // Turn each index queue head into a request for its bank
  always_comb begin
    for (int dest = 0; dest < DESTS; dest++) begin
      head_request[dest].dest = DESTS'(1) << dest;
      head_request[dest].tag = index_head[dest][TAG_BITS+8:9];
      head_request[dest].set = index_head[dest][8];
      head_request[dest].entry_row = index_head[dest][7:3];
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_wanted[bank][dest] = index_valid[dest] & (index_head[dest][2:0] == 3'(bank));
      end
    end
  end

  // Accept at most two heads per bank, the lowest lookup register numbers first
  // A fixed order is enough here: a head that loses keeps its index queue full, so the
  // front stops admitting rows and the heads ahead of it drain.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int dest = 0; dest < DESTS; dest++) begin
        logic one_below;
        logic two_below;
        one_below = 1'b0;
        two_below = 1'b0;
        for (int lower = 0; lower < dest; lower++) begin
          one_below = one_below | bank_wanted[bank][lower];
          for (int lowest = 0; lowest < lower; lowest++) begin
            two_below = two_below | (bank_wanted[bank][lower] & bank_wanted[bank][lowest]);
          end
        end
        first_head[bank][dest] = bank_wanted[bank][dest] & ~one_below;
        second_head[bank][dest] = bank_wanted[bank][dest] & one_below & ~two_below;
      end
      push[bank][0] = (|first_head[bank]) & room[bank][0];
      push[bank][1] = (|second_head[bank]) & room[bank][1];
      push_data[bank][0] = '0;
      push_data[bank][1] = '0;
      for (int dest = 0; dest < DESTS; dest++) begin
        push_data[bank][0] = push_data[bank][0] | ({ENTRY_BITS{first_head[bank][dest]}} & head_request[dest]);
        push_data[bank][1] = push_data[bank][1] | ({ENTRY_BITS{second_head[bank][dest]}} & head_request[dest]);
      end
    end
  end

  always_comb begin
    for (int dest = 0; dest < DESTS; dest++) begin
      index_pop[dest] = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        index_pop[dest] = index_pop[dest]
                          | (first_head[bank][dest] & room[bank][0])
                          | (second_head[bank][dest] & room[bank][1]);
      end
    end
  end

  // Bank request queues
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_queue
    wdec_bank_queue #(
      .WIDTH (ENTRY_BITS)
    ) u_queue (
      .clk            (clk),
      .rst_n          (rst_n),
      .push           (push[bank]),
      .push_data      (push_data[bank]),
      .room           (room[bank]),
      .take           (take[bank]),
      .eligible       (eligible[bank]),
      .window         (window[bank]),
      .kept           (kept[bank]),
      .beyond         (beyond[bank]),
      .push_in_window (push_in_window[bank])
    );
  end

  // Find the oldest entry for each lookup register in each window
  // The request from the queue state is only checked against the registered request below.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      queue_empty[bank] = ~|eligible[bank];
      for (int dest = 0; dest < DESTS; dest++) begin
        for (int position = 0; position < LOOKAHEAD; position++) begin
          matching[bank][dest][position] = eligible[bank][position] & window[bank][position].dest[dest];
        end
        request[bank][dest] = ~write_hold[bank] & (|matching[bank][dest]);
        oldest[bank][dest] = matching[bank][dest] & ~(matching[bank][dest] - LOOKAHEAD'(1));
      end
    end
  end

  // Count one or two entries per lookup register in each window after this edge
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int dest = 0; dest < DESTS; dest++) begin
        logic one;
        logic two;
        logic pushed;
        logic present;
        one = 1'b0;
        two = 1'b0;
        for (int position = 0; position <= LOOKAHEAD; position++) begin
          if (position < LOOKAHEAD) begin
            present = kept[bank][position] & window[bank][position % LOOKAHEAD].dest[dest];
          end
          else begin
            present = kept[bank][position] & beyond[bank].dest[dest];
          end
          two = two | (one & present);
          one = one | present;
        end
        // Two pushes into one bank always come from different lookup registers
        pushed = (first_head[bank][dest] & room[bank][0] & push_in_window[bank][0])
                 | (second_head[bank][dest] & room[bank][1] & push_in_window[bank][1]);
        next_one[bank][dest] = one | pushed;
        next_two[bank][dest] = two | (one & pushed);
      end
    end
  end

  // Register the request matrix, rotated for the next priority diagonal
  // A lookup register granted now keeps its request only with a second entry, because the
  // granted entry stays in the window, masked, for one more cycle.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int dest = 0; dest < DESTS; dest++) begin
        next_request[bank][dest] = ~next_hold[bank] & (grant[bank][dest] ? next_two[bank][dest] : next_one[bank][dest]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotated_request <= '0;
      diagonal <= BANKS'(1);
    end
    else begin
      rotated_request <= rotate_rows(next_request, next_diagonal);
      diagonal <= next_diagonal;
    end
  end

  // Find the head row's first waiting lookup
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int dest = 0; dest < DESTS; dest++) begin
        head_waiting[bank][dest] = 1'b0;
        for (int position = 0; position < LOOKAHEAD; position++) begin
          head_waiting[bank][dest] = head_waiting[bank][dest]
                                     | (eligible[bank][position]
                                        & window[bank][position].dest[dest]
                                        & (window[bank][position].tag == head_tag));
        end
      end
    end
    for (int dest = 0; dest < DESTS; dest++) begin
      head_dest[dest] = 1'b0;
      for (int bank = 0; bank < BANKS; bank++) begin
        head_dest[dest] = head_dest[dest] | head_waiting[bank][dest];
      end
    end
    head_first = head_dest & ~(head_dest - DESTS'(1));
    head_found = |head_dest;
    head_diagonal = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int dest = 0; dest < DESTS; dest++) begin
        head_diagonal[(bank + dest) % BANKS] = head_diagonal[(bank + dest) % BANKS] | (head_waiting[bank][dest] & head_first[dest]);
      end
    end
  end

  // Register the search and give its diagonal priority one cycle later
  // The extra cycle keeps the search off the select of the request rotation. In the unit
  // testbench's random stream it cost under 0.3% of the rows against using the search directly.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_found_last <= 1'b0;
      head_diagonal_last <= '0;
    end
    else begin
      head_found_last <= head_found;
      head_diagonal_last <= head_diagonal;
    end
  end

  // Advance the rotation when no head lookup was waiting
  assign next_diagonal = head_found_last ? head_diagonal_last : {diagonal[BANKS-2:0], diagonal[BANKS-1]};

  wdec_wavefront_alloc u_alloc (
    .diagonal        (diagonal),
    .rotated_request (rotated_request),
    .grant           (grant)
  );

  // Take the granted entry out of each bank's window
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      take[bank] = '0;
      picked[bank] = '0;
      for (int dest = 0; dest < DESTS; dest++) begin
        take[bank] = take[bank] | ({LOOKAHEAD{grant[bank][dest]}} & oldest[bank][dest]);
      end
      for (int position = 0; position < LOOKAHEAD; position++) begin
        picked[bank] = picked[bank] | ({ENTRY_BITS{take[bank][position]}} & window[bank][position]);
      end
      grant_codebook[bank] = '0;
      for (int dest = 0; dest < DESTS; dest++) begin
        grant_codebook[bank] = grant_codebook[bank] | ({2{grant[bank][dest]}} & 2'(dest % 4));
      end
    end
  end

`ifndef SYNTHESIS
  // Hold the checks off until this unit's reset has been seen
  logic reset_seen;

  wdec_check_enable u_check_enable (
    .clk     (clk),
    .rst_n   (rst_n),
    .enabled (reset_seen)
  );

  // Check that the registered request matrix matches the queues
  registered_request : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) rotated_request == rotate_rows(request, diagonal))
    else $error("registered request matrix differs from the bank queues");

  // Check that the matching is maximal and honours the priority diagonal
  logic allocation_maximal;
  logic allocation_priority;

  always_comb begin
    allocation_maximal = 1'b1;
    allocation_priority = 1'b1;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int dest = 0; dest < DESTS; dest++) begin
        logic dest_granted;
        dest_granted = 1'b0;
        for (int other = 0; other < BANKS; other++) begin
          dest_granted = dest_granted | grant[other][dest];
        end
        if (request[bank][dest] && !(|grant[bank]) && !dest_granted) begin
          allocation_maximal = 1'b0;
        end
        if (request[bank][dest] && diagonal[(bank + dest) % BANKS] && !grant[bank][dest]) begin
          allocation_priority = 1'b0;
        end
      end
    end
  end

  maximal_matching : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) allocation_maximal)
    else $error("a bank and a lookup register with a request were both left unmatched");

  priority_granted : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) allocation_priority)
    else $error("a request on the priority diagonal was not granted");

  // Check the head search against a direct search over the windows
  function automatic logic [BANKS-1:0] expected_head_diagonal(logic [BANKS-1:0][LOOKAHEAD-1:0] eligible_entries,
                                                              request_t [BANKS-1:0][LOOKAHEAD-1:0] entries,
                                                              logic [TAG_BITS-1:0] tag);
    for (int dest = 0; dest < DESTS; dest++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        for (int position = 0; position < LOOKAHEAD; position++) begin
          if (eligible_entries[bank][position] && entries[bank][position].dest[dest] && entries[bank][position].tag == tag) begin
            return BANKS'(1) << ((bank + dest) % BANKS);
          end
        end
      end
    end
    return '0;
  endfunction

  logic [BANKS-1:0] expected_diagonal;

  assign expected_diagonal = expected_head_diagonal(eligible, window, head_tag);

  head_priority : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
                                   (head_found == (expected_diagonal != '0)) && (!head_found || head_diagonal == expected_diagonal))
    else $error("head search does not point at the head row's first waiting lookup");

  // Check that a found head lookup sets the priority diagonal two edges later
  head_priority_used : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1)
                                        $past(head_found, 2) |-> (diagonal == $past(head_diagonal, 2)))
    else $error("priority diagonal does not follow the head search");
`endif

  // Codebook write insertion
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      write_bank[bank] = book_head_addr[2:0] == 3'(bank);
    end
  end

  assign write_row = {book_head_addr[10:8], book_head_addr[7:3]};
  assign write_candidate = book_head_valid & ~write_busy;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_write[bank] = write_candidate & write_bank[bank] & (write_force | queue_empty[bank]);
    end
  end

  assign write_now = |bank_write;
  assign next_hold = {BANKS{write_candidate & ~write_now & write_waited}} & write_bank;

  // Hold the bank's requests off in the cycle after the write has waited two cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_waited <= 1'b0;
      write_force <= 1'b0;
      write_hold <= '0;
      write_busy <= 1'b0;
    end
    else begin
      write_waited <= write_candidate & ~write_now;
      write_force <= write_candidate & ~write_now & write_waited;
      write_hold <= next_hold;
      write_busy <= write_now;
    end
  end

  // Pop the book FIFO on the edge that writes the SRAM
  assign book_pop = write_busy;

  wdec_clock_gate u_write_data_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (write_now),
    .gated_clk (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data <= book_head_data;
  end

  // Pick registers, which drive the SRAM pins directly
  logic [BANKS-1:0]                   pick_enable;
  logic [BANKS-1:0]                   pick_write;
  logic [BANKS-1:0][7:0]              pick_row;
  logic [BANKS-1:0][DESTS-1:0]        pick_dest;
  logic [BANKS-1:0][TAG_BITS-1:0]     pick_tag;
  logic [BANKS-1:0]                   bank_read;
  logic [BANKS-1:0][VECTOR_BITS-1:0]  read_data;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_read[bank] = |grant[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_enable <= '0;
      pick_write <= '0;
    end
    else begin
      pick_enable <= bank_write | bank_read;
      pick_write <= bank_write;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_write[bank]) begin
        pick_row[bank] <= write_row;
      end
      else begin
        pick_row[bank] <= {picked[bank].set, grant_codebook[bank], picked[bank].entry_row};
      end
      pick_dest[bank] <= bank_write[bank] ? '0 : grant[bank];
      pick_tag[bank] <= picked[bank].tag;
    end
  end

`ifndef SYNTHESIS
  // Check that a bank given to a write has no grant in that cycle
  no_read_beside_write : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (bank_write & bank_read) == '0)
    else $error("bank granted a read in the cycle of its write");
`endif

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    wdec_bank_ram u_ram (
      .clk        (clk),
      .enable     (pick_enable[bank]),
      .write      (pick_write[bank]),
      .address    (pick_row[bank]),
      .write_data (write_data),
      .read_data  (read_data[bank])
    );
  end

  // Count a conflict when a bank with a waiting request does not read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      conflict <= 1'b0;
    end
    else begin
      conflict <= |(~queue_empty & ~bank_read);
    end
  end

  // Return crossbar into the lookup registers
  logic [DESTS-1:0]                  lookup_valid;
  logic [DESTS-1:0][TAG_BITS-1:0]    lookup_tag;
  logic [DESTS-1:0][VECTOR_BITS-1:0] lookup_data;

  wdec_return_xbar u_xbar (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .read         (pick_enable & ~pick_write),
    .read_dest    (pick_dest),
    .read_tag     (pick_tag),
    .read_data    (read_data),
    .lookup_valid (lookup_valid),
    .lookup_tag   (lookup_tag),
    .lookup_data  (lookup_data)
  );

  wdec_gather u_gather (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .lookup_valid (lookup_valid),
    .lookup_tag   (lookup_tag),
    .lookup_data  (lookup_data),
    .issue_valid  (issue_valid),
    .issue_scale  (issue_scale),
    .issue_last   (issue_last),
`ifdef WDEC_LANES
    .release_valid  (release_valid),
    .release_buffer (release_buffer),
`endif
    .retire       (retire),
    .row_valid    (row_valid),
    .row_last     (row_last),
    .row_scale    (row_scale),
    .row_vectors  (row_vectors),
    .head_tag     (head_tag)
  );

endmodule
