// Sequence merge and egress queues against a mutant
module egress_queues_miter (
    input reset_request,
    input take_request,
    input [1:0] shard_index,
    input event_waiting_next,
    input pass_due_next,
    input delta_offer,
    input [127:0] delta_message_next,
    input [63:0] delta_stamp_next,
    input image_offer,
    input [127:0] image_message_next,
    input [63:0] image_stamp_next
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

    // Applier and walker: a message, once offered, holds until it is taken
    reg event_waiting;
    reg pass_due;
    reg take;
    reg delta_valid;
    reg [127:0] delta_message;
    reg [63:0] delta_stamp;
    reg image_valid;
    reg [127:0] image_message;
    reg [63:0] image_stamp;
    wire delta_ready_design;
    wire image_ready_design;

    always @(posedge clk) begin
        event_waiting <= event_waiting_next;
        pass_due <= pass_due_next;
        take <= take_request;
        if (reset) begin
            delta_valid <= 1'b0;
            image_valid <= 1'b0;
        end else begin
            if (~delta_valid | delta_ready_design) begin
                delta_valid <= delta_offer;
                delta_message <= delta_message_next;
                delta_stamp <= delta_stamp_next;
            end
            if (~image_valid | image_ready_design) begin
                image_valid <= image_offer;
                image_message <= image_message_next;
                image_stamp <= image_stamp_next;
            end
        end
    end

    // Top: it takes an offer that stood two cycles before, and from one shard at most once in four cycles
    wire publish_valid_design;
    reg [2:0] offer_history;
    reg [2:0] taken_history;

`ifdef TAKE_ANY_OFFER
    wire publish_taken = take & ~(|taken_history);
`else
    wire publish_taken = take & offer_history[1] & ~(|taken_history);
`endif

    always @(posedge clk) begin
        if (reset) begin
            offer_history <= 3'd0;
            taken_history <= 3'd0;
        end else begin
            offer_history <= {offer_history[1:0], publish_valid_design};
            taken_history <= {taken_history[1:0], publish_taken};
        end
    end

    // Design and mutant
    wire pass_ready_design;
    wire publish_delta_design;
    wire [255:0] publish_data_design;
    wire pass_ready_mutant;
    wire delta_ready_mutant;
    wire image_ready_mutant;
    wire publish_valid_mutant;
    wire publish_delta_mutant;
    wire [255:0] publish_data_mutant;

    merge #(
        .STAGING_DEPTH(4)
    ) merge_design (
        .clk(clk),
        .reset(reset),
        .scan_en(1'b0),
        .shard_index(shard_index),
        .event_waiting(event_waiting),
        .pass_due(pass_due),
        .pass_ready(pass_ready_design),
        .delta_valid(delta_valid),
        .delta_message(delta_message),
        .delta_stamp(delta_stamp),
        .delta_ready(delta_ready_design),
        .image_valid(image_valid),
        .image_message(image_message),
        .image_stamp(image_stamp),
        .image_ready(image_ready_design),
        .publish_valid(publish_valid_design),
        .publish_data(publish_data_design),
        .publish_delta(publish_delta_design),
        .publish_taken(publish_taken)
    );

    merge_mutant #(
        .STAGING_DEPTH(4)
    ) merge_mutant (
        .clk(clk),
        .reset(reset),
        .scan_en(1'b0),
        .shard_index(shard_index),
        .event_waiting(event_waiting),
        .pass_due(pass_due),
        .pass_ready(pass_ready_mutant),
        .delta_valid(delta_valid),
        .delta_message(delta_message),
        .delta_stamp(delta_stamp),
        .delta_ready(delta_ready_mutant),
        .image_valid(image_valid),
        .image_message(image_message),
        .image_stamp(image_stamp),
        .image_ready(image_ready_mutant),
        .publish_valid(publish_valid_mutant),
        .publish_data(publish_data_mutant),
        .publish_delta(publish_delta_mutant),
        .publish_taken(publish_taken)
    );

    // Compare what the applier, the walker and the top sample at the next edge
    always @* begin
        if (checking && !clk) begin
            assert(pass_ready_design == pass_ready_mutant);
            assert(delta_ready_design == delta_ready_mutant);
            assert(image_ready_design == image_ready_mutant);
            assert(publish_valid_design == publish_valid_mutant);
            assert(publish_delta_design == publish_delta_mutant);
            assert(publish_data_design == publish_data_mutant);
        end
    end

    // Take the same state in both designs after the first edge, and require it while they run
    `define SAME_MERGE(path) \
    always @* begin \
        if (start) \
            assume(merge_design.path == merge_mutant.path); \
        if (checking && !clk) \
            assert(merge_design.path == merge_mutant.path); \
    end

    `SAME_MERGE(delta_seen)
    `SAME_MERGE(image_seen)
    `SAME_MERGE(delta_upper)
    `SAME_MERGE(image_upper)
    `SAME_MERGE(pass_wait)
    `SAME_MERGE(u_egress_stage.active)
    `SAME_MERGE(u_egress_stage.taken)
    `SAME_MERGE(u_egress_stage.offer_history)
    `SAME_MERGE(u_egress_stage.last_taken_delta)
    `SAME_MERGE(u_egress_stage.delta_expected)
    `SAME_MERGE(u_egress_stage.delta_count)
    `SAME_MERGE(u_egress_stage.delta_head)
    `SAME_MERGE(u_egress_stage.delta_write)
    `SAME_MERGE(u_egress_stage.delta_last)
    `SAME_MERGE(u_egress_stage.delta_last_lone)
    `SAME_MERGE(u_egress_stage.g_pack_held.pack_ok)
    `SAME_MERGE(u_egress_stage.image_count)
    `SAME_MERGE(u_egress_stage.image_head)
    `SAME_MERGE(u_egress_stage.image_write)
    `SAME_MERGE(u_egress_stage.image_last)
    `SAME_MERGE(u_egress_stage.image_last_lone)
    `SAME_MERGE(u_egress_stage.image_head_offered)
    `SAME_MERGE(u_egress_stage.image_pack_ok)
    `SAME_MERGE(u_egress_stage.publish_valid)
    `SAME_MERGE(u_egress_stage.publish_delta)
    `SAME_MERGE(u_egress_stage.publish_data)

    for (genvar i = 0; i < 4; i++) begin : g_delta_state
        `SAME_MERGE(u_egress_stage.g_delta[i].low)
        `SAME_MERGE(u_egress_stage.g_delta[i].high)
        `SAME_MERGE(u_egress_stage.g_delta[i].high_used)
    end

    for (genvar i = 0; i < 2; i++) begin : g_image_state
        `SAME_MERGE(u_egress_stage.g_image[i].low)
        `SAME_MERGE(u_egress_stage.g_image[i].high)
        `SAME_MERGE(u_egress_stage.g_image[i].high_used)
    end

`ifndef TAKE_ANY_OFFER
    // Queue invariants of the design, which the inductive step needs: an image offer that the top can
    // still take finds its beat in the queue
    wire [1:0] image_count = merge_design.u_egress_stage.image_count;
    wire [2:0] source_history = merge_design.u_egress_stage.offer_history;
    wire taken = merge_design.u_egress_stage.taken;

    always @* begin
        if (checking && !clk) begin
            assert(image_count <= 2'd2);
            assert(merge_design.u_egress_stage.delta_count <= 3'd4);
            assert(taken == taken_history[0]);
            assert(!taken || offer_history[2]);
            if (taken && !source_history[2])
                assert(image_count != 2'd0);
            if (offer_history[1] && !source_history[1] && taken_history == 3'd0)
                assert(image_count != 2'd0);
            if (offer_history[0] && !source_history[0] && taken_history[1:0] == 2'd0)
                assert(image_count != 2'd0);
            if (publish_valid_design && !publish_delta_design)
                assert(image_count != 2'd0);
        end
    end
`endif

endmodule
