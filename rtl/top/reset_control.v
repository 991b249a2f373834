// Reset synchronizers for both clock domains
module reset_control (
    input clk,
    input ring_clk,
    input rst_n,
    input ring_rst_n,

    output core_reset,
    output ring_reset_in_core,
    output ring_reset,
    output core_reset_in_ring
);

    wire core_release;
    wire ring_release_in_core;
    wire ring_release;
    wire core_release_in_ring;

    // Synchronize each reset into its own domain
    sync_cell u_core_sync (
        .clk(clk),
        .data_in(rst_n),
        .data_out(core_release)
    );

    sync_cell u_ring_sync (
        .clk(ring_clk),
        .data_in(ring_rst_n),
        .data_out(ring_release)
    );

    // Synchronize each reset into the other domain
    sync_cell u_ring_in_core_sync (
        .clk(clk),
        .data_in(ring_rst_n),
        .data_out(ring_release_in_core)
    );

    sync_cell u_core_in_ring_sync (
        .clk(ring_clk),
        .data_in(rst_n),
        .data_out(core_release_in_ring)
    );

    assign core_reset = ~core_release;
    assign ring_reset_in_core = ~ring_release_in_core;
    assign ring_reset = ~ring_release;
    assign core_reset_in_ring = ~core_release_in_ring;

endmodule
