# Bad case: a gather window of 6 groups, shorter than the round trip from the unpacker to the gather buffer, so a lane cannot take a group every cycle
s/GATHER_DEPTH = .*;$/GATHER_DEPTH = 6;/
