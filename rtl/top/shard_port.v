// Top-side registers at one shard boundary
module shard_port (
    input clk,
    input reset,
    input test_enable,

    // Events from the steering stage
    input event_send,
    input [255:0] event_data,
    input credit_spend,
    output credit_available,

    // Beats toward the egress frame
    output offer_valid,
    output offer_delta,
    output [255:0] offer_data,
    input offer_take,

    // Register ring through the shard
    input ring_previous_valid,
    input [15:0] ring_previous_data,
    output reg ring_next_valid,
    output reg [15:0] ring_next_data,

    // Shard boundary
    output reg shard_rst_n,
    output reg shard_event_valid,
    output reg [255:0] shard_event_data,
    input shard_event_credit,
    input shard_publish_valid,
    input [255:0] shard_publish_data,
    input shard_publish_delta,
    output reg shard_publish_taken,
    output reg shard_ring_in_valid,
    output reg [15:0] shard_ring_in_data,
    input shard_ring_out_valid,
    input [15:0] shard_ring_out_data
);

    // Register the shard reset once more at its boundary
    always @(posedge clk) begin
        shard_rst_n <= ~reset;
    end

    // Capture the returned credits and count the credits held
    reg credit_returned;
    reg [2:0] credits;

    always @(posedge clk) begin
        if (reset) begin
            credit_returned <= 1'b0;
            credits <= 3'd0;
        end else begin
            credit_returned <= shard_event_credit;
            credits <= credits + {2'd0, credit_returned} - {2'd0, credit_spend};
        end
    end

    assign credit_available = credits != 3'd0;

    // Launch events
    always @(posedge clk) begin
        if (reset)
            shard_event_valid <= 1'b0;
        else
            shard_event_valid <= event_send;
    end

    wire event_clk;

    clock_gate u_event_gate (
        .clk(clk),
        .enable(event_send),
        .test_enable(test_enable),
        .gated_clk(event_clk)
    );

    always @(posedge event_clk) begin
        shard_event_data <= event_data;
    end

    // Capture the offered beat every cycle
    reg publish_valid;
    reg publish_delta;
    reg [255:0] publish_data;

    always @(posedge clk) begin
        if (reset) begin
            publish_valid <= 1'b0;
            publish_delta <= 1'b0;
        end else begin
            publish_valid <= shard_publish_valid;
            publish_delta <= shard_publish_delta;
        end
        publish_data <= shard_publish_data;
    end

    assign offer_valid = publish_valid;
    assign offer_delta = publish_delta;
    assign offer_data = publish_data;

    // Return the taken pulse
    always @(posedge clk) begin
        if (reset)
            shard_publish_taken <= 1'b0;
        else
            shard_publish_taken <= offer_take;
    end

    // Launch ring flits into the shard and capture its flits
    always @(posedge clk) begin
        if (reset) begin
            shard_ring_in_valid <= 1'b0;
            ring_next_valid <= 1'b0;
        end else begin
            shard_ring_in_valid <= ring_previous_valid;
            ring_next_valid <= shard_ring_out_valid;
        end
        shard_ring_in_data <= ring_previous_data;
        ring_next_data <= shard_ring_out_data;
    end

endmodule
