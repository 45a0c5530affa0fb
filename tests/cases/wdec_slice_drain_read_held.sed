# Bad case: at two lanes the slice's drain read register holds each read for one more edge, so a tile SRAM reads one edge after its drain read pin fell
s/^  logic                               tile_read;$/&\n  logic                               read_late;/
s/^        tile_read <= drain_read;$/        read_late <= drain_read;\n        tile_read <= drain_read | read_late;/
s/^        tile_read <= 1'b0;$/&\n        read_late <= 1'b0;/
