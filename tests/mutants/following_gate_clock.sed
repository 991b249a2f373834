# bank_scheduler: clock of set 0's second-neighbour gate inverted at the gate
/clock_gate u_following_gate (/,/);/ s/\.clk(clk),/.clk((s == 0) ? ~clk : clk),/
