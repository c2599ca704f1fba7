// Spine merge. Only the turn holder drives non-zero pair_data, so the beat is
// the OR of every partition's pair_data. The OR runs as one chain from the
// west column to the east end, each column adding its upper and lower
// partition, so every column reaches the FIFO in the same cycle. The turn
// holder's index completes the beat.
module mpa_spine_merge #(
    parameter PARTITIONS = 8
) (
    input  [805*PARTITIONS-1:0] pair_data,
    input  [2:0]                turn_partition,
    output [807:0]              beat
);

    localparam COLUMNS = PARTITIONS / 2;

    wire [804:0] chain [0:COLUMNS];

    assign chain[0] = 805'd0;

    genvar c;
    generate
        for (c = 0; c < COLUMNS; c = c + 1) begin : g_column
            assign chain[c+1] = chain[c] | pair_data[805*c +: 805] | pair_data[805*(c+COLUMNS) +: 805];
        end
    endgenerate

    assign beat = {turn_partition, chain[COLUMNS]};

endmodule
