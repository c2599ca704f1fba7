// Reset synchronizers and distribution registers for both clock domains.
module mpa_reset_dist (
    input  clk_core,
    input  clk_ring,
    input  rst_core_n,
    input  rst_ring_n,
    output core_reset_n,
    output ring_reset_n
);

    wire core_sync_n;
    wire ring_sync_n;

    reg  core_stage1_n;
    reg  core_stage2_n;
    reg  ring_stage1_n;
    reg  ring_stage2_n;

    // synchronizers, plain flops so both clocks can run during reset
    mpa_sync u_core_sync (
        .clk (clk_core),
        .d   (rst_core_n),
        .q   (core_sync_n)
    );

    mpa_sync u_ring_sync (
        .clk (clk_ring),
        .d   (rst_ring_n),
        .q   (ring_sync_n)
    );

    // distribution, the same two registers for every partition and the top
    always @(posedge clk_core) begin
        core_stage1_n <= core_sync_n;
        core_stage2_n <= core_stage1_n;
    end

    always @(posedge clk_ring) begin
        ring_stage1_n <= ring_sync_n;
        ring_stage2_n <= ring_stage1_n;
    end

    assign core_reset_n = core_stage2_n;
    assign ring_reset_n = ring_stage2_n;

endmodule
