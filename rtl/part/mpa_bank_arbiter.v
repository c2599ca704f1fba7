// Issue register and single-cycle bank arbitration of the pair in flight.
module mpa_bank_arbiter (
    input              clk_core,
    input              rst_core_n,
    input              scan_en,

    input              issue_valid,
    output             issue_ready,
    input      [53:0]  issue_address,
    input      [17:0]  issue_same,
    input      [23:0]  issue_reuse,
    input      [36:0]  issue_sideband,

    output     [7:0]   bank_read_enable,
    output     [47:0]  bank_read_row,

    output reg [5:0]   read_load_bank,
    output reg [5:0]   read_load_reuse,
    output reg [17:0]  read_bank,
    output reg [17:0]  read_reuse_index,
    output reg         read_done,
    output reg [36:0]  read_sideband,
    output reg         last_pair_read
);

    // Slot decode ahead of the issue register
    wire [17:0] issue_bank;
    wire [35:0] issue_row;
    wire [5:0]  issue_reuse_hit;
    wire [17:0] issue_reuse_index;
    wire [35:0] issue_leader;
    wire [5:0]  issue_pending;
    wire [14:0] issue_conflict;

    genvar j;
    genvar i;
    genvar b;
    generate
        for (j = 0; j < 6; j = j + 1) begin : g_slot
            wire [8:0] address;
            wire [2:0] leader;
            wire [3:0] leader_reuse;
            wire       own_hit;
            wire       triangle_valid;
            wire       needs_bank;

            assign address = issue_address[9*j +: 9];
            assign leader = issue_same[3*j +: 3];
            assign leader_reuse = issue_reuse[4*leader +: 4];
            assign own_hit = issue_reuse[4*j+3];
            assign triangle_valid = issue_sideband[j/3];

            assign issue_bank[3*j +: 3] = address[2:0] ^ address[5:3] ^ address[8:6];
            assign issue_row[6*j +: 6] = address[8:3];

            // A duplicate slot without a reuse hit of its own takes its
            // leader's source, which may itself be a reuse hit.
            assign issue_reuse_hit[j] = triangle_valid & (own_hit | leader_reuse[3]);
            assign issue_reuse_index[3*j +: 3] = own_hit ? issue_reuse[4*j +: 3] : leader_reuse[2:0];
            assign needs_bank = triangle_valid & ~own_hit & ~leader_reuse[3];

            // Bit 6j+i: slot j loads when the bank read of slot i arrives
            for (i = 0; i < 6; i = i + 1) begin : g_leader
                assign issue_leader[6*j+i] = needs_bank & (leader == i);
            end

            // Same bank, another row
            for (i = 0; i < j; i = i + 1) begin : g_conflict
                assign issue_conflict[j*(j-1)/2+i] = (issue_bank[3*i +: 3] == issue_bank[3*j +: 3]) & (issue_row[6*i +: 6] != issue_row[6*j +: 6]);
            end
        end

        // A leader reads for itself and for every duplicate that follows it,
        // so it still reads when only a duplicate in the other triangle is valid.
        for (i = 0; i < 6; i = i + 1) begin : g_pending
            assign issue_pending[i] = issue_leader[i] | issue_leader[6+i] | issue_leader[12+i] | issue_leader[18+i] | issue_leader[24+i] | issue_leader[30+i];
        end
    endgenerate

    // Issue register
    reg        running;
    reg        held_valid;
    reg        held_first;
    reg [5:0]  held_pending;
    reg [17:0] held_bank;
    reg [35:0] held_row;
    reg [14:0] held_conflict;
    reg [35:0] held_leader;
    reg [5:0]  held_reuse_hit;
    reg [17:0] held_reuse_index;
    reg [36:0] held_sideband;

    // Arbitration
    wire [5:0] blocked;
    wire [5:0] grant;
    wire [5:0] remaining;
    wire       more;
    wire       pair_done;
    wire       issue_load;
    wire       issue_clk;

    assign blocked[0] = 1'b0;

    generate
        for (j = 1; j < 6; j = j + 1) begin : g_blocked
            assign blocked[j] = |(held_pending[j-1:0] & held_conflict[j*(j-1)/2 +: j]);
        end
    endgenerate

    assign grant = held_pending & ~blocked;
    assign remaining = held_pending & blocked;
    assign more = |remaining;
    assign pair_done = held_valid & ~more;

    // The pair in arbitration blocks the next one only while it keeps
    // slots for the next cycle, so the ready comes from registers alone.
    assign issue_ready = running & ~more;
    assign issue_load = issue_valid & issue_ready;

    mpa_clock_gate u_issue_gate (
        .clk         (clk_core),
        .enable      (issue_load),
        .test_enable (scan_en),
        .gated_clk   (issue_clk)
    );

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            running <= 1'b0;
            held_valid <= 1'b0;
            held_first <= 1'b0;
            held_pending <= 6'b0;
        end else begin
            running <= 1'b1;
            held_valid <= issue_load | more;
            held_first <= issue_load;
            if (issue_load) begin
                held_pending <= issue_pending;
            end else begin
                held_pending <= remaining;
            end
        end
    end

    always @(posedge issue_clk) begin
        held_bank <= issue_bank;
        held_row <= issue_row;
        held_conflict <= issue_conflict;
        held_leader <= issue_leader;
        held_reuse_hit <= issue_reuse_hit;
        held_reuse_index <= issue_reuse_index;
        held_sideband <= issue_sideband;
    end

    // Bank read addresses into the macros. Slots granted together in one
    // bank share its row, so an OR of the granted rows is the row.
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            wire [5:0] select;

            for (j = 0; j < 6; j = j + 1) begin : g_select
                assign select[j] = grant[j] & (held_bank[3*j +: 3] == b);
            end

            assign bank_read_enable[b] = |select;
            assign bank_read_row[6*b +: 6] = ({6{select[0]}} & held_row[5:0]) | ({6{select[1]}} & held_row[11:6]) | ({6{select[2]}} & held_row[17:12]) | ({6{select[3]}} & held_row[23:18]) | ({6{select[4]}} & held_row[29:24]) | ({6{select[5]}} & held_row[35:30]);
        end
    endgenerate

    // Slot loads for the crossbar cycle
    wire [5:0] load_bank;

    generate
        for (j = 0; j < 6; j = j + 1) begin : g_load
            assign load_bank[j] = |(grant & held_leader[6*j +: 6]);
        end
    endgenerate

    // Reused slots load in the pair's first cycle only, together with its
    // first bank reads. The slot registers then hold the whole previous pair,
    // because its last load came a cycle earlier at the latest and none of
    // this pair's own loads has landed yet.
    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            read_load_bank <= 6'b0;
            read_load_reuse <= 6'b0;
            read_done <= 1'b0;
            last_pair_read <= 1'b0;
        end else begin
            read_load_bank <= load_bank;
            read_load_reuse <= {6{held_first}} & held_reuse_hit;
            read_done <= pair_done;
            last_pair_read <= pair_done & held_sideband[36];
        end
    end

    always @(posedge clk_core) begin
        read_bank <= held_bank;
        read_reuse_index <= held_reuse_index;
        read_sideband <= held_sideband;
    end

endmodule
