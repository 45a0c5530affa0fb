// Output tile double buffer

module wdec_tile_buffer
  import wdec_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_mode,
  input  logic                              result_valid,
  input  logic                              result_last,
  input  logic [LANES-1:0][VECTOR_BITS-1:0] result_weights,
  input  logic                              drain_read,
  input  logic                              drain_buffer,
  input  logic [5:0]                        drain_row,
  input  logic                              release_valid,
  input  logic                              release_buffer,
  output logic [1:0]                        tile_full,
  output logic                              row_valid,
  output logic [2*VECTOR_BITS-1:0]          row_data
);

  logic                         write_now;
  logic                         write_last;
  logic [2*VECTOR_BITS-1:0]     write_data;
  logic                         write_buffer;
  logic [5:0]                   write_row;
  logic [1:0]                   ram_enable;
  logic [1:0]                   ram_write;
  logic [1:0][5:0]              ram_address;
  logic [1:0][2*VECTOR_BITS-1:0] ram_read_data;
  logic                         read_pending;
  logic                         read_buffer;
  logic                         row_clk;

  // Pair the two halves of a row
  if (LANES == 1) begin : g_one_lane
    logic                   upper_half;
    logic                   lower_clk;
    logic [VECTOR_BITS-1:0] lower_weights;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        upper_half <= 1'b0;
      end
      else if (result_valid) begin
        upper_half <= ~upper_half;
      end
    end

    wdec_clock_gate u_lower_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .enable    (result_valid & ~upper_half),
      .gated_clk (lower_clk)
    );

    always_ff @(posedge lower_clk) begin
      lower_weights <= result_weights[0];
    end

    assign write_now = result_valid & upper_half;
    assign write_data = {result_weights[0], lower_weights};
  end
  else begin : g_two_lanes
    assign write_now = result_valid;
    assign write_data = {result_weights[1], result_weights[0]};
  end

  assign write_last = result_last;

  // Step through the rows of the filling buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_buffer <= 1'b0;
      write_row <= '0;
    end
    else if (write_now) begin
      write_row <= write_last ? '0 : write_row + 6'd1;
      if (write_last) begin
        write_buffer <= ~write_buffer;
      end
    end
  end

  // Mark a buffer full on the edge that writes its last row, and empty again when the drain releases it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_full <= '0;
    end
    else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (write_now & write_last & (write_buffer == 1'(buffer))) begin
          tile_full[buffer] <= 1'b1;
        end
        else if (release_valid & (release_buffer == 1'(buffer))) begin
          tile_full[buffer] <= 1'b0;
        end
      end
    end
  end

  // Give a full buffer to the drain pins and any other buffer to the writer
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_ram
    assign ram_enable[buffer] = tile_full[buffer] ? (drain_read & (drain_buffer == 1'(buffer)))
                                                  : (write_now & (write_buffer == 1'(buffer)));
    assign ram_write[buffer] = ~tile_full[buffer];
    assign ram_address[buffer] = tile_full[buffer] ? drain_row : write_row;

    wdec_tile_ram u_ram (
      .clk        (clk),
      .enable     (ram_enable[buffer]),
      .write      (ram_write[buffer]),
      .address    (ram_address[buffer]),
      .write_data (write_data),
      .read_data  (ram_read_data[buffer])
    );
  end

  // Register the row read out of the SRAM
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      row_valid <= 1'b0;
    end
    else begin
      read_pending <= drain_read;
      row_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    read_buffer <= drain_buffer;
  end

  wdec_clock_gate u_row_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (read_pending),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_data <= ram_read_data[read_buffer];
  end

`ifndef SYNTHESIS
  // Hold the checks off until this unit's reset has been seen
  logic reset_seen;

  wdec_check_enable u_check_enable (
    .clk     (clk),
    .rst_n   (rst_n),
    .enabled (reset_seen)
  );

  // Check that the writer never meets a full buffer and the drain reads only full ones
  property write_only_free_buffer;
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) write_now |-> !tile_full[write_buffer];
  endproperty
  assert property (write_only_free_buffer)
    else $error("wdec_tile_buffer: row written into a full buffer");

  property read_only_full_buffer;
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) drain_read |-> tile_full[drain_buffer];
  endproperty
  assert property (read_only_full_buffer)
    else $error("wdec_tile_buffer: drain read of a buffer that is not full");
`endif

endmodule
