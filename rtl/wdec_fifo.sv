// Synchronous FIFO with pass-through

module wdec_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit PASS_THROUGH = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  output logic             pop_valid,
  output logic [WIDTH-1:0] pop_data,
  input  logic             pop
);

  localparam int POINTER_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL_COUNT = COUNT_BITS'(DEPTH);

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [DEPTH-1:0]        entry_clk;
  logic [DEPTH-1:0]        entry_write;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [COUNT_BITS-1:0]   next_count;
  logic                    empty;
  logic                    bypass;
  logic                    store;
  logic                    remove;

  // Pass a word straight through while the FIFO is empty
  if (PASS_THROUGH) begin : g_pass_through
    assign pop_valid = ~empty | push;
    assign pop_data = empty ? push_data : storage[read_pointer];
    assign bypass = empty & push & pop;
  end
  else begin : g_registered
    assign pop_valid = ~empty;
    assign pop_data = storage[read_pointer];
    assign bypass = 1'b0;
  end

  assign store = push & ~bypass;
  assign remove = pop & ~empty;

  // Track occupancy
  always_comb begin
    next_count = count;
    if (store & ~remove) begin
      next_count = count + COUNT_BITS'(1);
    end
    else if (remove & ~store) begin
      next_count = count - COUNT_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      empty <= 1'b1;
      full <= 1'b0;
    end
    else begin
      count <= next_count;
      empty <= (next_count == '0);
      full <= (next_count == FULL_COUNT);
    end
  end

  // Advance pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end
    else begin
      if (store) begin
        write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + POINTER_BITS'(1);
      end
      if (remove) begin
        read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + POINTER_BITS'(1);
      end
    end
  end

  // Write each entry through its own clock gate
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    assign entry_write[entry] = store & (write_pointer == POINTER_BITS'(entry));

    wdec_clock_gate u_gate (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .enable    (entry_write[entry]),
      .gated_clk (entry_clk[entry])
    );

    logic [WIDTH-1:0] held;

    always_ff @(posedge entry_clk[entry]) begin
      held <= push_data;
    end

    assign storage[entry] = held;
  end

`ifndef SYNTHESIS
  // Hold the checks off until this unit's reset has been seen
  logic reset_seen;

  wdec_check_enable u_check_enable (
    .clk     (clk),
    .rst_n   (rst_n),
    .enabled (reset_seen)
  );

  // Check the handshake
  property no_push_when_full;
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) full |-> !push;
  endproperty
  assert property (no_push_when_full)
    else $error("wdec_fifo: push while full");

  property no_pop_when_empty;
    @(posedge clk) disable iff (!reset_seen || rst_n !== 1'b1) pop |-> pop_valid;
  endproperty
  assert property (no_pop_when_empty)
    else $error("wdec_fifo: pop without a word");
`endif

endmodule
