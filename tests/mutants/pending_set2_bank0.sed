# bank_scheduler: entry_node_pending[7] stuck at 0, bank 0, choice without a drain
s/wire \[11:0\] next_candidate = (entry_node_pending | entry_node_arrive)/wire [11:0] next_candidate = ((entry_node_pending \& ~(((b == 0) \&\& (c == 0)) ? 12'h080 : 12'h000)) | entry_node_arrive)/
