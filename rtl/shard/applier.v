// Order event applier
module applier (
    input clk,
    input reset,
    input scan_en,
    input clear_done,
    input [31:0] band_base,
    input base_hold,
    output book_busy,

    input head_valid,
    input [255:0] head_event,
    output head_pop,

    output level_read,
    output level_read_side,
    output [7:0] level_read_row,
    output node_read,
    output [9:0] node_read_handle,

    output set_load,
    output [1:0] set_load_index,
    output level_write,
    output level_write_side,
    output [7:0] level_write_row,
    output [63:0] level_write_data,
    output own_write,
    output [9:0] own_handle,
    output [127:0] own_data,
    output previous_write,
    output [9:0] previous_handle,
    output [9:0] previous_link,
    output previous_tail,
    output following_write,
    output [9:0] following_handle,
    output [9:0] following_link,
    output following_head,
    output commit,
    output [1:0] commit_index,
    output complete,
    output [1:0] complete_index,
    input [3:0] set_free,
    input [63:0] level_forward,
    input [127:0] node_forward,

    output reg delta_valid,
    output reg [127:0] delta_message,
    output reg [63:0] delta_stamp,
    input delta_ready,
    output reg count_applied,
    output reg count_rejected,

    output reg update_valid,
    output reg update_accepted,
    output reg update_added,
    output reg update_side,
    output reg [7:0] update_level,
    output reg update_removed,
    output reg [9:0] update_handle,
    output reg [9:0] update_next,
    output reg update_tail,
    output reg [63:0] visible_stamp
);

    // Event types and message types
    localparam TYPE_ADD = 4'd1;
    localparam TYPE_REDUCE = 4'd2;
    localparam TYPE_EXECUTE = 4'd3;
    localparam TYPE_DELETE = 4'd4;
    localparam MESSAGE_ADD = 4'd2;
    localparam MESSAGE_REDUCE = 4'd3;
    localparam MESSAGE_EXECUTE = 4'd4;
    localparam MESSAGE_DELETE = 4'd5;
    localparam MESSAGE_REJECT = 4'd6;

    // Pipeline state: lookup, decode, link (first neighbour data, commit), far (second neighbour read), complete
    reg lookup_valid;
    reg decode_valid;
    reg link_valid;
    reg far_valid;
    reg complete_valid;
    reg [1:0] next_set;

    wire advance;

    // Issue the level and own node reads of the head event, outside the cycle of a second neighbour read
    // and outside the last two cycles of a BAND_BASE write
    wire issue = head_valid & clear_done & ~lookup_valid & ~decode_valid & ~far_valid & ~base_hold;
    wire [31:0] head_price = head_event[63:32];
    wire [31:0] head_offset = head_price - band_base;

    assign head_pop = issue;
    assign level_read = issue;
    assign level_read_side = head_event[20];
    assign level_read_row = head_offset[7:0];

    // Hold the event until its decode
    reg [3:0] event_type;
    reg event_side;
    reg [9:0] event_handle;
    reg [31:0] event_offset;
    reg [31:0] event_price;
    reg [31:0] event_quantity;
    reg [63:0] event_order_id;
    reg [63:0] event_stamp;
    reg [1:0] event_set;
    wire event_clk;

    clock_gate u_event_gate (
        .clk(clk),
        .enable(issue),
        .test_enable(scan_en),
        .gated_clk(event_clk)
    );

    always @(posedge event_clk) begin
        event_type <= head_event[3:0];
        event_side <= head_event[20];
        event_handle <= head_event[30:21];
        event_offset <= head_offset;
        event_price <= head_price;
        event_quantity <= head_event[95:64];
        event_order_id <= head_event[159:96];
        event_stamp <= head_event[255:192];
        event_set <= next_set;
    end

    wire [7:0] event_level = event_offset[7:0];

    // Register the level and own node words with forwarding, the range check, the level counts and the quantity left
    reg [51:0] level_word;
    reg level_valid;
    reg [127:0] node_word;
    reg event_in_range;
    reg [10:0] count_after_add;
    reg [10:0] count_after_remove;
    reg level_last;
    reg [32:0] quantity_left;
    wire lookup_clk;

    clock_gate u_lookup_gate (
        .clk(clk),
        .enable(lookup_valid),
        .test_enable(scan_en),
        .gated_clk(lookup_clk)
    );

    wire [63:0] level_read_word = level_forward;
    wire [10:0] level_read_count = level_read_word[62:52];
    wire [127:0] node_read_word = node_forward;

    always @(posedge lookup_clk) begin
        level_word <= level_read_word[51:0];
        level_valid <= level_read_word[63];
        node_word <= node_read_word;
        event_in_range <= event_offset[31:8] == 24'd0;
        count_after_add <= level_read_word[63] ? level_read_count + 11'd1 : 11'd1;
        count_after_remove <= level_read_count - 11'd1;
        level_last <= level_read_count == 11'd1;
        quantity_left <= {1'b0, node_read_word[95:64]} - {1'b0, event_quantity};
    end

    // Level word fields
    wire [31:0] level_price = level_word[31:0];
    wire [9:0] level_head = level_word[41:32];
    wire [9:0] level_tail = level_word[51:42];

    // Node word fields
    wire [63:0] node_order_id = node_word[63:0];
    wire [31:0] node_quantity = node_word[95:64];
    wire [9:0] node_previous = node_word[105:96];
    wire [9:0] node_next = node_word[115:106];
    wire [7:0] node_level = node_word[123:116];
    wire node_side = node_word[124];
    wire node_valid = node_word[125];
    wire node_head = node_word[126];
    wire node_tail = node_word[127];

    // Check the event in the specified order
    wire is_add = event_type == TYPE_ADD;
    wire is_reduce = event_type == TYPE_REDUCE;
    wire is_execute = event_type == TYPE_EXECUTE;
    wire is_delete = event_type == TYPE_DELETE;
    wire bad_type = ~(is_add | is_reduce | is_execute | is_delete);
    wire quantity_zero = ~is_delete & (event_quantity == 32'd0);
    wire handle_in_use = is_add & node_valid;
    wire handle_unknown = ~is_add & ~node_valid;

    // An add needs no price check, because BAND_BASE changes only while the book is empty
    wire mismatch = ~is_add & ((node_side != event_side) | (node_level != event_level));

    reg [3:0] reason;

    always @(*) begin
        if (bad_type)
            reason = 4'd1;
        else if (~event_in_range)
            reason = 4'd2;
        else if (quantity_zero)
            reason = 4'd3;
        else if (handle_in_use)
            reason = 4'd4;
        else if (handle_unknown)
            reason = 4'd5;
        else if (mismatch)
            reason = 4'd6;
        else
            reason = 4'd0;
    end

    wire accepted = reason == 4'd0;

    // Work out the new quantity and whether the order leaves
    wire leaves = is_delete | quantity_left[32] | (quantity_left[31:0] == 32'd0);
    wire [31:0] remaining = leaves ? 32'd0 : quantity_left[31:0];
    wire add_accepted = accepted & is_add;
    wire removed = accepted & ~is_add & leaves;

    // Build the new level word
    wire [63:0] level_after_add = {1'b1, count_after_add, event_handle, level_valid ? level_head : event_handle, event_price};
    wire [9:0] head_after_remove = node_head ? node_next : level_head;
    wire [9:0] tail_after_remove = node_tail ? node_previous : level_tail;
    wire [63:0] level_after_remove = {~level_last, count_after_remove, tail_after_remove, head_after_remove, level_price};

    assign level_write = add_accepted | removed;
    assign level_write_side = event_side;
    assign level_write_row = event_level;
    assign level_write_data = is_add ? level_after_add : level_after_remove;

    // Build the new own node word; a removed node keeps its links for the walker
    wire [127:0] node_after_add = {1'b1, ~level_valid, 1'b1, event_side, event_level, 10'd0, level_tail, event_quantity, event_order_id};
    wire [127:0] node_after_reduce = {node_word[127:96], remaining, node_order_id};
    wire [127:0] node_after_remove = {node_word[127:126], 1'b0, node_word[124:0]};

    assign own_write = accepted;
    assign own_handle = event_handle;
    assign own_data = is_add ? node_after_add : leaves ? node_after_remove : node_after_reduce;

    // Relink the neighbours: the old tail for an add, both neighbours for a removal
    assign previous_write = (add_accepted & level_valid) | (removed & ~node_head);
    assign previous_handle = is_add ? level_tail : node_previous;
    assign previous_link = is_add ? event_handle : node_next;
    assign previous_tail = is_add ? 1'b0 : node_tail;
    assign following_write = removed & ~node_tail;
    assign following_handle = node_next;
    assign following_link = node_previous;
    assign following_head = node_head;

    // Count the orders in the book, and report an add under way, for the BAND_BASE write check; an add
    // that issues in the cycle of the check has taken the old base too
    reg [10:0] order_count;

    always @(posedge clk) begin
        if (reset)
            order_count <= 11'd0;
        else if (advance & add_accepted)
            order_count <= order_count + 11'd1;
        else if (advance & removed)
            order_count <= order_count - 11'd1;
    end

    assign book_busy = (order_count != 11'd0) | ((lookup_valid | decode_valid) & is_add) | (issue & (head_event[3:0] == TYPE_ADD));

    // Load the write set once the delta can be taken and the set has drained
    assign advance = decode_valid & (~delta_valid | delta_ready) & set_free[event_set];
    assign set_load = advance;
    assign set_load_index = event_set;

    // Read the first neighbour at the decode whenever the event may need it, which keeps the checks off the macro enable
    wire previous_wanted = is_add ? level_valid : leaves & ~node_head;
    reg [9:0] far_handle;
    reg far_following;

    assign node_read = issue | (advance & previous_wanted) | (far_valid & far_following);
    assign node_read_handle = issue ? head_event[30:21] : far_valid ? far_handle : previous_handle;

    // Build the delta or reject message
    reg [127:0] message;

    always @(*) begin
        message = 128'd0;
        if (~accepted) begin
            message[127:124] = MESSAGE_REJECT;
            message[105:96] = event_handle;
            message[95:92] = reason;
            message[91:88] = event_type;
        end else begin
            message[114] = event_side;
            message[113:106] = event_level;
            message[105:96] = event_handle;
            if (is_add) begin
                message[127:124] = MESSAGE_ADD;
                message[95:64] = event_quantity;
                message[63:0] = event_order_id;
            end else if (is_delete) begin
                message[127:124] = MESSAGE_DELETE;
                message[95:64] = node_quantity;
            end else begin
                message[127:124] = is_reduce ? MESSAGE_REDUCE : MESSAGE_EXECUTE;
                message[95:64] = remaining;
                message[63:32] = event_quantity;
            end
        end
    end

    // Offer the message to the merge
    wire delta_clk;

    clock_gate u_delta_gate (
        .clk(clk),
        .enable(advance),
        .test_enable(scan_en),
        .gated_clk(delta_clk)
    );

    always @(posedge delta_clk) begin
        delta_message <= message;
        delta_stamp <= event_stamp;
    end

    always @(posedge clk) begin
        if (reset) begin
            delta_valid <= 1'b0;
            count_applied <= 1'b0;
            count_rejected <= 1'b0;
        end else begin
            delta_valid <= advance | (delta_valid & ~delta_ready);
            count_applied <= advance & accepted;
            count_rejected <= advance & ~accepted;
        end
    end

    // Keep what the commit, the second neighbour read and the walker need after the decode
    reg [1:0] link_set;
    reg link_following;
    reg link_accepted;
    reg link_added;
    reg link_side;
    reg [7:0] link_level;
    reg link_removed;
    reg [9:0] link_handle;
    reg [9:0] link_next;
    reg link_tail;
    reg [63:0] link_stamp;

    always @(posedge delta_clk) begin
        link_set <= event_set;
        link_following <= following_write;
        link_accepted <= accepted;
        link_added <= add_accepted;
        link_side <= event_side;
        link_level <= event_level;
        link_removed <= removed;
        link_handle <= event_handle;
        link_next <= node_next;
        link_tail <= node_tail;
        link_stamp <= event_stamp;
        far_handle <= following_handle;
    end

    // Commit the set when the first neighbour arrives, complete it when the second one does
    reg [1:0] far_set;
    reg [1:0] complete_set;

    assign commit = link_valid;
    assign commit_index = link_set;
    assign complete = complete_valid;
    assign complete_index = complete_set;

    always @(posedge clk) begin
        if (reset) begin
            lookup_valid <= 1'b0;
            decode_valid <= 1'b0;
            link_valid <= 1'b0;
            far_valid <= 1'b0;
            complete_valid <= 1'b0;
            next_set <= 2'd0;
        end else begin
            lookup_valid <= issue;
            decode_valid <= lookup_valid | (decode_valid & ~advance);
            link_valid <= advance;
            far_valid <= link_valid & link_following;
            complete_valid <= far_valid;
            if (issue)
                next_set <= next_set + 2'd1;
        end
    end

    always @(posedge clk) begin
        if (link_valid) begin
            far_set <= link_set;
            far_following <= link_following;
        end
        if (far_valid)
            complete_set <= far_set;
    end

    // Publish each commit to the walker, the collision check and the level map
    always @(posedge clk) begin
        if (reset) begin
            update_valid <= 1'b0;
            visible_stamp <= 64'd0;
        end else begin
            update_valid <= commit;
            if (commit)
                visible_stamp <= link_stamp;
        end
    end

    always @(posedge clk) begin
        if (commit) begin
            update_accepted <= link_accepted;
            update_added <= link_added;
            update_side <= link_side;
            update_level <= link_level;
            update_removed <= link_removed;
            update_handle <= link_handle;
            update_next <= link_next;
            update_tail <= link_tail;
        end
    end

endmodule
