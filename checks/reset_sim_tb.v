// Reset from an all-X state with both clocks running and every input idle
module reset_sim_tb;

    `include "reset_sim_config.vh"

    reg clk_core;
    reg clk_ring;
    reg rst_core_n;
    reg rst_ring_n;
    wire [CORE_BITS-1:0] core_control;
    wire [RING_BITS-1:0] ring_control;
    wire [DATA_BITS-1:0] data;
    reg core_done;
    reg ring_done;
    integer cycle_core;
    integer cycle_ring;
    integer log;

    `include "reset_sim_dut.vh"

    initial begin
        log = $fopen("reset_sim.log", "w");
        clk_core = 1'b0;
        clk_ring = 1'b0;
    end

    always #(CORE_HALF) clk_core = ~clk_core;

    always #(RING_HALF) clk_ring = ~clk_ring;

    // Line i holds the outputs right after edge R+i, where R is the first
    // rising edge with the reset released.
    initial begin
        core_done = 1'b0;
        rst_core_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        for (cycle_core = 0; cycle_core < CORE_CHECK_CYCLES; cycle_core = cycle_core + 1) begin
            @(negedge clk_core);
            $fwrite(log, "core %0d %b\n", cycle_core, core_control);
        end
        core_done = 1'b1;
    end

    initial begin
        ring_done = 1'b0;
        rst_ring_n = 1'b0;
        repeat (RESET_CYCLES) @(posedge clk_ring);
        @(negedge clk_ring);
        rst_ring_n = 1'b1;
        for (cycle_ring = 0; cycle_ring < RING_CHECK_CYCLES; cycle_ring = cycle_ring + 1) begin
            @(negedge clk_ring);
            $fwrite(log, "ring %0d %b\n", cycle_ring, ring_control);
        end
        ring_done = 1'b1;
    end

    initial begin
        wait (core_done && ring_done);
        $fwrite(log, "data 0 %b\n", data);
        $fclose(log);
        $finish;
    end

endmodule
