// Register block

module wdec_regs
  import wdec_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            reset_request,
  input  logic            reg_req,
  input  logic            reg_write,
  input  logic [7:0]      reg_addr,
  input  logic [31:0]     reg_wdata,
  output logic            reg_ack,
  output logic [31:0]     reg_rdata,
  input  logic [1:0][7:0] header_count,
  input  logic [1:0][7:0] tile_done_count,
  input  logic [1:0][7:0] write_count,
  input  logic [1:0][7:0] write_done_count,
  input  logic            framing_error,
  input  logic            overlong_error,
  input  logic            row_sent,
  input  logic            tile_sent,
  input  logic            stall,
  input  logic [3:0]      slice_stat_conflict
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_FLIGHT = 8'h08;
  localparam logic [7:0] ADDRESS_ERROR = 8'h0C;
  localparam logic [7:0] ADDRESS_TILES = 8'h10;
  localparam logic [7:0] ADDRESS_GROUPS = 8'h14;
  localparam logic [7:0] ADDRESS_STALLS = 8'h18;
  localparam logic [7:0] ADDRESS_CONFLICTS = 8'h1C;
  localparam logic [31:0] IDENTIFICATION = {16'h5744, 8'h01, 8'(LANES)};

  logic        request_seen;
  logic        write_seen;
  logic [7:0]  address_seen;
  logic [31:0] wdata_seen;
  logic        access;
  logic        write_access;
  logic        mapped;
  logic [31:0] read_value;
  logic        reset_done;
  logic [2:0]  error;
  logic [3:0]  conflict_seen;
  logic [2:0]  conflict_sum;
  logic [31:0] tile_counter;
  logic [31:0] group_counter;
  logic [31:0] stall_counter;
  logic [31:0] conflict_counter;
  logic [31:0] flight;

  // Register the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
    end
    else begin
      request_seen <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    write_seen <= reg_write;
    address_seen <= reg_addr;
    wdata_seen <= reg_wdata;
  end

  // Perform an access on the rise of the request and follow it with the acknowledge
  assign access = request_seen & ~reg_ack & ~reset_request;
  assign write_access = access & write_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end
    else begin
      reg_ack <= ~reset_request & request_seen;
    end
  end

  // Decode the map
  assign flight = {write_count[1] - write_done_count[1], write_count[0] - write_done_count[0],
                   header_count[1] - tile_done_count[1], header_count[0] - tile_done_count[0]};

  always_comb begin
    mapped = 1'b1;
    case (address_seen)
      ADDRESS_ID: read_value = IDENTIFICATION;
      ADDRESS_STATUS: read_value = {31'd0, reset_done};
      ADDRESS_FLIGHT: read_value = flight;
      ADDRESS_ERROR: read_value = {29'd0, error};
      ADDRESS_TILES: read_value = tile_counter;
      ADDRESS_GROUPS: read_value = group_counter;
      ADDRESS_STALLS: read_value = stall_counter;
      ADDRESS_CONFLICTS: read_value = conflict_counter;
      default: begin
        read_value = '0;
        mapped = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end
    else if (access & ~write_seen) begin
      reg_rdata <= read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_done <= 1'b0;
    end
    else begin
      reset_done <= 1'b1;
    end
  end

  // Keep errors until software writes 1 to clear them, with a new error winning over the clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= '0;
    end
    else begin
      error[0] <= framing_error | (error[0] & ~(write_access & (address_seen == ADDRESS_ERROR) & wdata_seen[0]));
      error[1] <= overlong_error | (error[1] & ~(write_access & (address_seen == ADDRESS_ERROR) & wdata_seen[1]));
      error[2] <= (access & ~mapped) | (error[2] & ~(write_access & (address_seen == ADDRESS_ERROR) & wdata_seen[2]));
    end
  end

  // Count events, and clear a counter on any write to it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      conflict_seen <= '0;
    end
    else begin
      conflict_seen <= slice_stat_conflict;
    end
  end

  assign conflict_sum = 3'(conflict_seen[0]) + 3'(conflict_seen[1]) + 3'(conflict_seen[2]) + 3'(conflict_seen[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_counter <= '0;
      group_counter <= '0;
      stall_counter <= '0;
      conflict_counter <= '0;
    end
    else begin
      if (write_access & (address_seen == ADDRESS_TILES)) begin
        tile_counter <= '0;
      end
      else begin
        tile_counter <= tile_counter + 32'(tile_sent);
      end
      if (write_access & (address_seen == ADDRESS_GROUPS)) begin
        group_counter <= '0;
      end
      else begin
        group_counter <= group_counter + (row_sent ? 32'd8 : 32'd0);
      end
      if (write_access & (address_seen == ADDRESS_STALLS)) begin
        stall_counter <= '0;
      end
      else begin
        stall_counter <= stall_counter + 32'(stall);
      end
      if (write_access & (address_seen == ADDRESS_CONFLICTS)) begin
        conflict_counter <= '0;
      end
      else begin
        conflict_counter <= conflict_counter + 32'(conflict_sum);
      end
    end
  end

endmodule
