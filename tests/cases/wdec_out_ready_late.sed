# Bad case: the drain's copy of weight_ready passes one more register, so the tile reads stop three edges after weight_ready falls
s/^  logic                valid_seen;$/&\n  logic                ready_late;/
s/^    ready_copy <= weight_ready;$/    ready_late <= weight_ready;\n    ready_copy <= ready_late;/
