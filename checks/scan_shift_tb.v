// Scan shift through every chain at once, on both clocks
module scan_shift_tb;

    `include "scan_shift_config.vh"

    reg clk_core;
    reg clk_ring;
    reg scan_en;
    reg [CHAINS-1:0] scan_in_core;
    reg [CHAINS-1:0] scan_in_ring;
    wire [CHAINS-1:0] scan_in;
    wire [CHAINS-1:0] scan_out;
    reg [63:0] state_core;
    reg [63:0] state_ring;
    reg core_done;
    reg ring_done;
    integer cycle_core;
    integer cycle_ring;
    integer log;

    assign scan_in = (scan_in_core & CORE_MASK[CHAINS-1:0]) | (scan_in_ring & ~CORE_MASK[CHAINS-1:0]);

    `include "scan_shift_dut.vh"

    // xorshift64 pattern, one stream for each clock
    function [63:0] next_state;
        input [63:0] value;
        reg [63:0] mixed;
        begin
            mixed = value ^ (value << 13);
            mixed = mixed ^ (mixed >> 7);
            mixed = mixed ^ (mixed << 17);
            next_state = mixed;
        end
    endfunction

    initial begin
        log = $fopen("scan_shift.log", "w");
        scan_en = 1'b1;
    end

    // Each line holds the scan_in value taken at one rising edge and the
    // scan_out value right after that edge.
    initial begin
        clk_core = 1'b0;
        core_done = 1'b0;
        state_core = 64'h9e3779b97f4a7c15;
        scan_in_core = {CHAINS{1'b0}};
        #(CORE_HALF);
        for (cycle_core = 0; cycle_core < CORE_CYCLES; cycle_core = cycle_core + 1) begin
            state_core = next_state(state_core);
            scan_in_core = state_core[CHAINS-1:0];
            #(CORE_HALF);
            clk_core = 1'b1;
            #(CORE_HALF);
            $fwrite(log, "core %0d %b %b\n", cycle_core, scan_in_core, scan_out);
            clk_core = 1'b0;
        end
        core_done = 1'b1;
    end

    initial begin
        clk_ring = 1'b0;
        ring_done = 1'b0;
        state_ring = 64'hc2b2ae3d27d4eb4f;
        scan_in_ring = {CHAINS{1'b0}};
        #(RING_HALF);
        for (cycle_ring = 0; cycle_ring < RING_CYCLES; cycle_ring = cycle_ring + 1) begin
            state_ring = next_state(state_ring);
            scan_in_ring = state_ring[CHAINS-1:0];
            #(RING_HALF);
            clk_ring = 1'b1;
            #(RING_HALF);
            $fwrite(log, "ring %0d %b %b\n", cycle_ring, scan_in_ring, scan_out);
            clk_ring = 1'b0;
        end
        ring_done = 1'b1;
    end

    initial begin
        wait (core_done && ring_done);
        $fclose(log);
        $finish;
    end

endmodule
