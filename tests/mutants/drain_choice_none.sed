# bank_scheduler: bit 2 of the chosen set's candidates stuck at 1, bank 1, choice without a drain
s/wire \[2:0\] set_candidate = \(.*\);$/wire [2:0] set_candidate = \1 | (((b == 1) \&\& (c == 0)) ? 3'b100 : 3'b000);/
