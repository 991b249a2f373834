# bank_scheduler: from_oldest stuck at 1, bank 0, choice after a drain
s/wire \[3:0\] drain_set = from_oldest ?/wire [3:0] drain_set = (from_oldest | ((b == 0) \&\& (c == 1))) ?/
