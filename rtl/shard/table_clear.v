// Table clear after reset
module table_clear (
    input clk,
    input reset,

    output reg clear_active,
    output reg [7:0] clear_row,
    output reg clear_done
);

    // Step through every row once, all macros in parallel
    always @(posedge clk) begin
        if (reset) begin
            clear_active <= 1'b1;
            clear_row <= 8'd0;
            clear_done <= 1'b0;
        end else if (clear_active) begin
            clear_row <= clear_row + 8'd1;
            if (clear_row == 8'd255) begin
                clear_active <= 1'b0;
                clear_done <= 1'b1;
            end
        end
    end

endmodule
