// Applier and bank scheduler with the registers of a mutant
module memory_pipeline_check (
    input reset_request,
    input clear_finish,
    input [7:0] clear_row_next,
    input head_valid_next,
    input [255:0] head_event_next,
    input [31:0] band_base_next,
    input base_hold_next,
    input delta_ready_next,
    input walker_level_read_next,
    input walker_level_side_next,
    input [7:0] walker_level_row_next,
    input walker_node_read_next,
    input [9:0] walker_node_handle_next,
    input [127:0] level_read_word_next,
    input [511:0] node_read_word_next
);

    wire clk;
    wire reset;
    wire start;
    wire checking;

    proof_clock u_clock (
        .reset_request(reset_request),
        .clk(clk),
        .reset(reset),
        .start(start),
        .checking(checking)
    );

    // Neighbours of the unit, each driven from a register as in the shard
    reg clear_active;
    reg clear_done;
    reg [7:0] clear_row;
    reg head_valid;
    reg [255:0] head_event;
    reg [31:0] band_base;
    reg base_hold;
    reg delta_ready;
    reg walker_level_read;
    reg walker_level_side;
    reg [7:0] walker_level_row;
    reg walker_node_read;
    reg [9:0] walker_node_handle;
    reg [127:0] level_read_word;
`ifdef READ_DATA_ANY_TIME
    wire [511:0] node_read_word = node_read_word_next;
`else
    reg [511:0] node_read_word;
`endif

    // The table clear lasts any number of cycles after a reset
    always @(posedge clk) begin
        if (reset) begin
            clear_active <= 1'b1;
            clear_done <= 1'b0;
        end else if (clear_active & clear_finish) begin
            clear_active <= 1'b0;
            clear_done <= 1'b1;
        end
        clear_row <= clear_row_next;
        head_valid <= head_valid_next;
        head_event <= head_event_next;
        band_base <= band_base_next;
        base_hold <= base_hold_next;
        delta_ready <= delta_ready_next;
        walker_level_read <= walker_level_read_next;
        walker_level_side <= walker_level_side_next;
        walker_level_row <= walker_level_row_next;
        walker_node_read <= walker_node_read_next;
        walker_node_handle <= walker_node_handle_next;
        level_read_word <= level_read_word_next;
`ifndef READ_DATA_ANY_TIME
        node_read_word <= node_read_word_next;
`endif
    end

    // Applier over its scheduler, as in the shard
    wire book_busy;
    wire head_pop;
    wire applier_level_read;
    wire applier_level_side;
    wire [7:0] applier_level_row;
    wire applier_node_read;
    wire [9:0] applier_node_handle;
    wire set_load;
    wire [1:0] set_load_index;
    wire level_write;
    wire level_write_side;
    wire [7:0] level_write_row;
    wire [63:0] level_write_data;
    wire own_write;
    wire [9:0] own_handle;
    wire [127:0] own_data;
    wire previous_write;
    wire [9:0] previous_handle;
    wire [9:0] previous_link;
    wire previous_tail;
    wire following_write;
    wire [9:0] following_handle;
    wire [9:0] following_link;
    wire following_head;
    wire commit;
    wire [1:0] commit_index;
    wire complete;
    wire [1:0] complete_index;
    wire [3:0] set_free;
    wire [63:0] applier_level_forward;
    wire [127:0] applier_node_forward;
    wire delta_valid;
    wire [127:0] delta_message;
    wire [63:0] delta_stamp;
    wire count_applied;
    wire count_rejected;
    wire update_valid;
    wire update_accepted;
    wire update_added;
    wire update_side;
    wire [7:0] update_level;
    wire update_removed;
    wire [9:0] update_handle;
    wire [9:0] update_next;
    wire update_tail;
    wire [63:0] visible_stamp;
    wire walker_level_grant;
    wire walker_node_grant;
    wire [63:0] walker_level_forward;
    wire [127:0] walker_node_forward;
    wire [1:0] level_chip_enable;
    wire [1:0] level_write_enable;
    wire [15:0] level_address;
    wire [127:0] level_write_word;
    wire [3:0] node_chip_enable;
    wire [3:0] node_write_enable;
    wire [31:0] node_address;
    wire [511:0] node_write_word;

    applier u_applier (
        .clk(clk), .reset(reset), .scan_en(1'b0), .clear_done(clear_done), .band_base(band_base),
        .base_hold(base_hold), .book_busy(book_busy), .head_valid(head_valid), .head_event(head_event),
        .head_pop(head_pop), .level_read(applier_level_read),
        .level_read_side(applier_level_side), .level_read_row(applier_level_row),
        .node_read(applier_node_read), .node_read_handle(applier_node_handle),
        .set_load(set_load), .set_load_index(set_load_index), .level_write(level_write),
        .level_write_side(level_write_side), .level_write_row(level_write_row),
        .level_write_data(level_write_data), .own_write(own_write), .own_handle(own_handle),
        .own_data(own_data), .previous_write(previous_write),
        .previous_handle(previous_handle), .previous_link(previous_link),
        .previous_tail(previous_tail), .following_write(following_write),
        .following_handle(following_handle), .following_link(following_link),
        .following_head(following_head), .commit(commit), .commit_index(commit_index),
        .complete(complete), .complete_index(complete_index), .set_free(set_free),
        .level_forward(applier_level_forward), .node_forward(applier_node_forward),
        .delta_valid(delta_valid), .delta_message(delta_message),
        .delta_stamp(delta_stamp), .delta_ready(delta_ready), .count_applied(count_applied),
        .count_rejected(count_rejected), .update_valid(update_valid),
        .update_accepted(update_accepted), .update_added(update_added),
        .update_side(update_side), .update_level(update_level),
        .update_removed(update_removed), .update_handle(update_handle),
        .update_next(update_next), .update_tail(update_tail),
        .visible_stamp(visible_stamp));

    bank_scheduler u_scheduler (
        .clk(clk), .reset(reset), .scan_en(1'b0), .clear_active(clear_active), .clear_row(clear_row),
        .applier_level_read(applier_level_read), .applier_level_side(applier_level_side),
        .applier_level_row(applier_level_row), .applier_node_read(applier_node_read),
        .applier_node_handle(applier_node_handle), .set_load(set_load),
        .set_load_index(set_load_index), .level_write(level_write),
        .level_write_side(level_write_side), .level_write_row(level_write_row),
        .level_write_data(level_write_data), .own_write(own_write), .own_handle(own_handle),
        .own_data(own_data), .previous_write(previous_write),
        .previous_handle(previous_handle), .previous_link(previous_link),
        .previous_tail(previous_tail), .following_write(following_write),
        .following_handle(following_handle), .following_link(following_link),
        .following_head(following_head), .commit(commit), .commit_index(commit_index),
        .complete(complete), .complete_index(complete_index), .set_free(set_free),
        .walker_level_read(walker_level_read), .walker_level_side(walker_level_side),
        .walker_level_row(walker_level_row), .walker_level_grant(walker_level_grant),
        .walker_node_read(walker_node_read), .walker_node_handle(walker_node_handle),
        .walker_node_grant(walker_node_grant), .applier_level_forward(applier_level_forward),
        .applier_node_forward(applier_node_forward), .walker_level_forward(walker_level_forward),
        .walker_node_forward(walker_node_forward), .level_chip_enable(level_chip_enable),
        .level_write_enable(level_write_enable), .level_address(level_address),
        .level_write_word(level_write_word), .level_read_word(level_read_word),
        .node_chip_enable(node_chip_enable), .node_write_enable(node_write_enable),
        .node_address(node_address), .node_write_word(node_write_word),
        .node_read_word(node_read_word));

    // The mutant keeps the design's state but for the register below, which its own logic drives
    // from the design's signals. Each reader of that register, as the scheduler's RTL has them, must
    // see the design's value wherever the reader's result is used.
`ifdef FOLLOWING_GATE_CLOCK
    // Set 0's second-neighbour word, loaded at the falling edge of its completion cycle. Its readers
    // are the forwarding hits of both ports and the drain of each bank.
    wire set0_complete = complete && complete_index == 2'd0;
    wire shadow_clk;
    reg [127:0] following_shadow;

    clock_gate u_shadow_gate (
        .clk(~clk),
        .enable(set0_complete),
        .test_enable(1'b0),
        .gated_clk(shadow_clk)
    );

    always @(posedge shadow_clk) begin
        following_shadow <= {u_scheduler.g_set[0].following_read[127], u_scheduler.g_set[0].following_entry_head,
            u_scheduler.g_set[0].following_read[125:106], u_scheduler.g_set[0].following_entry_link,
            u_scheduler.g_set[0].following_read[95:0]};
    end

    always @* begin
        if (start)
            assume(following_shadow == u_scheduler.g_set[0].following_entry_data);
        if (checking && clk)
            assert(following_shadow == u_scheduler.g_set[0].following_entry_data);
        if (checking && !clk && following_shadow != u_scheduler.g_set[0].following_entry_data) begin
            assert(!u_scheduler.g_port[0].node_hit[2] && !u_scheduler.g_port[0].link_hit[2]);
            assert(!u_scheduler.g_port[1].node_hit[2] && !u_scheduler.g_port[1].link_hit[2]);
            assert(!(u_scheduler.g_bank[0].drain && u_scheduler.g_bank[0].select[2]));
            assert(!(u_scheduler.g_bank[1].drain && u_scheduler.g_bank[1].select[2]));
            assert(!(u_scheduler.g_bank[2].drain && u_scheduler.g_bank[2].select[2]));
            assert(!(u_scheduler.g_bank[3].drain && u_scheduler.g_bank[3].select[2]));
        end
    end
`endif

`ifdef PARTIAL_FLAG_COMPLETE
    // Set 2's partial flag. Its readers are its own next value, the set's partial forwarding flag and
    // the set's free flag, which the applier samples only to load an event of that set.
    wire set2_commit = commit && commit_index == 2'd2;
    wire set2_complete = complete && complete_index == 2'd2;
    reg partial_shadow;

    always @(posedge clk) begin
        if (reset)
            partial_shadow <= 1'b0;
        else
            partial_shadow <= (set2_commit & u_scheduler.g_set[2].node_enable[2]) | (partial_shadow & set2_complete);
    end

`ifdef PARTIAL_FORWARD_TOO
    wire partial_next_shadow = (set2_commit & u_scheduler.g_set[2].node_enable[2]) | (partial_shadow & set2_complete);
`else
    wire partial_next_shadow = (set2_commit & u_scheduler.g_set[2].node_enable[2]) | (partial_shadow & ~set2_complete);
`endif
    wire set_free_shadow = ~u_scheduler.g_set[2].level_pending & ~(|u_scheduler.g_set[2].node_pending) & ~partial_shadow;

    always @* begin
        if (start)
            assume(partial_shadow == u_scheduler.g_set[2].partial);
        if (checking && !clk) begin
            assert(partial_next_shadow == u_scheduler.entry_partial_next[2]);
            if (u_applier.decode_valid && u_applier.event_set == 2'd2)
                assert(set_free_shadow == set_free[2]);
            assert(partial_shadow == (u_scheduler.g_set[2].partial && !set2_complete));
        end
    end
`endif

`ifdef DRAIN_CHOICE_NONE
    // Bank 1's drain choice, whose choice without a drain takes bit 2 of the chosen set's candidates as
    // set. Its readers are the bank's drain request, the drained entry, the next choice after a drain,
    // and the address and data of the drain.
`ifdef DRAIN_CHOICE_OWN
    wire [2:0] candidate_shadow = u_scheduler.g_bank[1].g_choice[0].set_candidate | 3'b001;
`else
    wire [2:0] candidate_shadow = u_scheduler.g_bank[1].g_choice[0].set_candidate | 3'b100;
`endif
    wire [3:0] drain_set_shadow = u_scheduler.g_bank[1].g_choice[0].drain_set;
    wire [2:0] role_shadow = {candidate_shadow[2] & ~candidate_shadow[1] & ~candidate_shadow[0],
        candidate_shadow[1] & ~candidate_shadow[0], candidate_shadow[0]};
    wire [11:0] choice_shadow = {role_shadow & {3{drain_set_shadow[3]}}, role_shadow & {3{drain_set_shadow[2]}},
        role_shadow & {3{drain_set_shadow[1]}}, role_shadow & {3{drain_set_shadow[0]}}};
    wire [11:0] candidate_bank = u_scheduler.g_bank[1].candidate;
    reg [11:0] select_shadow;

    always @(posedge clk) begin
        if (reset)
            select_shadow <= 12'd0;
        else if (u_scheduler.g_bank[1].drain)
            select_shadow <= u_scheduler.g_bank[1].choice[23:12];
        else
            select_shadow <= choice_shadow;
    end

    always @* begin
        if (start)
            assume(select_shadow == u_scheduler.g_bank[1].select);
        if (checking && !clk && select_shadow != u_scheduler.g_bank[1].select)
            assert(u_scheduler.g_bank[1].select == 12'd0 && (select_shadow & candidate_bank) == 12'd0);
    end
`endif

    // Pipeline invariants of the design, which the inductive step needs
    wire [1:0] next_set = u_applier.next_set;
    wire [1:0] event_set = u_applier.event_set;
    wire [3:0] oldest = u_scheduler.oldest_one_hot;
    wire [11:0] select_0 = u_scheduler.g_bank[0].select;
    wire [11:0] select_1 = u_scheduler.g_bank[1].select;
    wire [11:0] select_2 = u_scheduler.g_bank[2].select;
    wire [11:0] select_3 = u_scheduler.g_bank[3].select;

    always @* begin
        if (checking && !clk) begin
            assert(!(u_applier.lookup_valid && u_applier.decode_valid));
            if (u_applier.lookup_valid || u_applier.decode_valid)
                assert(event_set == next_set - 2'd1);
            if (u_applier.link_valid)
                assert(!u_applier.lookup_valid && !u_applier.decode_valid
                    && next_set == u_applier.link_set + 2'd1);
            if (u_applier.far_valid)
                assert(!u_applier.decode_valid && u_applier.far_following
                    && next_set == u_applier.far_set + 2'd1 + {1'b0, u_applier.lookup_valid});
            if (u_applier.complete_valid)
                assert(!u_applier.lookup_valid
                    && next_set == u_applier.complete_set + 2'd1 + {1'b0, u_applier.decode_valid});
            assert(oldest != 4'd0 && (oldest & (oldest - 4'd1)) == 4'd0);
            assert(u_scheduler.older_one_hot == {u_scheduler.oldest_one_hot[2:0], u_scheduler.oldest_one_hot[3]});
            assert(u_scheduler.newer_one_hot == {u_scheduler.older_one_hot[2:0], u_scheduler.older_one_hot[3]});
            assert(u_scheduler.newest_one_hot == {u_scheduler.newer_one_hot[2:0], u_scheduler.newer_one_hot[3]});
            assert((select_0 & (select_0 - 12'd1)) == 12'd0 && (select_1 & (select_1 - 12'd1)) == 12'd0);
            assert((select_2 & (select_2 - 12'd1)) == 12'd0 && (select_3 & (select_3 - 12'd1)) == 12'd0);
            assert(!(u_applier.link_valid && u_applier.far_valid));
            assert(!(u_applier.link_valid && u_applier.complete_valid));
            assert(!(u_applier.far_valid && u_applier.complete_valid));
        end
    end

    // A set's second neighbour is partial from its commit to its completion, and never pending then
    for (genvar s = 0; s < 4; s++) begin : g_set_invariant
        wire set_far = u_applier.far_valid && u_applier.far_set == s;
        wire set_complete = u_applier.complete_valid && u_applier.complete_set == s;
        wire set_commit = u_applier.link_valid && u_applier.link_set == s;

        always @* begin
            if (checking && !clk) begin
                if (set_commit)
                    assert(!u_scheduler.g_set[s].level_pending && u_scheduler.g_set[s].node_pending == 3'd0
                        && !u_scheduler.g_set[s].partial
                        && u_scheduler.g_set[s].node_enable[2] == u_applier.link_following);
                assert(u_scheduler.g_set[s].partial == (set_far || set_complete));
                if (u_scheduler.g_set[s].partial)
                    assert(u_scheduler.g_set[s].node_enable[2]);
                if (set_far || set_complete) begin
                    assert(!u_scheduler.g_set[s].node_pending[2]);
                    assert(!u_scheduler.g_port[0].node_hit[3 * s + 2] && !u_scheduler.g_port[0].link_hit[3 * s + 2]);
                    assert(!u_scheduler.g_port[1].node_hit[3 * s + 2] && !u_scheduler.g_port[1].link_hit[3 * s + 2]);
                    assert(!u_scheduler.g_bank[0].select[3 * s + 2] && !u_scheduler.g_bank[1].select[3 * s + 2]);
                    assert(!u_scheduler.g_bank[2].select[3 * s + 2] && !u_scheduler.g_bank[3].select[3 * s + 2]);
                end
            end
        end
    end

endmodule
