// Level map of the levels that may hold orders
module dirty_map (
    input clk,
    input reset,
    input scan_en,

    input level_set,
    input [8:0] level_set_index,
    input level_clear,
    input [8:0] level_clear_index,

    input search,
    input [9:0] search_from,
    output reg found_valid,
    output reg found,
    output reg [8:0] found_index
);

    // One bit per level and side, bid levels first, and one flag per group of sixteen bits
    reg [511:0] level_bits;
    reg [31:0] group_any;
    reg [511:0] bits_next;
    integer i;

    // Set the bit of an added level over the clear of a level found empty
    always @(*) begin
        for (i = 0; i < 512; i = i + 1) begin
            bits_next[i] = (level_bits[i] & ~(level_clear & (level_clear_index == i[8:0]))) | (level_set & (level_set_index == i[8:0]));
        end
    end

    integer g;

    always @(posedge clk) begin
        if (reset) begin
            level_bits <= 512'd0;
            group_any <= 32'd0;
        end else begin
            level_bits <= bits_next;
            for (g = 0; g < 32; g = g + 1) begin
                group_any[g] <= |bits_next[16 * g +: 16];
            end
        end
    end

    // Search state: the first group at or after the position, then the first bit in that group
    localparam IDLE = 2'd0;
    localparam GROUP = 2'd1;
    localparam BIT = 2'd2;

    reg [1:0] step;
    reg bit_step;
    reg bit_step_copy;
    reg [3:0] position;
    reg [31:0] group_mask;
    reg [31:0] after_mask;
    reg [31:0] position_group;
    reg [31:0] group_select;
    reg [4:0] group_index;
    reg same_group;

    // Find the first group with a set bit among the groups that the registered mask leaves
    wire [31:0] group_candidate = group_any & group_mask;
    wire [31:0] candidate_less = group_candidate - 32'd1;
    wire [31:0] first_group_select = group_candidate & ~candidate_less;
    wire [31:0] after_group = ~(group_candidate ^ candidate_less);
    integer n;

    // Encode the selected group in the bit step
    always @(*) begin
        group_index = 5'd0;
        for (n = 0; n < 32; n = n + 1) begin
            group_index = group_index | ({5{group_select[n]}} & n[4:0]);
        end
    end

    wire group_found = |group_candidate;

    // Mask the groups before a new search position, or up to the group just searched
    reg [31:0] start_mask;
    reg [31:0] start_group;
    integer q;

    always @(*) begin
        for (q = 0; q < 32; q = q + 1) begin
            start_mask[q] = ~search_from[9] & (q[4:0] >= search_from[8:4]);
            start_group[q] = q[4:0] == search_from[8:4];
        end
    end



    // Find the first set bit of the selected group, above the position in the first group
    reg [15:0] group_bits;
    reg [3:0] first_bit;
    integer m;

    always @(*) begin
        group_bits = 16'd0;
        for (m = 0; m < 32; m = m + 1) begin
            group_bits = group_bits | ({16{group_select[m]}} & level_bits[16 * m +: 16]);
        end
    end

    wire [15:0] low_mask = same_group ? (16'hFFFF << position) : 16'hFFFF;
    wire [15:0] masked_bits = group_bits & low_mask;
    wire bit_found = |masked_bits;

    always @(*) begin
        first_bit = 4'd0;
        for (m = 15; m >= 0; m = m - 1) begin
            if (masked_bits[m])
                first_bit = m[3:0];
        end
    end

    // Step through the search
    always @(posedge clk) begin
        if (reset) begin
            step <= IDLE;
            bit_step <= 1'b0;
            bit_step_copy <= 1'b0;
            found_valid <= 1'b0;
            found <= 1'b0;
        end else begin
            bit_step <= (step == GROUP) & group_found;
            bit_step_copy <= (step == GROUP) & group_found;
            found_valid <= 1'b0;
            case (step)
                IDLE: begin
                    if (search)
                        step <= GROUP;
                end
                GROUP: begin
                    if (group_found) begin
                        step <= BIT;
                    end else begin
                        step <= IDLE;
                        found_valid <= 1'b1;
                        found <= 1'b0;
                    end
                end
                BIT: begin
                    if (bit_found) begin
                        step <= IDLE;
                        found_valid <= 1'b1;
                        found <= 1'b1;
                    end else begin
                        step <= GROUP;
                    end
                end
                default: begin
                    step <= IDLE;
                end
            endcase
        end
    end

    // Load the position and the group mask for a new search, or move them past the group just searched
    wire position_clk;

    clock_gate u_position_gate (
        .clk(clk),
        .enable(step != GROUP),
        .test_enable(scan_en),
        .gated_clk(position_clk)
    );

    always @(posedge position_clk) begin
        if (bit_step) begin
            position <= 4'd0;
            group_mask <= after_mask;
        end else begin
            position <= search_from[3:0];
            group_mask <= start_mask;
        end
        if (bit_step_copy)
            position_group <= {group_select[30:0], 1'b0};
        else
            position_group <= start_group;
    end

    // Keep the selected group, the groups after it and the answer; each is used only in the step after it is loaded
    always @(posedge clk) begin
        group_select <= first_group_select;
        after_mask <= after_group;
        same_group <= |(first_group_select & position_group);
        found_index <= {group_index, first_bit};
    end

endmodule
