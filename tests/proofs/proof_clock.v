// Clock and reset of a mutant proof
module proof_clock (
    input reset_request,
    output reg clk,
    output reg reset,
    output start,
    output reg checking
);

    reg [1:0] reset_cycles;
    reg first_edge;

    initial begin
        clk = 1'b0;
        reset = 1'b1;
        reset_cycles = 2'd0;
        first_edge = 1'b1;
        checking = 1'b0;
    end

    // Toggle the clock at every solver step, so that a cycle is two steps
    always @($global_clock) begin
        clk <= ~clk;
        if (clk)
            checking <= checking | ~first_edge;
    end

    // Mark the high phase after the first edge, where both designs are taken to hold the same state
    assign start = clk & ~first_edge & ~checking;

    // Keep the solver's inductive step to states that a run reaches
    always @($global_clock) begin
        assert(first_edge || checking || clk);
        if (first_edge)
            assert(reset && reset_cycles == 2'd0 && !checking);
        assert(reset_cycles != 2'd3);
    end

    // Start in reset and hold every reset for at least three cycles
    always @(posedge clk) begin
        reset <= reset_request | (reset & (reset_cycles != 2'd2));
        reset_cycles <= ~reset ? 2'd0 : (reset_cycles == 2'd2) ? 2'd2 : reset_cycles + 2'd1;
        first_edge <= 1'b0;
    end

endmodule
