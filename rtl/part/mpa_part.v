// Partition of the meshlet primitive assembler: stores one core's meshlets and
// sends their triangles, in pairs, to the spine while it holds the turn.
module mpa_part (
    input          clk_core,
    input          clk_ring,
    input          rst_core_n,
    input          rst_ring_n,
    // link from the core
    input          ms_valid,
    input  [143:0] ms_data,
    output         ms_credit,
    // spine
    output         pair_valid,
    output [804:0] pair_data,
    output         pair_head_valid,
    output [9:0]   pair_head_seq,
    input          pair_turn,
    input          pair_stop,
    // control ring
    input  [7:0]   ring_in,
    output [7:0]   ring_out,
    // scan
    input          scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [5:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [5:0]   scan_out
);

    // Chains are stitched by scan insertion
    assign scan_out = 6'd0;

    // Link receiver
    wire         table_full;
    wire         header_write;
    wire [9:0]   header_seq;
    wire [8:0]   header_vertex_base;
    wire [7:0]   header_last_vertex;
    wire [7:0]   header_last_primitive;
    wire         meshlet_received;
    wire         position_release;
    wire [8:0]   position_release_count;
    wire         record_write_enable;
    wire [6:0]   record_write_address;
    wire [127:0] record_write_data;
    wire         vertex_write_enable;
    wire [8:0]   vertex_write_address;
    wire [127:0] vertex_write_data;
    wire         format_error;
    wire         record_read_enable;

    mpa_link_rx u_link_rx (
        .clk_core               (clk_core),
        .rst_core_n             (rst_core_n),
        .scan_en                (scan_en),
        .ms_valid               (ms_valid),
        .ms_data                (ms_data),
        .ms_credit              (ms_credit),
        .table_full             (table_full),
        .header_write           (header_write),
        .header_seq             (header_seq),
        .header_vertex_base     (header_vertex_base),
        .header_last_vertex     (header_last_vertex),
        .header_last_primitive  (header_last_primitive),
        .meshlet_received       (meshlet_received),
        .position_release       (position_release),
        .position_release_count (position_release_count),
        .quad_release           (record_read_enable),
        .record_write_enable    (record_write_enable),
        .record_write_address   (record_write_address),
        .record_write_data      (record_write_data),
        .vertex_write_enable    (vertex_write_enable),
        .vertex_write_address   (vertex_write_address),
        .vertex_write_data      (vertex_write_data),
        .format_error           (format_error)
    );

    // Meshlet table
    wire       read_ready;
    wire [9:0] read_seq;
    wire [8:0] read_vertex_base;
    wire [7:0] read_last_vertex;
    wire [7:0] read_last_primitive;
    wire       meshlet_read;
    wire       last_issued;
    wire       last_pair_read;

    mpa_meshlet_table u_table (
        .clk_core               (clk_core),
        .rst_core_n             (rst_core_n),
        .header_write           (header_write),
        .header_seq             (header_seq),
        .header_vertex_base     (header_vertex_base),
        .header_last_vertex     (header_last_vertex),
        .header_last_primitive  (header_last_primitive),
        .meshlet_received       (meshlet_received),
        .table_full             (table_full),
        .position_release       (position_release),
        .position_release_count (position_release_count),
        .read_ready             (read_ready),
        .read_seq               (read_seq),
        .read_vertex_base       (read_vertex_base),
        .read_last_vertex       (read_last_vertex),
        .read_last_primitive    (read_last_primitive),
        .meshlet_read           (meshlet_read),
        .last_issued            (last_issued),
        .pair_head_valid        (pair_head_valid),
        .pair_head_seq          (pair_head_seq),
        .last_pair_read         (last_pair_read)
    );

    // Primitive store
    wire [6:0]   record_read_address;
    wire [115:0] record_read_data;

    mpa_prim_store u_prim_store (
        .clk_core      (clk_core),
        .write_enable  (record_write_enable),
        .write_address (record_write_address),
        .write_data    (record_write_data),
        .read_enable   (record_read_enable),
        .read_address  (record_read_address),
        .read_records  (record_read_data)
    );

    // Unpack
    wire [3:0]  view_enable;
    wire        view_enable_valid;
    wire        formed_valid;
    wire        formed_ready;
    wire [1:0]  formed_triangle_valid;
    wire [53:0] formed_address;
    wire [17:0] formed_same;
    wire [23:0] formed_reuse;
    wire [7:0]  formed_mask;
    wire [15:0] formed_primitive;
    wire [9:0]  formed_seq;
    wire        formed_last;
    wire        index_error;

    mpa_unpack u_unpack (
        .clk_core               (clk_core),
        .rst_core_n             (rst_core_n),
        .view_enable            (view_enable),
        .view_enable_valid      (view_enable_valid),
        .meshlet_ready          (read_ready),
        .meshlet_seq            (read_seq),
        .meshlet_vertex_base    (read_vertex_base),
        .meshlet_last_vertex    (read_last_vertex),
        .meshlet_last_primitive (read_last_primitive),
        .meshlet_read           (meshlet_read),
        .record_read_enable     (record_read_enable),
        .record_read_address    (record_read_address),
        .record_read_data       (record_read_data),
        .formed_valid           (formed_valid),
        .formed_ready           (formed_ready),
        .formed_triangle_valid  (formed_triangle_valid),
        .formed_address         (formed_address),
        .formed_same            (formed_same),
        .formed_reuse           (formed_reuse),
        .formed_mask            (formed_mask),
        .formed_primitive       (formed_primitive),
        .formed_seq             (formed_seq),
        .formed_last            (formed_last),
        .index_error            (index_error)
    );

    // Pair queue
    wire        issue_valid;
    wire        issue_ready;
    wire [1:0]  issue_triangle_valid;
    wire [53:0] issue_address;
    wire [17:0] issue_same;
    wire [23:0] issue_reuse;
    wire [7:0]  issue_mask;
    wire [15:0] issue_primitive;
    wire [9:0]  issue_seq;
    wire        issue_last;

    mpa_pair_queue u_pair_queue (
        .clk_core              (clk_core),
        .rst_core_n            (rst_core_n),
        .scan_en               (scan_en),
        .formed_valid          (formed_valid),
        .formed_ready          (formed_ready),
        .formed_triangle_valid (formed_triangle_valid),
        .formed_address        (formed_address),
        .formed_same           (formed_same),
        .formed_reuse          (formed_reuse),
        .formed_mask           (formed_mask),
        .formed_primitive      (formed_primitive),
        .formed_seq            (formed_seq),
        .formed_last           (formed_last),
        .pair_turn             (pair_turn),
        .pair_stop             (pair_stop),
        .issue_valid           (issue_valid),
        .issue_ready           (issue_ready),
        .issue_triangle_valid  (issue_triangle_valid),
        .issue_address         (issue_address),
        .issue_same            (issue_same),
        .issue_reuse           (issue_reuse),
        .issue_mask            (issue_mask),
        .issue_primitive       (issue_primitive),
        .issue_seq             (issue_seq),
        .issue_last            (issue_last),
        .last_issued           (last_issued)
    );

    // Vertex path
    mpa_vertex_path u_vertex_path (
        .clk_core             (clk_core),
        .rst_core_n           (rst_core_n),
        .scan_en              (scan_en),
        .vertex_write_enable  (vertex_write_enable),
        .vertex_write_address (vertex_write_address),
        .vertex_write_data    (vertex_write_data),
        .issue_valid          (issue_valid),
        .issue_ready          (issue_ready),
        .issue_triangle_valid (issue_triangle_valid),
        .issue_address        (issue_address),
        .issue_same           (issue_same),
        .issue_reuse          (issue_reuse),
        .issue_mask           (issue_mask),
        .issue_primitive      (issue_primitive),
        .issue_seq            (issue_seq),
        .issue_last           (issue_last),
        .last_pair_read       (last_pair_read),
        .pair_valid           (pair_valid),
        .pair_data            (pair_data)
    );

    // Ring registers
    mpa_part_ring u_ring (
        .clk_ring          (clk_ring),
        .rst_ring_n        (rst_ring_n),
        .clk_core          (clk_core),
        .rst_core_n        (rst_core_n),
        .ring_in           (ring_in),
        .ring_out          (ring_out),
        .format_error      (format_error),
        .index_error       (index_error),
        .meshlet_issued    (last_issued),
        .view_enable       (view_enable),
        .view_enable_valid (view_enable_valid)
    );

endmodule
