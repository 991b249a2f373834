# bank_scheduler: ~complete_here inverted in the next value of set 2's partial flag
s/partial <= (commit_here & node_enable\[2\]) | (partial & ~complete_here);/partial <= (commit_here \& node_enable[2]) | (partial \& ((s == 2) ? complete_here : ~complete_here));/
