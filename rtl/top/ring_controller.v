// Register ring controller and its ring clock front end
module ring_controller (
    // Ring clock front end
    input ring_clk,
    input ring_reset,
    input core_reset_in_ring,

    input ring_req_valid,
    output reg ring_req_ready,
    input ring_req_write,
    input [15:0] ring_req_addr,
    input [31:0] ring_req_wdata,
    output reg ring_rsp_valid,
    input ring_rsp_ready,
    output reg [31:0] ring_rsp_rdata,
    output reg ring_rsp_error,

    // Core side and ring master
    input clk,
    input core_reset,
    input ring_reset_in_core,

    output reg flit_out_valid,
    output reg [15:0] flit_out_data,
    input flit_in_valid,
    input [15:0] flit_in_data
);

    // Front end state
    reg busy;
    reg waiting;
    reg request_toggle;
    reg request_write;
    reg [15:0] request_address;
    reg [31:0] request_wdata;

    // Core state
    reg acknowledge_toggle;
    reg [31:0] response_rdata;
    reg response_error;

    // Cross the toggles
    wire request_sync;
    wire acknowledge_sync;

    sync_cell u_request_sync (
        .clk(clk),
        .data_in(request_toggle),
        .data_out(request_sync)
    );

    sync_cell u_acknowledge_sync (
        .clk(ring_clk),
        .data_in(acknowledge_toggle),
        .data_out(acknowledge_sync)
    );

    // Accept a request and hold it for the core
    wire accept = ring_req_valid & ring_req_ready;
    wire response_done = ring_rsp_valid & ring_rsp_ready;
    wire answered = waiting & (acknowledge_sync == request_toggle) & ~core_reset_in_ring;
    wire lost = waiting & core_reset_in_ring;
    wire busy_next = accept | (busy & ~response_done);

    always @(posedge ring_clk) begin
        if (accept) begin
            request_write <= ring_req_write;
            request_address <= ring_req_addr;
            request_wdata <= ring_req_wdata;
        end
    end

    // Clear the request toggle while the core is in reset, since its acknowledge toggle is cleared too
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            busy <= 1'b0;
            waiting <= 1'b0;
            request_toggle <= 1'b0;
            ring_req_ready <= 1'b0;
        end else begin
            busy <= busy_next;
            if (accept)
                waiting <= 1'b1;
            else if (answered | lost)
                waiting <= 1'b0;
            if (core_reset_in_ring)
                request_toggle <= 1'b0;
            else if (accept)
                request_toggle <= ~request_toggle;
            ring_req_ready <= ~core_reset_in_ring & ~busy_next & (acknowledge_sync == request_toggle);
        end
    end

    // Return the response, or an error for a request lost to a core reset
    always @(posedge ring_clk) begin
        if (ring_reset) begin
            ring_rsp_valid <= 1'b0;
            ring_rsp_rdata <= 32'd0;
            ring_rsp_error <= 1'b0;
        end else if (answered | lost) begin
            ring_rsp_valid <= 1'b1;
            ring_rsp_rdata <= lost ? 32'd0 : response_rdata;
            ring_rsp_error <= lost | response_error;
        end else if (response_done) begin
            ring_rsp_valid <= 1'b0;
        end
    end

    // Start a packet when a new request is seen
    reg core_busy;
    reg discard;
    reg [1:0] send_index;
    reg [1:0] return_index;
    reg packet_write;
    reg [31:0] packet_wdata;
    reg return_answered;
    reg return_refused;
    reg [15:0] return_low;

    wire start = ~core_busy & (request_sync != acknowledge_toggle) & ~ring_reset_in_core;
    wire returning = core_busy & flit_in_valid;
    wire complete = returning & (return_index == 2'd3);

    always @(posedge clk) begin
        if (start) begin
            packet_write <= request_write;
            packet_wdata <= request_wdata;
        end
    end

    // Send the address, control and two data flits on consecutive cycles
    always @(posedge clk) begin
        if (core_reset) begin
            flit_out_valid <= 1'b0;
            send_index <= 2'd0;
        end else if (start) begin
            flit_out_valid <= 1'b1;
            send_index <= 2'd1;
        end else if (send_index != 2'd0) begin
            send_index <= send_index + 2'd1;
        end else begin
            flit_out_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start)
            flit_out_data <= request_address;
        else if (send_index == 2'd1)
            flit_out_data <= {15'd0, packet_write};
        else if (send_index == 2'd2)
            flit_out_data <= packet_wdata[15:0];
        else if (send_index == 2'd3)
            flit_out_data <= packet_wdata[31:16];
    end

    // Collect the returning packet
    always @(posedge clk) begin
        if (returning & (return_index == 2'd1)) begin
            return_answered <= flit_in_data[1];
            return_refused <= flit_in_data[2];
        end
        if (returning & (return_index == 2'd2))
            return_low <= flit_in_data;
    end

    // Drop the response of a packet that a ring reset overtook
    always @(posedge clk) begin
        if (core_reset) begin
            core_busy <= 1'b0;
            discard <= 1'b0;
            return_index <= 2'd0;
            acknowledge_toggle <= 1'b0;
        end else begin
            if (start)
                core_busy <= 1'b1;
            else if (complete)
                core_busy <= 1'b0;
            if (complete)
                discard <= 1'b0;
            else if (core_busy & ring_reset_in_core)
                discard <= 1'b1;
            if (returning)
                return_index <= return_index + 2'd1;
            if (ring_reset_in_core)
                acknowledge_toggle <= 1'b0;
            else if (complete & ~discard)
                acknowledge_toggle <= ~acknowledge_toggle;
        end
    end

    // Hold the response for the front end; it is not reset so that a response in flight stays intact
    wire refused = ~return_answered | return_refused;

    always @(posedge clk) begin
        if (complete & ~discard & ~ring_reset_in_core) begin
            response_rdata <= packet_write | refused ? 32'd0 : {flit_in_data, return_low};
            response_error <= refused;
        end
    end

endmodule
