// Memory port scheduler with posted writes and read forwarding
module bank_scheduler (
    input clk,
    input reset,
    input scan_en,

    input clear_active,
    input [7:0] clear_row,

    input applier_level_read,
    input applier_level_side,
    input [7:0] applier_level_row,
    input applier_node_read,
    input [9:0] applier_node_handle,

    input set_load,
    input [1:0] set_load_index,
    input level_write,
    input level_write_side,
    input [7:0] level_write_row,
    input [63:0] level_write_data,
    input own_write,
    input [9:0] own_handle,
    input [127:0] own_data,
    input previous_write,
    input [9:0] previous_handle,
    input [9:0] previous_link,
    input previous_tail,
    input following_write,
    input [9:0] following_handle,
    input [9:0] following_link,
    input following_head,

    input commit,
    input [1:0] commit_index,
    input complete,
    input [1:0] complete_index,
    output [3:0] set_free,

    input walker_level_read,
    input walker_level_side,
    input [7:0] walker_level_row,
    output walker_level_grant,
    input walker_node_read,
    input [9:0] walker_node_handle,
    output walker_node_grant,

    output [63:0] applier_level_forward,
    output [127:0] applier_node_forward,
    output [63:0] walker_level_forward,
    output [127:0] walker_node_forward,

    output [1:0] level_chip_enable,
    output [1:0] level_write_enable,
    output [15:0] level_address,
    output [127:0] level_write_word,
    input [127:0] level_read_word,
    output [3:0] node_chip_enable,
    output [3:0] node_write_enable,
    output [31:0] node_address,
    output [511:0] node_write_word,
    input [511:0] node_read_word
);

    // Entries of the four write sets; node entry 3 * set + role (own, previous, following)
    wire [3:0] entry_level_pending;
    wire [3:0] entry_level_keep;
    wire [3:0] entry_level_side;
    wire [31:0] entry_level_row;
    wire [255:0] entry_level_data;
    wire [11:0] entry_node_pending;
    wire [11:0] entry_node_keep;
    wire [11:0] entry_node_arrive;
    wire [119:0] entry_node_handle;
    wire [1535:0] entry_node_data;
    wire [3:0] entry_partial_next;
    wire [39:0] entry_partial_handle;
    wire [39:0] entry_partial_link;
    wire [3:0] entry_partial_head;

    wire [7:0] level_drained_by_side;
    wire [47:0] node_drained_by_bank;
    wire [3:0] level_drained = level_drained_by_side[3:0] | level_drained_by_side[7:4];
    wire [11:0] node_drained = node_drained_by_bank[11:0] | node_drained_by_bank[23:12] | node_drained_by_bank[35:24] | node_drained_by_bank[47:36];

    // Keep the addresses of the last loaded set, which take over older entries at its commit and completion
    // The next load comes two cycles after the completion at the earliest, so these registers serve both.
    reg [9:0] commit_own_handle;
    reg [9:0] commit_previous_handle;
    reg commit_own_enable;
    reg commit_previous_enable;
    reg commit_level_enable;
    reg commit_level_side;
    reg [7:0] commit_level_row;
    reg [9:0] complete_handle;
    reg complete_enable;
    wire incoming_clk;

    clock_gate u_incoming_gate (
        .clk(clk),
        .enable(set_load),
        .test_enable(scan_en),
        .gated_clk(incoming_clk)
    );

    always @(posedge incoming_clk) begin
        commit_own_handle <= own_handle;
        commit_previous_handle <= previous_handle;
        commit_own_enable <= own_write;
        commit_previous_enable <= previous_write;
        commit_level_enable <= level_write;
        commit_level_side <= level_write_side;
        commit_level_row <= level_write_row;
        complete_handle <= following_handle;
        complete_enable <= following_write;
    end

    // Rank the sets by age for the drain order; sets are used in turn, so the one after the newest is the oldest
    reg [3:0] oldest_one_hot;
    reg [3:0] older_one_hot;
    reg [3:0] newer_one_hot;
    reg [3:0] newest_one_hot;

    wire [3:0] oldest_next = commit ? {commit_index == 2'd2, commit_index == 2'd1, commit_index == 2'd0, commit_index == 2'd3} : oldest_one_hot;
    wire [3:0] older_next = commit ? {commit_index == 2'd1, commit_index == 2'd0, commit_index == 2'd3, commit_index == 2'd2} : older_one_hot;
    wire [3:0] newer_next = commit ? {commit_index == 2'd0, commit_index == 2'd3, commit_index == 2'd2, commit_index == 2'd1} : newer_one_hot;
    wire [3:0] newest_next = commit ? {commit_index == 2'd3, commit_index == 2'd2, commit_index == 2'd1, commit_index == 2'd0} : newest_one_hot;

    always @(posedge clk) begin
        if (reset) begin
            oldest_one_hot <= 4'b0001;
            older_one_hot <= 4'b0010;
            newer_one_hot <= 4'b0100;
            newest_one_hot <= 4'b1000;
        end else begin
            oldest_one_hot <= oldest_next;
            older_one_hot <= older_next;
            newer_one_hot <= newer_next;
            newest_one_hot <= newest_next;
        end
    end

    genvar s;
    genvar k;
    genvar l;
    genvar b;

    // Write sets, one per event in flight
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_set
            wire load = set_load & (set_load_index == s);
            wire commit_here = commit & (commit_index == s);
            wire commit_other = commit & (commit_index != s);
            wire complete_here = complete & (complete_index == s);
            wire complete_other = complete & (complete_index != s);

            reg level_enable;
            reg level_side;
            reg [7:0] level_row;
            reg [63:0] level_data;
            reg [2:0] node_enable;
            reg [9:0] own_entry_handle;
            reg [9:0] previous_entry_handle;
            reg [9:0] following_entry_handle;
            reg [127:0] own_entry_data;
            reg [127:0] previous_entry_data;
            reg [127:0] following_entry_data;
            reg [9:0] previous_entry_link;
            reg previous_entry_tail;
            reg [9:0] following_entry_link;
            reg following_entry_head;

            // Load the decoded writes
            wire load_clk;

            clock_gate u_load_gate (
                .clk(clk),
                .enable(load),
                .test_enable(scan_en),
                .gated_clk(load_clk)
            );

            always @(posedge load_clk) begin
                level_enable <= level_write;
                level_side <= level_write_side;
                level_row <= level_write_row;
                level_data <= level_write_data;
                node_enable <= {following_write, previous_write, own_write};
                own_entry_handle <= own_handle;
                previous_entry_handle <= previous_handle;
                following_entry_handle <= following_handle;
                own_entry_data <= own_data;
                previous_entry_link <= previous_link;
                previous_entry_tail <= previous_tail;
                following_entry_link <= following_link;
                following_entry_head <= following_head;
            end

            // Complete the neighbour words from the applier's read data and relink them
            wire previous_clk;
            wire following_clk;
            wire [127:0] previous_read = applier_node_forward;
            wire [127:0] following_read = applier_node_forward;

            clock_gate u_previous_gate (
                .clk(clk),
                .enable(commit_here),
                .test_enable(scan_en),
                .gated_clk(previous_clk)
            );

            clock_gate u_following_gate (
                .clk(clk),
                .enable(complete_here),
                .test_enable(scan_en),
                .gated_clk(following_clk)
            );

            always @(posedge previous_clk) begin
                previous_entry_data <= {previous_entry_tail, previous_read[126:116], previous_entry_link, previous_read[105:0]};
            end

            always @(posedge following_clk) begin
                following_entry_data <= {following_read[127], following_entry_head, following_read[125:106], following_entry_link, following_read[95:0]};
            end

            // Drop older entries of the same address once a newer whole word is visible, so that every address is pending at most once
            wire [29:0] own_handles = {following_entry_handle, previous_entry_handle, own_entry_handle};
            wire [2:0] node_superseded;

            for (k = 0; k < 3; k = k + 1) begin : g_supersede
                wire [9:0] handle = own_handles[10 * k +: 10];
                wire match_own = commit_own_enable & (commit_own_handle == handle);
                wire match_previous = commit_previous_enable & (commit_previous_handle == handle);
                wire match_following = complete_enable & (complete_handle == handle);
                assign node_superseded[k] = (commit_other & (match_own | match_previous)) | (complete_other & match_following);
            end

            wire level_superseded = commit_other & commit_level_enable & (commit_level_side == level_side) & (commit_level_row == level_row);

            // Pending writes become visible at the commit; the second neighbour is a partial write until it completes
            reg level_pending;
            reg [2:0] node_pending;
            reg partial;

            wire level_keep = (level_pending & ~level_superseded) | (commit_here & level_enable);
            wire [2:0] node_keep;

            assign node_keep[0] = (node_pending[0] & ~node_superseded[0]) | (commit_here & node_enable[0]);
            assign node_keep[1] = (node_pending[1] & ~node_superseded[1]) | (commit_here & node_enable[1]);
            assign node_keep[2] = (node_pending[2] & ~node_superseded[2]) | (complete_here & node_enable[2]);

            always @(posedge clk) begin
                if (reset) begin
                    level_pending <= 1'b0;
                    node_pending <= 3'd0;
                    partial <= 1'b0;
                end else begin
                    level_pending <= level_keep & ~level_drained[s];
                    node_pending <= node_keep & ~node_drained[3 * s +: 3];
                    partial <= (commit_here & node_enable[2]) | (partial & ~complete_here);
                end
            end

            assign entry_level_pending[s] = level_pending;
            assign entry_level_keep[s] = level_keep;
            assign entry_level_side[s] = level_side;
            assign entry_level_row[8 * s +: 8] = level_row;
            assign entry_level_data[64 * s +: 64] = level_data;
            assign entry_node_pending[3 * s +: 3] = node_pending;
            assign entry_node_keep[3 * s +: 3] = node_keep;
            assign entry_node_arrive[3 * s +: 3] = {complete_here & node_enable[2], {2{commit_here}} & node_enable[1:0]};
            assign entry_node_handle[30 * s +: 30] = own_handles;
            assign entry_node_data[384 * s +: 384] = {following_entry_data, previous_entry_data, own_entry_data};
            assign entry_partial_next[s] = (commit_here & node_enable[2]) | (partial & ~complete_here);
            assign entry_partial_handle[10 * s +: 10] = following_entry_handle;
            assign entry_partial_link[10 * s +: 10] = following_entry_link;
            assign entry_partial_head[s] = following_entry_head;
            assign set_free[s] = ~level_pending & ~(|node_pending) & ~partial;
        end
    endgenerate

    // Level tables: clear, applier, posted write, walker
    wire [1:0] walker_level_go;

    generate
        for (l = 0; l < 2; l = l + 1) begin : g_level
            wire applier_here = applier_level_read & (applier_level_side == l);
            wire walker_here = walker_level_read & (walker_level_side == l);
            wire [3:0] candidate;

            for (k = 0; k < 4; k = k + 1) begin : g_candidate
                assign candidate[k] = entry_level_pending[k] & (entry_level_side[k] == l);
            end

            // Drain the oldest set first
            wire from_oldest = |(candidate & oldest_one_hot);
            wire from_older = |(candidate & older_one_hot);
            wire from_newer = |(candidate & newer_one_hot);
            wire [3:0] select = from_oldest ? oldest_one_hot : from_older ? older_one_hot : from_newer ? newer_one_hot : newest_one_hot;
            wire drain_request = |candidate;
            wire busy = clear_active | applier_here;
            wire drain = drain_request & ~busy;

            reg [7:0] drain_row;
            reg [63:0] drain_data;
            integer j;

            always @(*) begin
                drain_row = 8'd0;
                drain_data = 64'd0;
                for (j = 0; j < 4; j = j + 1) begin
                    drain_row = drain_row | ({8{select[j]}} & entry_level_row[8 * j +: 8]);
                    drain_data = drain_data | ({64{select[j]}} & entry_level_data[64 * j +: 64]);
                end
            end

            assign walker_level_go[l] = walker_here & ~busy & ~drain_request;
            assign level_drained_by_side[4 * l +: 4] = {4{drain}} & select;

            // Drive the macro
            wire [7:0] row = clear_active ? clear_row : applier_here ? applier_level_row : drain ? drain_row : walker_level_row;

            assign level_chip_enable[l] = clear_active | applier_here | drain | walker_level_go[l];
            assign level_write_enable[l] = clear_active | drain;
            assign level_address[8 * l +: 8] = row;
            assign level_write_word[64 * l +: 64] = clear_active ? 64'd0 : drain_data;
        end
    endgenerate

    assign walker_level_grant = |walker_level_go;

    // Order banks: clear, applier, posted write, walker
    wire [3:0] walker_node_go;

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            wire applier_here = applier_node_read & (applier_node_handle[1:0] == b);
            wire walker_here = walker_node_read & (walker_node_handle[1:0] == b);
            wire [11:0] bank_entry;

            for (k = 0; k < 12; k = k + 1) begin : g_entry
                assign bank_entry[k] = entry_node_handle[10 * k +: 2] == b;
            end

            wire [11:0] candidate = entry_node_pending & bank_entry;

            // Choose the entry to drain in the next cycle, the oldest set first so that a set is free again four
            // events later. The choice is registered to keep the priority logic off the macro pins, and it ignores
            // the entries taken over in this cycle, which at worst costs a drain cycle.
            wire [11:0] drain_now;
            reg [11:0] select;
            wire [23:0] choice;
            genvar c;

            // Work out the choice both for a drain in this cycle and for none, so that the drain decides last
            for (c = 0; c < 2; c = c + 1) begin : g_choice
                wire [11:0] next_candidate = (entry_node_pending | entry_node_arrive) & bank_entry & ~({12{c == 1}} & select);
                wire [3:0] set_has = {|next_candidate[11:9], |next_candidate[8:6], |next_candidate[5:3], |next_candidate[2:0]};
                wire from_oldest = |(set_has & oldest_next);
                wire from_older = |(set_has & older_next);
                wire from_newer = |(set_has & newer_next);
                wire [3:0] drain_set = from_oldest ? oldest_next : from_older ? older_next : from_newer ? newer_next : newest_next;
                wire [2:0] set_candidate = ({3{drain_set[0]}} & next_candidate[2:0]) | ({3{drain_set[1]}} & next_candidate[5:3]) | ({3{drain_set[2]}} & next_candidate[8:6]) | ({3{drain_set[3]}} & next_candidate[11:9]);
                wire [2:0] role;

                assign role[0] = set_candidate[0];
                assign role[1] = set_candidate[1] & ~set_candidate[0];
                assign role[2] = set_candidate[2] & ~set_candidate[1] & ~set_candidate[0];
                assign choice[12 * c +: 12] = {role & {3{drain_set[3]}}, role & {3{drain_set[2]}}, role & {3{drain_set[1]}}, role & {3{drain_set[0]}}};
            end

            // Drain the chosen entry unless it has left since the choice
            wire drain_request = |(select & candidate);
            wire busy = clear_active | applier_here;
            wire drain = drain_request & ~busy;

            assign drain_now = {12{drain}} & select;

            always @(posedge clk) begin
                if (reset)
                    select <= 12'd0;
                else if (drain)
                    select <= choice[23:12];
                else
                    select <= choice[11:0];
            end

            reg [7:0] drain_row;
            reg [127:0] drain_data;
            integer j;

            always @(*) begin
                drain_row = 8'd0;
                drain_data = 128'd0;
                for (j = 0; j < 12; j = j + 1) begin
                    drain_row = drain_row | ({8{select[j]}} & entry_node_handle[10 * j + 2 +: 8]);
                    drain_data = drain_data | ({128{select[j]}} & entry_node_data[128 * j +: 128]);
                end
            end

            assign walker_node_go[b] = walker_here & ~busy & ~drain_request;
            assign node_drained_by_bank[12 * b +: 12] = drain_now;

            // Drive the macro
            wire [7:0] applier_row = applier_node_handle[9:2];
            wire [7:0] row = clear_active ? clear_row : applier_here ? applier_row : drain ? drain_row : walker_node_handle[9:2];

            assign node_chip_enable[b] = clear_active | applier_here | drain | walker_node_go[b];
            assign node_write_enable[b] = clear_active | drain;
            assign node_address[8 * b +: 8] = row;
            assign node_write_word[128 * b +: 128] = clear_active ? 128'd0 : drain_data;
        end
    endgenerate

    assign walker_node_grant = |walker_node_go;

    // Forward the pending writes into the read data of each reader, port 0 the applier and port 1 the walker
    // The entries are found while the read is issued; an entry cannot drain in the cycle in which its macro is read.
    wire [1:0] port_level_side = {walker_level_side, applier_level_side};
    wire [15:0] port_level_row = {walker_level_row, applier_level_row};
    wire [19:0] port_node_handle = {walker_node_handle, applier_node_handle};
    wire [127:0] port_level_forward;
    wire [255:0] port_node_forward;
    genvar r;

    generate
        for (r = 0; r < 2; r = r + 1) begin : g_port
            wire level_side = port_level_side[r];
            wire [7:0] level_row = port_level_row[8 * r +: 8];
            wire [9:0] node_handle = port_node_handle[10 * r +: 10];

            reg read_side;
            reg [1:0] read_bank;
            reg [3:0] level_hit;
            reg [11:0] node_hit;
            reg [11:0] link_hit;
            reg partial_hit;
            reg [9:0] partial_link;
            reg partial_head;
            reg [3:0] partial_match;
            integer p;

            always @(*) begin
                for (p = 0; p < 4; p = p + 1) begin
                    partial_match[p] = entry_partial_next[p] & (entry_partial_handle[10 * p +: 10] == node_handle);
                end
            end

            always @(posedge clk) begin
                read_side <= level_side;
                read_bank <= node_handle[1:0];
                partial_hit <= |partial_match;
                partial_link <= ({10{partial_match[0]}} & entry_partial_link[9:0]) | ({10{partial_match[1]}} & entry_partial_link[19:10]) | ({10{partial_match[2]}} & entry_partial_link[29:20]) | ({10{partial_match[3]}} & entry_partial_link[39:30]);
                partial_head <= |(partial_match & entry_partial_head);
            end

            for (k = 0; k < 4; k = k + 1) begin : g_level_hit
                always @(posedge clk) begin
                    level_hit[k] <= entry_level_keep[k] & (entry_level_side[k] == level_side) & (entry_level_row[8 * k +: 8] == level_row);
                end
            end

            for (k = 0; k < 12; k = k + 1) begin : g_node_hit
                always @(posedge clk) begin
                    node_hit[k] <= entry_node_keep[k] & (entry_node_handle[10 * k +: 10] == node_handle);
                    link_hit[k] <= entry_node_keep[k] & (entry_node_handle[10 * k +: 10] == node_handle);
                end
            end

            // Take the pending whole word, then lay the link fields of a partial write over it
            // The link and flag bits, which the walker decodes in the same cycle, have their own copy of the hit
            // vector to keep its fan-out low.
            reg [63:0] level_hit_data;
            reg [127:0] node_hit_data;
            integer m;

            always @(*) begin
                level_hit_data = 64'd0;
                for (m = 0; m < 4; m = m + 1) begin
                    level_hit_data = level_hit_data | ({64{level_hit[m]}} & entry_level_data[64 * m +: 64]);
                end
                node_hit_data = 128'd0;
                for (m = 0; m < 12; m = m + 1) begin
                    node_hit_data[95:0] = node_hit_data[95:0] | ({96{node_hit[m]}} & entry_node_data[128 * m +: 96]);
                    node_hit_data[127:96] = node_hit_data[127:96] | ({32{link_hit[m]}} & entry_node_data[128 * m + 96 +: 32]);
                end
            end

            wire [63:0] level_macro = level_read_word[64 * read_side +: 64];
            wire [127:0] node_macro = node_read_word[128 * read_bank +: 128];
            wire [127:0] whole;

            assign whole[95:0] = (|node_hit) ? node_hit_data[95:0] : node_macro[95:0];
            assign whole[127:96] = (|link_hit) ? node_hit_data[127:96] : node_macro[127:96];

            assign port_level_forward[64 * r +: 64] = (|level_hit) ? level_hit_data : level_macro;
            assign port_node_forward[128 * r +: 128] = partial_hit ? {whole[127], partial_head, whole[125:106], partial_link, whole[95:0]} : whole;
        end
    endgenerate

    assign applier_level_forward = port_level_forward[63:0];
    assign walker_level_forward = port_level_forward[127:64];
    assign applier_node_forward = port_node_forward[127:0];
    assign walker_node_forward = port_node_forward[255:128];

endmodule
