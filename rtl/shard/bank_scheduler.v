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
    input applier_node_read_a,
    input [9:0] applier_node_handle_a,
    input applier_node_read_b,
    input [9:0] applier_node_handle_b,

    input set_load,
    input set_load_index,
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

    input previous_capture,
    input following_capture,
    input capture_index,
    input commit,
    input commit_index,
    output [1:0] set_free,

    input walker_level_read,
    input walker_level_side,
    input [7:0] walker_level_row,
    output walker_level_grant,
    input walker_node_read,
    input [9:0] walker_node_handle,
    output walker_node_grant,

    output [127:0] level_forward,
    output [511:0] node_forward,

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

    // Entries of both write sets, node entry 3 * set + role (own, previous, following)
    wire [1:0] entry_level_pending;
    wire [1:0] entry_level_enable;
    wire [1:0] entry_level_side;
    wire [15:0] entry_level_row;
    wire [127:0] entry_level_data;
    wire [5:0] entry_node_pending;
    wire [5:0] entry_node_enable;
    wire [59:0] entry_node_handle;
    wire [767:0] entry_node_data;

    wire [3:0] level_drained_by_side;
    wire [23:0] node_drained_by_bank;
    wire [1:0] level_drained = level_drained_by_side[1:0] | level_drained_by_side[3:2];
    wire [5:0] node_drained = node_drained_by_bank[5:0] | node_drained_by_bank[11:6] | node_drained_by_bank[17:12] | node_drained_by_bank[23:18];

    // Track the age of the sets for the drain order
    reg newest_set;

    always @(posedge clk) begin
        if (reset)
            newest_set <= 1'b1;
        else if (commit)
            newest_set <= commit_index;
    end

    wire oldest_set = ~newest_set;

    genvar s;
    genvar k;
    genvar l;
    genvar b;

    // Write sets, one per event in flight
    generate
        for (s = 0; s < 2; s = s + 1) begin : g_set
            wire load = set_load & (set_load_index == s);
            wire commit_here = commit & (commit_index == s);
            wire commit_other = commit & (commit_index != s);
            wire previous_here = previous_capture & (capture_index == s);
            wire following_here = following_capture & (capture_index == s);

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

            // Capture the neighbour words and relink them
            wire previous_clk;
            wire following_clk;
            wire [127:0] previous_read = node_forward[128 * previous_entry_handle[1:0] +: 128];
            wire [127:0] following_read = node_forward[128 * following_entry_handle[1:0] +: 128];

            clock_gate u_previous_gate (
                .clk(clk),
                .enable(previous_here),
                .test_enable(scan_en),
                .gated_clk(previous_clk)
            );

            clock_gate u_following_gate (
                .clk(clk),
                .enable(following_here),
                .test_enable(scan_en),
                .gated_clk(following_clk)
            );

            always @(posedge previous_clk) begin
                previous_entry_data <= {previous_entry_tail, previous_read[126:116], previous_entry_link, previous_read[105:0]};
            end

            always @(posedge following_clk) begin
                following_entry_data <= {following_read[127], following_entry_head, following_read[125:106], following_entry_link, following_read[95:0]};
            end

            // Drop entries that a younger commit rewrites, so that every address is pending at most once
            wire [2:0] other_enable = entry_node_enable[3 * (1 - s) +: 3];
            wire [29:0] other_handle = entry_node_handle[30 * (1 - s) +: 30];
            wire [29:0] own_handles = {following_entry_handle, previous_entry_handle, own_entry_handle};
            wire [2:0] node_superseded;

            for (k = 0; k < 3; k = k + 1) begin : g_supersede
                wire [9:0] handle = own_handles[10 * k +: 10];
                wire match_own = other_enable[0] & (other_handle[9:0] == handle);
                wire match_previous = other_enable[1] & (other_handle[19:10] == handle);
                wire match_following = other_enable[2] & (other_handle[29:20] == handle);
                assign node_superseded[k] = commit_other & (match_own | match_previous | match_following);
            end

            wire level_superseded = commit_other & entry_level_enable[1 - s] & (entry_level_side[1 - s] == level_side) & (entry_level_row[8 * (1 - s) +: 8] == level_row);

            // Pending writes become visible at the commit
            reg level_pending;
            reg [2:0] node_pending;

            always @(posedge clk) begin
                if (reset) begin
                    level_pending <= 1'b0;
                    node_pending <= 3'd0;
                end else if (commit_here) begin
                    level_pending <= level_enable;
                    node_pending <= node_enable;
                end else begin
                    level_pending <= level_pending & ~level_drained[s] & ~level_superseded;
                    node_pending <= node_pending & ~node_drained[3 * s +: 3] & ~node_superseded;
                end
            end

            assign entry_level_pending[s] = level_pending;
            assign entry_level_enable[s] = level_enable;
            assign entry_level_side[s] = level_side;
            assign entry_level_row[8 * s +: 8] = level_row;
            assign entry_level_data[64 * s +: 64] = level_data;
            assign entry_node_pending[3 * s +: 3] = node_pending;
            assign entry_node_enable[3 * s +: 3] = node_enable;
            assign entry_node_handle[30 * s +: 30] = own_handles;
            assign entry_node_data[384 * s +: 384] = {following_entry_data, previous_entry_data, own_entry_data};
            assign set_free[s] = ~level_pending & ~(|node_pending);
        end
    endgenerate

    // Level tables: clear, applier, posted write, walker
    wire [1:0] walker_level_go;

    generate
        for (l = 0; l < 2; l = l + 1) begin : g_level
            wire applier_here = applier_level_read & (applier_level_side == l);
            wire walker_here = walker_level_read & (walker_level_side == l);
            wire [1:0] candidate;

            assign candidate[0] = entry_level_pending[0] & (entry_level_side[0] == l);
            assign candidate[1] = entry_level_pending[1] & (entry_level_side[1] == l);

            wire drain_set = candidate[oldest_set] ? oldest_set : newest_set;
            wire drain_request = |candidate;
            wire busy = clear_active | applier_here;
            wire drain = drain_request & ~busy;
            wire [7:0] drain_row = entry_level_row[8 * drain_set +: 8];
            wire [63:0] drain_data = entry_level_data[64 * drain_set +: 64];

            assign walker_level_go[l] = walker_here & ~busy & ~drain_request;
            assign level_drained_by_side[2 * l +: 2] = {drain & drain_set, drain & ~drain_set};

            // Drive the macro
            wire [7:0] row = clear_active ? clear_row : applier_here ? applier_level_row : drain ? drain_row : walker_level_row;

            assign level_chip_enable[l] = clear_active | applier_here | drain | walker_level_go[l];
            assign level_write_enable[l] = clear_active | drain;
            assign level_address[8 * l +: 8] = row;
            assign level_write_word[64 * l +: 64] = clear_active ? 64'd0 : drain_data;

            // Forward pending writes into the read data
            reg [7:0] read_row;

            always @(posedge clk) begin
                read_row <= row;
            end

            wire [1:0] hit;

            assign hit[0] = candidate[0] & (entry_level_row[7:0] == read_row);
            assign hit[1] = candidate[1] & (entry_level_row[15:8] == read_row);

            wire [63:0] hit_data = ({64{hit[0]}} & entry_level_data[63:0]) | ({64{hit[1]}} & entry_level_data[127:64]);

            assign level_forward[64 * l +: 64] = (|hit) ? hit_data : level_read_word[64 * l +: 64];
        end
    endgenerate

    assign walker_level_grant = |walker_level_go;

    // Order banks: clear, applier, posted write, walker
    wire [3:0] walker_node_go;

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_bank
            wire read_a = applier_node_read_a & (applier_node_handle_a[1:0] == b);
            wire read_b = applier_node_read_b & (applier_node_handle_b[1:0] == b);
            wire applier_here = read_a | read_b;
            wire [7:0] applier_row = read_a ? applier_node_handle_a[9:2] : applier_node_handle_b[9:2];
            wire walker_here = walker_node_read & (walker_node_handle[1:0] == b);
            wire [5:0] candidate;
            wire [5:0] hit;

            for (k = 0; k < 6; k = k + 1) begin : g_entry
                assign candidate[k] = entry_node_pending[k] & (entry_node_handle[10 * k +: 2] == b);
            end

            // Drain the oldest set first so that a set is free again three events later
            wire [2:0] oldest_candidate = oldest_set ? candidate[5:3] : candidate[2:0];
            wire [2:0] newest_candidate = oldest_set ? candidate[2:0] : candidate[5:3];
            wire from_oldest = |oldest_candidate;
            wire drain_set = from_oldest ? oldest_set : newest_set;
            wire [2:0] set_candidate = from_oldest ? oldest_candidate : newest_candidate;
            wire [2:0] role;

            assign role[0] = set_candidate[0];
            assign role[1] = set_candidate[1] & ~set_candidate[0];
            assign role[2] = set_candidate[2] & ~set_candidate[1] & ~set_candidate[0];

            wire [5:0] select = drain_set ? {role, 3'd0} : {3'd0, role};
            wire drain_request = |candidate;
            wire busy = clear_active | applier_here;
            wire drain = drain_request & ~busy;

            reg [7:0] drain_row;
            reg [127:0] drain_data;
            integer j;

            always @(*) begin
                drain_row = 8'd0;
                drain_data = 128'd0;
                for (j = 0; j < 6; j = j + 1) begin
                    drain_row = drain_row | ({8{select[j]}} & entry_node_handle[10 * j + 2 +: 8]);
                    drain_data = drain_data | ({128{select[j]}} & entry_node_data[128 * j +: 128]);
                end
            end

            assign walker_node_go[b] = walker_here & ~busy & ~drain_request;
            assign node_drained_by_bank[6 * b +: 6] = {6{drain}} & select;

            // Drive the macro
            wire [7:0] row = clear_active ? clear_row : applier_here ? applier_row : drain ? drain_row : walker_node_handle[9:2];

            assign node_chip_enable[b] = clear_active | applier_here | drain | walker_node_go[b];
            assign node_write_enable[b] = clear_active | drain;
            assign node_address[8 * b +: 8] = row;
            assign node_write_word[128 * b +: 128] = clear_active ? 128'd0 : drain_data;

            // Forward pending writes into the read data
            reg [7:0] read_row;

            always @(posedge clk) begin
                read_row <= row;
            end

            for (k = 0; k < 6; k = k + 1) begin : g_hit
                assign hit[k] = candidate[k] & (entry_node_handle[10 * k + 2 +: 8] == read_row);
            end

            reg [127:0] hit_data;
            integer m;

            always @(*) begin
                hit_data = 128'd0;
                for (m = 0; m < 6; m = m + 1) begin
                    hit_data = hit_data | ({128{hit[m]}} & entry_node_data[128 * m +: 128]);
                end
            end

            assign node_forward[128 * b +: 128] = (|hit) ? hit_data : node_read_word[128 * b +: 128];
        end
    endgenerate

    assign walker_node_grant = |walker_node_go;

endmodule
