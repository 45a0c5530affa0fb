# Bad case: the peak stream sends codebook k of both groups of a slice to one bank, so the two groups' lookups meet on a bank in every word
s/entry_index((4 \* group + book + slice) % 8, below(rows_per_bank))/entry_index((book + slice) % 8, below(rows_per_bank))/
