// Pair queue between unpack and the vertex path. Pairs issue only while the
// turn flag is set and the registered pair_stop is low; an empty queue passes
// the formed pair straight through. The turn flag is set by the pair_turn
// pulse and cleared when the pair with the last flag issues.
module mpa_pair_queue (
    input         clk_core,
    input         rst_core_n,
    input         scan_en,
    // from unpack
    input         formed_valid,
    output        formed_ready,
    input  [1:0]  formed_triangle_valid,
    input  [53:0] formed_address,
    input  [17:0] formed_same,
    input  [23:0] formed_reuse,
    input  [7:0]  formed_mask,
    input  [15:0] formed_primitive,
    input  [9:0]  formed_seq,
    input         formed_last,
    // from the top
    input         pair_turn,
    input         pair_stop,
    // to the vertex path
    output        issue_valid,
    input         issue_ready,
    output [1:0]  issue_triangle_valid,
    output [53:0] issue_address,
    output [17:0] issue_same,
    output [23:0] issue_reuse,
    output [7:0]  issue_mask,
    output [15:0] issue_primitive,
    output [9:0]  issue_seq,
    output        issue_last,
    // the head meshlet's last pair has issued
    output        last_issued
);

    localparam WIDTH = 133;

    wire [WIDTH-1:0] formed_pair;
    wire [WIDTH-1:0] issue_pair;

    assign formed_pair = {formed_triangle_valid, formed_address, formed_same, formed_reuse,
                          formed_mask, formed_primitive, formed_seq, formed_last};

    // Turn and stop
    reg turn;
    reg stop;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            turn <= 1'b0;
        end else if (pair_turn) begin
            turn <= 1'b1;
        end else if (last_issued) begin
            turn <= 1'b0;
        end
    end

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            stop <= 1'b0;
        end else begin
            stop <= pair_stop;
        end
    end

    // Four entries
    reg  [2:0]       count;
    reg  [1:0]       write_pointer;
    reg  [1:0]       read_pointer;
    wire [WIDTH-1:0] entry_pair [0:3];
    wire             empty;
    wire             full;
    wire             transfer;
    wire             push;
    wire             pop;

    assign empty = (count == 3'd0);
    assign full = count[2];
    assign formed_ready = !full;
    assign transfer = issue_valid && issue_ready;
    assign push = formed_valid && !full && !(empty && transfer);
    assign pop = transfer && !empty;

    genvar entry;
    generate
        for (entry = 0; entry < 4; entry = entry + 1) begin : g_entry
            wire             entry_clk;
            reg  [WIDTH-1:0] pair;

            mpa_clock_gate u_gate (
                .clk         (clk_core),
                .enable      (push && (write_pointer == entry)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                pair <= formed_pair;
            end

            assign entry_pair[entry] = pair;
        end
    endgenerate

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            count <= 3'd0;
            write_pointer <= 2'd0;
            read_pointer <= 2'd0;
        end else begin
            count <= count + {2'd0, push} - {2'd0, pop};
            if (push) begin
                write_pointer <= write_pointer + 2'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 2'd1;
            end
        end
    end

    // Issue
    assign issue_valid = turn && !stop && (formed_valid || !empty);
    assign issue_pair = empty ? formed_pair : entry_pair[read_pointer];
    assign last_issued = transfer && issue_last;

    assign issue_triangle_valid = issue_pair[132:131];
    assign issue_address = issue_pair[130:77];
    assign issue_same = issue_pair[76:59];
    assign issue_reuse = issue_pair[58:35];
    assign issue_mask = issue_pair[34:27];
    assign issue_primitive = issue_pair[26:11];
    assign issue_seq = issue_pair[10:1];
    assign issue_last = issue_pair[0];

endmodule
