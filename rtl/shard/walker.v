// Book image walker
module walker (
    input clk,
    input reset,
    input scan_en,
    input clear_done,
    input walker_enable,
    input [63:0] visible_stamp,
    output pass_due,
    input pass_ready,

    output search,
    output [9:0] search_from,
    input found_valid,
    input found,
    input [8:0] found_index,
    output level_clear,
    output [8:0] level_clear_index,

    output level_read,
    output level_read_side,
    output [7:0] level_read_row,
    input level_grant,
    output node_read,
    output [9:0] node_read_handle,
    input node_grant,
    input [63:0] level_forward,
    input [127:0] node_forward,

    output walker_window,
    output walker_side,
    output [7:0] walker_level,
    output [9:0] cursor_handle,
    output [9:0] next_handle,
    input level_hit,
    input cursor_hit,
    input next_hit,
    input [9:0] cursor_next,
    input cursor_end,

    output reg image_valid,
    output reg [127:0] image_message,
    output reg [63:0] image_stamp,
    input image_ready,
    output reg count_level,
    output reg count_pass
);

    // Message types
    localparam MESSAGE_LEVEL = 4'd8;
    localparam MESSAGE_ORDER = 4'd9;
    localparam MESSAGE_LEVEL_END = 4'd10;
    localparam MESSAGE_PASS_START = 4'd11;
    localparam MESSAGE_PASS_END = 4'd12;

    // States
    localparam IDLE = 4'd0;
    localparam START = 4'd1;
    localparam SELECT = 4'd2;
    localparam SEARCH = 4'd3;
    localparam LEVEL_READ = 4'd4;
    localparam LEVEL_WAIT = 4'd5;
    localparam NODE_READ = 4'd6;
    localparam NODE_WAIT = 4'd7;
    localparam LEVEL_END = 4'd8;
    localparam PASS_END = 4'd9;

    reg [3:0] state;
    reg [8:0] level_index;
    reg [9:0] search_position;
    reg [9:0] cursor;
    reg changed;
    reg [63:0] end_stamp;

    // Forwarded read data of the level and of the cursor node
    wire [63:0] level_word = level_forward;
    wire [127:0] node_word = node_forward;
    wire [31:0] level_price = level_word[31:0];
    wire [9:0] level_head = level_word[41:32];
    wire [10:0] level_count = level_word[62:52];
    wire level_valid = level_word[63];
    wire [9:0] node_next = node_word[115:106];
    wire node_valid = node_word[125];
    wire node_tail = node_word[127];

    // Read only while the message register is free, so that the data can always be taken
    wire message_free = ~image_valid;
    wire in_level_read = state == LEVEL_READ;
    wire in_level_wait = state == LEVEL_WAIT;
    wire in_node_read = state == NODE_READ;
    wire in_node_wait = state == NODE_WAIT;
    wire level_issue = level_read & level_grant;
    wire node_issue = node_read & node_grant;

    assign level_read = in_level_read & message_free & walker_enable;
    assign level_read_side = level_index[8];
    assign level_read_row = level_index[7:0];
    assign node_read = in_node_read & message_free & ~cursor_hit;
    assign node_read_handle = cursor;

    // Start a pass only when the merge can put its STAMP into the delta stream in the same cycle
    assign pass_due = (state == START) & walker_enable & message_free;
    wire pass_start = pass_due & pass_ready;

    // Ask the level map for the next level that may hold orders, and clear the bit of a level found empty
    wire in_search = state == SEARCH;
    wire take = in_search & found_valid & found & walker_enable;

    assign search = (state == SELECT) & walker_enable;
    assign search_from = search_position;
    assign level_clear = in_level_wait & ~level_valid;
    assign level_clear_index = level_index;

    // Expose the cursor and the next node to the collision check; a cursor hit holds back the read of the old cursor
    wire next_moved = next_hit & ~node_tail;

    assign walker_window = in_node_read | in_node_wait;
    assign walker_side = level_index[8];
    assign walker_level = level_index[7:0];
    assign cursor_handle = cursor;
    assign next_handle = node_next;

    // Build the image message; a level image starts only while the walker is enabled
    reg load;
    reg [127:0] message;
    reg [63:0] message_stamp;

    always @(*) begin
        load = 1'b0;
        message = 128'd0;
        message_stamp = visible_stamp;
        case (state)
            START: begin
                load = pass_start;
                message[127:124] = MESSAGE_PASS_START;
                message[63:0] = visible_stamp;
            end
            LEVEL_WAIT: begin
                load = level_valid & walker_enable;
                message[127:124] = MESSAGE_LEVEL;
                message[114:106] = level_index;
                message[105:95] = level_count;
                message[63:32] = level_price;
            end
            NODE_WAIT: begin
                load = node_valid;
                message[127:124] = MESSAGE_ORDER;
                message[105:96] = cursor;
                message[95:0] = node_word[95:0];
            end
            LEVEL_END: begin
                load = message_free;
                message[127:124] = MESSAGE_LEVEL_END;
                message[114:106] = level_index;
                message[105] = changed;
                message_stamp = end_stamp;
            end
            PASS_END: begin
                load = message_free;
                message[127:124] = MESSAGE_PASS_END;
                message[63:0] = visible_stamp;
            end
            default: begin
                load = 1'b0;
            end
        endcase
    end

    wire message_clk;

    clock_gate u_message_gate (
        .clk(clk),
        .enable(load),
        .test_enable(scan_en),
        .gated_clk(message_clk)
    );

    always @(posedge message_clk) begin
        image_message <= message;
        image_stamp <= message_stamp;
    end

    always @(posedge clk) begin
        if (reset) begin
            image_valid <= 1'b0;
            count_level <= 1'b0;
            count_pass <= 1'b0;
        end else begin
            image_valid <= load | (image_valid & ~image_ready);
            count_level <= load & (state == LEVEL_END);
            count_pass <= load & (state == PASS_END);
        end
    end

    // Step through the pass
    always @(posedge clk) begin
        if (reset) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (clear_done & walker_enable)
                        state <= START;
                end
                START: begin
                    if (~walker_enable)
                        state <= IDLE;
                    else if (message_free & pass_ready)
                        state <= SELECT;
                end
                SELECT: begin
                    if (~walker_enable)
                        state <= IDLE;
                    else
                        state <= SEARCH;
                end
                SEARCH: begin
                    if (found_valid) begin
                        if (~walker_enable)
                            state <= IDLE;
                        else if (found)
                            state <= LEVEL_READ;
                        else
                            state <= PASS_END;
                    end
                end
                LEVEL_READ: begin
                    if (~walker_enable)
                        state <= IDLE;
                    else if (level_issue)
                        state <= LEVEL_WAIT;
                end
                LEVEL_WAIT: begin
                    if (~walker_enable)
                        state <= IDLE;
                    else if (level_valid)
                        state <= NODE_READ;
                    else
                        state <= SELECT;
                end
                NODE_READ: begin
                    if (cursor_hit & cursor_end)
                        state <= LEVEL_END;
                    else if (node_issue)
                        state <= NODE_WAIT;
                end
                NODE_WAIT: begin
                    if (node_tail | (next_moved & cursor_end))
                        state <= LEVEL_END;
                    else
                        state <= NODE_READ;
                end
                LEVEL_END: begin
                    if (message_free)
                        state <= SELECT;
                end
                PASS_END: begin
                    if (message_free)
                        state <= START;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Keep the search position, the level, the cursor, the change flag and the end stamp; the end stamp is that of the last cycle in the window
    always @(posedge clk) begin
        if (pass_start)
            search_position <= 10'd0;
        else if (take)
            search_position <= {1'b0, found_index} + 10'd1;

        if (take)
            level_index <= found_index;

        if (in_level_wait)
            cursor <= level_head;
        else if (in_node_read & cursor_hit)
            cursor <= cursor_next;
        else if (in_node_wait & next_moved)
            cursor <= cursor_next;
        else if (in_node_wait)
            cursor <= node_next;

        if (in_level_wait)
            changed <= 1'b0;
        else if (level_hit)
            changed <= 1'b1;

        if (walker_window)
            end_stamp <= visible_stamp;
    end

endmodule
