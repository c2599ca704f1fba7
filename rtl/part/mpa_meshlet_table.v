// Meshlet table: eight entries in arrival order, with one pointer for each
// stage that walks them. An entry is allocated by its header, becomes ready for
// unpack and for the head report when its last beat is stored, leaves the head
// when its last pair is issued, and is freed with its positions when the
// vertex path has read that last pair.
module mpa_meshlet_table (
    input        clk_core,
    input        rst_core_n,
    // link receiver
    input        header_write,
    input  [9:0] header_seq,
    input  [8:0] header_vertex_base,
    input  [7:0] header_last_vertex,
    input  [7:0] header_last_primitive,
    input        meshlet_received,
    output       table_full,
    output       position_release,
    output [8:0] position_release_count,
    // unpack, entry at the read pointer
    output       read_ready,
    output [9:0] read_seq,
    output [8:0] read_vertex_base,
    output [7:0] read_last_vertex,
    output [7:0] read_last_primitive,
    input        meshlet_read,
    // issue and head report
    input        last_issued,
    output       pair_head_valid,
    output [9:0] pair_head_seq,
    // vertex path
    input        last_pair_read
);

    reg [9:0] entry_seq [0:7];
    reg [8:0] entry_vertex_base [0:7];
    reg [7:0] entry_last_vertex [0:7];
    reg [7:0] entry_last_primitive [0:7];
    reg [7:0] entry_unread;
    reg [7:0] entry_unissued;

    reg [2:0] allocate_pointer;
    reg [2:0] read_pointer;
    reg [2:0] head_pointer;
    reg [2:0] free_pointer;
    reg [3:0] used_count;

    wire [2:0] receive_pointer;

    assign receive_pointer = allocate_pointer - 3'd1;

    // Entry fields
    always @(posedge clk_core) begin : fields
        integer k;
        for (k = 0; k < 8; k = k + 1) begin
            if (header_write && (allocate_pointer == k[2:0])) begin
                entry_seq[k] <= header_seq;
                entry_vertex_base[k] <= header_vertex_base;
                entry_last_vertex[k] <= header_last_vertex;
                entry_last_primitive[k] <= header_last_primitive;
            end
        end
    end

    // Entry state
    always @(posedge clk_core) begin : state
        integer k;
        if (!rst_core_n) begin
            entry_unread <= 8'd0;
            entry_unissued <= 8'd0;
        end else begin
            for (k = 0; k < 8; k = k + 1) begin
                if (meshlet_received && (receive_pointer == k[2:0])) begin
                    entry_unread[k] <= 1'b1;
                end else if (meshlet_read && (read_pointer == k[2:0])) begin
                    entry_unread[k] <= 1'b0;
                end
                if (meshlet_received && (receive_pointer == k[2:0])) begin
                    entry_unissued[k] <= 1'b1;
                end else if (last_issued && (head_pointer == k[2:0])) begin
                    entry_unissued[k] <= 1'b0;
                end
            end
        end
    end

    // Pointers
    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            allocate_pointer <= 3'd0;
            read_pointer <= 3'd0;
            head_pointer <= 3'd0;
            free_pointer <= 3'd0;
            used_count <= 4'd0;
        end else begin
            if (header_write) begin
                allocate_pointer <= allocate_pointer + 3'd1;
            end
            if (meshlet_read) begin
                read_pointer <= read_pointer + 3'd1;
            end
            if (last_issued) begin
                head_pointer <= head_pointer + 3'd1;
            end
            if (last_pair_read) begin
                free_pointer <= free_pointer + 3'd1;
            end
            used_count <= used_count + {3'd0, header_write} - {3'd0, last_pair_read};
        end
    end

    assign table_full = used_count[3];

    // Unpack read port
    assign read_ready = entry_unread[read_pointer];
    assign read_seq = entry_seq[read_pointer];
    assign read_vertex_base = entry_vertex_base[read_pointer];
    assign read_last_vertex = entry_last_vertex[read_pointer];
    assign read_last_primitive = entry_last_primitive[read_pointer];

    // Head report
    reg       head_valid;
    reg [9:0] head_seq;

    // The sequence number is held at zero without a head, so the port never
    // shows an unwritten entry.
    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            head_valid <= 1'b0;
            head_seq <= 10'd0;
        end else begin
            head_valid <= entry_unissued[head_pointer];
            head_seq <= entry_unissued[head_pointer] ? entry_seq[head_pointer] : 10'd0;
        end
    end

    assign pair_head_valid = head_valid;
    assign pair_head_seq = head_seq;

    // Position release, one cycle after the vertex path's pulse
    reg       release_valid;
    reg [8:0] release_count;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            release_valid <= 1'b0;
        end else begin
            release_valid <= last_pair_read;
        end
    end

    always @(posedge clk_core) begin
        release_count <= {1'b0, entry_last_vertex[free_pointer]} + 9'd1;
    end

    assign position_release = release_valid;
    assign position_release_count = release_count;

endmodule
