// Register ring node of the top level
module top_ring_node (
    input clk,
    input reset,

    input ring_in_valid,
    input [15:0] ring_in_data,
    output reg ring_out_valid,
    output reg [15:0] ring_out_data,

    input [63:0] next_stamp,
    input [31:0] dropped,
    input [31:0] beats,
    input [31:0] gap_requests,
    input [31:0] replay_misses,
    output [63:0] instrument_table,
    output reg replay_enable
);

    localparam [31:0] IDENTITY = 32'h4D445031;

    // Count flits within a packet
    reg [1:0] flit_index;

    always @(posedge clk) begin
        if (reset)
            flit_index <= 2'd0;
        else if (ring_in_valid)
            flit_index <= flit_index + 2'd1;
    end

    wire address_flit = ring_in_valid & (flit_index == 2'd0);
    wire control_flit = ring_in_valid & (flit_index == 2'd1);
    wire low_flit = ring_in_valid & (flit_index == 2'd2);
    wire high_flit = ring_in_valid & (flit_index == 2'd3);

    // Decode the address flit: 0x000 to 0x007 are the status and control registers
    reg addressed;
    reg status_register;
    reg table_register;
    reg [2:0] register_number;

    always @(posedge clk) begin
        if (reset)
            addressed <= 1'b0;
        else if (address_flit)
            addressed <= ring_in_data[15:12] == 4'd0;
    end

    always @(posedge clk) begin
        if (address_flit) begin
            status_register <= ring_in_data[11:0] <= 12'h007;
            table_register <= ring_in_data[11:2] == 10'h004;
            register_number <= ring_in_data[2:0];
        end
    end

    // Answer in the control flit; REPLAY_ENABLE (0x007) is the one status and control register that takes writes
    wire control_register = status_register & (register_number == 3'd7);
    wire answer = control_flit & addressed;
    wire write_request = ring_in_data[0];
    wire refused = answer & ~table_register & (~status_register | (write_request & ~control_register));

    reg write_access;
    reg read_access;

    always @(posedge clk) begin
        if (reset) begin
            write_access <= 1'b0;
            read_access <= 1'b0;
        end else if (control_flit) begin
            write_access <= answer & write_request & table_register;
            read_access <= answer & ~write_request;
        end
    end

    // Select the read data
    reg [15:0] instrument [0:3];
    reg [31:0] register_value;

    always @(*) begin
        register_value = 32'd0;
        if (table_register)
            register_value = {16'd0, instrument[register_number[1:0]]};
        else
            case (register_number)
                3'd0: register_value = IDENTITY;
                3'd1: register_value = next_stamp[31:0];
                3'd2: register_value = next_stamp[63:32];
                3'd3: register_value = dropped;
                3'd4: register_value = beats;
                3'd5: register_value = gap_requests;
                3'd6: register_value = replay_misses;
                3'd7: register_value = {31'd0, replay_enable & status_register};
                default: register_value = 32'd0;
            endcase
    end

    // Capture the whole word at the control flit so that both halves agree
    reg [31:0] read_data;

    always @(posedge clk) begin
        if (answer)
            read_data <= register_value;
    end

    // Write the steering table as the low data flit passes
    integer i;

    always @(posedge clk) begin
        if (reset) begin
            for (i = 0; i < 4; i = i + 1)
                instrument[i] <= i[15:0];
        end else if (low_flit & write_access) begin
            instrument[register_number[1:0]] <= ring_in_data;
        end
    end

    // Write REPLAY_ENABLE as the low data flit passes: a write answered by this node leaves read_access low
    always @(posedge clk) begin
        if (reset)
            replay_enable <= 1'b1;
        else if (low_flit & addressed & control_register & ~read_access)
            replay_enable <= ring_in_data[0];
    end

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_table
            assign instrument_table[16 * k +: 16] = instrument[k];
        end
    endgenerate

    // Forward flits with one register stage
    reg [15:0] flit_out;

    always @(*) begin
        flit_out = ring_in_data;
        flit_out[2:1] = ring_in_data[2:1] | {refused, answer};
        if (read_access & low_flit)
            flit_out = read_data[15:0];
        if (read_access & high_flit)
            flit_out = read_data[31:16];
    end

    always @(posedge clk) begin
        if (reset)
            ring_out_valid <= 1'b0;
        else
            ring_out_valid <= ring_in_valid;
        ring_out_data <= flit_out;
    end

endmodule
