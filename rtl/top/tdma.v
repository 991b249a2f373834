// Egress frame, beat selection and egress port
module tdma (
    input clk,
    input reset,
    input test_enable,

    // Offers of the four shards
    input [3:0] offer_valid,
    input [3:0] offer_delta,
    input [1023:0] offer_data,
    output [3:0] offer_take,

    // Replay beats
    input replay_ready,
    input [255:0] replay_data,
    input publish_blocked,
    output replay_take,

    // Numbered beats
    output publish,
    output [255:0] publish_data,
    output reg [47:0] beat_number,

    // Egress port
    output reg egress_valid,
    input egress_ready,
    output reg [255:0] egress_data,
    output reg egress_replay,
    output replay_in_egress
);

    localparam [3:0] TYPE_IDLE = 4'd1;

    // Current slot, one-hot
    reg [3:0] slot;
    reg skid_valid;
    reg skid_replay;
    reg [255:0] skid_data;

    // Issue a beat whenever the skid buffer is empty
    wire issue = ~skid_valid & ~reset;

    // Select the slot's shard beat beside the shard ports
    // The selection is kept as a module of its own, so that layout can place it in the spine and only the
    // selected beat crosses to the egress register.
    wire slot_offer;
    wire slot_delta;
    wire [255:0] slot_data;

    slot_select u_slot_select (
        .slot(slot),
        .offer_valid(offer_valid),
        .offer_delta(offer_delta),
        .offer_data(offer_data),
        .slot_valid(slot_offer),
        .slot_delta(slot_delta),
        .slot_data(slot_data)
    );

    // Rank the sources of this slot
    wire send_delta = slot_delta & ~publish_blocked;
    wire send_replay = ~send_delta & replay_ready;
    wire send_image = slot_offer & ~slot_delta & ~publish_blocked & ~replay_ready;
    wire send_shard = send_delta | send_image;
    wire send_idle = ~send_shard & ~send_replay;

    assign offer_take = {4{issue & send_shard}} & slot;
    assign replay_take = issue & send_replay;
    assign publish = issue & send_shard;

    // Select the beat
    wire [1:0] slot_index = {slot[3] | slot[2], slot[3] | slot[1]};
    wire [255:0] idle_beat = {128'd0, TYPE_IDLE, slot_index, 122'd0};

    wire [255:0] beat = ({256{send_replay}} & replay_data) | ({256{send_idle}} & idle_beat) |
        ({256{send_shard}} & slot_data);

    // Write only shard beats to the gap-fill buffer, which takes them on publish alone
    assign publish_data = slot_data;

    // Advance the frame and number the published beats
    always @(posedge clk) begin
        if (reset) begin
            slot <= 4'b0001;
            beat_number <= 48'd0;
        end else begin
            if (issue)
                slot <= {slot[2:0], slot[3]};
            if (publish)
                beat_number <= beat_number + 48'd1;
        end
    end

    // Load the port register on every transfer, from the skid buffer first
    wire egress_load = egress_ready | ~egress_valid;

    always @(posedge clk) begin
        if (reset) begin
            egress_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            egress_valid <= 1'b1;
            skid_valid <= ~egress_load;
        end
    end

    wire port_clk;
    wire skid_clk;

    clock_gate u_port_gate (
        .clk(clk),
        .enable(egress_load),
        .test_enable(test_enable),
        .gated_clk(port_clk)
    );

    clock_gate u_skid_gate (
        .clk(clk),
        .enable(~skid_valid),
        .test_enable(test_enable),
        .gated_clk(skid_clk)
    );

    always @(posedge port_clk) begin
        egress_data <= skid_valid ? skid_data : beat;
        egress_replay <= skid_valid ? skid_replay : send_replay;
    end

    always @(posedge skid_clk) begin
        skid_data <= beat;
        skid_replay <= send_replay;
    end

    assign replay_in_egress = egress_replay | (skid_valid & skid_replay);

endmodule
