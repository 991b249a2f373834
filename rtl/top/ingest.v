// Ingest port register and skid buffer
module ingest (
    input clk,
    input reset,
    input test_enable,

    input ingest_valid,
    output ingest_ready,
    input [191:0] ingest_data,

    output event_valid,
    output [191:0] event_data,
    input event_take
);

    reg ready_register;
    reg port_valid;
    reg skid_valid;
    reg [191:0] port_data;
    reg [191:0] skid_data;

    assign ingest_ready = ready_register;

    // Offer the skid entry ahead of the port register
    assign event_valid = skid_valid | port_valid;
    assign event_data = skid_valid ? skid_data : port_data;

    // Spill an untaken port entry into the skid buffer
    wire skid_next = skid_valid ? ~event_take : port_valid & ~event_take;

    always @(posedge clk) begin
        if (reset) begin
            ready_register <= 1'b0;
            port_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            ready_register <= ~skid_next;
            skid_valid <= skid_next;
            if (ready_register)
                port_valid <= ingest_valid;
        end
    end

    // Load both data registers while the skid buffer is empty
    wire data_clk;

    clock_gate u_data_gate (
        .clk(clk),
        .enable(ready_register),
        .test_enable(test_enable),
        .gated_clk(data_clk)
    );

    always @(posedge data_clk) begin
        port_data <= ingest_data;
        skid_data <= port_data;
    end

endmodule
