// Weight decoder top level

module wdec
  import wdec_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          code_valid,
  input  logic          code_last,
  input  logic [255:0]  code_data,
  output logic          code_ready,
  input  logic          book_valid,
  input  logic [10:0]   book_addr,
  input  logic [127:0]  book_data,
  output logic          book_ready,
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [7:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata,
  output logic          weight_valid,
  output logic          weight_last,
  output logic [1023:0] weight_data,
  input  logic          weight_ready,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [35:0]   scan_in,
  output logic [35:0]   scan_out
);

  localparam int OUTPUT_FIFO_DEPTH = 5;

  logic              reset_request;
  logic [3:0]        slice_rst_n;
  logic              spine_rst_n;
  logic [1:0][7:0]   header_count;
  logic [1:0][7:0]   tile_done_count;
  logic [1:0][7:0]   write_count;
  logic [1:0][7:0]   write_done_count;
  logic              header_push;
  logic              header_set;
  logic              tile_space;
  logic              tile_start;
  logic              tile_end;
  logic              tile_end_set;
  logic [5:0]        tile_end_row;
  logic              framing_error;
  logic              overlong_error;
  logic              ready_copy;
  logic              output_pop;
  logic              read_valid;
  logic              read_last;
  logic              read_skipped;
  logic              row_sent;
  logic              tile_sent;
  logic              stall;
  logic [3:0]        slice_code_valid;
  logic [3:0]        slice_code_last;
  logic [3:0]        slice_code_set;
  logic [3:0][15:0]  slice_code_scale;
  logic [3:0][63:0]  slice_code_index;
  logic [3:0]        slice_code_credit;
  logic [3:0]        slice_book_valid;
  logic [3:0][10:0]  slice_book_addr;
  logic [3:0][127:0] slice_book_data;
  logic [3:0]        slice_book_credit;
  logic [3:0][1:0]   slice_tile_full;
  logic [3:0]        drain_read;
  logic [3:0]        drain_buffer;
  logic [3:0][5:0]   drain_row;
  logic [3:0]        drain_release;
  logic [3:0]        slice_row_valid;
  logic [3:0][255:0] slice_row_data;
  logic [3:0]        slice_stat_conflict;
  logic [3:0][7:0]   slice_scan_out;
  logic              unused_scan;

  // Reset
  wdec_reset u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .reset_request (reset_request),
    .slice_rst_n   (slice_rst_n),
    .spine_rst_n   (spine_rst_n)
  );

  // Code port
  wdec_code_in u_code_in (
    .clk               (clk),
    .rst_n             (spine_rst_n),
    .test_mode         (test_mode),
    .reset_request     (reset_request),
    .code_valid        (code_valid),
    .code_last         (code_last),
    .code_data         (code_data),
    .code_ready        (code_ready),
    .write_count       (write_count),
    .write_done_count  (write_done_count),
    .header_push       (header_push),
    .header_set        (header_set),
    .header_count      (header_count),
    .tile_space        (tile_space),
    .tile_start        (tile_start),
    .tile_end          (tile_end),
    .tile_end_set      (tile_end_set),
    .tile_end_row      (tile_end_row),
    .framing_error     (framing_error),
    .overlong_error    (overlong_error),
    .slice_code_credit (slice_code_credit),
    .slice_code_valid  (slice_code_valid),
    .slice_code_last   (slice_code_last),
    .slice_code_set    (slice_code_set),
    .slice_code_scale  (slice_code_scale),
    .slice_code_index  (slice_code_index)
  );

  // Codebook port
  wdec_book_in u_book_in (
    .clk               (clk),
    .rst_n             (spine_rst_n),
    .test_mode         (test_mode),
    .reset_request     (reset_request),
    .book_valid        (book_valid),
    .book_addr         (book_addr),
    .book_data         (book_data),
    .book_ready        (book_ready),
    .header_push       (header_push),
    .header_set        (header_set),
    .header_count      (header_count),
    .tile_done_count   (tile_done_count),
    .write_count       (write_count),
    .write_done_count  (write_done_count),
    .slice_book_credit (slice_book_credit),
    .slice_book_valid  (slice_book_valid),
    .slice_book_addr   (slice_book_addr),
    .slice_book_data   (slice_book_data)
  );

  // Drain
  wdec_drain #(
    .OUTPUT_DEPTH (OUTPUT_FIFO_DEPTH)
  ) u_drain (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .slice_tile_full (slice_tile_full),
    .ready_copy      (ready_copy),
    .output_pop      (output_pop),
    .tile_start      (tile_start),
    .tile_end        (tile_end),
    .tile_end_set    (tile_end_set),
    .tile_end_row    (tile_end_row),
    .tile_space      (tile_space),
    .tile_done_count (tile_done_count),
    .drain_read      (drain_read),
    .drain_buffer    (drain_buffer),
    .drain_row       (drain_row),
    .drain_release   (drain_release),
    .read_valid      (read_valid),
    .read_last       (read_last),
    .read_skipped    (read_skipped)
  );

  // Weight output
  wdec_out #(
    .DEPTH (OUTPUT_FIFO_DEPTH)
  ) u_out (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .test_mode       (test_mode),
    .reset_request   (reset_request),
    .weight_ready    (weight_ready),
    .weight_valid    (weight_valid),
    .weight_last     (weight_last),
    .weight_data     (weight_data),
    .slice_row_valid (slice_row_valid),
    .slice_row_data  (slice_row_data),
    .read_valid      (read_valid),
    .read_last       (read_last),
    .read_skipped    (read_skipped),
    .ready_copy      (ready_copy),
    .output_pop      (output_pop),
    .row_sent        (row_sent),
    .tile_sent       (tile_sent),
    .stall           (stall)
  );

  // Registers
  wdec_regs u_regs (
    .clk                 (clk),
    .rst_n               (spine_rst_n),
    .reset_request       (reset_request),
    .reg_req             (reg_req),
    .reg_write           (reg_write),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .header_count        (header_count),
    .tile_done_count     (tile_done_count),
    .write_count         (write_count),
    .write_done_count    (write_done_count),
    .framing_error       (framing_error),
    .overlong_error      (overlong_error),
    .row_sent            (row_sent),
    .tile_sent           (tile_sent),
    .stall               (stall),
    .slice_stat_conflict (slice_stat_conflict)
  );

  // Slices
  wdec_slice u_slice_sw (
    .clk           (clk),
    .rst_n         (slice_rst_n[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:0]),
    .scan_out      (slice_scan_out[0]),
    .code_valid    (slice_code_valid[0]),
    .code_last     (slice_code_last[0]),
    .code_set      (slice_code_set[0]),
    .code_scale    (slice_code_scale[0]),
    .code_index    (slice_code_index[0]),
    .code_credit   (slice_code_credit[0]),
    .book_valid    (slice_book_valid[0]),
    .book_addr     (slice_book_addr[0]),
    .book_data     (slice_book_data[0]),
    .book_credit   (slice_book_credit[0]),
    .tile_full     (slice_tile_full[0]),
    .drain_read    (drain_read[0]),
    .drain_buffer  (drain_buffer[0]),
    .drain_row     (drain_row[0]),
    .drain_release (drain_release[0]),
    .row_valid     (slice_row_valid[0]),
    .row_data      (slice_row_data[0]),
    .stat_conflict (slice_stat_conflict[0])
  );

  wdec_slice u_slice_nw (
    .clk           (clk),
    .rst_n         (slice_rst_n[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:8]),
    .scan_out      (slice_scan_out[1]),
    .code_valid    (slice_code_valid[1]),
    .code_last     (slice_code_last[1]),
    .code_set      (slice_code_set[1]),
    .code_scale    (slice_code_scale[1]),
    .code_index    (slice_code_index[1]),
    .code_credit   (slice_code_credit[1]),
    .book_valid    (slice_book_valid[1]),
    .book_addr     (slice_book_addr[1]),
    .book_data     (slice_book_data[1]),
    .book_credit   (slice_book_credit[1]),
    .tile_full     (slice_tile_full[1]),
    .drain_read    (drain_read[1]),
    .drain_buffer  (drain_buffer[1]),
    .drain_row     (drain_row[1]),
    .drain_release (drain_release[1]),
    .row_valid     (slice_row_valid[1]),
    .row_data      (slice_row_data[1]),
    .stat_conflict (slice_stat_conflict[1])
  );

  wdec_slice u_slice_se (
    .clk           (clk),
    .rst_n         (slice_rst_n[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[23:16]),
    .scan_out      (slice_scan_out[2]),
    .code_valid    (slice_code_valid[2]),
    .code_last     (slice_code_last[2]),
    .code_set      (slice_code_set[2]),
    .code_scale    (slice_code_scale[2]),
    .code_index    (slice_code_index[2]),
    .code_credit   (slice_code_credit[2]),
    .book_valid    (slice_book_valid[2]),
    .book_addr     (slice_book_addr[2]),
    .book_data     (slice_book_data[2]),
    .book_credit   (slice_book_credit[2]),
    .tile_full     (slice_tile_full[2]),
    .drain_read    (drain_read[2]),
    .drain_buffer  (drain_buffer[2]),
    .drain_row     (drain_row[2]),
    .drain_release (drain_release[2]),
    .row_valid     (slice_row_valid[2]),
    .row_data      (slice_row_data[2]),
    .stat_conflict (slice_stat_conflict[2])
  );

  wdec_slice u_slice_ne (
    .clk           (clk),
    .rst_n         (slice_rst_n[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[31:24]),
    .scan_out      (slice_scan_out[3]),
    .code_valid    (slice_code_valid[3]),
    .code_last     (slice_code_last[3]),
    .code_set      (slice_code_set[3]),
    .code_scale    (slice_code_scale[3]),
    .code_index    (slice_code_index[3]),
    .code_credit   (slice_code_credit[3]),
    .book_valid    (slice_book_valid[3]),
    .book_addr     (slice_book_addr[3]),
    .book_data     (slice_book_data[3]),
    .book_credit   (slice_book_credit[3]),
    .tile_full     (slice_tile_full[3]),
    .drain_read    (drain_read[3]),
    .drain_buffer  (drain_buffer[3]),
    .drain_row     (drain_row[3]),
    .drain_release (drain_release[3]),
    .row_valid     (slice_row_valid[3]),
    .row_data      (slice_row_data[3]),
    .stat_conflict (slice_stat_conflict[3])
  );

  // Leave the top's own chains to stitching
  assign scan_out = {4'd0, slice_scan_out[3], slice_scan_out[2], slice_scan_out[1], slice_scan_out[0]};
  assign unused_scan = ^scan_in[35:32];

`ifndef SYNTHESIS
  // Hold the checks off until this unit's reset has been seen
  logic reset_seen;

  wdec_check_enable u_check_enable (
    .clk     (clk),
    .rst_n   (spine_rst_n),
    .enabled (reset_seen)
  );

  // Check the two-cycle stop at the drain pins of all four slices: ready low at one edge allows no tile SRAM read
  // at the second edge after it. At two lanes the pins carry the issue itself, and each slice registers it before
  // its tile SRAMs, so the pins must be low one edge after the low ready; at one lane they are the issue register.
  // The tile buffer checks that a low read pin allows no read at its SRAMs.
  localparam int STOP_EDGES = (LANES == 2) ? 1 : 2;

  property ready_stops_reads;
    @(posedge clk) disable iff (!reset_seen || spine_rst_n !== 1'b1) !$past(weight_ready, STOP_EDGES) |-> (drain_read == 4'd0);
  endproperty
  assert property (ready_stops_reads)
    else $error("wdec: drain read pin high two edges after weight_ready was low");
`endif

endmodule
