// Egress staging queues
module egress_stage #(
    parameter STAGING_DEPTH = 4
) (
    input clk,
    input reset,
    input scan_en,

    input delta_valid,
    input delta_marker,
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

    // Delta queue state
    reg [2:0] delta_count;
    reg [STAGING_DEPTH-1:0] delta_head;
    reg [STAGING_DEPTH-1:0] delta_write;
    reg [STAGING_DEPTH-1:0] delta_last;
    reg delta_last_lone;
    wire [STAGING_DEPTH*256-1:0] delta_beats;

    wire delta_pop = delta_pop_taken & (delta_count != 3'd0);
    wire [2:0] delta_count_left = delta_count - {2'd0, delta_pop};
    wire delta_room = (delta_count != DELTA_FULL) | delta_pop;

    // Add to the last beat only while another beat stands ahead of it, because the
    // head beat may already be on offer and an offered beat never changes.
    wire delta_tail_open = delta_last_lone & (delta_count_left > 3'd1);

    // Accept a delta for the last beat when it was held a cycle and needs no marker,
    // so that ready is a function of registers. A two-beat queue takes the marker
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

    assign delta_ready = active & (delta_room | (delta_pack_ready & delta_tail_open));

    wire delta_take = delta_valid & delta_ready;
    wire delta_pack = delta_take & ~delta_marker & delta_tail_open;
    wire delta_new = delta_take & ~delta_pack;
    wire [127:0] delta_low_data = delta_marker ? delta_marker_message : delta_message;
    wire [127:0] delta_high_data = delta_message & {128{delta_marker | delta_tail_open}};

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
            wire low_enable = delta_new & delta_write[i];
            wire high_enable = low_enable | (delta_pack & delta_last[i]);
            wire low_clk;
            wire high_clk;
            reg [127:0] low;
            reg [127:0] high;

            clock_gate u_low_gate (
                .clk(clk),
                .enable(low_enable),
                .test_enable(scan_en),
                .gated_clk(low_clk)
            );

            clock_gate u_high_gate (
                .clk(clk),
                .enable(high_enable),
                .test_enable(scan_en),
                .gated_clk(high_clk)
            );

            always @(posedge low_clk) begin
                low <= delta_low_data;
            end

            always @(posedge high_clk) begin
                high <= delta_high_data;
            end

            assign delta_beats[i * 256 +: 256] = {high, low};
        end
    endgenerate

    // Image queue state
    reg [1:0] image_count;
    reg [IMAGE_DEPTH-1:0] image_head;
    reg [IMAGE_DEPTH-1:0] image_write;
    reg [IMAGE_DEPTH-1:0] image_last;
    reg image_last_lone;
    reg image_pack_ok;
    wire [IMAGE_DEPTH*256-1:0] image_beats;

    wire image_pop = image_pop_taken & (image_count != 2'd0);
    wire [1:0] image_count_left = image_count - {1'b0, image_pop};
    wire image_room = (image_count != 2'd2) | image_pop;
    wire image_tail_open = image_last_lone & (image_count_left > 2'd1);

    // Accept an image message for the last beat only when it was held a cycle and
    // needs no marker, so that image ready stays a function of registers.
    assign image_ready = active & (image_room | (image_pack_ok & image_tail_open));

    wire image_take = image_valid & image_ready;
    wire image_pack = image_take & ~image_marker & image_tail_open;
    wire image_new = image_take & ~image_pack;
    wire [127:0] image_low_data = image_marker ? image_marker_message : image_message;
    wire [127:0] image_high_data = image_message & {128{image_marker | image_tail_open}};

    always @(posedge clk) begin
        if (reset) begin
            image_count <= 2'd0;
            image_head <= 2'b01;
            image_write <= 2'b01;
            image_last <= 2'b10;
            image_last_lone <= 1'b0;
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
            image_pack_ok <= image_valid & ~image_take & ~image_marker;
        end
    end

    // Write image beats
    generate
        for (i = 0; i < IMAGE_DEPTH; i = i + 1) begin : g_image
            wire low_enable = image_new & image_write[i];
            wire high_enable = low_enable | (image_pack & image_last[i]);
            wire low_clk;
            wire high_clk;
            reg [127:0] low;
            reg [127:0] high;

            clock_gate u_low_gate (
                .clk(clk),
                .enable(low_enable),
                .test_enable(scan_en),
                .gated_clk(low_clk)
            );

            clock_gate u_high_gate (
                .clk(clk),
                .enable(high_enable),
                .test_enable(scan_en),
                .gated_clk(high_clk)
            );

            always @(posedge low_clk) begin
                low <= image_low_data;
            end

            always @(posedge high_clk) begin
                high <= image_high_data;
            end

            assign image_beats[i * 256 +: 256] = {high, low};
        end
    endgenerate

    // Choose the offer as if this cycle's pop had already happened
    wire delta_offer = delta_count_left != 3'd0;
    wire image_offer = image_count_left != 2'd0;
    wire [STAGING_DEPTH-1:0] delta_read = delta_pop ? {delta_head[STAGING_DEPTH-2:0], delta_head[STAGING_DEPTH-1]} : delta_head;
    wire [IMAGE_DEPTH-1:0] image_read = image_pop ? {image_head[0], image_head[1]} : image_head;
    wire [STAGING_DEPTH-1:0] delta_select = delta_read & {STAGING_DEPTH{delta_offer}};
    wire [IMAGE_DEPTH-1:0] image_select = image_read & {IMAGE_DEPTH{image_offer & ~delta_offer}};

    // Select the offered beat with one AND-OR level over every entry
    reg [255:0] offer_data;
    integer k;

    always @(*) begin
        offer_data = 256'd0;
        for (k = 0; k < STAGING_DEPTH; k = k + 1) begin
            offer_data = offer_data | (delta_beats[k * 256 +: 256] & {256{delta_select[k]}});
        end
        for (k = 0; k < IMAGE_DEPTH; k = k + 1) begin
            offer_data = offer_data | (image_beats[k * 256 +: 256] & {256{image_select[k]}});
        end
    end

    // Register the offer
    always @(posedge clk) begin
        if (reset) begin
            publish_valid <= 1'b0;
            publish_delta <= 1'b0;
        end else begin
            publish_valid <= delta_offer | image_offer;
            publish_delta <= delta_offer;
        end
        publish_data <= offer_data;
    end

endmodule
