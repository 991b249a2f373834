// Order book shard
module shard #(
    parameter STAGING_DEPTH = 4
) (
    input clk,
    input rst_n,

    input event_valid,
    input [255:0] event_data,
    output event_credit,

    output publish_valid,
    output [255:0] publish_data,
    output publish_delta,
    input publish_taken,

    input ring_in_valid,
    input [15:0] ring_in_data,
    output ring_out_valid,
    output [15:0] ring_out_data,

    input [1:0] shard_index,

    input scan_en,
    input [3:0] scan_in,
    output [3:0] scan_out
);

    // Register the reset
    reg reset;

    always @(posedge clk) begin
        reset <= ~rst_n;
    end

    // Scan chains are stitched after placement
    assign scan_out = 4'd0;

    // Table clear
    wire clear_active;
    wire [7:0] clear_row;
    wire clear_done;

    table_clear u_table_clear (
        .clk(clk),
        .reset(reset),
        .clear_active(clear_active),
        .clear_row(clear_row),
        .clear_done(clear_done)
    );

    // Event queue
    wire head_valid;
    wire [255:0] head_event;
    wire head_pop;

    event_queue u_event_queue (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .event_valid(event_valid),
        .event_data(event_data),
        .event_credit(event_credit),
        .clear_done(clear_done),
        .head_valid(head_valid),
        .head_event(head_event),
        .head_pop(head_pop)
    );

    // Applier
    wire [31:0] band_base;
    wire base_hold;
    wire book_busy;
    wire walker_enable;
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
    wire [63:0] walker_level_forward;
    wire [127:0] walker_node_forward;
    wire delta_valid;
    wire [127:0] delta_message;
    wire [63:0] delta_stamp;
    wire delta_ready;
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

    applier u_applier (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .clear_done(clear_done),
        .band_base(band_base),
        .base_hold(base_hold),
        .book_busy(book_busy),
        .head_valid(head_valid),
        .head_event(head_event),
        .head_pop(head_pop),
        .level_read(applier_level_read),
        .level_read_side(applier_level_side),
        .level_read_row(applier_level_row),
        .node_read(applier_node_read),
        .node_read_handle(applier_node_handle),
        .set_load(set_load),
        .set_load_index(set_load_index),
        .level_write(level_write),
        .level_write_side(level_write_side),
        .level_write_row(level_write_row),
        .level_write_data(level_write_data),
        .own_write(own_write),
        .own_handle(own_handle),
        .own_data(own_data),
        .previous_write(previous_write),
        .previous_handle(previous_handle),
        .previous_link(previous_link),
        .previous_tail(previous_tail),
        .following_write(following_write),
        .following_handle(following_handle),
        .following_link(following_link),
        .following_head(following_head),
        .commit(commit),
        .commit_index(commit_index),
        .complete(complete),
        .complete_index(complete_index),
        .set_free(set_free),
        .level_forward(applier_level_forward),
        .node_forward(applier_node_forward),
        .delta_valid(delta_valid),
        .delta_message(delta_message),
        .delta_stamp(delta_stamp),
        .delta_ready(delta_ready),
        .count_applied(count_applied),
        .count_rejected(count_rejected),
        .update_valid(update_valid),
        .update_accepted(update_accepted),
        .update_added(update_added),
        .update_side(update_side),
        .update_level(update_level),
        .update_removed(update_removed),
        .update_handle(update_handle),
        .update_next(update_next),
        .update_tail(update_tail),
        .visible_stamp(visible_stamp)
    );

    // Memory port scheduler
    wire walker_level_read;
    wire walker_level_side;
    wire [7:0] walker_level_row;
    wire walker_level_grant;
    wire walker_node_read;
    wire [9:0] walker_node_handle;
    wire walker_node_grant;
    wire [1:0] level_chip_enable;
    wire [1:0] level_write_enable;
    wire [15:0] level_address;
    wire [127:0] level_write_word;
    wire [127:0] level_read_word;
    wire [3:0] node_chip_enable;
    wire [3:0] node_write_enable;
    wire [31:0] node_address;
    wire [511:0] node_write_word;
    wire [511:0] node_read_word;

    bank_scheduler u_bank_scheduler (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .clear_active(clear_active),
        .clear_row(clear_row),
        .applier_level_read(applier_level_read),
        .applier_level_side(applier_level_side),
        .applier_level_row(applier_level_row),
        .applier_node_read(applier_node_read),
        .applier_node_handle(applier_node_handle),
        .set_load(set_load),
        .set_load_index(set_load_index),
        .level_write(level_write),
        .level_write_side(level_write_side),
        .level_write_row(level_write_row),
        .level_write_data(level_write_data),
        .own_write(own_write),
        .own_handle(own_handle),
        .own_data(own_data),
        .previous_write(previous_write),
        .previous_handle(previous_handle),
        .previous_link(previous_link),
        .previous_tail(previous_tail),
        .following_write(following_write),
        .following_handle(following_handle),
        .following_link(following_link),
        .following_head(following_head),
        .commit(commit),
        .commit_index(commit_index),
        .complete(complete),
        .complete_index(complete_index),
        .set_free(set_free),
        .walker_level_read(walker_level_read),
        .walker_level_side(walker_level_side),
        .walker_level_row(walker_level_row),
        .walker_level_grant(walker_level_grant),
        .walker_node_read(walker_node_read),
        .walker_node_handle(walker_node_handle),
        .walker_node_grant(walker_node_grant),
        .applier_level_forward(applier_level_forward),
        .applier_node_forward(applier_node_forward),
        .walker_level_forward(walker_level_forward),
        .walker_node_forward(walker_node_forward),
        .level_chip_enable(level_chip_enable),
        .level_write_enable(level_write_enable),
        .level_address(level_address),
        .level_write_word(level_write_word),
        .level_read_word(level_read_word),
        .node_chip_enable(node_chip_enable),
        .node_write_enable(node_write_enable),
        .node_address(node_address),
        .node_write_word(node_write_word),
        .node_read_word(node_read_word)
    );

    // Level tables, bid then ask
    sram_256x64 u_level_bid (
        .clk(clk),
        .chip_enable(level_chip_enable[0]),
        .write_enable(level_write_enable[0]),
        .address(level_address[7:0]),
        .write_data(level_write_word[63:0]),
        .read_data(level_read_word[63:0])
    );

    sram_256x64 u_level_ask (
        .clk(clk),
        .chip_enable(level_chip_enable[1]),
        .write_enable(level_write_enable[1]),
        .address(level_address[15:8]),
        .write_data(level_write_word[127:64]),
        .read_data(level_read_word[127:64])
    );

    // Order node banks, selected by the low handle bits
    sram_256x128 u_node_bank0 (
        .clk(clk),
        .chip_enable(node_chip_enable[0]),
        .write_enable(node_write_enable[0]),
        .address(node_address[7:0]),
        .write_data(node_write_word[127:0]),
        .read_data(node_read_word[127:0])
    );

    sram_256x128 u_node_bank1 (
        .clk(clk),
        .chip_enable(node_chip_enable[1]),
        .write_enable(node_write_enable[1]),
        .address(node_address[15:8]),
        .write_data(node_write_word[255:128]),
        .read_data(node_read_word[255:128])
    );

    sram_256x128 u_node_bank2 (
        .clk(clk),
        .chip_enable(node_chip_enable[2]),
        .write_enable(node_write_enable[2]),
        .address(node_address[23:16]),
        .write_data(node_write_word[383:256]),
        .read_data(node_read_word[383:256])
    );

    sram_256x128 u_node_bank3 (
        .clk(clk),
        .chip_enable(node_chip_enable[3]),
        .write_enable(node_write_enable[3]),
        .address(node_address[31:24]),
        .write_data(node_write_word[511:384]),
        .read_data(node_read_word[511:384])
    );

    // Walker, collision check and level map
    wire search;
    wire [9:0] search_from;
    wire found_valid;
    wire found;
    wire [8:0] found_index;
    wire level_clear;
    wire [8:0] level_clear_index;
    wire level_set;
    wire [8:0] level_set_index;
    wire walker_window;
    wire walker_side;
    wire [7:0] walker_level;
    wire [9:0] cursor_handle;
    wire [9:0] next_handle;
    wire level_hit;
    wire cursor_hit;
    wire next_hit;
    wire [9:0] cursor_next;
    wire cursor_end;
    wire count_collision;
    wire image_valid;
    wire [127:0] image_message;
    wire [63:0] image_stamp;
    wire image_ready;
    wire count_level;
    wire count_pass;
    wire pass_due;
    wire pass_ready;

    walker u_walker (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .clear_done(clear_done),
        .walker_enable(walker_enable),
        .visible_stamp(visible_stamp),
        .pass_due(pass_due),
        .pass_ready(pass_ready),
        .search(search),
        .search_from(search_from),
        .found_valid(found_valid),
        .found(found),
        .found_index(found_index),
        .level_clear(level_clear),
        .level_clear_index(level_clear_index),
        .level_read(walker_level_read),
        .level_read_side(walker_level_side),
        .level_read_row(walker_level_row),
        .level_grant(walker_level_grant),
        .node_read(walker_node_read),
        .node_read_handle(walker_node_handle),
        .node_grant(walker_node_grant),
        .level_forward(walker_level_forward),
        .node_forward(walker_node_forward),
        .walker_window(walker_window),
        .walker_side(walker_side),
        .walker_level(walker_level),
        .cursor_handle(cursor_handle),
        .next_handle(next_handle),
        .level_hit(level_hit),
        .cursor_hit(cursor_hit),
        .next_hit(next_hit),
        .cursor_next(cursor_next),
        .cursor_end(cursor_end),
        .image_valid(image_valid),
        .image_message(image_message),
        .image_stamp(image_stamp),
        .image_ready(image_ready),
        .count_level(count_level),
        .count_pass(count_pass)
    );

    collision u_collision (
        .clk(clk),
        .reset(reset),
        .update_valid(update_valid),
        .update_accepted(update_accepted),
        .update_added(update_added),
        .update_side(update_side),
        .update_level(update_level),
        .update_removed(update_removed),
        .update_handle(update_handle),
        .update_next(update_next),
        .update_tail(update_tail),
        .walker_window(walker_window),
        .walker_side(walker_side),
        .walker_level(walker_level),
        .cursor_handle(cursor_handle),
        .next_handle(next_handle),
        .level_hit(level_hit),
        .cursor_hit(cursor_hit),
        .next_hit(next_hit),
        .cursor_next(cursor_next),
        .cursor_end(cursor_end),
        .level_set(level_set),
        .level_set_index(level_set_index),
        .count_collision(count_collision)
    );

    dirty_map u_dirty_map (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .level_set(level_set),
        .level_set_index(level_set_index),
        .level_clear(level_clear),
        .level_clear_index(level_clear_index),
        .search(search),
        .search_from(search_from),
        .found_valid(found_valid),
        .found(found),
        .found_index(found_index)
    );

    // Sequence merge and egress staging
    merge #(
        .STAGING_DEPTH(STAGING_DEPTH)
    ) u_merge (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .shard_index(shard_index),
        .event_waiting(head_valid),
        .pass_due(pass_due),
        .pass_ready(pass_ready),
        .delta_valid(delta_valid),
        .delta_message(delta_message),
        .delta_stamp(delta_stamp),
        .delta_ready(delta_ready),
        .image_valid(image_valid),
        .image_message(image_message),
        .image_stamp(image_stamp),
        .image_ready(image_ready),
        .publish_valid(publish_valid),
        .publish_data(publish_data),
        .publish_delta(publish_delta),
        .publish_taken(publish_taken)
    );

    // Register ring node
    ring_node u_ring_node (
        .clk(clk),
        .reset(reset),
        .shard_index(shard_index),
        .ring_in_valid(ring_in_valid),
        .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid),
        .ring_out_data(ring_out_data),
        .band_base(band_base),
        .walker_enable(walker_enable),
        .book_busy(book_busy),
        .base_hold(base_hold),
        .count_applied(count_applied),
        .count_rejected(count_rejected),
        .count_level(count_level),
        .count_pass(count_pass),
        .count_collision(count_collision)
    );

endmodule
