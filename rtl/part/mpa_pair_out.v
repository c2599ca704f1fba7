// Slot registers at the spine edge and the gated pair output.
module mpa_pair_out (
    input          clk_core,
    input          rst_core_n,
    input          scan_en,

    input          read_done,
    input  [36:0]  read_sideband,

    input  [5:0]   slot_load,
    input  [767:0] slot_next,
    output [767:0] slot_data,

    output         pair_valid,
    output [804:0] pair_data
);

    // Crossbar cycle
    reg        cross_done;
    reg [36:0] cross_sideband;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            cross_done <= 1'b0;
        end else begin
            cross_done <= read_done;
        end
    end

    always @(posedge clk_core) begin
        cross_sideband <= read_sideband;
    end

    // Slot registers
    genvar j;
    generate
        for (j = 0; j < 6; j = j + 1) begin : g_slot
            wire        slot_clk;
            reg [127:0] slot_register;

            mpa_clock_gate u_slot_gate (
                .clk         (clk_core),
                .enable      (slot_load[j]),
                .test_enable (scan_en),
                .gated_clk   (slot_clk)
            );

            always @(posedge slot_clk) begin
                slot_register <= slot_next[128*j +: 128];
            end

            assign slot_data[128*j +: 128] = slot_register;
        end
    endgenerate

    // Output valid and sideband
    reg        sending;
    reg [34:0] sideband;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            sending <= 1'b0;
        end else begin
            sending <= cross_done;
        end
    end

    always @(posedge clk_core) begin
        sideband <= cross_sideband[36:2];
    end

    // Output gating. The slot registers keep the pair for the next pair's
    // reuse, so the output is gated rather than the registers cleared. The
    // send flag has one copy for each triangle and 4-bit range of its three
    // slots, so a copy drives 12 gates whose pins sit side by side on the
    // spine edge and needs no buffer, which keeps pair_data to its output
    // budget. The keep attribute
    // stops synthesis merging the copies.
    wire [63:0] send_copy;

    generate
        for (j = 0; j < 64; j = j + 1) begin : g_gate
            reg copy;

            (* keep *)
            always @(posedge clk_core) begin
                if (!rst_core_n) begin
                    copy <= 1'b0;
                end else begin
                    copy <= cross_done & cross_sideband[j/32];
                end
            end

            assign send_copy[j] = copy;
        end
    endgenerate

    genvar slot;
    genvar range;
    generate
        for (slot = 0; slot < 6; slot = slot + 1) begin : g_slot_out
            for (range = 0; range < 32; range = range + 1) begin : g_range
                assign pair_data[128*slot+4*range +: 4] = slot_data[128*slot+4*range +: 4] & {4{send_copy[32*(slot/3)+range]}};
            end
        end
    endgenerate

    assign pair_valid = sending;
    assign pair_data[769:768] = {send_copy[32], send_copy[0]};
    assign pair_data[773:770] = sideband[3:0] & {4{send_copy[1]}};
    assign pair_data[777:774] = sideband[7:4] & {4{send_copy[33]}};
    assign pair_data[785:778] = sideband[15:8] & {8{send_copy[2]}};
    assign pair_data[793:786] = sideband[23:16] & {8{send_copy[34]}};
    assign pair_data[803:794] = sideband[33:24] & {10{sending}};
    assign pair_data[804] = sideband[34] & sending;

endmodule
