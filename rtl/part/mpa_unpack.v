// Unpack: reads each stored meshlet a quad of records at a time, drops the
// culled triangles and pairs the survivors in record order, one pair a clock.
// A meshlet is read as soon as it is complete and next in the table, with or
// without the turn, and its pairs wait in the pair queue. The pipeline stalls
// from the back: a quad that gives two pairs holds the record register for a
// second cycle, and the pair register holds while the queue is full.
//
// Cycles, counted from the edge that loads the quad address into the macros:
//   1  macro read, records registered at edge 1
//   2  cull and index check, compaction into the pair register at edge 2
//   3  compares within the pair and against the previous pair, address add,
//      pair queue bypass, issue into the vertex path at edge 3
//   4  bank arbitration, 5 vertex macro read, 6 crossbar into the slot
//      registers, 7 spine into the top's output register
// A record read in cycle 1 is on setup_data in cycle 8. Splitting compaction
// from the compares uses one of the three spare cycles of the nine allowed.
module mpa_unpack (
    input          clk_core,
    input          rst_core_n,
    // view enable from the ring bridge
    input  [3:0]   view_enable,
    input          view_enable_valid,
    // meshlet table, entry at its read pointer
    input          meshlet_ready,
    input  [9:0]   meshlet_seq,
    input  [8:0]   meshlet_vertex_base,
    input  [7:0]   meshlet_last_vertex,
    input  [7:0]   meshlet_last_primitive,
    output         meshlet_read,
    // primitive store
    output         record_read_enable,
    output [6:0]   record_read_address,
    input  [115:0] record_read_data,
    // formed pairs to the pair queue
    output         formed_valid,
    input          formed_ready,
    output [1:0]   formed_triangle_valid,
    output [53:0]  formed_address,
    output [17:0]  formed_same,
    output [23:0]  formed_reuse,
    output [7:0]   formed_mask,
    output [15:0]  formed_primitive,
    output [9:0]   formed_seq,
    output         formed_last,
    // status
    output         index_error
);

    // Quad read
    reg  [5:0] quad_index;
    reg  [6:0] read_address;
    reg  [3:0] meshlet_enable;
    wire       first_quad;
    wire       last_quad;
    wire       read_allowed;
    wire       read_quad;
    wire [3:0] quad_present;
    wire       macro_free;

    assign first_quad = (quad_index == 6'd0);
    assign last_quad = (quad_index == meshlet_last_primitive[7:2]);

    // After a core reset the first meshlet waits for a delivered view enable.
    assign read_allowed = meshlet_ready && (!first_quad || view_enable_valid);
    assign read_quad = read_allowed && macro_free;

    // Records past the primitive count in the last quad are padding
    assign quad_present = !last_quad ? 4'b1111 :
                          (meshlet_last_primitive[1:0] == 2'd0) ? 4'b0001 :
                          (meshlet_last_primitive[1:0] == 2'd1) ? 4'b0011 :
                          (meshlet_last_primitive[1:0] == 2'd2) ? 4'b0111 :
                          4'b1111;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            quad_index <= 6'd0;
            read_address <= 7'd0;
        end else if (read_quad) begin
            quad_index <= last_quad ? 6'd0 : quad_index + 6'd1;
            read_address <= read_address + 7'd1;
        end
    end

    // The enable is sampled once per meshlet, at its first quad
    always @(posedge clk_core) begin
        if (read_quad && first_quad) begin
            meshlet_enable <= view_enable;
        end
    end

    assign record_read_enable = read_quad;
    assign record_read_address = read_address;
    assign meshlet_read = read_quad && last_quad;

    // Quad fields beside the macro output, then beside the record register
    localparam QUAD_WIDTH = 42;

    reg                   macro_valid;
    reg  [QUAD_WIDTH-1:0] macro_quad;
    wire [QUAD_WIDTH-1:0] quad_fields;
    wire                  macro_move;
    wire                  record_load_ok;

    assign quad_fields = {meshlet_seq, meshlet_vertex_base, meshlet_last_vertex,
                          first_quad ? view_enable : meshlet_enable,
                          quad_index, last_quad, quad_present};
    assign macro_free = !macro_valid || macro_move;
    assign macro_move = macro_valid && record_load_ok;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            macro_valid <= 1'b0;
        end else if (read_quad) begin
            macro_valid <= 1'b1;
        end else if (macro_move) begin
            macro_valid <= 1'b0;
        end
    end

    always @(posedge clk_core) begin
        if (read_quad) begin
            macro_quad <= quad_fields;
        end
    end

    // Record register
    reg                   record_valid;
    reg  [115:0]          record_data;
    reg  [QUAD_WIDTH-1:0] record_quad;
    wire                  record_done;

    assign record_load_ok = !record_valid || record_done;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            record_valid <= 1'b0;
        end else if (macro_move) begin
            record_valid <= 1'b1;
        end else if (record_done) begin
            record_valid <= 1'b0;
        end
    end

    always @(posedge clk_core) begin
        if (macro_move) begin
            record_data <= record_read_data;
            record_quad <= macro_quad;
        end
    end

    wire [9:0] record_seq;
    wire [8:0] record_vertex_base;
    wire [7:0] record_last_vertex;
    wire [3:0] record_enable;
    wire [5:0] record_quad_index;
    wire       record_last;
    wire [3:0] record_present;

    assign record_seq = record_quad[41:32];
    assign record_vertex_base = record_quad[31:23];
    assign record_last_vertex = record_quad[22:15];
    assign record_enable = record_quad[14:11];
    assign record_quad_index = record_quad[10:5];
    assign record_last = record_quad[4];
    assign record_present = record_quad[3:0];

    // Cull and index check. A triangle is {primitive number, mask, i2, i1, i0}.
    reg [3:0]  survive;
    reg [3:0]  index_bad;
    reg [35:0] record_triangle [0:3];
    reg [3:0]  effective_mask;
    reg        in_range;

    always @(*) begin : cull
        integer r;
        for (r = 0; r < 4; r = r + 1) begin
            effective_mask = record_data[29*r+25 +: 4] & record_enable;
            in_range = (record_data[29*r +: 8] <= record_last_vertex) &&
                       (record_data[29*r+8 +: 8] <= record_last_vertex) &&
                       (record_data[29*r+16 +: 8] <= record_last_vertex);
            survive[r] = record_present[r] && !record_data[29*r+24] && (effective_mask != 4'd0) && in_range;
            index_bad[r] = record_present[r] && !in_range;
            record_triangle[r] = {record_quad_index, r[1:0], effective_mask, record_data[29*r +: 24]};
        end
    end

    assign index_error = record_valid && (index_bad != 4'd0);

    // Compaction. The list is the waiting survivor, if any, then this quad's
    // survivors not yet sent. The first two leave as a pair.
    reg         pending_valid;
    reg  [35:0] pending_triangle;
    reg  [3:0]  consumed;
    reg         meshlet_started;
    wire [3:0]  available;
    wire [3:0]  first_select;
    wire [3:0]  after_first;
    wire [3:0]  second_select;
    wire [2:0]  total;
    wire [3:0]  take;
    wire [3:0]  keep;
    wire        emit;
    wire        hold;
    wire        emit_last;
    wire        next_pending;
    wire        record_step;
    wire        pair_load;
    wire        pair_load_ok;
    reg  [35:0] first_triangle;
    reg  [35:0] second_triangle;
    reg  [35:0] keep_triangle;

    assign available = survive & ~consumed;
    assign first_select = available & (~available + 4'd1);
    assign after_first = available & ~first_select;
    assign second_select = after_first & (~after_first + 4'd1);
    assign total = {2'd0, pending_valid} + {2'd0, available[0]} + {2'd0, available[1]} +
                   {2'd0, available[2]} + {2'd0, available[3]};
    assign take = pending_valid ? first_select : (first_select | second_select);

    // A single survivor in the last quad leaves alone with the last flag, and
    // so does a waiting one whose next quad has none. The last quad with no
    // survivor left sends an empty pair that carries only the flag.
    assign emit = record_valid && ((total >= 3'd2) || record_last || (total == 3'd1 && pending_valid));
    assign emit_last = record_last && (total <= 3'd2);

    // Keep the record register for another pair when two or more survivors
    // remain, or when one remains in the last quad.
    assign hold = (total >= 3'd4) || (total == 3'd3 && record_last);
    assign next_pending = !record_last && ((total == 3'd3) || (total == 3'd1 && !pending_valid));
    assign keep = (total >= 3'd2) ? (available & ~take) : available;

    assign record_step = record_valid && (!emit || pair_load_ok);
    assign record_done = record_step && !hold;
    assign pair_load = emit && pair_load_ok;

    always @(*) begin : select
        integer r;
        first_triangle = 36'd0;
        second_triangle = 36'd0;
        keep_triangle = 36'd0;
        for (r = 0; r < 4; r = r + 1) begin
            first_triangle = first_triangle | ({36{first_select[r]}} & record_triangle[r]);
            second_triangle = second_triangle | ({36{second_select[r]}} & record_triangle[r]);
            keep_triangle = keep_triangle | ({36{keep[r]}} & record_triangle[r]);
        end
    end

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            pending_valid <= 1'b0;
            consumed <= 4'd0;
            meshlet_started <= 1'b0;
        end else begin
            if (record_step) begin
                pending_valid <= next_pending;
                consumed <= hold ? (consumed | take) : 4'd0;
            end
            if (pair_load) begin
                meshlet_started <= !emit_last;
            end
        end
    end

    always @(posedge clk_core) begin
        if (record_step && next_pending) begin
            pending_triangle <= keep_triangle;
        end
    end

    // Pair register
    reg        pair_valid;
    reg [1:0]  pair_triangle_valid;
    reg [35:0] pair_triangle0;
    reg [35:0] pair_triangle1;
    reg        pair_last;
    reg        pair_first;
    reg [9:0]  pair_seq;
    reg [8:0]  pair_vertex_base;

    assign pair_load_ok = !pair_valid || formed_ready;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            pair_valid <= 1'b0;
        end else if (pair_load) begin
            pair_valid <= 1'b1;
        end else if (formed_ready) begin
            pair_valid <= 1'b0;
        end
    end

    always @(posedge clk_core) begin
        if (pair_load) begin
            pair_triangle_valid <= {total >= 3'd2, total >= 3'd1};
            pair_triangle0 <= pending_valid ? pending_triangle : first_triangle;
            pair_triangle1 <= pending_valid ? first_triangle : second_triangle;
            pair_last <= emit_last;
            pair_first <= !meshlet_started;
            pair_seq <= record_seq;
            pair_vertex_base <= record_vertex_base;
        end
    end

    // Slots 0 to 2 are triangle 0's indices, 3 to 5 triangle 1's
    wire [7:0] slot_index [0:5];
    wire [5:0] slot_valid;

    assign slot_index[0] = pair_triangle0[7:0];
    assign slot_index[1] = pair_triangle0[15:8];
    assign slot_index[2] = pair_triangle0[23:16];
    assign slot_index[3] = pair_triangle1[7:0];
    assign slot_index[4] = pair_triangle1[15:8];
    assign slot_index[5] = pair_triangle1[23:16];
    assign slot_valid = {{3{pair_triangle_valid[1]}}, {3{pair_triangle_valid[0]}}};

    // Previous pair, for reuse
    reg [7:0] previous_index [0:5];
    reg [5:0] previous_valid;
    wire      pair_move;

    assign pair_move = pair_valid && formed_ready;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            previous_valid <= 6'd0;
        end else if (pair_move) begin
            previous_valid <= slot_valid;
        end
    end

    always @(posedge clk_core) begin : hold_previous
        integer j;
        if (pair_move) begin
            for (j = 0; j < 6; j = j + 1) begin
                previous_index[j] <= slot_index[j];
            end
        end
    end

    // Compares on indices, because a pair and the previous pair that it may
    // reuse always belong to one meshlet. The lowest matching slot wins, so
    // the scan runs from the top down.
    reg [17:0] same;
    reg [23:0] reuse;
    reg [53:0] address;

    always @(*) begin : compare
        integer j;
        integer i;
        same = 18'd0;
        reuse = 24'd0;
        address = 54'd0;
        for (j = 0; j < 6; j = j + 1) begin
            same[3*j +: 3] = j[2:0];
            for (i = 5; i >= 0; i = i - 1) begin
                if ((i < j) && slot_valid[j] && (slot_index[i] == slot_index[j])) begin
                    same[3*j +: 3] = i[2:0];
                end
                if (!pair_first && slot_valid[j] && previous_valid[i] && (previous_index[i] == slot_index[j])) begin
                    reuse[4*j +: 4] = {1'b1, i[2:0]};
                end
            end
            address[9*j +: 9] = pair_vertex_base + {1'b0, slot_index[j]};
        end
    end

    assign formed_valid = pair_valid;
    assign formed_triangle_valid = pair_triangle_valid;
    assign formed_address = address;
    assign formed_same = same;
    assign formed_reuse = reuse;
    assign formed_mask = {pair_triangle1[27:24], pair_triangle0[27:24]};
    assign formed_primitive = {pair_triangle1[35:28], pair_triangle0[35:28]};
    assign formed_seq = pair_seq;
    assign formed_last = pair_last;

endmodule
