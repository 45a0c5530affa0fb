// Gather buffer

module wdec_gather
  import wdec_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   test_mode,
  input  logic [DESTS-1:0]                       lookup_valid,
  input  logic [DESTS-1:0][TAG_BITS-1:0]         lookup_tag,
  input  logic [DESTS-1:0][VECTOR_BITS-1:0]      lookup_data,
  input  logic                                   issue_valid,
  input  logic [15:0]                            issue_scale,
  input  logic                                   issue_last,
`ifdef WDEC_LANES
  input  logic                                   release_valid,
  input  logic                                   release_buffer,
`endif
  output logic                                   retire,
  output logic                                   row_valid,
  output logic                                   row_last,
  output logic [15:0]                            row_scale,
  output logic [LANES-1:0][3:0][VECTOR_BITS-1:0] row_vectors,
  output logic [TAG_BITS-1:0]                    head_tag
);

  localparam int SLOTS = GATHER_DEPTH;
  localparam logic [TAG_BITS-1:0] LAST_SLOT = TAG_BITS'(SLOTS - 1);

  logic [SLOTS-1:0][DESTS-1:0]   slot_write;
  logic [SLOTS-1:0][DESTS-1:0]   slot_clk;
  logic [SLOTS-1:0][DESTS-1:0]   filled;
  logic [SLOTS-1:0][DESTS-1:0][VECTOR_BITS-1:0] vectors;
  logic [SLOTS-1:0]              info_write;
  logic [SLOTS-1:0]              info_clk;
  logic [SLOTS-1:0][15:0]        slot_scale;
  logic [SLOTS-1:0]              slot_last;
  logic [SLOTS-1:0]              head;
  logic [SLOTS-1:0]              next_head;
  logic [TAG_BITS-1:0]           head_slot;
  logic [TAG_BITS-1:0]           next_head_slot;
  logic [TAG_BITS-1:0]           issue_slot;
  logic                          next_valid;
  logic                          row_load;
  logic                          next_last;
  logic [15:0]                   next_scale;
  logic [DESTS-1:0]              bypass;
  logic [DESTS-1:0][VECTOR_BITS-1:0] next_vectors;
  logic                          row_clk;
  logic [DESTS-1:0][VECTOR_BITS-1:0] head_vectors;

  // Decode each lookup register's row slot
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int dest = 0; dest < DESTS; dest++) begin
        slot_write[slot][dest] = lookup_valid[dest] & (lookup_tag[dest] == TAG_BITS'(slot));
      end
    end
  end

  // Write each vector slot once, behind its own clock gate
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    for (genvar dest = 0; dest < DESTS; dest++) begin : g_dest
      wdec_clock_gate u_gate (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .enable    (slot_write[slot][dest]),
        .gated_clk (slot_clk[slot][dest])
      );

      logic [VECTOR_BITS-1:0] vector;

      always_ff @(posedge slot_clk[slot][dest]) begin
        vector <= lookup_data[dest];
      end

      assign vectors[slot][dest] = vector;
    end
  end

  // Store the row's scale and last flag at issue
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      info_write[slot] = issue_valid & (issue_slot == TAG_BITS'(slot));
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_info
    wdec_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .enable    (info_write[slot]),
      .gated_clk (info_clk[slot])
    );

    logic [15:0] scale;
    logic        last;

    always_ff @(posedge info_clk[slot]) begin
      scale <= issue_scale;
      last <= issue_last;
    end

    assign slot_scale[slot] = scale;
    assign slot_last[slot] = last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_slot <= '0;
    end
    else if (issue_valid) begin
      issue_slot <= (issue_slot == LAST_SLOT) ? '0 : issue_slot + 1'b1;
    end
  end

  // Find the head row slot after this edge
  always_comb begin
    next_head = row_valid ? {head[SLOTS-2:0], head[SLOTS-1]} : head;
    next_head_slot = head_slot;
    if (row_valid) begin
      next_head_slot = (head_slot == LAST_SLOT) ? '0 : head_slot + 1'b1;
    end
  end

  assign head_tag = next_head_slot;

  // Select the next head row, taking a vector written at this edge from its lookup register
  always_comb begin
    next_valid = 1'b0;
    next_last = 1'b0;
    next_scale = '0;
    next_vectors = '0;
    bypass = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      next_valid = next_valid | (next_head[slot] & (&(filled[slot] | slot_write[slot])));
      next_last = next_last | (next_head[slot] & slot_last[slot]);
      next_scale = next_scale | ({16{next_head[slot]}} & slot_scale[slot]);
      bypass = bypass | ({DESTS{next_head[slot]}} & slot_write[slot]);
      for (int dest = 0; dest < DESTS; dest++) begin
        next_vectors[dest] = next_vectors[dest] | ({VECTOR_BITS{next_head[slot]}} & vectors[slot][dest]);
      end
    end
    for (int dest = 0; dest < DESTS; dest++) begin
      if (bypass[dest]) begin
        next_vectors[dest] = lookup_data[dest];
      end
    end
  end

  // Hold a tile's first row until the drain has released the tile buffer that the tile fills
  // The release ports exist only when the level sets the lane count, because a port added to
  // a kept unit changes the one-lane netlist even when it is unused.
`ifdef WDEC_LANES
  if (LANES == 2) begin : g_release_hold
    logic       tile_first;
    logic       fill_buffer;
    logic [1:0] claimed;
    logic       next_first;
    logic       next_buffer;

    // Follow the tile and the buffer of the head row after this edge
    assign next_first = row_valid ? row_last : tile_first;
    assign next_buffer = fill_buffer ^ (row_valid & row_last);
    assign row_load = next_valid & ~(next_first & claimed[next_buffer]);

    // Claim a buffer with the first row of its tile, until the drain releases it
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_first <= 1'b1;
        fill_buffer <= 1'b0;
        claimed <= '0;
      end
      else begin
        tile_first <= next_first;
        fill_buffer <= next_buffer;
        for (int buffer = 0; buffer < 2; buffer++) begin
          if (row_valid & tile_first & (fill_buffer == 1'(buffer))) begin
            claimed[buffer] <= 1'b1;
          end
          else if (release_valid & (release_buffer == 1'(buffer))) begin
            claimed[buffer] <= 1'b0;
          end
        end
      end
    end
  end
  else begin : g_no_hold
    assign row_load = next_valid;
  end
`else
  assign row_load = next_valid;
`endif

  // Register the head row, loading it only when it is complete
  wdec_clock_gate u_row_gate (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .enable    (row_load),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    row_last <= next_last;
    row_scale <= next_scale;
    head_vectors <= next_vectors;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int codebook = 0; codebook < 4; codebook++) begin
        row_vectors[lane][codebook] = head_vectors[lane * 4 + codebook];
      end
    end
  end

  assign retire = row_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      head <= SLOTS'(1);
      head_slot <= '0;
      filled <= '0;
    end
    else begin
      row_valid <= row_load;
      head <= next_head;
      head_slot <= next_head_slot;
      for (int slot = 0; slot < SLOTS; slot++) begin
        filled[slot] <= (filled[slot] & ~{DESTS{row_valid & head[slot]}}) | slot_write[slot];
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

  // Check that no vector slot is written twice before its row retires
  written_once : assert property (@(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (slot_write & filled) == '0)
    else $error("gather slot written twice before retirement");
`endif

endmodule
