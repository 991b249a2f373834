// Publisher top level
module publisher (
    input clk,
    input ring_clk,
    input rst_n,
    input ring_rst_n,

    // Ingest
    input ingest_valid,
    output ingest_ready,
    input [255:0] ingest_data,

    // Egress
    output egress_valid,
    input egress_ready,
    output [255:0] egress_data,
    output egress_replay,

    // Gap requests
    input gap_valid,
    output gap_ready,
    input [63:0] gap_data,

    // Register ring
    input ring_req_valid,
    output ring_req_ready,
    input ring_req_write,
    input [15:0] ring_req_addr,
    input [31:0] ring_req_wdata,
    output ring_rsp_valid,
    input ring_rsp_ready,
    output [31:0] ring_rsp_rdata,
    output ring_rsp_error,

    // Scan
    input scan_en,
    input [20:0] scan_in,
    output [20:0] scan_out
);

    // Resets
    wire core_reset;
    wire ring_reset_in_core;
    wire ring_reset;
    wire core_reset_in_ring;

    reset_control u_reset_control (
        .clk(clk),
        .ring_clk(ring_clk),
        .rst_n(rst_n),
        .ring_rst_n(ring_rst_n),
        .core_reset(core_reset),
        .ring_reset_in_core(ring_reset_in_core),
        .ring_reset(ring_reset),
        .core_reset_in_ring(core_reset_in_ring)
    );

    // Ingest
    wire event_valid;
    wire [191:0] event_data;
    wire event_take;

    ingest u_ingest (
        .clk(clk),
        .reset(core_reset),
        .test_enable(scan_en),
        .ingest_valid(ingest_valid),
        .ingest_ready(ingest_ready),
        .ingest_data(ingest_data[191:0]),
        .event_valid(event_valid),
        .event_data(event_data),
        .event_take(event_take)
    );

    // Steering and stamps
    wire [63:0] instrument_table;
    wire [3:0] credit_available;
    wire [3:0] credit_spend;
    wire [3:0] shard_send;
    wire [255:0] stamped_event;
    wire [63:0] next_stamp;
    wire [31:0] dropped;

    steer u_steer (
        .clk(clk),
        .reset(core_reset),
        .test_enable(scan_en),
        .event_valid(event_valid),
        .event_data(event_data),
        .event_take(event_take),
        .instrument_table(instrument_table),
        .credit_available(credit_available),
        .credit_spend(credit_spend),
        .shard_send(shard_send),
        .stamped_event(stamped_event),
        .next_stamp(next_stamp),
        .dropped(dropped)
    );

    // Shard boundaries and shards
    wire [3:0] offer_valid;
    wire [3:0] offer_delta;
    wire [1023:0] offer_data;
    wire [3:0] offer_take;

    wire [4:0] ring_valid;
    wire [79:0] ring_data;
    wire node_out_valid;
    wire [15:0] node_out_data;

    assign ring_valid[0] = node_out_valid;
    assign ring_data[15:0] = node_out_data;

    // Pass shard chains straight through; the top chains are stitched after placement
    assign scan_out[4:0] = 5'd0;

    // Collect the inputs that the logic ignores: stamp and reserved fields, top scan inputs
    wire unused_inputs = &{ingest_data[255:192], gap_data[63:58], scan_in[4:0]};

    wire shard0_rst_n;
    wire shard0_event_valid;
    wire [255:0] shard0_event_data;
    wire shard0_event_credit;
    wire shard0_publish_valid;
    wire [255:0] shard0_publish_data;
    wire shard0_publish_delta;
    wire shard0_publish_taken;
    wire shard0_ring_in_valid;
    wire [15:0] shard0_ring_in_data;
    wire shard0_ring_out_valid;
    wire [15:0] shard0_ring_out_data;

    shard_port u_shard_port0 (
        .clk(clk),
        .reset(core_reset),
        .test_enable(scan_en),
        .event_send(shard_send[0]),
        .event_data(stamped_event),
        .credit_spend(credit_spend[0]),
        .credit_available(credit_available[0]),
        .offer_valid(offer_valid[0]),
        .offer_delta(offer_delta[0]),
        .offer_data(offer_data[255:0]),
        .offer_take(offer_take[0]),
        .ring_previous_valid(ring_valid[0]),
        .ring_previous_data(ring_data[15:0]),
        .ring_next_valid(ring_valid[1]),
        .ring_next_data(ring_data[31:16]),
        .shard_rst_n(shard0_rst_n),
        .shard_event_valid(shard0_event_valid),
        .shard_event_data(shard0_event_data),
        .shard_event_credit(shard0_event_credit),
        .shard_publish_valid(shard0_publish_valid),
        .shard_publish_data(shard0_publish_data),
        .shard_publish_delta(shard0_publish_delta),
        .shard_publish_taken(shard0_publish_taken),
        .shard_ring_in_valid(shard0_ring_in_valid),
        .shard_ring_in_data(shard0_ring_in_data),
        .shard_ring_out_valid(shard0_ring_out_valid),
        .shard_ring_out_data(shard0_ring_out_data)
    );

    shard u_shard0 (
        .clk(clk),
        .rst_n(shard0_rst_n),
        .shard_index(2'd0),
        .event_valid(shard0_event_valid),
        .event_data(shard0_event_data),
        .event_credit(shard0_event_credit),
        .publish_valid(shard0_publish_valid),
        .publish_data(shard0_publish_data),
        .publish_delta(shard0_publish_delta),
        .publish_taken(shard0_publish_taken),
        .ring_in_valid(shard0_ring_in_valid),
        .ring_in_data(shard0_ring_in_data),
        .ring_out_valid(shard0_ring_out_valid),
        .ring_out_data(shard0_ring_out_data),
        .scan_en(scan_en),
        .scan_in(scan_in[8:5]),
        .scan_out(scan_out[8:5])
    );

    wire shard1_rst_n;
    wire shard1_event_valid;
    wire [255:0] shard1_event_data;
    wire shard1_event_credit;
    wire shard1_publish_valid;
    wire [255:0] shard1_publish_data;
    wire shard1_publish_delta;
    wire shard1_publish_taken;
    wire shard1_ring_in_valid;
    wire [15:0] shard1_ring_in_data;
    wire shard1_ring_out_valid;
    wire [15:0] shard1_ring_out_data;

    shard_port u_shard_port1 (
        .clk(clk),
        .reset(core_reset),
        .test_enable(scan_en),
        .event_send(shard_send[1]),
        .event_data(stamped_event),
        .credit_spend(credit_spend[1]),
        .credit_available(credit_available[1]),
        .offer_valid(offer_valid[1]),
        .offer_delta(offer_delta[1]),
        .offer_data(offer_data[511:256]),
        .offer_take(offer_take[1]),
        .ring_previous_valid(ring_valid[1]),
        .ring_previous_data(ring_data[31:16]),
        .ring_next_valid(ring_valid[2]),
        .ring_next_data(ring_data[47:32]),
        .shard_rst_n(shard1_rst_n),
        .shard_event_valid(shard1_event_valid),
        .shard_event_data(shard1_event_data),
        .shard_event_credit(shard1_event_credit),
        .shard_publish_valid(shard1_publish_valid),
        .shard_publish_data(shard1_publish_data),
        .shard_publish_delta(shard1_publish_delta),
        .shard_publish_taken(shard1_publish_taken),
        .shard_ring_in_valid(shard1_ring_in_valid),
        .shard_ring_in_data(shard1_ring_in_data),
        .shard_ring_out_valid(shard1_ring_out_valid),
        .shard_ring_out_data(shard1_ring_out_data)
    );

    shard u_shard1 (
        .clk(clk),
        .rst_n(shard1_rst_n),
        .shard_index(2'd1),
        .event_valid(shard1_event_valid),
        .event_data(shard1_event_data),
        .event_credit(shard1_event_credit),
        .publish_valid(shard1_publish_valid),
        .publish_data(shard1_publish_data),
        .publish_delta(shard1_publish_delta),
        .publish_taken(shard1_publish_taken),
        .ring_in_valid(shard1_ring_in_valid),
        .ring_in_data(shard1_ring_in_data),
        .ring_out_valid(shard1_ring_out_valid),
        .ring_out_data(shard1_ring_out_data),
        .scan_en(scan_en),
        .scan_in(scan_in[12:9]),
        .scan_out(scan_out[12:9])
    );

    wire shard2_rst_n;
    wire shard2_event_valid;
    wire [255:0] shard2_event_data;
    wire shard2_event_credit;
    wire shard2_publish_valid;
    wire [255:0] shard2_publish_data;
    wire shard2_publish_delta;
    wire shard2_publish_taken;
    wire shard2_ring_in_valid;
    wire [15:0] shard2_ring_in_data;
    wire shard2_ring_out_valid;
    wire [15:0] shard2_ring_out_data;

    shard_port u_shard_port2 (
        .clk(clk),
        .reset(core_reset),
        .test_enable(scan_en),
        .event_send(shard_send[2]),
        .event_data(stamped_event),
        .credit_spend(credit_spend[2]),
        .credit_available(credit_available[2]),
        .offer_valid(offer_valid[2]),
        .offer_delta(offer_delta[2]),
        .offer_data(offer_data[767:512]),
        .offer_take(offer_take[2]),
        .ring_previous_valid(ring_valid[2]),
        .ring_previous_data(ring_data[47:32]),
        .ring_next_valid(ring_valid[3]),
        .ring_next_data(ring_data[63:48]),
        .shard_rst_n(shard2_rst_n),
        .shard_event_valid(shard2_event_valid),
        .shard_event_data(shard2_event_data),
        .shard_event_credit(shard2_event_credit),
        .shard_publish_valid(shard2_publish_valid),
        .shard_publish_data(shard2_publish_data),
        .shard_publish_delta(shard2_publish_delta),
        .shard_publish_taken(shard2_publish_taken),
        .shard_ring_in_valid(shard2_ring_in_valid),
        .shard_ring_in_data(shard2_ring_in_data),
        .shard_ring_out_valid(shard2_ring_out_valid),
        .shard_ring_out_data(shard2_ring_out_data)
    );

    shard u_shard2 (
        .clk(clk),
        .rst_n(shard2_rst_n),
        .shard_index(2'd2),
        .event_valid(shard2_event_valid),
        .event_data(shard2_event_data),
        .event_credit(shard2_event_credit),
        .publish_valid(shard2_publish_valid),
        .publish_data(shard2_publish_data),
        .publish_delta(shard2_publish_delta),
        .publish_taken(shard2_publish_taken),
        .ring_in_valid(shard2_ring_in_valid),
        .ring_in_data(shard2_ring_in_data),
        .ring_out_valid(shard2_ring_out_valid),
        .ring_out_data(shard2_ring_out_data),
        .scan_en(scan_en),
        .scan_in(scan_in[16:13]),
        .scan_out(scan_out[16:13])
    );

    wire shard3_rst_n;
    wire shard3_event_valid;
    wire [255:0] shard3_event_data;
    wire shard3_event_credit;
    wire shard3_publish_valid;
    wire [255:0] shard3_publish_data;
    wire shard3_publish_delta;
    wire shard3_publish_taken;
    wire shard3_ring_in_valid;
    wire [15:0] shard3_ring_in_data;
    wire shard3_ring_out_valid;
    wire [15:0] shard3_ring_out_data;

    shard_port u_shard_port3 (
        .clk(clk),
        .reset(core_reset),
        .test_enable(scan_en),
        .event_send(shard_send[3]),
        .event_data(stamped_event),
        .credit_spend(credit_spend[3]),
        .credit_available(credit_available[3]),
        .offer_valid(offer_valid[3]),
        .offer_delta(offer_delta[3]),
        .offer_data(offer_data[1023:768]),
        .offer_take(offer_take[3]),
        .ring_previous_valid(ring_valid[3]),
        .ring_previous_data(ring_data[63:48]),
        .ring_next_valid(ring_valid[4]),
        .ring_next_data(ring_data[79:64]),
        .shard_rst_n(shard3_rst_n),
        .shard_event_valid(shard3_event_valid),
        .shard_event_data(shard3_event_data),
        .shard_event_credit(shard3_event_credit),
        .shard_publish_valid(shard3_publish_valid),
        .shard_publish_data(shard3_publish_data),
        .shard_publish_delta(shard3_publish_delta),
        .shard_publish_taken(shard3_publish_taken),
        .shard_ring_in_valid(shard3_ring_in_valid),
        .shard_ring_in_data(shard3_ring_in_data),
        .shard_ring_out_valid(shard3_ring_out_valid),
        .shard_ring_out_data(shard3_ring_out_data)
    );

    shard u_shard3 (
        .clk(clk),
        .rst_n(shard3_rst_n),
        .shard_index(2'd3),
        .event_valid(shard3_event_valid),
        .event_data(shard3_event_data),
        .event_credit(shard3_event_credit),
        .publish_valid(shard3_publish_valid),
        .publish_data(shard3_publish_data),
        .publish_delta(shard3_publish_delta),
        .publish_taken(shard3_publish_taken),
        .ring_in_valid(shard3_ring_in_valid),
        .ring_in_data(shard3_ring_in_data),
        .ring_out_valid(shard3_ring_out_valid),
        .ring_out_data(shard3_ring_out_data),
        .scan_en(scan_en),
        .scan_in(scan_in[20:17]),
        .scan_out(scan_out[20:17])
    );

    // Egress frame
    wire replay_ready;
    wire [255:0] replay_data;
    wire publish_blocked;
    wire replay_take;
    wire publish;
    wire [255:0] publish_data;
    wire [47:0] beat_number;
    wire replay_in_egress;

    tdma u_tdma (
        .clk(clk),
        .reset(core_reset),
        .test_enable(scan_en),
        .offer_valid(offer_valid),
        .offer_delta(offer_delta),
        .offer_data(offer_data),
        .offer_take(offer_take),
        .replay_ready(replay_ready),
        .replay_data(replay_data),
        .publish_blocked(publish_blocked),
        .replay_take(replay_take),
        .publish(publish),
        .publish_data(publish_data),
        .beat_number(beat_number),
        .egress_valid(egress_valid),
        .egress_ready(egress_ready),
        .egress_data(egress_data),
        .egress_replay(egress_replay),
        .replay_in_egress(replay_in_egress)
    );

    // Gap-fill buffer
    wire [31:0] gap_requests;
    wire [31:0] replay_misses;
    wire replay_enable;

    gap_fill u_gap_fill (
        .clk(clk),
        .reset(core_reset),
        .test_enable(scan_en),
        .replay_enable(replay_enable),
        .gap_valid(gap_valid),
        .gap_ready(gap_ready),
        .gap_data(gap_data[57:0]),
        .publish(publish),
        .publish_data(publish_data),
        .beat_number(beat_number),
        .replay_ready(replay_ready),
        .replay_data(replay_data),
        .publish_blocked(publish_blocked),
        .replay_take(replay_take),
        .replay_in_egress(replay_in_egress),
        .gap_requests(gap_requests),
        .replay_misses(replay_misses)
    );

    // Register ring
    wire controller_out_valid;
    wire [15:0] controller_out_data;

    ring_controller u_ring_controller (
        .ring_clk(ring_clk),
        .ring_reset(ring_reset),
        .core_reset_in_ring(core_reset_in_ring),
        .ring_req_valid(ring_req_valid),
        .ring_req_ready(ring_req_ready),
        .ring_req_write(ring_req_write),
        .ring_req_addr(ring_req_addr),
        .ring_req_wdata(ring_req_wdata),
        .ring_rsp_valid(ring_rsp_valid),
        .ring_rsp_ready(ring_rsp_ready),
        .ring_rsp_rdata(ring_rsp_rdata),
        .ring_rsp_error(ring_rsp_error),
        .clk(clk),
        .core_reset(core_reset),
        .ring_reset_in_core(ring_reset_in_core),
        .flit_out_valid(controller_out_valid),
        .flit_out_data(controller_out_data),
        .flit_in_valid(ring_valid[4]),
        .flit_in_data(ring_data[79:64])
    );

    top_ring_node u_top_ring_node (
        .clk(clk),
        .reset(core_reset),
        .ring_in_valid(controller_out_valid),
        .ring_in_data(controller_out_data),
        .ring_out_valid(node_out_valid),
        .ring_out_data(node_out_data),
        .next_stamp(next_stamp),
        .dropped(dropped),
        .beats(beat_number[31:0]),
        .gap_requests(gap_requests),
        .replay_misses(replay_misses),
        .instrument_table(instrument_table),
        .replay_enable(replay_enable)
    );

endmodule
