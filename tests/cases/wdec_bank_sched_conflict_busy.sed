# Bad case: the conflict statistic is set in every cycle with a waiting request, read or not, so a stream without conflicts counts them
s/conflict <= |(~queue_empty & ~bank_read);/conflict <= |(~queue_empty);/
