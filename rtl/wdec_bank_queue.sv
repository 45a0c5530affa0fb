// Bank request queue

module wdec_bank_queue
  import wdec_pkg::*;
#(
  parameter int WIDTH = 16
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [1:0]                      push,
  input  logic [1:0][WIDTH-1:0]           push_data,
  output logic [1:0]                      room,
  input  logic [LOOKAHEAD-1:0]            take,
  output logic [LOOKAHEAD-1:0]            eligible,
  output logic [LOOKAHEAD-1:0][WIDTH-1:0] window,
  output logic [LOOKAHEAD:0]              kept,
  output logic [WIDTH-1:0]                beyond,
  output logic [1:0]                      push_in_window
);

  localparam int DEPTH = BANK_QUEUE_DEPTH;

  logic [WIDTH-1:0]     entries [DEPTH];
  logic [DEPTH-1:0]     occupied;
  logic [LOOKAHEAD-1:0] pending;
  logic [LOOKAHEAD-1:0] next_pending;
  logic                 removing;
  logic [DEPTH-1:0]     shift;
  logic [DEPTH:0]       first_free;
  logic [DEPTH:0]       second_free;
  logic [WIDTH-1:0]     placed [DEPTH+1];
  logic [DEPTH:0]       placed_occupied;
  logic [DEPTH-1:0]     next_occupied;

  assign removing = |pending;

  // Mark the entries above the one being removed
  always_comb begin
    logic removed_below;
    removed_below = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (i < LOOKAHEAD) begin
        removed_below = removed_below | pending[i % LOOKAHEAD];
      end
      shift[i] = removed_below;
    end
  end

  // Count the removal at this edge as free room
  assign room[0] = ~occupied[DEPTH-1] | removing;
  assign room[1] = ~occupied[DEPTH-2] | (removing & ~occupied[DEPTH-1]);

  // Place the pushes behind the current entries, ahead of the removal
  // Position DEPTH exists only here, for a push into a full queue that loses an entry at this edge.
  always_comb begin
    first_free[0] = ~occupied[0];
    second_free[0] = 1'b0;
    for (int i = 1; i < DEPTH; i++) begin
      first_free[i] = ~occupied[i] & occupied[i-1];
      second_free[i] = first_free[i-1];
    end
    first_free[DEPTH] = occupied[DEPTH-1];
    second_free[DEPTH] = first_free[DEPTH-1];
    // Write the free positions whether or not a push arrives, because only their occupancy counts
    for (int i = 0; i <= DEPTH; i++) begin
      if (first_free[i]) begin
        placed[i] = push_data[0];
      end
      else if (second_free[i]) begin
        placed[i] = push_data[1];
      end
      else begin
        placed[i] = entries[i % DEPTH];
      end
      placed_occupied[i] = (push[0] & first_free[i]) | (push[1] & second_free[i]);
      if (i < DEPTH) begin
        placed_occupied[i] = placed_occupied[i] | occupied[i % DEPTH];
      end
    end
  end

  // Collapse the removed entry
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      next_occupied[i] = shift[i] ? placed_occupied[i+1] : placed_occupied[i];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      entries[i] <= shift[i] ? placed[i+1] : placed[i];
    end
  end

  // Move the chosen entry's position down past the entry removed at this edge
  always_comb begin
    for (int i = 0; i < LOOKAHEAD - 1; i++) begin
      next_pending[i] = shift[i] ? take[i+1] : take[i];
    end
    next_pending[LOOKAHEAD-1] = ~shift[LOOKAHEAD-1] & take[LOOKAHEAD-1];
  end

  // Remove a chosen entry one edge after its choice, and hide it until then
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      pending <= '0;
    end
    else begin
      occupied <= next_occupied;
      pending <= next_pending;
    end
  end

  always_comb begin
    for (int i = 0; i < LOOKAHEAD; i++) begin
      eligible[i] = occupied[i] & ~pending[i];
      window[i] = entries[i];
    end
  end

  // Show which entries and pushes make up the window after this edge
  // The entry chosen in this cycle still counts, because it is only removed one edge later.
  always_comb begin
    for (int i = 0; i < LOOKAHEAD; i++) begin
      kept[i] = occupied[i] & ~pending[i];
    end
    kept[LOOKAHEAD] = occupied[LOOKAHEAD] & removing;
  end

  assign beyond = entries[LOOKAHEAD];
  assign push_in_window[0] = removing ? ~occupied[LOOKAHEAD] : ~occupied[LOOKAHEAD-1];
  assign push_in_window[1] = removing ? ~occupied[LOOKAHEAD-1] : ~occupied[LOOKAHEAD-2];

endmodule
