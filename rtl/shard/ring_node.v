// Shard register ring node
module ring_node (
    input clk,
    input reset,
    input [1:0] shard_index,

    input ring_in_valid,
    input [15:0] ring_in_data,
    output reg ring_out_valid,
    output reg [15:0] ring_out_data,

    output reg [31:0] band_base,
    output reg walker_enable,
    input book_busy,
    output base_hold,

    input count_applied,
    input count_rejected,
    input count_level,
    input count_pass,
    input count_collision
);

    localparam [11:0] LAST_REGISTER = 12'h006;

    // Register the ring input with no reset gate in front of it. The previous
    // node holds its output low in reset, which clears this register in turn.
    reg flit_valid;
    reg [15:0] flit_data;

    always @(posedge clk) begin
        flit_valid <= ring_in_valid;
        flit_data <= ring_in_data;
    end

    // Count flits within a packet
    reg [1:0] flit_index;

    always @(posedge clk) begin
        if (reset)
            flit_index <= 2'd0;
        else if (flit_valid)
            flit_index <= flit_index + 2'd1;
    end

    wire address_flit = flit_valid & (flit_index == 2'd0);
    wire control_flit = flit_valid & (flit_index == 2'd1);
    wire low_flit = flit_valid & (flit_index == 2'd2);
    wire high_flit = flit_valid & (flit_index == 2'd3);

    // Decode the address flit
    reg addressed;
    reg register_defined;
    reg register_writable;
    reg [2:0] register_number;

    wire [3:0] node = {2'd0, shard_index} + 4'd1;

    always @(posedge clk) begin
        if (reset) begin
            addressed <= 1'b0;
        end else if (address_flit) begin
            addressed <= flit_data[15:12] == node;
        end
    end

    always @(posedge clk) begin
        if (address_flit) begin
            register_defined <= flit_data[11:0] <= LAST_REGISTER;
            register_writable <= flit_data[11:1] == 11'd0;
            register_number <= flit_data[2:0];
        end
    end

    wire base_register = register_writable & ~register_number[0];

    // Answer in the control flit; a BAND_BASE write is refused while the book holds an order or an add
    // is under way, because the resting orders would then lie on levels of another price
    wire answer = control_flit & addressed;
    wire base_refused = flit_data[0] & base_register & book_busy;
    wire refused = answer & (~register_defined | (flit_data[0] & ~register_writable) | base_refused);

    reg write_access;
    reg read_access;

    always @(posedge clk) begin
        if (reset) begin
            write_access <= 1'b0;
            read_access <= 1'b0;
        end else if (control_flit) begin
            write_access <= answer & flit_data[0] & register_writable & ~base_refused;
            read_access <= answer & ~flit_data[0];
        end
    end

    // Hold the applier in the two data flits of a BAND_BASE write that is taken, so that no event takes
    // the old base after the check
    assign base_hold = write_access & base_register & flit_index[1];

    // Register the count pulses
    reg applied_pulse;
    reg rejected_pulse;
    reg level_pulse;
    reg pass_pulse;
    reg collision_pulse;

    always @(posedge clk) begin
        if (reset) begin
            applied_pulse <= 1'b0;
            rejected_pulse <= 1'b0;
            level_pulse <= 1'b0;
            pass_pulse <= 1'b0;
            collision_pulse <= 1'b0;
        end else begin
            applied_pulse <= count_applied;
            rejected_pulse <= count_rejected;
            level_pulse <= count_level;
            pass_pulse <= count_pass;
            collision_pulse <= count_collision;
        end
    end

    // Event counters
    reg [31:0] events_applied;
    reg [31:0] events_rejected;
    reg [31:0] levels_imaged;
    reg [31:0] passes;
    reg [31:0] collisions;

    always @(posedge clk) begin
        if (reset) begin
            events_applied <= 32'd0;
            events_rejected <= 32'd0;
            levels_imaged <= 32'd0;
            passes <= 32'd0;
            collisions <= 32'd0;
        end else begin
            events_applied <= events_applied + {31'd0, applied_pulse};
            events_rejected <= events_rejected + {31'd0, rejected_pulse};
            levels_imaged <= levels_imaged + {31'd0, level_pulse};
            passes <= passes + {31'd0, pass_pulse};
            collisions <= collisions + {31'd0, collision_pulse};
        end
    end

    // Select read data
    reg [31:0] register_value;

    always @(*) begin
        case (register_number)
            3'd0: register_value = band_base;
            3'd1: register_value = {31'd0, walker_enable};
            3'd2: register_value = events_applied;
            3'd3: register_value = events_rejected;
            3'd4: register_value = levels_imaged;
            3'd5: register_value = passes;
            3'd6: register_value = collisions;
            default: register_value = 32'd0;
        endcase
    end

    // Capture the whole word at the control flit so that both halves agree
    reg [31:0] read_data;

    always @(posedge clk) begin
        if (answer)
            read_data <= register_value & {32{register_defined}};
    end

    // Write the registers as the data flits pass
    reg [15:0] write_low;

    always @(posedge clk) begin
        if (low_flit)
            write_low <= flit_data;
    end

    always @(posedge clk) begin
        if (reset) begin
            band_base <= 32'd0;
            walker_enable <= 1'b1;
        end else if (high_flit & write_access) begin
            if (register_number[0])
                walker_enable <= write_low[0];
            else
                band_base <= {flit_data, write_low};
        end
    end

    // Forward flits through the output register
    reg [15:0] flit_out;

    always @(*) begin
        flit_out = flit_data;
        flit_out[2:1] = flit_data[2:1] | {refused, answer};
        if (read_access & (flit_index == 2'd2))
            flit_out = read_data[15:0];
        if (read_access & (flit_index == 2'd3))
            flit_out = read_data[31:16];
    end

    always @(posedge clk) begin
        if (reset)
            ring_out_valid <= 1'b0;
        else
            ring_out_valid <= flit_valid;
        ring_out_data <= flit_out;
    end

endmodule
