// Code word unpacker

module wdec_unpacker
  import wdec_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                code_valid,
  input  logic                                code_last,
  input  logic                                code_set,
  input  logic [15:0]                         code_scale,
  input  logic [63:0]                         code_index,
  output logic                                code_pop,
  input  logic [DESTS-1:0]                    index_full,
  output logic [DESTS-1:0]                    index_push,
  output logic [DESTS-1:0][TAG_BITS+8:0]      index_entry,
  output logic                                issue_valid,
  output logic [15:0]                         issue_scale,
  output logic                                issue_last,
  input  logic                                retire,
  input  logic                                release_valid,
  input  logic                                release_buffer
);

  localparam int SLOTS_PER_WORD = (LANES == 1) ? 2 : 1;
  localparam int COUNT_BITS = $clog2(GATHER_DEPTH + 1);
  localparam logic [COUNT_BITS-1:0] SLOT_LIMIT = COUNT_BITS'(GATHER_DEPTH - SLOTS_PER_WORD);
  localparam logic [TAG_BITS-1:0] LAST_TAG = TAG_BITS'(GATHER_DEPTH - 1);

  logic [TAG_BITS-1:0]   tag;
  logic [COUNT_BITS-1:0] outstanding;
  logic [COUNT_BITS-1:0] next_outstanding;
  logic                  slots_free;
  logic                  tile_start;
  logic                  fill_buffer;
  logic [1:0]            claimed;
  logic [5:0]            row_count;
  logic                  first_slot;
  logic                  last_slot;
  logic [LANES-1:0]      lane_group;
  logic                  queues_ready;
  logic                  buffer_free;
  logic                  issue;
  logic                  word_last;

  // Admit a row slot
  assign queues_ready = &(~index_full);
  assign issue = code_valid & queues_ready & (~first_slot | (slots_free & buffer_free));
  assign code_pop = issue & last_slot;

  // End the tile at its last word, or at the 64th word if the last flag is missing
  assign word_last = code_last | (row_count == 6'(TILE_ROWS - 1));

  assign issue_valid = issue;
  assign issue_scale = code_scale;
  assign issue_last = word_last & last_slot;

  // Split each word into one slot for two lanes, or two slots for one lane
  if (LANES == 1) begin : g_one_lane
    logic phase;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        phase <= 1'b0;
      end
      else if (issue) begin
        phase <= ~phase;
      end
    end

    assign first_slot = ~phase;
    assign last_slot = phase;
    assign lane_group = phase;
    assign buffer_free = ~tile_start | ~claimed[fill_buffer];
  end
  else begin : g_two_lanes
    // Leave the tile buffer to the gather, which holds a tile's first row until its buffer is released
    assign first_slot = 1'b1;
    assign last_slot = 1'b1;
    assign buffer_free = 1'b1;
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign lane_group[lane] = 1'(lane);
    end
  end

  // Build the index queue entries
  for (genvar lane = 0; lane < LANES; lane++) begin : g_entry_lane
    for (genvar codebook = 0; codebook < CODEBOOKS; codebook++) begin : g_entry_codebook
      localparam int DEST = lane * CODEBOOKS + codebook;

      assign index_push[DEST] = issue;
      assign index_entry[DEST] = {tag, code_set, code_index[32 * lane_group[lane] + 8 * codebook +: 8]};
    end
  end

  // Count row slots in flight
  always_comb begin
    next_outstanding = outstanding;
    if (issue & ~retire) begin
      next_outstanding = outstanding + COUNT_BITS'(1);
    end
    else if (retire & ~issue) begin
      next_outstanding = outstanding - COUNT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      slots_free <= 1'b1;
    end
    else begin
      outstanding <= next_outstanding;
      slots_free <= (next_outstanding <= SLOT_LIMIT);
    end
  end

  // Hand out tags in order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag <= '0;
    end
    else if (issue) begin
      tag <= (tag == LAST_TAG) ? '0 : tag + TAG_BITS'(1);
    end
  end

  // Follow tile boundaries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_start <= 1'b1;
      fill_buffer <= 1'b0;
      row_count <= '0;
    end
    else if (code_pop) begin
      tile_start <= word_last;
      row_count <= word_last ? '0 : row_count + 6'd1;
      if (word_last) begin
        fill_buffer <= ~fill_buffer;
      end
    end
  end

  // Claim a tile buffer at the first word of its tile, until the drain releases it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed <= '0;
    end
    else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (issue & first_slot & tile_start & (fill_buffer == 1'(buffer))) begin
          claimed[buffer] <= 1'b1;
        end
        else if (release_valid & (release_buffer == 1'(buffer))) begin
          claimed[buffer] <= 1'b0;
        end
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

  // Check slot accounting
  property retire_only_when_outstanding;
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) retire |-> (outstanding != '0);
  endproperty
  assert property (retire_only_when_outstanding)
    else $error("wdec_unpacker: retire with no row slot in flight");

  property slots_within_window;
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) outstanding <= COUNT_BITS'(GATHER_DEPTH);
  endproperty
  assert property (slots_within_window)
    else $error("wdec_unpacker: more row slots than the gather window");

  property release_only_claimed;
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) (LANES == 1) && release_valid |-> claimed[release_buffer];
  endproperty
  assert property (release_only_claimed)
    else $error("wdec_unpacker: release of a tile buffer that holds no tile");
`endif

endmodule
