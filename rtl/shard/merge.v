// Sequence merge
module merge #(
    parameter STAGING_DEPTH = 4
) (
    input clk,
    input reset,
    input scan_en,
    input [1:0] shard_index,
    input event_waiting,
    input pass_due,
    output pass_ready,

    // verilator lint_off UNUSEDSIGNAL
    input delta_valid,
    input [127:0] delta_message,
    input [63:0] delta_stamp,
    output delta_ready,

    input image_valid,
    input [127:0] image_message,
    input [63:0] image_stamp,
    // verilator lint_on UNUSEDSIGNAL
    output image_ready,

    output publish_valid,
    output [255:0] publish_data,
    output publish_delta,
    input publish_taken
);

    localparam [3:0] TYPE_STAMP = 4'd7;
    localparam [3:0] TYPE_PASS_START = 4'd11;
    localparam [3:0] TYPE_PASS_END = 4'd12;

    // Upper stamp bits last published in each stream
    reg delta_seen;
    reg image_seen;
    reg [56:0] delta_upper;
    reg [56:0] image_upper;

    // Mark a delta whose upper stamp bits differ from the last one
    wire delta_marker = ~delta_seen | (delta_stamp[63:7] != delta_upper);

    // Put a pass STAMP into the delta stream in the cycle in which the walker takes its PASS_START.
    // With no delta waiting at the applier, the stamp of the last delta taken equals the pass's as-of
    // stamp, and the applier still holds it; before the first delta the STAMP carries 0.
    wire delta_idle;
    wire delta_space;
    wire image_empty;
    reg [2:0] pass_wait;

    // The last PASS_START must have left first, so that pass STAMPs and PASS_STARTs alternate
    assign pass_ready = delta_space & image_empty & ~delta_valid & (delta_idle | (pass_wait == 3'd7));
    wire pass_insert = pass_due & pass_ready;

    // Wait for a cycle with no event on its way, so that the STAMP beat never delays a lone delta,
    // unless events have been on their way for seven cycles in a row
    always @(posedge clk) begin
        if (reset | delta_idle)
            pass_wait <= 3'd0;
        else if (pass_wait != 3'd7)
            pass_wait <= pass_wait + 3'd1;
    end

    wire [63:0] marker_stamp = delta_stamp & {64{delta_valid | delta_seen}};
    wire [127:0] delta_marker_message = {TYPE_STAMP, shard_index, 1'b0, 57'd0, marker_stamp};
    wire [127:0] delta_stamped = {delta_message[127:124], shard_index, delta_stamp[6:0], delta_message[114:0]};

    // Pass markers carry the full stamp and need no marker of their own
    wire [3:0] image_type = image_message[127:124];
    wire image_pass = (image_type == TYPE_PASS_START) | (image_type == TYPE_PASS_END);
    wire image_marker = ~image_pass & (~image_seen | (image_stamp[63:7] != image_upper));
    wire [127:0] image_marker_message = {TYPE_STAMP, shard_index, 1'b1, 57'd0, image_stamp};
    wire [6:0] image_low_stamp = image_stamp[6:0] & {7{~image_pass}};
    wire [127:0] image_stamped = {image_type, shard_index, image_low_stamp, image_message[114:0]};

    wire delta_take = delta_valid & delta_ready;
    wire image_take = image_valid & image_ready;

    always @(posedge clk) begin
        if (reset) begin
            delta_seen <= 1'b0;
            image_seen <= 1'b0;
        end else begin
            delta_seen <= delta_seen | delta_take;
            image_seen <= image_seen | image_take;
        end
    end

    // Track the upper stamp bits
    wire delta_upper_clk;
    wire image_upper_clk;

    clock_gate u_delta_upper_gate (
        .clk(clk),
        .enable(delta_take),
        .test_enable(scan_en),
        .gated_clk(delta_upper_clk)
    );

    clock_gate u_image_upper_gate (
        .clk(clk),
        .enable(image_take),
        .test_enable(scan_en),
        .gated_clk(image_upper_clk)
    );

    always @(posedge delta_upper_clk) begin
        delta_upper <= delta_stamp[63:7];
    end

    always @(posedge image_upper_clk) begin
        image_upper <= image_stamp[63:7];
    end

    // Pack and stage beats
    egress_stage #(
        .STAGING_DEPTH(STAGING_DEPTH)
    ) u_egress_stage (
        .clk(clk),
        .reset(reset),
        .scan_en(scan_en),
        .event_waiting(event_waiting),
        .delta_idle(delta_idle),
        .delta_space(delta_space),
        .image_empty(image_empty),
        .delta_valid(delta_valid | pass_insert),
        .delta_marker(delta_marker | pass_insert),
        .delta_alone(pass_insert),
        .delta_marker_message(delta_marker_message),
        .delta_message(delta_stamped),
        .delta_ready(delta_ready),
        .image_valid(image_valid),
        .image_marker(image_marker),
        .image_marker_message(image_marker_message),
        .image_message(image_stamped),
        .image_ready(image_ready),
        .publish_valid(publish_valid),
        .publish_data(publish_data),
        .publish_delta(publish_delta),
        .publish_taken(publish_taken)
    );

endmodule
