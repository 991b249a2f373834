// Four-state reset check of the publisher
`timescale 1ns/1ps

module four_state_tb;

    // Reset length and checking window
    localparam real RESET_NS = 60.0;
    localparam real SETTLE_NS = 40.0;
    localparam int CHECK_CYCLES = 1000;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n = 1'b0;
    reg ring_rst_n = 1'b0;

    // Requests stay idle, and their data stays unknown, so that no control output may follow it
    reg ingest_valid = 1'b0;
    reg [255:0] ingest_data = 'x;
    reg egress_ready = 1'b1;
    reg gap_valid = 1'b0;
    reg [63:0] gap_data = 'x;
    reg ring_req_valid = 1'b0;
    reg ring_req_write = 1'bx;
    reg [15:0] ring_req_addr = 'x;
    reg [31:0] ring_req_wdata = 'x;
    reg ring_rsp_ready = 1'b1;
    reg scan_en = 1'b0;
    reg [20:0] scan_in = 'x;

    wire ingest_ready;
    wire egress_valid;
    wire [255:0] egress_data;
    wire egress_replay;
    wire gap_ready;
    wire ring_req_ready;
    wire ring_rsp_valid;
    wire [31:0] ring_rsp_rdata;
    wire ring_rsp_error;
    wire [20:0] scan_out;

    publisher dut (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(rst_n),
        .ring_rst_n(ring_rst_n),
        .ingest_valid(ingest_valid),
        .ingest_ready(ingest_ready),
        .ingest_data(ingest_data),
        .egress_valid(egress_valid),
        .egress_ready(egress_ready),
        .egress_data(egress_data),
        .egress_replay(egress_replay),
        .gap_valid(gap_valid),
        .gap_ready(gap_ready),
        .gap_data(gap_data),
        .ring_req_valid(ring_req_valid),
        .ring_req_ready(ring_req_ready),
        .ring_req_write(ring_req_write),
        .ring_req_addr(ring_req_addr),
        .ring_req_wdata(ring_req_wdata),
        .ring_rsp_valid(ring_rsp_valid),
        .ring_rsp_ready(ring_rsp_ready),
        .ring_rsp_rdata(ring_rsp_rdata),
        .ring_rsp_error(ring_rsp_error),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // Run both clocks with no common edge
    always #0.5 clk = ~clk;
    initial begin
        #3.37;
        forever #5.0 ring_clk = ~ring_clk;
    end

    // Control outputs, one bit each
    wire [6:0] control = {ingest_ready, egress_valid, egress_replay, gap_ready, ring_req_ready, ring_rsp_valid,
                          ring_rsp_error};
    localparam string NAMES [7] = '{"ingest_ready", "egress_valid", "egress_replay", "gap_ready",
                                    "ring_req_ready", "ring_rsp_valid", "ring_rsp_error"};

    // Count the unknown control outputs at a clock edge
    int unknown_samples = 0;
    bit reported [7];
    task automatic sample(input string when);
        for (int i = 0; i < 7; i++) begin
            if ($isunknown(control[6 - i])) begin
                unknown_samples++;
                if (!reported[i])
                    $display("four_state: %s is unknown %s, at %0t", NAMES[i], when, $realtime);
                reported[i] = 1'b1;
            end
        end
    endtask

    // Hold both resets for the specification's minimum, from an unknown start, then check every core cycle
    initial begin
        $timeformat(-9, 1, " ns", 0);
        $display("four_state: both resets low for %0.1f ns from an unknown state", RESET_NS);
        #(SETTLE_NS);
        $display("four_state: checking the control outputs from %0t, once the resets have taken effect", $realtime);
        while ($realtime < RESET_NS) begin
            @(posedge clk);
            sample("in reset");
        end
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        $display("four_state: resets released at %0t, checking %0d cycles", $realtime, CHECK_CYCLES);
        for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
            @(posedge clk);
            sample($sformatf("%0d cycles after reset", cycle));
        end
        if (!ingest_ready || !egress_valid || !gap_ready || !ring_req_ready)
            $display("four_state: note: not every ready and valid rose after reset");
        if (unknown_samples != 0) begin
            $display("FAIL four state: %0d unknown samples of 7 control outputs", unknown_samples);
            $error("four_state: a control output is unknown");
        end else
            $display("PASS four state: 7 control outputs known from %0.1f ns into reset and for %0d cycles after it",
                     SETTLE_NS, CHECK_CYCLES);
        $finish;
    end

endmodule
