// Walker and update collision check
module collision (
    input clk,
    input reset,

    input update_valid,
    input update_accepted,
    input update_added,
    input update_side,
    input [7:0] update_level,
    input update_removed,
    input [9:0] update_handle,
    input [9:0] update_next,
    input update_tail,

    input walker_window,
    input walker_side,
    input [7:0] walker_level,
    input [9:0] cursor_handle,
    input [9:0] next_handle,

    output level_hit,
    output cursor_hit,
    output next_hit,
    output [9:0] cursor_next,
    output cursor_end,
    output level_set,
    output [8:0] level_set_index,
    output reg count_collision
);

    // Compare the visible update with the level under image
    assign level_hit = update_valid & update_accepted & walker_window & (update_side == walker_side) & (update_level == walker_level);

    // Mark the level of an accepted add in the level map
    assign level_set = update_valid & update_added;
    assign level_set_index = {update_side, update_level};

    // Move the cursor off a node that the update unlinked, either the cursor itself or the next node just read
    wire removal = update_valid & update_removed;

    assign cursor_hit = removal & (update_handle == cursor_handle);
    assign next_hit = removal & (update_handle == next_handle);
    assign cursor_next = update_next;
    assign cursor_end = update_tail;

    always @(posedge clk) begin
        if (reset)
            count_collision <= 1'b0;
        else
            count_collision <= level_hit;
    end

endmodule
