// Codebook port and broadcast

module wdec_book_in
  import wdec_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              reset_request,
  input  logic              book_valid,
  input  logic [10:0]       book_addr,
  input  logic [127:0]      book_data,
  output logic              book_ready,
  input  logic              header_push,
  input  logic              header_set,
  input  logic [1:0][7:0]   header_count,
  input  logic [1:0][7:0]   tile_done_count,
  output logic [1:0][7:0]   write_count,
  output logic [1:0][7:0]   write_done_count,
  input  logic [3:0]        slice_book_credit,
  output logic [3:0]        slice_book_valid,
  output logic [3:0][10:0]  slice_book_addr,
  output logic [3:0][127:0] slice_book_data
);

  localparam int FIFO_DEPTH = 4;
  localparam logic [3:0] BOOK_CREDITS = 4'(BOOK_FIFO_DEPTH);

  typedef struct packed {
    logic [7:0]   fence;
    logic [10:0]  addr;
    logic [127:0] data;
  } entry_t;

  logic            accept;
  logic            input_valid;
  logic [10:0]     input_addr;
  logic [127:0]    input_data;
  logic            input_set;
  entry_t          incoming;
  logic            fifo_full;
  logic            head_valid;
  entry_t          head;
  logic            dispatch;
  logic [2:0]      fifo_count;
  logic [2:0]      fifo_count_next;
  logic [3:0]      credit_return;
  logic [3:0][3:0] credit_count;
  logic            credits_available;
  logic [3:0][3:0] performed;
  logic [3:0][3:0] performed_now;
  logic            retire;
  logic [7:0]      sent_set;
  logic [2:0]      sent_write_pointer;
  logic [2:0]      sent_read_pointer;
  logic            retire_set;

  // Register the pins
  assign accept = book_valid & book_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end
    else begin
      input_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      input_addr <= book_addr;
      input_data <= book_data;
    end
  end

  // Note the tiles of the set accepted so far, counting a header of the same cycle as earlier
  assign input_set = input_addr[10];

  always_comb begin
    incoming.fence = header_count[input_set] + 8'((header_push & (header_set == input_set)));
    incoming.addr = input_addr;
    incoming.data = input_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= '0;
    end
    else if (input_valid) begin
      write_count[input_set] <= write_count[input_set] + 8'd1;
    end
  end

  // Queue writes behind the pins
  wdec_fifo #(
    .WIDTH ($bits(entry_t)),
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (input_valid),
    .push_data (incoming),
    .full      (fifo_full),
    .pop_valid (head_valid),
    .pop_data  (head),
    .pop       (dispatch)
  );

  // Send a write once every earlier tile of its set is done and every slice has a credit
  assign credits_available = (credit_count[0] != '0) & (credit_count[1] != '0) & (credit_count[2] != '0) & (credit_count[3] != '0);
  assign dispatch = head_valid & credits_available & (tile_done_count[head.addr[10]] == head.fence);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_book_valid <= '0;
    end
    else begin
      slice_book_valid <= {4{dispatch}};
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      for (int slice = 0; slice < 4; slice++) begin
        slice_book_addr[slice] <= head.addr;
        slice_book_data[slice] <= head.data;
      end
    end
  end

  // Count book credits per slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
      credit_count <= {4{BOOK_CREDITS}};
    end
    else begin
      credit_return <= slice_book_credit;
      for (int slice = 0; slice < 4; slice++) begin
        credit_count[slice] <= credit_count[slice] - 4'(dispatch) + 4'(credit_return[slice]);
      end
    end
  end

  // Retire a write once every slice has performed it
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      performed_now[slice] = performed[slice] + 4'(credit_return[slice]);
    end
  end

  assign retire = (performed_now[0] != '0) & (performed_now[1] != '0) & (performed_now[2] != '0) & (performed_now[3] != '0);
  assign retire_set = sent_set[sent_read_pointer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      performed <= '0;
      sent_write_pointer <= '0;
      sent_read_pointer <= '0;
      write_done_count <= '0;
    end
    else begin
      for (int slice = 0; slice < 4; slice++) begin
        performed[slice] <= performed_now[slice] - 4'(retire);
      end
      if (dispatch) begin
        sent_write_pointer <= sent_write_pointer + 3'd1;
      end
      if (retire) begin
        sent_read_pointer <= sent_read_pointer + 3'd1;
        write_done_count[retire_set] <= write_done_count[retire_set] + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      sent_set[sent_write_pointer] <= head.addr[10];
    end
  end

  // Offer the port only while the FIFO can take every word already accepted
  assign fifo_count_next = fifo_count + 3'(input_valid) - 3'(dispatch);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
      book_ready <= 1'b0;
    end
    else begin
      fifo_count <= fifo_count_next;
      book_ready <= ~reset_request & ((fifo_count_next + 3'(accept)) < 3'(FIFO_DEPTH));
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

  // Check the occupancy and the credits
  property count_matches_fifo;
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) fifo_full == (fifo_count == 3'(FIFO_DEPTH));
  endproperty
  assert property (count_matches_fifo)
    else $error("wdec_book_in: FIFO occupancy out of step");

  property credits_in_range;
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (credit_count[0] <= BOOK_CREDITS) && (credit_count[1] <= BOOK_CREDITS)
                                        && (credit_count[2] <= BOOK_CREDITS) && (credit_count[3] <= BOOK_CREDITS);
  endproperty
  assert property (credits_in_range)
    else $error("wdec_book_in: book credit count out of range");
`endif

endmodule
