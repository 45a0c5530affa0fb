# Bad case: the bank scheduler moves at most one index queue head into each bank's request queue per cycle instead of two, so a lookup register that shares a bank with a lower one waits a cycle longer
s/^        second_head\[bank\]\[dest\] = bank_wanted\[bank\]\[dest\] & one_below & ~two_below;$/        second_head[bank][dest] = 1'b0;/
