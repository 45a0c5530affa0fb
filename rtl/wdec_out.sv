// Row collection and weight output

module wdec_out #(
  parameter int DEPTH = 5
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              reset_request,
  input  logic              weight_ready,
  output logic              weight_valid,
  output logic              weight_last,
  output logic [1023:0]     weight_data,
  input  logic [3:0]        slice_row_valid,
  input  logic [3:0][255:0] slice_row_data,
  input  logic              read_valid,
  input  logic              read_last,
  input  logic              read_skipped,
  output logic              ready_copy,
  output logic              output_pop,
  output logic              row_sent,
  output logic              tile_sent,
  output logic              stall
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int READ_DELAY = 4;

  logic [3:0]          row_valid;
  logic [3:0][255:0]   row_data;
  logic [2:0]          align_valid;
  logic [2:0]          align_last;
  logic                fifo_full;
  logic                head_valid;
  logic [1024:0]       head;
  logic                load;
  logic                load_when_ready;
  logic                load_when_stalled;
  logic                first_pending;
  logic [READ_DELAY-2:0] skip_history;
  logic [COUNT_BITS-1:0] skipped_slots;
  logic [COUNT_BITS-1:0] rows_held;
  logic [COUNT_BITS-1:0] rows_available;
  logic [COUNT_BITS-1:0] lasts_held;
  logic                tile_whole;
  logic                first_clear;
  logic                valid_seen;
  logic                last_seen;

  // Register the rows beside the slice pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= '0;
    end
    else begin
      row_valid <= slice_row_valid;
    end
  end

  always_ff @(posedge clk) begin
    row_data <= slice_row_data;
  end

  // Carry the last flag of each read beside it, three cycles to the boundary register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= '0;
      align_last <= '0;
    end
    else begin
      align_valid <= {align_valid[1:0], read_valid};
      align_last <= {align_last[1:0], read_last};
    end
  end

  // Queue rows that the matrix engine has not taken
  wdec_fifo #(
    .WIDTH (1025),
    .DEPTH (DEPTH)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (align_valid[2]),
    .push_data ({align_last[2], row_data}),
    .full      (fifo_full),
    .pop_valid (head_valid),
    .pop_data  (head),
    .pop       (load)
  );

  // Count the rows and last rows held in the FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_held <= '0;
      lasts_held <= '0;
    end
    else begin
      rows_held <= rows_held + COUNT_BITS'(align_valid[2]) - COUNT_BITS'(load);
      lasts_held <= lasts_held + COUNT_BITS'(align_valid[2] & align_last[2]) - COUNT_BITS'(load & head[1024]);
    end
  end

  assign rows_available = rows_held + COUNT_BITS'(align_valid[2]);
  assign tile_whole = (lasts_held != '0) | (align_valid[2] & align_last[2]);

  // Track whether the head of the FIFO is a tile's first row
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pending <= 1'b1;
    end
    else if (load) begin
      first_pending <= head[1024];
    end
  end

  // Keep the read slots lost over the last four cycles, the rows still on their way to the FIFO
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip_history <= '0;
    end
    else begin
      skip_history <= {skip_history[READ_DELAY-3:0], read_skipped};
    end
  end

  always_comb begin
    skipped_slots = COUNT_BITS'(read_skipped);
    for (int slot = 0; slot < READ_DELAY - 1; slot++) begin
      skipped_slots = skipped_slots + COUNT_BITS'(skip_history[slot]);
    end
  end

  // Offer a tile's first row only when the FIFO holds one row more than the read slots lost in
  // the last four cycles, or the tile's last row. A lost slot delays every later row and no stall
  // absorbs it. At most four slots are counted, so a FIFO of five rows always meets the condition.
  assign first_clear = ~first_pending | tile_whole | (rows_available > skipped_slots);

  // Offer a first row only while weight_ready is high, because a low ready at that edge also costs
  // a read slot after the offer
  assign load_when_ready = head_valid & first_clear;
  assign load_when_stalled = head_valid & ~weight_valid & (~first_pending | tile_whole);

  // Load the output register from the ready pin itself
  assign load = weight_ready ? load_when_ready : load_when_stalled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_valid <= 1'b0;
    end
    else begin
      weight_valid <= ~reset_request & (load | (weight_valid & ~weight_ready));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_last <= 1'b0;
    end
    else if (load) begin
      weight_last <= head[1024];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      weight_data <= head[1023:0];
    end
  end

  // Return output room to the drain and register ready for it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_pop <= 1'b0;
    end
    else begin
      output_pop <= load;
    end
  end

  always_ff @(posedge clk) begin
    ready_copy <= weight_ready;
  end

  // Derive the counter events from registered copies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_seen <= 1'b0;
      last_seen <= 1'b0;
    end
    else begin
      valid_seen <= weight_valid;
      last_seen <= weight_last;
    end
  end

  assign row_sent = valid_seen & ready_copy;
  assign tile_sent = valid_seen & last_seen & ready_copy;
  assign stall = valid_seen & ~ready_copy;

`ifndef SYNTHESIS
  // Hold the checks off until this unit's reset has been seen
  logic reset_seen;

  wdec_check_enable u_check_enable (
    .clk     (clk),
    .rst_n   (rst_n),
    .enabled (reset_seen)
  );

  // Check that every slice returns its row with the read
  property rows_aligned;
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) row_valid == {4{align_valid[2]}};
  endproperty
  assert property (rows_aligned)
    else $error("wdec_out: slice rows out of step with the drain reads");

  property fifo_never_overrun;
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) fifo_full |-> !align_valid[2];
  endproperty
  assert property (fifo_never_overrun)
    else $error("wdec_out: row arrived with the output FIFO full");

  // Check that a tile's rows follow on consecutive cycles while weight_ready is high
  property rows_follow;
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1 || reset_request !== 1'b0) (!first_pending && weight_ready) |-> weight_valid;
  endproperty
  assert property (rows_follow)
    else $error("wdec_out: gap inside a tile with weight_ready high");
`endif

endmodule
