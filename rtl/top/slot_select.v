// Shard beat of the current slot
(* keep_hierarchy *)
module slot_select (
    input [3:0] slot,
    input [3:0] offer_valid,
    input [3:0] offer_delta,
    input [1023:0] offer_data,
    output slot_valid,
    output slot_delta,
    output [255:0] slot_data
);

    assign slot_valid = |(slot & offer_valid);
    assign slot_delta = |(slot & offer_valid & offer_delta);

    // Select the beat of the slot's shard
    reg [255:0] beat;
    integer j;

    always @(*) begin
        beat = 256'd0;
        for (j = 0; j < 4; j = j + 1)
            beat = beat | ({256{slot[j]}} & offer_data[256 * j +: 256]);
    end

    assign slot_data = beat;

endmodule
