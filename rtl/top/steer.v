// Steering table match and sequence stamp
module steer (
    input clk,
    input reset,
    input test_enable,

    input event_valid,
    input [191:0] event_data,
    output event_take,

    input [63:0] instrument_table,
    input [3:0] credit_available,
    output [3:0] credit_spend,

    output reg [3:0] shard_send,
    output reg [255:0] stamped_event,

    output reg [63:0] next_stamp,
    output reg [31:0] dropped
);

    // Match the instrument against every table entry
    wire [15:0] instrument = event_data[19:4];
    wire [3:0] match;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_match
            assign match[i] = instrument == instrument_table[16 * i +: 16];
        end
    endgenerate

    // Pick the lowest-numbered matching shard
    wire [3:0] target;

    assign target[0] = match[0];
    assign target[1] = match[1] & ~match[0];
    assign target[2] = match[2] & ~|match[1:0];
    assign target[3] = match[3] & ~|match[2:0];

    wire mapped = |match;
    wire granted = |(target & credit_available);

    // Drop unmapped events and stall on a missing credit
    assign event_take = event_valid & (~mapped | granted);
    assign credit_spend = {4{event_valid}} & target & credit_available;

    wire send = |credit_spend;
    wire drop = event_valid & ~mapped;

    always @(posedge clk) begin
        if (reset) begin
            shard_send <= 4'd0;
            dropped <= 32'd0;
        end else begin
            shard_send <= credit_spend;
            if (drop)
                dropped <= dropped + 32'd1;
        end
    end

    // Stamp the event into its reserved bits; the reset runs through the gate too
    wire stamp_clk;

    clock_gate u_stamp_gate (
        .clk(clk),
        .enable(send | reset),
        .test_enable(test_enable),
        .gated_clk(stamp_clk)
    );

    always @(posedge stamp_clk) begin
        if (reset)
            next_stamp <= 64'd1;
        else
            next_stamp <= next_stamp + 64'd1;
        stamped_event <= {next_stamp, event_data};
    end

endmodule
