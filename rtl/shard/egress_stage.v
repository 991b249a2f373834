// Egress staging queues
module egress_stage #(
    parameter STAGING_DEPTH = 4
) (
    input clk,
    input reset,
    input scan_en,
    input event_waiting,
    output delta_idle,
    output delta_space,
    output image_empty,

    input delta_valid,
    input delta_marker,
    input delta_alone,
    input [127:0] delta_marker_message,
    input [127:0] delta_message,
    output delta_ready,

    input image_valid,
    input image_marker,
    input [127:0] image_marker_message,
    input [127:0] image_message,
    output image_ready,

    output reg publish_valid,
    output reg [255:0] publish_data,
    output reg publish_delta,
    input publish_taken
);

    localparam IMAGE_DEPTH = 2;
    localparam [2:0] DELTA_FULL = STAGING_DEPTH[2:0];

    // Hold ready low for a cycle after reset
    reg active;

    always @(posedge clk) begin
        active <= ~reset;
    end

    // Register the taken pulse and keep the source of the last three offers
    reg taken;
    reg [2:0] offer_history;

    always @(posedge clk) begin
        if (reset) begin
            taken <= 1'b0;
            offer_history <= 3'd0;
        end else begin
            taken <= publish_taken;
            offer_history <= {offer_history[1:0], publish_delta};
        end
    end

    // A taken pulse pops the queue that made the offer three cycles before
    wire delta_pop_taken = taken & offer_history[2];
    wire image_pop_taken = taken & ~offer_history[2];

    // Remember the source of the last taken beat
    reg last_taken_delta;

    wire delta_taken_last = taken ? offer_history[2] : last_taken_delta;

    always @(posedge clk) begin
        if (reset)
            last_taken_delta <= 1'b0;
        else
            last_taken_delta <= delta_taken_last;
    end

    // Expect a delta from an event seen at the head of the event queue until the
    // next delta is taken. An event popped by the applier leaves the head three
    // cycles before its delta arrives.
    reg delta_expected;

    wire delta_take;

    always @(posedge clk) begin
        if (reset)
            delta_expected <= 1'b0;
        else
            delta_expected <= event_waiting | (delta_expected & ~(delta_take & ~delta_alone));
    end

    wire event_pending = event_waiting | delta_expected;

    assign delta_idle = ~event_pending;

    // Delta queue state
    reg [2:0] delta_count;
    reg [STAGING_DEPTH-1:0] delta_head;
    reg [STAGING_DEPTH-1:0] delta_write;
    reg [STAGING_DEPTH-1:0] delta_last;
    reg delta_last_lone;
    wire [STAGING_DEPTH*256-1:0] delta_beats;
    wire [STAGING_DEPTH-1:0] delta_second;

    wire delta_pop = delta_pop_taken & (delta_count != 3'd0);
    wire [2:0] delta_count_left = delta_count - {2'd0, delta_pop};
    wire delta_room = (delta_count != DELTA_FULL) | delta_pop;
    wire delta_offer = delta_count_left != 3'd0;
    wire delta_single = delta_count_left == 3'd1;

    assign delta_space = active & delta_room;

    // The offer register holds the delta head from the cycle after it is chosen,
    // so a head not chosen last cycle, or new after a pop, was never offered.
    wire delta_head_offered = publish_delta & ~delta_pop;

    // Image queue state
    reg [1:0] image_count;
    reg [IMAGE_DEPTH-1:0] image_head;
    reg [IMAGE_DEPTH-1:0] image_write;
    reg [IMAGE_DEPTH-1:0] image_last;
    reg image_last_lone;
    reg image_head_offered;
    reg image_pack_ok;
    wire [IMAGE_DEPTH*256-1:0] image_beats;
    wire [IMAGE_DEPTH-1:0] image_second;

    wire image_pop = image_pop_taken & (image_count != 2'd0);
    wire [1:0] image_count_left = image_count - {1'b0, image_pop};
    wire image_room = (image_count != 2'd2) | image_pop;
    wire image_offer = image_count_left != 2'd0;
    wire image_single = image_count_left == 2'd1;
    wire image_head_seen = image_head_offered & ~image_pop;

    assign image_empty = image_count == 2'd0;

    // Let an image beat go ahead of a lone delta head that was never offered
    // while another event is on its way, so that the next delta can join it. The
    // head is held only while it is also the last beat, the one beat a delta can
    // join, so a replay that keeps images from the slot cannot block the deltas.
    wire delta_hold = delta_taken_last & event_pending & delta_single & delta_last_lone & ~delta_head_offered & image_offer;
    wire delta_chosen = delta_offer & ~delta_hold;
    wire image_chosen = image_offer & ~delta_chosen;

    // A lone last beat takes a second message unless it is the head and on offer
    wire delta_tail_open = delta_last_lone & ((delta_count_left > 3'd1) | delta_hold);
    wire image_tail_open = image_last_lone & ((image_count_left > 2'd1) | (image_single & ~image_head_seen & ~image_chosen));

    // With the queue full the last beat is never the head, so it is open when lone.
    // Accept a delta for it when the delta was held a cycle and needs no marker, so
    // that ready is a function of registers. A two-beat queue takes the marker
    // compare into ready instead, because there a delta that waits a cycle mostly
    // finds the last beat promoted to the head, and the applier stalls at full rate.
    wire delta_pack_ready;

    generate
        if (STAGING_DEPTH == 2) begin : g_pack_direct
            assign delta_pack_ready = ~delta_marker;
        end else begin : g_pack_held
            reg pack_ok;

            always @(posedge clk) begin
                if (reset)
                    pack_ok <= 1'b0;
                else
                    pack_ok <= delta_valid & ~delta_ready & ~delta_marker;
            end

            assign delta_pack_ready = pack_ok;
        end
    endgenerate

    assign delta_ready = active & (delta_room | (delta_pack_ready & delta_last_lone));

    assign delta_take = delta_valid & delta_ready;
    wire delta_pack = delta_take & ~delta_marker & delta_tail_open;
    wire delta_new = delta_take & ~delta_pack;

    // Write the next free beat on every take while there is room, and the second
    // half of the last beat whenever it is open. The marker decides only the first
    // half and a flag that marks the second half as used, which keeps the stamp
    // compare out of the clock gate enables and off most of the data inputs.
    wire delta_fill = delta_take & delta_room;
    // A lone STAMP starts a closed beat and leaves an open beat ahead of it with EMPTY
    wire delta_join = delta_take & delta_tail_open & ~delta_alone;
    wire delta_paired = delta_marker & ~delta_alone;
    wire [127:0] delta_low_data = delta_marker ? delta_marker_message : delta_message;

    always @(posedge clk) begin
        if (reset) begin
            delta_count <= 3'd0;
            delta_head <= {{(STAGING_DEPTH - 1){1'b0}}, 1'b1};
            delta_write <= {{(STAGING_DEPTH - 1){1'b0}}, 1'b1};
            delta_last <= {1'b1, {(STAGING_DEPTH - 1){1'b0}}};
            delta_last_lone <= 1'b0;
        end else begin
            delta_count <= delta_count_left + {2'd0, delta_new};
            if (delta_pop)
                delta_head <= {delta_head[STAGING_DEPTH-2:0], delta_head[STAGING_DEPTH-1]};
            if (delta_new) begin
                delta_write <= {delta_write[STAGING_DEPTH-2:0], delta_write[STAGING_DEPTH-1]};
                delta_last <= delta_write;
            end
            if (delta_take)
                delta_last_lone <= delta_new & ~delta_marker;
        end
    end

    // Write delta beats
    genvar i;
    generate
        for (i = 0; i < STAGING_DEPTH; i = i + 1) begin : g_delta
            wire low_enable = delta_fill & delta_write[i];
            wire join_enable = delta_join & delta_last[i];
            wire low_clk;
            wire high_clk;
            reg [127:0] low;
            reg [127:0] high;
            reg high_used;

            clock_gate u_low_gate (
                .clk(clk),
                .enable(low_enable),
                .test_enable(scan_en),
                .gated_clk(low_clk)
            );

            clock_gate u_high_gate (
                .clk(clk),
                .enable(low_enable | join_enable),
                .test_enable(scan_en),
                .gated_clk(high_clk)
            );

            always @(posedge low_clk) begin
                low <= delta_low_data;
            end

            always @(posedge high_clk) begin
                high <= delta_message;
                high_used <= join_enable ^ delta_paired;
            end

            assign delta_beats[i * 256 +: 256] = {high, low};
            assign delta_second[i] = high_used;
        end
    endgenerate

    // Accept an image message for a full queue's last beat only when it was held a
    // cycle and needs no marker, so that image ready stays a function of registers.
    assign image_ready = active & (image_room | (image_pack_ok & image_last_lone));

    wire image_take = image_valid & image_ready;
    wire image_pack = image_take & ~image_marker & image_tail_open;
    wire image_new = image_take & ~image_pack;
    wire image_fill = image_take & image_room;
    wire image_join = image_take & image_tail_open;
    wire [127:0] image_low_data = image_marker ? image_marker_message : image_message;

    always @(posedge clk) begin
        if (reset) begin
            image_count <= 2'd0;
            image_head <= 2'b01;
            image_write <= 2'b01;
            image_last <= 2'b10;
            image_last_lone <= 1'b0;
            image_head_offered <= 1'b0;
            image_pack_ok <= 1'b0;
        end else begin
            image_count <= image_count_left + {1'b0, image_new};
            if (image_pop)
                image_head <= {image_head[0], image_head[1]};
            if (image_new) begin
                image_write <= {image_write[0], image_write[1]};
                image_last <= image_write;
            end
            if (image_take)
                image_last_lone <= image_new & ~image_marker;
            image_head_offered <= image_chosen | image_head_seen;
            image_pack_ok <= image_valid & ~image_take & ~image_marker;
        end
    end

    // Write image beats
    generate
        for (i = 0; i < IMAGE_DEPTH; i = i + 1) begin : g_image
            wire low_enable = image_fill & image_write[i];
            wire join_enable = image_join & image_last[i];
            wire low_clk;
            wire high_clk;
            reg [127:0] low;
            reg [127:0] high;
            reg high_used;

            clock_gate u_low_gate (
                .clk(clk),
                .enable(low_enable),
                .test_enable(scan_en),
                .gated_clk(low_clk)
            );

            clock_gate u_high_gate (
                .clk(clk),
                .enable(low_enable | join_enable),
                .test_enable(scan_en),
                .gated_clk(high_clk)
            );

            always @(posedge low_clk) begin
                low <= image_low_data;
            end

            always @(posedge high_clk) begin
                high <= image_message;
                high_used <= join_enable ^ image_marker;
            end

            assign image_beats[i * 256 +: 256] = {high, low};
            assign image_second[i] = high_used;
        end
    endgenerate

    // Read the heads as if this cycle's pops had already happened
    wire [STAGING_DEPTH-1:0] delta_read = delta_pop ? {delta_head[STAGING_DEPTH-2:0], delta_head[STAGING_DEPTH-1]} : delta_head;
    wire [IMAGE_DEPTH-1:0] image_read = image_pop ? {image_head[0], image_head[1]} : image_head;
    wire [STAGING_DEPTH-1:0] delta_select = delta_read & {STAGING_DEPTH{delta_chosen}};
    wire [IMAGE_DEPTH-1:0] image_select = image_read & {IMAGE_DEPTH{image_chosen}};
    wire [STAGING_DEPTH-1:0] delta_select_high = delta_select & delta_second;
    wire [IMAGE_DEPTH-1:0] image_select_high = image_select & image_second;

    // Select the offered beat with one AND-OR level over every entry, with EMPTY
    // in the second half of a beat that holds one message
    reg [255:0] offer_data;
    integer k;

    always @(*) begin
        offer_data = 256'd0;
        for (k = 0; k < STAGING_DEPTH; k = k + 1) begin
            offer_data[127:0] = offer_data[127:0] | (delta_beats[k * 256 +: 128] & {128{delta_select[k]}});
            offer_data[255:128] = offer_data[255:128] | (delta_beats[k * 256 + 128 +: 128] & {128{delta_select_high[k]}});
        end
        for (k = 0; k < IMAGE_DEPTH; k = k + 1) begin
            offer_data[127:0] = offer_data[127:0] | (image_beats[k * 256 +: 128] & {128{image_select[k]}});
            offer_data[255:128] = offer_data[255:128] | (image_beats[k * 256 + 128 +: 128] & {128{image_select_high[k]}});
        end
    end

    // Register the offer
    always @(posedge clk) begin
        if (reset) begin
            publish_valid <= 1'b0;
            publish_delta <= 1'b0;
        end else begin
            publish_valid <= delta_chosen | image_chosen;
            publish_delta <= delta_chosen;
        end
        publish_data <= offer_data;
    end

endmodule
