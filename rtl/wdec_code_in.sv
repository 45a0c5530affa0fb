// Code port and code distribution

module wdec_code_in
  import wdec_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             reset_request,
  input  logic             code_valid,
  input  logic             code_last,
  input  logic [255:0]     code_data,
  output logic             code_ready,
  input  logic [1:0][7:0]  write_count,
  input  logic [1:0][7:0]  write_done_count,
  output logic             header_push,
  output logic             header_set,
  output logic [1:0][7:0]  header_count,
  input  logic             tile_space,
  output logic             tile_start,
  output logic             tile_end,
  output logic             tile_end_set,
  output logic [5:0]       tile_end_row,
  output logic             framing_error,
  output logic             overlong_error,
  input  logic [3:0]       slice_code_credit,
  output logic [3:0]       slice_code_valid,
  output logic [3:0]       slice_code_last,
  output logic [3:0]       slice_code_set,
  output logic [3:0][15:0] slice_code_scale,
  output logic [3:0][63:0] slice_code_index
);

  localparam int FIFO_DEPTH = 4;
  localparam logic [1:0] KIND_HEADER = 2'd0;
  localparam logic [1:0] KIND_SCALE = 2'd1;
  localparam logic [1:0] KIND_CODE = 2'd2;
  localparam logic [255:0] HEADER_RESERVED = ~(256'd1 << 16);
  localparam logic [4:0] CODE_CREDITS = 5'(CODE_FIFO_DEPTH);

  typedef struct packed {
    logic [1:0]   kind;
    logic         last;
    logic         set;
    logic [5:0]   row;
    logic [7:0]   fence;
    logic [255:0] data;
  } entry_t;

  logic            accept;
  logic            input_valid;
  logic            input_last;
  logic [255:0]    input_data;
  logic [1:0]      expect_kind;
  logic [1:0]      scale_word;
  logic [5:0]      code_row;
  logic            tile_set;
  logic            tile_ends;
  entry_t          incoming;
  logic            fifo_full;
  logic            head_valid;
  entry_t          head;
  logic            take;
  logic            dispatch;
  logic [2:0]      fifo_count;
  logic [2:0]      fifo_count_next;
  logic [3:0]      credit_return;
  logic [3:0][4:0] credit_count;
  logic            credits_available;
  logic [3:0][15:0][15:0] scale_store;
  logic [15:0]     row_scale;

  // Register the pins
  assign accept = code_valid & code_ready;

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
      input_last <= code_last;
      input_data <= code_data;
    end
  end

  // Classify each word by its place in the tile
  assign tile_ends = input_last | (code_row == 6'd63);

  always_comb begin
    incoming.kind = expect_kind;
    incoming.set = (expect_kind == KIND_HEADER) ? input_data[16] : tile_set;
    incoming.last = (expect_kind == KIND_CODE) & tile_ends;
    incoming.row = (expect_kind == KIND_SCALE) ? {4'd0, scale_word} : code_row;
    incoming.fence = write_count[input_data[16]];
    incoming.data = input_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_kind <= KIND_HEADER;
      scale_word <= '0;
      code_row <= '0;
      tile_set <= 1'b0;
    end
    else if (input_valid) begin
      case (expect_kind)
        KIND_HEADER: begin
          expect_kind <= KIND_SCALE;
          scale_word <= '0;
          tile_set <= input_data[16];
        end
        KIND_SCALE: begin
          scale_word <= scale_word + 2'd1;
          code_row <= '0;
          if (scale_word == 2'd3) begin
            expect_kind <= KIND_CODE;
          end
        end
        default: begin
          code_row <= code_row + 6'd1;
          if (tile_ends) begin
            expect_kind <= KIND_HEADER;
          end
        end
      endcase
    end
  end

  // Flag framing faults, which are otherwise ignored
  assign framing_error = input_valid & (((expect_kind == KIND_HEADER) & ((|(input_data & HEADER_RESERVED)) | input_last))
                                        | ((expect_kind == KIND_SCALE) & input_last));
  assign overlong_error = input_valid & (expect_kind == KIND_CODE) & (code_row == 6'd63) & ~input_last;

  // Count headers per set in the order of the port
  assign header_push = input_valid & (expect_kind == KIND_HEADER);
  assign header_set = input_data[16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_count <= '0;
    end
    else if (header_push) begin
      header_count[header_set] <= header_count[header_set] + 8'd1;
    end
  end

  // Queue words behind the pins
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
    .pop       (take)
  );

  // Hold a header until every earlier write of its set is done, and send a code word only with a credit from every slice
  assign credits_available = (credit_count[0] != '0) & (credit_count[1] != '0) & (credit_count[2] != '0) & (credit_count[3] != '0);

  always_comb begin
    dispatch = 1'b0;
    case (head.kind)
      KIND_HEADER: begin
        take = head_valid & (write_done_count[head.set] == head.fence);
      end
      KIND_SCALE: begin
        take = head_valid;
      end
      default: begin
        dispatch = head_valid & credits_available & ((head.row != '0) | tile_space);
        take = dispatch;
      end
    endcase
  end

  assign tile_start = dispatch & (head.row == '0);
  assign tile_end = dispatch & head.last;
  assign tile_end_set = head.set;
  assign tile_end_row = head.row;

  // Store the scales of the tile being received
  always_ff @(posedge clk) begin
    if (take & (head.kind == KIND_SCALE)) begin
      scale_store[head.row[1:0]] <= head.data;
    end
  end

  assign row_scale = scale_store[head.row[5:4]][head.row[3:0]];

  // Load the distribution register of every slice in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_code_valid <= '0;
    end
    else begin
      slice_code_valid <= {4{dispatch}};
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      for (int slice = 0; slice < 4; slice++) begin
        slice_code_last[slice] <= head.last;
        slice_code_set[slice] <= head.set;
        slice_code_scale[slice] <= row_scale;
        slice_code_index[slice] <= head.data[64*slice +: 64];
      end
    end
  end

  // Count code credits per slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
      credit_count <= {4{CODE_CREDITS}};
    end
    else begin
      credit_return <= slice_code_credit;
      for (int slice = 0; slice < 4; slice++) begin
        credit_count[slice] <= credit_count[slice] - 5'(dispatch) + 5'(credit_return[slice]);
      end
    end
  end

  // Offer the port only while the FIFO can take every word already accepted
  assign fifo_count_next = fifo_count + 3'(input_valid) - 3'(take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
      code_ready <= 1'b0;
    end
    else begin
      fifo_count <= fifo_count_next;
      code_ready <= ~reset_request & ((fifo_count_next + 3'(accept)) < 3'(FIFO_DEPTH));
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

  // Check the occupancy against the FIFO
  property count_matches_fifo;
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) fifo_full == (fifo_count == 3'(FIFO_DEPTH));
  endproperty
  assert property (count_matches_fifo)
    else $error("wdec_code_in: FIFO occupancy out of step");

  property credits_in_range;
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (credit_count[0] <= CODE_CREDITS) && (credit_count[1] <= CODE_CREDITS)
                                        && (credit_count[2] <= CODE_CREDITS) && (credit_count[3] <= CODE_CREDITS);
  endproperty
  assert property (credits_in_range)
    else $error("wdec_code_in: code credit count out of range");
`endif

endmodule
