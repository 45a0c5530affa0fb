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
  output logic              ready_copy,
  output logic              output_pop,
  output logic              row_sent,
  output logic              tile_sent,
  output logic              stall
);

  logic [3:0]          row_valid;
  logic [3:0][255:0]   row_data;
  logic [2:0]          align_valid;
  logic [2:0]          align_last;
  logic                fifo_full;
  logic                head_valid;
  logic [1024:0]       head;
  logic                load;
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

  // Load the output register from the ready pin itself
  assign load = head_valid & (~weight_valid | weight_ready);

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

  // Check that every slice returns its row with the read
  property rows_aligned;
    @(posedge clk) disable iff (rst_n !== 1'b1) row_valid == {4{align_valid[2]}};
  endproperty
  assert property (rows_aligned)
    else $error("wdec_out: slice rows out of step with the drain reads");

  property fifo_never_overrun;
    @(posedge clk) disable iff (rst_n !== 1'b1) fifo_full |-> !align_valid[2];
  endproperty
  assert property (fifo_never_overrun)
    else $error("wdec_out: row arrived with the output FIFO full");

endmodule
