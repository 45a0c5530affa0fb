# Bad case: the slice's code FIFO no longer passes a word through when empty, which adds one edge between the last code word and the first row
s/^    \.DEPTH (CODE_FIFO_DEPTH)$/    .DEPTH        (CODE_FIFO_DEPTH),\n    .PASS_THROUGH (1'b0)/
