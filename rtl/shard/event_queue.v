// Shard event queue
module event_queue (
    input clk,
    input reset,
    input scan_en,

    input event_valid,
    input [255:0] event_data,
    output reg event_credit,

    input clear_done,

    output head_valid,
    output [255:0] head_event,
    input head_pop
);

    localparam DEPTH = 4;

    // Register the event port
    reg input_valid;
    reg [255:0] input_event;

    always @(posedge clk) begin
        if (reset)
            input_valid <= 1'b0;
        else
            input_valid <= event_valid;
        input_event <= event_data;
    end

    // Queue state
    reg [2:0] count;
    reg queue_empty;
    reg [7:0] head_bypass;
    wire [DEPTH*256-1:0] entries;

    // Take the head from the input register while the queue is empty, so that an
    // event reaches the applier in the cycle after it arrives. The select is held
    // in eight copies of the empty flag, each steering 32 bits, to keep this path
    // into the level-table address short.
    assign head_valid = input_valid | ~queue_empty;

    genvar j;
    generate
        for (j = 0; j < 8; j = j + 1) begin : g_head
            assign head_event[j * 32 +: 32] = head_bypass[j] ? input_event[j * 32 +: 32] : entries[j * 32 +: 32];
        end
    endgenerate

    wire pop = head_pop & head_valid;
    wire queue_pop = pop & ~queue_empty;
    wire bypass_pop = pop & queue_empty;
    wire store = input_valid & ~bypass_pop;
    wire [2:0] count_left = count - {2'd0, queue_pop};
    wire [2:0] count_next = count_left + {2'd0, store};

    always @(posedge clk) begin
        if (reset) begin
            count <= 3'd0;
            queue_empty <= 1'b1;
            head_bypass <= 8'hff;
        end else begin
            count <= count_next;
            queue_empty <= count_next == 3'd0;
            head_bypass <= {8{count_next == 3'd0}};
        end
    end

    // Shift toward the head on a pop and write behind the last entry
    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            wire shift = queue_pop & (count > i + 1);
            wire write = store & (count_left == i);
            wire gated_clk;
            wire [255:0] entry_next;
            reg [255:0] entry;

            if (i == DEPTH - 1) begin : g_last
                assign entry_next = input_event;
            end else begin : g_inner
                assign entry_next = write ? input_event : entries[(i + 1) * 256 +: 256];
            end

            clock_gate u_entry_gate (
                .clk(clk),
                .enable(shift | write),
                .test_enable(scan_en),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk) begin
                entry <= entry_next;
            end

            assign entries[i * 256 +: 256] = entry;
        end
    endgenerate

    // Return credits
    reg credit_started;
    reg [2:0] credits_owed;

    wire [2:0] owed_base = credit_started ? credits_owed : {clear_done, 2'd0};
    wire [2:0] owed_total = owed_base + {2'd0, pop};
    wire credit_now = owed_total != 3'd0;

    always @(posedge clk) begin
        if (reset) begin
            credit_started <= 1'b0;
            credits_owed <= 3'd0;
            event_credit <= 1'b0;
        end else begin
            credit_started <= credit_started | clear_done;
            credits_owed <= owed_total - {2'd0, credit_now};
            event_credit <= credit_now;
        end
    end

endmodule
