// Gap-fill buffer and replay of gap requests
module gap_fill (
    input clk,
    input reset,
    input test_enable,

    // REPLAY_ENABLE: while low, no request is accepted
    input replay_enable,

    // Gap request port
    input gap_valid,
    output reg gap_ready,
    input [57:0] gap_data,

    // Numbered beats from the egress frame
    input publish,
    input [255:0] publish_data,
    input [47:0] beat_number,

    // Replay beats toward the egress frame
    output replay_ready,
    output [255:0] replay_data,
    output publish_blocked,
    input replay_take,
    input replay_in_egress,

    // Counters
    output reg [31:0] gap_requests,
    output reg [31:0] replay_misses
);

    localparam [3:0] TYPE_REPLAY_MISS = 4'd13;
    localparam QUEUE_DEPTH = 3;

    // Take a request
    wire accept = gap_valid & gap_ready;

    reg request_valid;
    reg [47:0] request_first;
    reg [9:0] request_count;

    wire request_clk;

    clock_gate u_request_gate (
        .clk(clk),
        .enable(accept),
        .test_enable(test_enable),
        .gated_clk(request_clk)
    );

    always @(posedge request_clk) begin
        request_first <= gap_data[47:0];
        request_count <= gap_data[57:48];
    end

    // Window stage: held beats run from low to B - 1, the request from first to end - 1
    reg window_valid;
    reg [47:0] window_first;
    reg [48:0] window_end;
    reg [9:0] window_count;
    reg [47:0] window_low;
    reg [47:0] window_next;

    wire [9:0] clipped_count = request_count[9] ? 10'd512 : request_count;

    wire window_clk;

    clock_gate u_window_gate (
        .clk(clk),
        .enable(request_valid),
        .test_enable(test_enable),
        .gated_clk(window_clk)
    );

    always @(posedge window_clk) begin
        window_first <= request_first;
        window_end <= {1'b0, request_first} + {39'd0, clipped_count};
        window_count <= clipped_count;
        window_low <= beat_number[47:9] == 39'd0 ? 48'd0 : beat_number - 48'd512;
        window_next <= beat_number;
    end

    // Compare stage: compare the window's ends in 24-bit halves, and register the spans at its ends
    // A 48-bit comparison takes most of a cycle at the slow corner, so the halves' results are joined in the next
    // cycle, the last of the three setup cycles. Comparison i is a < b for: 0 first < low, 1 low < end,
    // 2 next < end, 3 first < next.
    reg range_valid;
    reg [3:0] less_upper;
    reg [3:0] equal_upper;
    reg [3:0] less_lower;
    reg [9:0] range_count;
    reg [9:0] below_span;
    reg [9:0] above_span;
    reg [47:0] range_first;
    reg [47:0] range_next;
    reg [9:0] range_low;

    wire range_clk;

    clock_gate u_range_gate (
        .clk(clk),
        .enable(window_valid),
        .test_enable(test_enable),
        .gated_clk(range_clk)
    );

    always @(posedge range_clk) begin
        less_upper[0] <= window_first[47:24] < window_low[47:24];
        equal_upper[0] <= window_first[47:24] == window_low[47:24];
        less_lower[0] <= window_first[23:0] < window_low[23:0];
        less_upper[1] <= {1'b0, window_low[47:24]} < window_end[48:24];
        equal_upper[1] <= {1'b0, window_low[47:24]} == window_end[48:24];
        less_lower[1] <= window_low[23:0] < window_end[23:0];
        less_upper[2] <= {1'b0, window_next[47:24]} < window_end[48:24];
        equal_upper[2] <= {1'b0, window_next[47:24]} == window_end[48:24];
        less_lower[2] <= window_next[23:0] < window_end[23:0];
        less_upper[3] <= window_first[47:24] < window_next[47:24];
        equal_upper[3] <= window_first[47:24] == window_next[47:24];
        less_lower[3] <= window_first[23:0] < window_next[23:0];
        range_count <= window_count;
        below_span <= window_low[9:0] - window_first[9:0];
        above_span <= window_end[9:0] - window_next[9:0];
        range_first <= window_first;
        range_next <= window_next;
        range_low <= window_low[9:0];
    end

    // Join the halves and split the request into misses below, held beats and misses above
    wire [3:0] less = less_upper | (equal_upper & less_lower);
    wire below_exists = less[0];
    wire below_all = ~less[1];
    wire above_exists = less[2];
    wire above_all = ~less[3];

    wire [9:0] miss_below = ~below_exists ? 10'd0 : below_all ? range_count : below_span;
    wire [9:0] miss_above = ~above_exists ? 10'd0 : above_all ? range_count : above_span;
    wire [47:0] miss_above_first = above_all ? range_first : range_next;
    wire [9:0] held_first = below_exists ? range_low : range_first[9:0];

    // Replay state
    reg miss_pending;
    reg [9:0] miss_below_count;
    reg [9:0] miss_above_count;
    reg [47:0] miss_below_start;
    reg [47:0] miss_above_start;
    reg [9:0] held_to_read;
    reg [9:0] held_to_send;
    reg [8:0] read_pointer;
    reg [9:0] slack;

    wire [9:0] held_count = range_count - miss_below - miss_above;
    wire miss_found = (miss_below != 10'd0) | (miss_above != 10'd0);

    // Pop the miss beat first, then the queue
    reg [1:0] queue_count;
    reg [255:0] queue_head;
    reg [255:0] queue_second;
    reg [255:0] queue_third;

    wire miss_take = replay_take & miss_pending;
    wire held_take = replay_take & ~miss_pending;

    assign replay_ready = miss_pending | (queue_count != 2'd0);

    wire [127:0] miss_below_message = miss_below_count == 10'd0 ? 128'd0 :
        {TYPE_REPLAY_MISS, 18'd0, miss_below_count, 48'd0, miss_below_start};
    wire [127:0] miss_above_message = miss_above_count == 10'd0 ? 128'd0 :
        {TYPE_REPLAY_MISS, 18'd0, miss_above_count, 48'd0, miss_above_start};

    assign replay_data = miss_pending ? {miss_above_message, miss_below_message} : queue_head;

    // Hold back numbered beats during setup and while one would overwrite a beat still to be replayed
    wire setup_busy = request_valid | window_valid | range_valid;
    wire overwrite_hazard = (held_to_send != 10'd0) & (slack == 10'd0);

    assign publish_blocked = setup_busy | overwrite_hazard;

    // Read ahead into the queue
    reg write_valid;
    reg [8:0] write_address;
    reg [255:0] write_data;
    reg read_in_flight;
    reg read_macro;

    wire read_request = (held_to_read != 10'd0) &
        ({1'b0, queue_count} + {2'd0, read_in_flight} < QUEUE_DEPTH);
    wire read_conflict = write_valid & (write_address[0] == read_pointer[0]);
    wire read_grant = read_request & ~read_conflict;

    always @(posedge clk) begin
        if (reset) begin
            request_valid <= 1'b0;
            window_valid <= 1'b0;
            range_valid <= 1'b0;
            miss_pending <= 1'b0;
            held_to_read <= 10'd0;
            held_to_send <= 10'd0;
            read_in_flight <= 1'b0;
            gap_ready <= 1'b0;
            gap_requests <= 32'd0;
            replay_misses <= 32'd0;
        end else begin
            request_valid <= accept;
            window_valid <= request_valid;
            range_valid <= window_valid & (window_count != 10'd0);
            gap_ready <= ~accept & ~setup_busy & ~miss_pending & (held_to_send == 10'd0) & ~replay_in_egress & replay_enable;
            read_in_flight <= read_grant;

            if (request_valid)
                gap_requests <= gap_requests + 32'd1;

            if (range_valid) begin
                miss_pending <= miss_found;
                held_to_read <= held_count;
                held_to_send <= held_count;
                replay_misses <= replay_misses + {22'd0, miss_below} + {22'd0, miss_above};
            end else begin
                if (miss_take)
                    miss_pending <= 1'b0;
                if (read_grant)
                    held_to_read <= held_to_read - 10'd1;
                if (held_take)
                    held_to_send <= held_to_send - 10'd1;
            end
        end
    end

    // Hold the miss messages of the answer
    wire miss_clk;

    clock_gate u_miss_gate (
        .clk(clk),
        .enable(range_valid),
        .test_enable(test_enable),
        .gated_clk(miss_clk)
    );

    always @(posedge miss_clk) begin
        miss_below_count <= miss_below;
        miss_above_count <= miss_above;
        miss_below_start <= range_first;
        miss_above_start <= miss_above_first;
    end

    // Track the read pointer and the room left before a beat to replay is overwritten
    always @(posedge clk) begin
        if (range_valid) begin
            read_pointer <= held_first[8:0];
            slack <= held_first - range_next[9:0] + 10'd512;
        end else begin
            if (read_grant)
                read_pointer <= read_pointer + 9'd1;
            slack <= slack + {9'd0, held_take} - {9'd0, publish};
        end
        if (read_grant)
            read_macro <= read_pointer[0];
    end

    // Write each numbered beat in the cycle after it is published
    always @(posedge clk) begin
        if (reset)
            write_valid <= 1'b0;
        else
            write_valid <= publish;
    end

    wire write_clk;

    clock_gate u_write_gate (
        .clk(clk),
        .enable(publish),
        .test_enable(test_enable),
        .gated_clk(write_clk)
    );

    always @(posedge write_clk) begin
        write_address <= beat_number[8:0];
        write_data <= publish_data;
    end

    // Beat n lies in macro n[0] at row n[8:1]; a read takes the macro not being written
    wire [1:0] macro_write;
    wire [1:0] macro_read;
    wire [255:0] macro_data [0:1];

    genvar m;
    generate
        for (m = 0; m < 2; m = m + 1) begin : g_macro
            assign macro_write[m] = write_valid & (write_address[0] == m);
            assign macro_read[m] = read_grant & (read_pointer[0] == m);

            sram_256x256 u_buffer (
                .clk(clk),
                .chip_enable(macro_write[m] | macro_read[m]),
                .write_enable(macro_write[m]),
                .address(macro_write[m] ? write_address[8:1] : read_pointer[8:1]),
                .write_data(write_data),
                .read_data(macro_data[m])
            );
        end
    endgenerate

    // Register the read data in the cycle after the read
    wire [255:0] read_data = read_macro ? macro_data[1] : macro_data[0];
    wire push = read_in_flight;
    wire [1:0] count_after_pop = queue_count - {1'b0, held_take};

    always @(posedge clk) begin
        if (reset)
            queue_count <= 2'd0;
        else
            queue_count <= count_after_pop + {1'b0, push};
    end

    wire queue_clk;

    clock_gate u_queue_gate (
        .clk(clk),
        .enable(push | held_take),
        .test_enable(test_enable),
        .gated_clk(queue_clk)
    );

    // Shift the queue on a pop and fill the first free entry
    always @(posedge queue_clk) begin
        if (push & (count_after_pop == 2'd0))
            queue_head <= read_data;
        else if (held_take)
            queue_head <= queue_second;

        if (push & (count_after_pop == 2'd1))
            queue_second <= read_data;
        else if (held_take)
            queue_second <= queue_third;

        if (push & (count_after_pop == 2'd2))
            queue_third <= read_data;
    end

endmodule
