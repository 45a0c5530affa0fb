# Bad case: the drain keeps issuing for one more cycle after its copy of weight_ready falls, so the tile reads stop three edges after weight_ready falls while they still start two edges after it rises
s/^  logic \[2:0\]      space;$/&\n  logic            ready_hold;\n  always_ff @(posedge clk) ready_hold <= ready_copy;/
s/^  assign issue = (active | start) & ready_copy & /  assign issue = (active | start) \& (ready_copy | ready_hold) \& /
