// FIFO unit testbench

`timescale 1ns/1ps

module tb_wdec_fifo;
  parameter int WIDTH = 14;
  parameter int DEPTH = 4;
  parameter int CYCLES = 20000;
  parameter bit PASS_THROUGH = 1'b1;

  logic             clk;
  logic             rst_n;
  logic             test_mode;
  logic             push;
  logic [WIDTH-1:0] push_data;
  logic             full;
  logic             pop_valid;
  logic [WIDTH-1:0] pop_data;
  logic             pop;

  logic [WIDTH-1:0] model [$];
  logic [WIDTH-1:0] expected;
  int               errors;
  int               bypasses;
  int               full_cycles;
  int               push_rate;
  int               pop_rate;
  bit               overflow_case;

  wdec_fifo #(
    .WIDTH (WIDTH),
    .DEPTH        (DEPTH),
    .PASS_THROUGH (PASS_THROUGH)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .push      (push),
    .push_data (push_data),
    .full      (full),
    .pop_valid (pop_valid),
    .pop_data  (pop_data),
    .pop       (pop)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  function automatic logic [WIDTH-1:0] random_word();
    logic [127:0] bits;
    bits = {$urandom(), $urandom(), $urandom(), $urandom()};
    return bits[WIDTH-1:0];
  endfunction

  // Compare the outputs with the queue model just before the edge
  task automatic check_and_step();
    #3;
    if (full !== (model.size() == DEPTH)) begin
      errors++;
      $error("full is %b with %0d words held", full, model.size());
    end
    if (pop_valid !== ((model.size() != 0) || (PASS_THROUGH && push))) begin
      errors++;
      $error("pop_valid is %b with %0d words held and push %b", pop_valid, model.size(), push);
    end
    if (pop_valid) begin
      expected = (model.size() != 0) ? model[0] : push_data;
      if (pop_data !== expected) begin
        errors++;
        $error("pop_data %h, expected %h", pop_data, expected);
      end
    end
    if (push && pop && model.size() == 0) begin
      bypasses++;
    end
    if (model.size() == DEPTH) begin
      full_cycles++;
    end
    if (push) begin
      model.push_back(push_data);
    end
    if (pop) begin
      void'(model.pop_front());
    end
    @(negedge clk);
  endtask

  initial begin
    overflow_case = $test$plusargs("overflow");
    test_mode = 1'b0;
    rst_n = 1'b0;
    push = 1'b0;
    pop = 1'b0;
    push_data = '0;
    errors = 0;
    bypasses = 0;
    full_cycles = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    $display("tb_wdec_fifo: width %0d depth %0d pass-through %0d, %0d cycles", WIDTH, DEPTH, PASS_THROUGH, CYCLES);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      // Vary the rates in bursts so that the FIFO runs empty, full and in between
      if (cycle % 500 == 0) begin
        push_rate = $urandom_range(100);
        pop_rate = $urandom_range(100);
      end

      // Reset once with words held
      if (cycle == CYCLES / 2) begin
        $display("tb_wdec_fifo: reset with %0d words held", model.size());
        push = 1'b0;
        pop = 1'b0;
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        model.delete();
      end

      push = (!full || overflow_case) && ($urandom_range(99) < push_rate);
      push_data = random_word();
      #1;
      pop = pop_valid && ($urandom_range(99) < pop_rate);
      check_and_step();
      if (overflow_case && model.size() > DEPTH) begin
        void'(model.pop_back());
      end
      if (cycle % 5000 == 4999) begin
        $display("tb_wdec_fifo: %0d cycles, %0d bypasses, %0d full cycles, %0d errors", cycle + 1, bypasses, full_cycles, errors);
      end
    end

    if ((PASS_THROUGH && bypasses == 0) || (!PASS_THROUGH && bypasses != 0) || full_cycles == 0) begin
      errors++;
      $error("%0d bypasses and %0d full cycles", bypasses, full_cycles);
    end
    if (errors == 0) begin
      $display("tb_wdec_fifo: PASS");
    end
    else begin
      $error("tb_wdec_fifo: FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
