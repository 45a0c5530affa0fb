// Tile drain controller

module wdec_drain
`ifdef WDEC_LANES
  import wdec_pkg::LANES;
`endif
#(
  parameter int OUTPUT_DEPTH = 5
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0][1:0] slice_tile_full,
  input  logic            ready_copy,
  input  logic            output_pop,
  input  logic            tile_start,
  input  logic            tile_end,
  input  logic            tile_end_set,
  input  logic [5:0]      tile_end_row,
  output logic            tile_space,
  output logic [1:0][7:0] tile_done_count,
  output logic [3:0]      drain_read,
  output logic [3:0]      drain_buffer,
  output logic [3:0][5:0] drain_row,
  output logic [3:0]      drain_release,
  output logic            read_valid,
  output logic            read_last,
  output logic            read_skipped
);

  localparam int QUEUE_DEPTH = 8;
  localparam logic [3:0] QUEUE_LIMIT = 4'(QUEUE_DEPTH);
  localparam logic [2:0] SPACE_RESET = 3'(OUTPUT_DEPTH);

  logic [3:0][1:0] full_flag;
  logic [3:0][1:0] wait_clear;
  logic [3:0][1:0] full_seen;
  logic [1:0]      buffer_complete;
  logic [1:0]      counted;
  logic [QUEUE_DEPTH-1:0]      queue_set;
  logic [QUEUE_DEPTH-1:0][5:0] queue_last_row;
  logic [3:0]      queue_write_pointer;
  logic [3:0]      complete_pointer;
  logic [3:0]      drain_pointer;
  logic [3:0]      started;
  logic            complete_buffer;
  logic            complete;
  logic            current_buffer;
  logic            active;
  logic [5:0]      row;
  logic [5:0]      last_row;
  logic [5:0]      issue_row;
  logic [5:0]      issue_last_row;
  logic            start;
  logic            issue;
  logic            issue_last;
  logic [2:0]      space;

  // Register the full flags beside the slice pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_flag <= '0;
    end
    else begin
      full_flag <= slice_tile_full;
    end
  end

  // Ignore a released buffer's flag until its slice has been seen to clear it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_clear <= '0;
    end
    else begin
      for (int slice = 0; slice < 4; slice++) begin
        for (int buffer = 0; buffer < 2; buffer++) begin
          wait_clear[slice][buffer] <= (issue & issue_last & (current_buffer == 1'(buffer)))
                                       | (wait_clear[slice][buffer] & full_flag[slice][buffer]);
        end
      end
    end
  end

  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      for (int slice = 0; slice < 4; slice++) begin
        full_seen[slice][buffer] = full_flag[slice][buffer] & ~wait_clear[slice][buffer];
      end
      buffer_complete[buffer] = full_seen[0][buffer] & full_seen[1][buffer] & full_seen[2][buffer] & full_seen[3][buffer];
    end
  end

  // Keep the set and length of every tile started and not yet drained
  assign tile_space = (started < QUEUE_LIMIT);

  always_ff @(posedge clk) begin
    if (tile_end) begin
      queue_set[queue_write_pointer[2:0]] <= tile_end_set;
      queue_last_row[queue_write_pointer[2:0]] <= tile_end_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      started <= '0;
    end
    else begin
      if (tile_end) begin
        queue_write_pointer <= queue_write_pointer + 4'd1;
      end
      started <= started + 4'(tile_start) - 4'(issue & issue_last);
    end
  end

  // Count a tile done once all four slices hold it, for the codebook interlock
  assign complete_buffer = complete_pointer[0];
  assign complete = buffer_complete[complete_buffer] & ~counted[complete_buffer];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_pointer <= '0;
      counted <= '0;
      tile_done_count <= '0;
    end
    else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (issue & issue_last & (current_buffer == 1'(buffer))) begin
          counted[buffer] <= 1'b0;
        end
        else if (complete & (complete_buffer == 1'(buffer))) begin
          counted[buffer] <= 1'b1;
        end
      end
      if (complete) begin
        complete_pointer <= complete_pointer + 4'd1;
        tile_done_count[queue_set[complete_pointer[2:0]]] <= tile_done_count[queue_set[complete_pointer[2:0]]] + 8'd1;
      end
    end
  end

  // Start the next buffer in order when all four slices hold it
  assign current_buffer = drain_pointer[0];
  assign start = ~active & buffer_complete[current_buffer] & (queue_write_pointer != drain_pointer);
  assign issue_row = active ? row : '0;
  assign issue_last_row = active ? last_row : queue_last_row[drain_pointer[2:0]];
  assign issue_last = (issue_row == issue_last_row);

  // Read only while the registered ready was high and the output FIFO has room, counting the room freed at the last edge
  assign issue = (active | start) & ready_copy & ((space != '0) | output_pop);

  // Report a read slot lost while a tile waits to be read, for the output's first-row check
  assign read_skipped = (active | start) & ~issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      row <= '0;
      last_row <= '0;
      drain_pointer <= '0;
    end
    else begin
      if (start) begin
        last_row <= queue_last_row[drain_pointer[2:0]];
      end
      if (issue & issue_last) begin
        active <= 1'b0;
        drain_pointer <= drain_pointer + 4'd1;
      end
      else if (issue) begin
        active <= 1'b1;
        row <= issue_row + 6'd1;
      end
      else if (start) begin
        active <= 1'b1;
        row <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      space <= SPACE_RESET;
    end
    else begin
      space <= space - 3'(issue) + 3'(output_pop);
    end
  end

`ifdef WDEC_LANES
  // At two lanes each slice registers the drain read beside its tile SRAMs, so the spine sends the issue unregistered.
  // The slice register stands in for the issue register of one lane, and the reads keep their edges.
  if (LANES == 2) begin : g_slice_register
    assign drain_read = {4{issue}};
    assign drain_buffer = {4{current_buffer}};
    assign drain_row = {4{issue_row}};
  end
  else begin : g_issue_register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drain_read <= '0;
      end
      else begin
        drain_read <= {4{issue}};
      end
    end

    always_ff @(posedge clk) begin
      if (issue) begin
        for (int slice = 0; slice < 4; slice++) begin
          drain_buffer[slice] <= current_buffer;
          drain_row[slice] <= issue_row;
        end
      end
    end
  end

  // Register the release and the output's read marks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_release <= '0;
      read_valid <= 1'b0;
      read_last <= 1'b0;
    end
    else begin
      drain_release <= {4{issue & issue_last}};
      read_valid <= issue;
      read_last <= issue & issue_last;
    end
  end
`else
  // Drive the tile SRAM pins of every slice from the issue register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_read <= '0;
      drain_release <= '0;
      read_valid <= 1'b0;
      read_last <= 1'b0;
    end
    else begin
      drain_read <= {4{issue}};
      drain_release <= {4{issue & issue_last}};
      read_valid <= issue;
      read_last <= issue & issue_last;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      for (int slice = 0; slice < 4; slice++) begin
        drain_buffer[slice] <= current_buffer;
        drain_row[slice] <= issue_row;
      end
    end
  end
`endif

`ifndef SYNTHESIS
  // Hold the checks off until this unit's reset has been seen
  logic reset_seen;

  wdec_check_enable u_check_enable (
    .clk     (clk),
    .rst_n   (rst_n),
    .enabled (reset_seen)
  );

  // Check the queue and the output room
  property queue_not_overrun;
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) tile_start |-> tile_space;
  endproperty
  assert property (queue_not_overrun)
    else $error("wdec_drain: tile started without room in the tile queue");

  property drain_follows_completion;
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) start |-> (complete_pointer != drain_pointer) || complete;
  endproperty
  assert property (drain_follows_completion)
    else $error("wdec_drain: drain of a tile not yet counted done");

  property space_in_range;
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) space <= SPACE_RESET;
  endproperty
  assert property (space_in_range)
    else $error("wdec_drain: output room out of range");
`endif

endmodule
