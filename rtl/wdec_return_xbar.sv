// Bank return crossbar

module wdec_return_xbar
  import wdec_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,
  input  logic [BANKS-1:0]                    read,
  input  logic [BANKS-1:0][DESTS-1:0]         read_dest,
  input  logic [BANKS-1:0][TAG_BITS-1:0]      read_tag,
  input  logic [BANKS-1:0][VECTOR_BITS-1:0]   read_data,
  output logic [DESTS-1:0]                    lookup_valid,
  output logic [DESTS-1:0][TAG_BITS-1:0]      lookup_tag,
  output logic [DESTS-1:0][VECTOR_BITS-1:0]   lookup_data
);

  logic [BANKS-1:0][DESTS-1:0]       return_hit;
  logic [BANKS-1:0][TAG_BITS-1:0]    return_tag;
  logic [DESTS-1:0][BANKS-1:0]       dest_hit;
  logic [DESTS-1:0]                  dest_any;
  logic [DESTS-1:0][TAG_BITS-1:0]    dest_tag;
  logic [DESTS-1:0][VECTOR_BITS-1:0] dest_data;
  logic [DESTS-1:0]                  lookup_clk;

  // Carry each read's destination beside the SRAM read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_hit <= '0;
    end
    else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        return_hit[bank] <= {DESTS{read[bank]}} & read_dest[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    return_tag <= read_tag;
  end

  // Select each lookup register's bank
  always_comb begin
    for (int dest = 0; dest < DESTS; dest++) begin
      dest_tag[dest] = '0;
      dest_data[dest] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        dest_hit[dest][bank] = return_hit[bank][dest];
        dest_tag[dest] = dest_tag[dest] | ({TAG_BITS{return_hit[bank][dest]}} & return_tag[bank]);
        dest_data[dest] = dest_data[dest] | ({VECTOR_BITS{return_hit[bank][dest]}} & read_data[bank]);
      end
      dest_any[dest] = |dest_hit[dest];
    end
  end

  // Load the lookup registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= '0;
    end
    else begin
      lookup_valid <= dest_any;
    end
  end

  for (genvar dest = 0; dest < DESTS; dest++) begin : g_lookup
    wdec_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .enable    (dest_any[dest]),
      .gated_clk (lookup_clk[dest])
    );

    logic [TAG_BITS-1:0]    tag;
    logic [VECTOR_BITS-1:0] data;

    always_ff @(posedge lookup_clk[dest]) begin
      tag <= dest_tag[dest];
      data <= dest_data[dest];
    end

    assign lookup_tag[dest] = tag;
    assign lookup_data[dest] = data;
  end

`ifndef SYNTHESIS
  // Hold the checks off until this unit's reset has been seen
  logic reset_seen;

  wdec_check_enable u_check_enable (
    .clk     (clk),
    .rst_n   (rst_n),
    .enabled (reset_seen)
  );

  // Check that the allocator never sends two banks to one lookup register
  for (genvar dest = 0; dest < DESTS; dest++) begin : g_check
    one_return_per_lookup : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) $onehot0(dest_hit[dest]))
      else $error("lookup register %0d receives more than one bank return in one cycle", dest);
  end
`endif

endmodule
