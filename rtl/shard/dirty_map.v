// Dirty level map
module dirty_map (
    input clk,
    input reset,

    input pass_start,
    input take,
    output next_valid,
    output reg next_empty,
    output [8:0] next_index
);

    // One bit per level and side, bid levels first, and one flag per group of sixteen not yet searched
    reg [511:0] dirty;
    reg [31:0] group_any;

    // Hold the group under search and its remaining bits
    reg stage_valid;
    reg [4:0] stage_group;
    reg [15:0] stage_bits;
    reg [3:0] first_bit;
    integer m;

    always @(*) begin
        first_bit = 4'd0;
        for (m = 15; m >= 0; m = m - 1) begin
            if (stage_bits[m])
                first_bit = m[3:0];
        end
    end

    wire [15:0] bits_left = stage_bits & ~(16'd1 << first_bit);
    wire group_done = take & (bits_left == 16'd0);

    assign next_valid = stage_valid;
    assign next_index = {stage_group, first_bit};

    // Clear the taken bit one cycle later to keep the take off the wide path
    reg take_delayed;
    reg [8:0] take_index;

    always @(posedge clk) begin
        if (reset)
            take_delayed <= 1'b0;
        else
            take_delayed <= take;
        take_index <= next_index;
    end

    wire [511:0] taken = take_delayed ? {511'd0, 1'b1} << take_index : 512'd0;

    always @(posedge clk) begin
        if (pass_start)
            dirty <= {512{1'b1}};
        else
            dirty <= dirty & ~taken;
    end

    // Search the next group in two steps once a group is used up
    reg [1:0] search_step;
    reg [4:0] search_group;
    reg [31:0] search_select;
    reg search_found;
    reg [4:0] first_group;
    integer n;

    always @(*) begin
        first_group = 5'd0;
        for (n = 31; n >= 0; n = n - 1) begin
            if (group_any[n])
                first_group = n[4:0];
        end
    end

    always @(posedge clk) begin
        if (reset) begin
            stage_valid <= 1'b0;
            search_step <= 2'd0;
            next_empty <= 1'b0;
        end else if (pass_start) begin
            stage_valid <= 1'b0;
            search_step <= 2'd1;
            next_empty <= 1'b0;
        end else if (group_done) begin
            stage_valid <= 1'b0;
            search_step <= 2'd1;
        end else if (search_step == 2'd1) begin
            search_step <= 2'd2;
        end else if (search_step == 2'd2) begin
            search_step <= 2'd0;
            stage_valid <= search_found;
            next_empty <= ~search_found;
        end
    end

    // Mark a group as used once it is loaded into the stage
    always @(posedge clk) begin
        if (pass_start)
            group_any <= {32{1'b1}};
        else if (search_step == 2'd2)
            group_any <= group_any & ~search_select;
    end

    // Select the group by a registered one-hot word
    reg [15:0] group_bits;
    integer g;

    always @(*) begin
        group_bits = 16'd0;
        for (g = 0; g < 32; g = g + 1) begin
            group_bits = group_bits | ({16{search_select[g]}} & dirty[16 * g +: 16]);
        end
    end

    always @(posedge clk) begin
        if (take)
            stage_bits <= bits_left;
        else if (search_step == 2'd2)
            stage_bits <= group_bits;

        if (search_step == 2'd1) begin
            search_group <= first_group;
            search_select <= {31'd0, 1'b1} << first_group;
            search_found <= |group_any;
        end

        if (search_step == 2'd2)
            stage_group <= search_group;
    end

endmodule
