// Walker, collision check and level map against a mutant
module walker_search_miter (
    input reset_request,
    input clear_done_next,
    input walker_enable_next,
    input [63:0] visible_stamp_next,
    input pass_ready_next,
    input level_grant_next,
    input node_grant_next,
    input [63:0] level_forward_next,
    input [127:0] node_forward_next,
    input image_ready_next,
    input update_valid_next,
    input update_accepted_next,
    input update_added_next,
    input update_side_next,
    input [7:0] update_level_next,
    input update_removed_next,
    input [9:0] update_handle_next,
    input [9:0] update_next_next,
    input update_tail_next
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
    reg clear_done;
    reg walker_enable;
    reg [63:0] visible_stamp;
    reg pass_ready;
    reg level_grant;
    reg node_grant;
    reg [63:0] level_forward;
    reg [127:0] node_forward;
    reg image_ready;
    reg update_valid;
    reg update_accepted;
    reg update_added;
    reg update_side;
    reg [7:0] update_level;
    reg update_removed;
    reg [9:0] update_handle;
    reg [9:0] update_next;
    reg update_tail;

    always @(posedge clk) begin
        clear_done <= clear_done_next;
        walker_enable <= walker_enable_next;
        visible_stamp <= visible_stamp_next;
        pass_ready <= pass_ready_next;
        level_grant <= level_grant_next;
        node_grant <= node_grant_next;
        level_forward <= level_forward_next;
        node_forward <= node_forward_next;
        image_ready <= image_ready_next;
        update_valid <= update_valid_next;
        update_accepted <= update_accepted_next;
        update_added <= update_added_next;
        update_side <= update_side_next;
        update_level <= update_level_next;
        update_removed <= update_removed_next;
        update_handle <= update_handle_next;
        update_next <= update_next_next;
        update_tail <= update_tail_next;
    end

    // Design and mutant, each a walker with its collision check and level map
    `define WALKER_UNIT(side, walker_module) \
    wire pass_due_``side; \
    wire search_``side; \
    wire [9:0] search_from_``side; \
    wire found_valid_``side; \
    wire found_``side; \
    wire [8:0] found_index_``side; \
    wire level_clear_``side; \
    wire [8:0] level_clear_index_``side; \
    wire level_read_``side; \
    wire level_read_side_``side; \
    wire [7:0] level_read_row_``side; \
    wire node_read_``side; \
    wire [9:0] node_read_handle_``side; \
    wire walker_window_``side; \
    wire walker_side_``side; \
    wire [7:0] walker_level_``side; \
    wire [9:0] cursor_handle_``side; \
    wire [9:0] next_handle_``side; \
    wire level_hit_``side; \
    wire cursor_hit_``side; \
    wire next_hit_``side; \
    wire [9:0] cursor_next_``side; \
    wire cursor_end_``side; \
    wire level_set_``side; \
    wire [8:0] level_set_index_``side; \
    wire count_collision_``side; \
    wire image_valid_``side; \
    wire [127:0] image_message_``side; \
    wire [63:0] image_stamp_``side; \
    wire count_level_``side; \
    wire count_pass_``side; \
    walker_module walker_``side ( \
        .clk(clk), .reset(reset), .scan_en(1'b0), .clear_done(clear_done), .walker_enable(walker_enable), \
        .visible_stamp(visible_stamp), .pass_due(pass_due_``side), .pass_ready(pass_ready), \
        .search(search_``side), .search_from(search_from_``side), .found_valid(found_valid_``side), \
        .found(found_``side), .found_index(found_index_``side), .level_clear(level_clear_``side), \
        .level_clear_index(level_clear_index_``side), .level_read(level_read_``side), \
        .level_read_side(level_read_side_``side), .level_read_row(level_read_row_``side), \
        .level_grant(level_grant), .node_read(node_read_``side), .node_read_handle(node_read_handle_``side), \
        .node_grant(node_grant), .level_forward(level_forward), .node_forward(node_forward), \
        .walker_window(walker_window_``side), .walker_side(walker_side_``side), \
        .walker_level(walker_level_``side), .cursor_handle(cursor_handle_``side), \
        .next_handle(next_handle_``side), .level_hit(level_hit_``side), .cursor_hit(cursor_hit_``side), \
        .next_hit(next_hit_``side), .cursor_next(cursor_next_``side), .cursor_end(cursor_end_``side), \
        .image_valid(image_valid_``side), .image_message(image_message_``side), \
        .image_stamp(image_stamp_``side), .image_ready(image_ready), .count_level(count_level_``side), \
        .count_pass(count_pass_``side)); \
    collision collision_``side ( \
        .clk(clk), .reset(reset), .update_valid(update_valid), .update_accepted(update_accepted), \
        .update_added(update_added), .update_side(update_side), .update_level(update_level), \
        .update_removed(update_removed), .update_handle(update_handle), .update_next(update_next), \
        .update_tail(update_tail), .walker_window(walker_window_``side), .walker_side(walker_side_``side), \
        .walker_level(walker_level_``side), .cursor_handle(cursor_handle_``side), \
        .next_handle(next_handle_``side), .level_hit(level_hit_``side), .cursor_hit(cursor_hit_``side), \
        .next_hit(next_hit_``side), .cursor_next(cursor_next_``side), .cursor_end(cursor_end_``side), \
        .level_set(level_set_``side), .level_set_index(level_set_index_``side), \
        .count_collision(count_collision_``side)); \
    dirty_map map_``side ( \
        .clk(clk), .reset(reset), .scan_en(1'b0), .level_set(level_set_``side), \
        .level_set_index(level_set_index_``side), .level_clear(level_clear_``side), \
        .level_clear_index(level_clear_index_``side), .search(search_``side), \
        .search_from(search_from_``side), .found_valid(found_valid_``side), .found(found_``side), \
        .found_index(found_index_``side));

    `WALKER_UNIT(design, walker)
    `WALKER_UNIT(mutant, walker_mutant)

    // Compare what the neighbours sample at the next edge. The scheduler registers the level
    // address of the walker in every cycle, but the walker decodes the forwarded word only after a
    // granted read, so the address counts only while a read is requested.
    always @* begin
        if (checking && !clk) begin
            assert(pass_due_design == pass_due_mutant);
            assert(level_read_design == level_read_mutant);
`ifdef ANY_LEVEL_ADDRESS
            assert(level_read_side_design == level_read_side_mutant && level_read_row_design == level_read_row_mutant);
`else
            if (level_read_design)
                assert(level_read_side_design == level_read_side_mutant && level_read_row_design == level_read_row_mutant);
`endif
            assert(node_read_design == node_read_mutant);
            assert(node_read_handle_design == node_read_handle_mutant);
            assert(image_valid_design == image_valid_mutant);
            assert(image_message_design == image_message_mutant);
            assert(image_stamp_design == image_stamp_mutant);
            assert(count_level_design == count_level_mutant);
            assert(count_pass_design == count_pass_mutant);
            assert(count_collision_design == count_collision_mutant);
        end
    end

    `include "walker_search_state.svh"

endmodule
