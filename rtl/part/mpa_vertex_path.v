// Vertex path of the partition: reads the six positions of each issued pair
// from the vertex banks and sends the pair to the spine. We hold a pair in the
// issue register while the arbiter grants its bank reads, one row per bank each
// cycle, and each grant reaches the slot registers exactly two cycles later
// through the macro read and the crossbar. A reused slot loads in its pair's
// first crossbar cycle, when the slot registers still hold the whole previous
// pair, even when either pair is conflicted. pair_valid rises for one cycle
// after the pair's last slot has loaded.
module mpa_vertex_path (
    input          clk_core,
    input          rst_core_n,
    input          scan_en,

    input          vertex_write_enable,
    input  [8:0]   vertex_write_address,
    input  [127:0] vertex_write_data,

    input          issue_valid,
    output         issue_ready,
    input  [1:0]   issue_triangle_valid,
    input  [53:0]  issue_address,
    input  [17:0]  issue_same,
    input  [23:0]  issue_reuse,
    input  [7:0]   issue_mask,
    input  [15:0]  issue_primitive,
    input  [9:0]   issue_seq,
    input          issue_last,

    output         last_pair_read,

    output         pair_valid,
    output [804:0] pair_data
);

    // Sideband in the bit order of pair_data[804:768]
    wire [36:0] issue_sideband;

    assign issue_sideband = {issue_last, issue_seq, issue_primitive, issue_mask, issue_triangle_valid};

    // Arbitration
    wire [7:0]   bank_read_enable;
    wire [47:0]  bank_read_row;
    wire [5:0]   read_load_bank;
    wire [5:0]   read_load_reuse;
    wire [17:0]  read_bank;
    wire [17:0]  read_reuse_index;
    wire         read_done;
    wire [36:0]  read_sideband;

    mpa_bank_arbiter u_arbiter (
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_n),
        .scan_en          (scan_en),
        .issue_valid      (issue_valid),
        .issue_ready      (issue_ready),
        .issue_address    (issue_address),
        .issue_same       (issue_same),
        .issue_reuse      (issue_reuse),
        .issue_sideband   (issue_sideband),
        .bank_read_enable (bank_read_enable),
        .bank_read_row    (bank_read_row),
        .read_load_bank   (read_load_bank),
        .read_load_reuse  (read_load_reuse),
        .read_bank        (read_bank),
        .read_reuse_index (read_reuse_index),
        .read_done        (read_done),
        .read_sideband    (read_sideband),
        .last_pair_read   (last_pair_read)
    );

    // Vertex store
    wire [1023:0] bank_data;

    mpa_vertex_store u_store (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .scan_en       (scan_en),
        .write_enable  (vertex_write_enable),
        .write_address (vertex_write_address),
        .write_data    (vertex_write_data),
        .read_enable   (bank_read_enable),
        .read_row      (bank_read_row),
        .bank_data     (bank_data)
    );

    // Crossbar
    wire [5:0]   slot_load;
    wire [767:0] slot_next;
    wire [767:0] slot_data;

    mpa_crossbar u_crossbar (
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_n),
        .read_load_bank   (read_load_bank),
        .read_load_reuse  (read_load_reuse),
        .read_bank        (read_bank),
        .read_reuse_index (read_reuse_index),
        .bank_data        (bank_data),
        .slot_data        (slot_data),
        .slot_load        (slot_load),
        .slot_next        (slot_next)
    );

    // Slot registers and output
    mpa_pair_out u_pair_out (
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .scan_en       (scan_en),
        .read_done     (read_done),
        .read_sideband (read_sideband),
        .slot_load     (slot_load),
        .slot_next     (slot_next),
        .slot_data     (slot_data),
        .pair_valid    (pair_valid),
        .pair_data     (pair_data)
    );

endmodule
