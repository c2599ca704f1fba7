// Unit testbench of the partition front end: link receiver, meshlet table,
// primitive store, unpack, pair queue and ring registers, inside mpa_part.
// The bench plays the core's link sender and the top (reset distribution,
// turn, stop), keeps a reference of every meshlet it sends, and checks each
// pair at the issue point and again on pair_data.
`timescale 1ps/1ps

module part_front_tb;

    localparam int WINDOW = 64;
    localparam int OWNER_NONE = 0;
    localparam int OWNER_HERE = 1;
    localparam int OWNER_OTHER = 2;

    // Clocks
    logic clk_core = 1'b0;
    logic clk_ring = 1'b0;

    always #444 clk_core = ~clk_core;
    always #2503 clk_ring = ~clk_ring;

    // Raw resets, then the top's two synchronizer flops and two distribution registers
    logic       raw_core_n = 1'b0;
    logic       raw_ring_n = 1'b0;
    logic [3:0] core_reset_pipe = 4'd0;
    logic [3:0] ring_reset_pipe = 4'd0;
    wire        rst_core_n = core_reset_pipe[3];
    wire        rst_ring_n = ring_reset_pipe[3];

    always @(posedge clk_core) core_reset_pipe <= {core_reset_pipe[2:0], raw_core_n};
    always @(posedge clk_ring) ring_reset_pipe <= {ring_reset_pipe[2:0], raw_ring_n};

    // Device
    logic         ms_valid = 1'b0;
    logic [143:0] ms_data = '0;
    wire          ms_credit;
    wire          pair_valid;
    wire [804:0]  pair_data;
    wire          pair_head_valid;
    wire [9:0]    pair_head_seq;
    logic         pair_turn = 1'b0;
    logic         pair_stop = 1'b0;
    logic [7:0]   ring_in = 8'h00;
    wire  [7:0]   ring_out;
    wire  [5:0]   scan_out;

    mpa_part dut (
        .clk_core        (clk_core),
        .clk_ring        (clk_ring),
        .rst_core_n      (rst_core_n),
        .rst_ring_n      (rst_ring_n),
        .ms_valid        (ms_valid),
        .ms_data         (ms_data),
        .ms_credit       (ms_credit),
        .pair_valid      (pair_valid),
        .pair_data       (pair_data),
        .pair_head_valid (pair_head_valid),
        .pair_head_seq   (pair_head_seq),
        .pair_turn       (pair_turn),
        .pair_stop       (pair_stop),
        .ring_in         (ring_in),
        .ring_out        (ring_out),
        .scan_en         (1'b0),
        .scan_in         (6'd0),
        .scan_out        (scan_out)
    );

    // Bookkeeping
    int unsigned edge_now = 0;
    int          errors = 0;
    int          pairs_issued = 0;
    int          pairs_out = 0;
    int          meshlets_done = 0;
    int          latency_checked = 0;
    int          latency_margin = 99;
    bit          latency_phase = 1'b0;

    always @(posedge clk_core) edge_now <= edge_now + 1;

    task automatic fail(input string message);
        errors++;
        $display("ERROR at edge %0d: %s", edge_now, message);
        if (errors > 20) begin
            $display("FAIL: too many errors");
            $finish;
        end
    endtask

    // Meshlets kept by the bench, indexed by id modulo WINDOW
    int unsigned  mesh_seq [WINDOW];
    int unsigned  mesh_vcount [WINDOW];
    int unsigned  mesh_pcount [WINDOW];
    int unsigned  mesh_base [WINDOW];
    int unsigned  mesh_last_edge [WINDOW];
    logic [31:0]  mesh_record [WINDOW][256];
    logic [127:0] mesh_position [WINDOW][256];
    int           next_id = 0;
    int unsigned  next_seq = 0;
    int unsigned  vertex_base = 0;
    logic [3:0]   bench_enable = 4'hF;
    int           owner [1024];
    bit           expect_index_error = 1'b0;
    bit           expect_format_error = 1'b0;
    int unsigned  meshlets_here = 0;

    typedef struct packed {
        logic [1:0]   triangle_valid;
        logic [47:0]  index;
        logic [7:0]   mask;
        logic [15:0]  primitive_index;
        logic [9:0]   seq;
        logic         last;
        logic [17:0]  same;
        logic [23:0]  reuse;
        logic [53:0]  address;
        logic [767:0] position;
        logic [31:0]  id;
        logic [31:0]  deadline;
    } pair_t;

    pair_t expected_issue[$];
    pair_t expected_out[$];

    // Sender queue: beat and the id whose last beat it is (or -1)
    logic [143:0] beat_queue[$];
    int           beat_owner[$];
    int           send_percent = 100;

    function automatic logic [143:0] beat(input logic [1:0] kind, input logic last, input logic [127:0] payload);
        return {13'd0, last, kind, payload};
    endfunction

    // Reference pairing, compares and positions
    function automatic bit survives(input int id, input int r, input logic [3:0] enable);
        logic [31:0] record;
        record = mesh_record[id % WINDOW][r];
        if (record[24]) return 1'b0;
        if ((record[28:25] & enable) == 4'd0) return 1'b0;
        if (record[7:0] >= mesh_vcount[id % WINDOW] || record[15:8] >= mesh_vcount[id % WINDOW] ||
            record[23:16] >= mesh_vcount[id % WINDOW]) return 1'b0;
        return 1'b1;
    endfunction

    function automatic void build_pairs(input int id, input logic [3:0] enable, input bit timed);
        int slot = id % WINDOW;
        int pcount = mesh_pcount[slot];
        int quads = (pcount + 3) / 4;
        int pending = -1;
        int first_record[$];
        int second_record[$];
        int formed_quad[$];
        int list[$];
        pair_t pair;
        pair_t previous;
        logic [31:0] record;
        bit had_pending;
        bit quad_has;
        int a;
        int b;
        int deadline;

        for (int q = 0; q < quads; q++) begin
            list = {};
            had_pending = 1'b0;
            quad_has = 1'b0;
            if (pending >= 0) begin
                list.push_back(pending);
                had_pending = 1'b1;
            end
            pending = -1;
            for (int r = 4 * q; r < 4 * q + 4 && r < pcount; r++) begin
                if (survives(id, r, enable)) begin
                    list.push_back(r);
                    quad_has = 1'b1;
                end
            end
            while (list.size() >= 2) begin
                first_record.push_back(list[0]);
                second_record.push_back(list[1]);
                formed_quad.push_back(q);
                void'(list.pop_front());
                void'(list.pop_front());
            end
            if (list.size() == 1) begin
                if (q == quads - 1 || (had_pending && !quad_has)) begin
                    first_record.push_back(list[0]);
                    second_record.push_back(-1);
                    formed_quad.push_back(q);
                end else begin
                    pending = list[0];
                end
            end
        end
        if (formed_quad.size() == 0 || formed_quad[formed_quad.size() - 1] != quads - 1) begin
            first_record.push_back(-1);
            second_record.push_back(-1);
            formed_quad.push_back(quads - 1);
        end

        for (int p = 0; p < first_record.size(); p++) begin
            pair = '0;
            a = first_record[p];
            b = second_record[p];
            deadline = 32'h7fffffff;
            pair.triangle_valid = {b >= 0, a >= 0};
            if (a >= 0) begin
                record = mesh_record[slot][a];
                pair.index[23:0] = record[23:0];
                pair.mask[3:0] = record[28:25] & enable;
                pair.primitive_index[7:0] = a[7:0];
                deadline = 12 + a / 4;
            end
            if (b >= 0) begin
                record = mesh_record[slot][b];
                pair.index[47:24] = record[23:0];
                pair.mask[7:4] = record[28:25] & enable;
                pair.primitive_index[15:8] = b[7:0];
            end
            pair.seq = mesh_seq[slot][9:0];
            pair.last = (p == first_record.size() - 1);
            pair.id = id;
            pair.deadline = timed ? deadline : 32'h7fffffff;
            for (int j = 0; j < 6; j++) begin
                bit valid_j;
                valid_j = pair.triangle_valid[j / 3];
                pair.same[3*j +: 3] = j[2:0];
                if (valid_j) begin
                    for (int i = j - 1; i >= 0; i--) begin
                        if (pair.index[8*i +: 8] == pair.index[8*j +: 8]) pair.same[3*j +: 3] = i[2:0];
                    end
                    if (p > 0) begin
                        for (int k = 5; k >= 0; k--) begin
                            if (previous.triangle_valid[k / 3] && previous.index[8*k +: 8] == pair.index[8*j +: 8]) begin
                                pair.reuse[4*j +: 4] = {1'b1, k[2:0]};
                            end
                        end
                    end
                    pair.address[9*j +: 9] = 9'(mesh_base[slot] + pair.index[8*j +: 8]);
                    pair.position[128*j +: 128] = mesh_position[slot][pair.index[8*j +: 8]];
                end
            end
            previous = pair;
            expected_issue.push_back(pair);
            expected_out.push_back(pair);
        end
    endfunction

    // Meshlet generation. Modes: 0 random, 1 strip, 2 bank conflicts, 3 one
    // aligned block of eight positions (no conflicts), 4 all culled.
    function automatic int make_meshlet(input int vcount, input int pcount, input int mode,
                                        input int cull_percent, input int bad_percent);
        int id = next_id;
        int slot = id % WINDOW;
        int offset;
        logic [31:0] record;
        logic [7:0] index [3];

        next_id++;
        mesh_seq[slot] = next_seq;
        mesh_vcount[slot] = vcount;
        mesh_pcount[slot] = pcount;
        mesh_base[slot] = vertex_base;
        mesh_last_edge[slot] = 0;
        vertex_base = (vertex_base + vcount) % 512;
        offset = (8 - (mesh_base[slot] % 8)) % 8;
        for (int v = 0; v < 256; v++) begin
            mesh_position[slot][v] = {$urandom(), $urandom(), $urandom(), $urandom()};
        end
        for (int r = 0; r < 256; r++) begin
            for (int c = 0; c < 3; c++) begin
                case (mode)
                    1: index[c] = 8'((r + c) % vcount);
                    2: index[c] = 8'(((r * 3 + c) * 9) % vcount);
                    3: index[c] = 8'(offset + ($urandom() % 8));
                    default: index[c] = 8'($urandom() % vcount);
                endcase
                if (($urandom() % 100) < bad_percent && vcount < 256) begin
                    index[c] = 8'(vcount + ($urandom() % (256 - vcount)));
                end
            end
            record = $urandom();
            record[23:0] = {index[2], index[1], index[0]};
            record[24] = (mode == 4) || (($urandom() % 100) < cull_percent);
            if (($urandom() % 8) == 0) record[28:25] = 4'd0;
            if (r >= pcount) record = $urandom();
            mesh_record[slot][r] = record;
        end
        return id;
    endfunction

    // Queue a meshlet's beats; the top learns that its sequence number is here
    task automatic send_meshlet(input int id, input bit timed);
        int slot = id % WINDOW;
        int quads = (mesh_pcount[slot] + 3) / 4;
        logic [127:0] payload;

        for (int r = 0; r < mesh_pcount[slot]; r++) begin
            if (mesh_record[slot][r][7:0] >= mesh_vcount[slot] || mesh_record[slot][r][15:8] >= mesh_vcount[slot] ||
                mesh_record[slot][r][23:16] >= mesh_vcount[slot]) expect_index_error = 1'b1;
        end
        build_pairs(id, bench_enable, timed);
        owner[mesh_seq[slot]] = OWNER_HERE;
        meshlets_here++;
        payload = '0;
        payload[9:0] = mesh_seq[slot][9:0];
        payload[24:16] = 9'(mesh_vcount[slot]);
        payload[40:32] = 9'(mesh_pcount[slot]);
        beat_queue.push_back(beat(2'd0, 1'b0, payload));
        beat_owner.push_back(-1);
        for (int v = 0; v < mesh_vcount[slot]; v++) begin
            beat_queue.push_back(beat(2'd1, 1'b0, mesh_position[slot][v]));
            beat_owner.push_back(-1);
        end
        for (int q = 0; q < quads; q++) begin
            payload = {mesh_record[slot][4*q+3], mesh_record[slot][4*q+2], mesh_record[slot][4*q+1], mesh_record[slot][4*q]};
            beat_queue.push_back(beat(2'd2, q == quads - 1, payload));
            beat_owner.push_back(q == quads - 1 ? id : -1);
        end
    endtask

    // A sequence number that another partition handles
    task automatic skip_seq();
        owner[next_seq] = OWNER_OTHER;
        next_seq = (next_seq + 1) % 1024;
    endtask

    task automatic new_meshlet(input int vcount, input int pcount, input int mode,
                               input int cull_percent, input int bad_percent, input bit timed);
        int id;
        id = make_meshlet(vcount, pcount, mode, cull_percent, bad_percent);
        next_seq = (next_seq + 1) % 1024;
        send_meshlet(id, timed);
    endtask

    // Link sender: starts with no credits, spends one per beat
    int credits = 0;
    bit garbage_in_reset = 1'b0;

    always @(posedge clk_core) begin
        int owner_id;
        if (!raw_core_n) begin
            credits = 0;
            ms_valid <= garbage_in_reset ? 1'($urandom()) : 1'b0;
            ms_data <= {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
        end else begin
            if (ms_credit) credits++;
            if (credits > 8) fail("more than eight credits returned");
            ms_valid <= 1'b0;
            if (credits > 0 && beat_queue.size() > 0 && ($urandom() % 100) < send_percent) begin
                ms_valid <= 1'b1;
                ms_data <= beat_queue.pop_front();
                owner_id = beat_owner.pop_front();
                credits--;
                if (owner_id >= 0) mesh_last_edge[owner_id % WINDOW] = edge_now + 1;
            end
        end
    end

    // Credits after a core reset: eight, in cycles R+16 to R+23
    int unsigned reset_rise_edge = 0;
    int          startup_credits = -1;
    logic        raw_core_seen = 1'b0;

    always @(posedge clk_core) begin
        raw_core_seen <= raw_core_n;
        if (raw_core_n && !raw_core_seen) begin
            reset_rise_edge = edge_now;
            startup_credits = 0;
        end
        if (!raw_core_n) begin
            startup_credits = -1;
        end
        if (startup_credits >= 0 && edge_now <= reset_rise_edge + 23) begin
            if (edge_now >= reset_rise_edge + 16 && edge_now <= reset_rise_edge + 23) begin
                if (!ms_credit) fail($sformatf("no credit in cycle R+%0d", edge_now - reset_rise_edge));
                else startup_credits++;
            end else if (ms_credit) begin
                fail($sformatf("credit in cycle R+%0d", edge_now - reset_rise_edge));
            end
            if (edge_now == reset_rise_edge + 23 && startup_credits == 8) begin
                $display("credits after reset: eight in cycles R+16 to R+23");
            end
        end
    end

    // Outputs held low during a core reset
    logic core_reset_seen = 1'b0;

    always @(posedge clk_core) begin
        core_reset_seen <= !rst_core_n;
        if (core_reset_seen && !rst_core_n) begin
            if (ms_credit || pair_valid || pair_head_valid) fail("output high during core reset");
        end
    end

    // The top: registered head report, turn pulse, stop, expected number
    logic       head_valid_seen = 1'b0;
    logic [9:0] head_seq_seen = '0;
    logic       turn_held = 1'b0;
    int unsigned expected_seq = 0;
    int          other_wait = 0;
    int          stop_percent = 0;
    logic        stop_seen = 1'b0;
    bit          checking = 1'b1;
    bit          hold_turn = 1'b0;
    int          hold_percent = 0;
    int          hold_left = 0;

    always @(posedge clk_core) begin
        stop_seen <= pair_stop;
        if (!rst_core_n) begin
            head_valid_seen <= 1'b0;
            turn_held <= 1'b0;
            pair_turn <= 1'b0;
            pair_stop <= 1'b0;
            expected_seq = 0;
        end else begin
            head_valid_seen <= pair_head_valid;
            head_seq_seen <= pair_head_seq;
            pair_turn <= 1'b0;
            if (($urandom() % 100) < 10) pair_stop <= (($urandom() % 100) < stop_percent);
            if (hold_left > 0) hold_left--;
            else if (($urandom() % 1000) < hold_percent) hold_left = 200 + $urandom() % 1500;
            if (turn_held) begin
                if (pair_valid && pair_data[804]) begin
                    turn_held <= 1'b0;
                    expected_seq = (expected_seq + 1) % 1024;
                    meshlets_done++;
                end
            end else if (owner[expected_seq] == OWNER_OTHER) begin
                if (other_wait == 0) begin
                    owner[expected_seq] = OWNER_NONE;
                    expected_seq = (expected_seq + 1) % 1024;
                    other_wait = $urandom() % 12;
                end else begin
                    other_wait--;
                end
            end else if (head_valid_seen && head_seq_seen == expected_seq[9:0] && !pair_turn && !hold_turn && hold_left == 0) begin
                pair_turn <= 1'b1;
                turn_held <= 1'b1;
                owner[expected_seq] = OWNER_NONE;
            end
        end
    end

    // Issue point
    always @(posedge clk_core) begin
        pair_t pair;
        if (rst_core_n && checking && dut.issue_valid && dut.issue_ready) begin
            pairs_issued++;
            if (!turn_held) fail("pair issued without the turn");
            if (stop_seen) fail("pair issued the cycle after pair_stop");
            if (expected_issue.size() == 0) begin
                fail("unexpected pair issued");
            end else begin
                pair = expected_issue.pop_front();
                if (dut.issue_triangle_valid !== pair.triangle_valid || dut.issue_seq !== pair.seq ||
                    dut.issue_last !== pair.last) begin
                    fail($sformatf("issue of seq %0d: valid %b/%b seq %0d last %b/%b", pair.seq,
                                   dut.issue_triangle_valid, pair.triangle_valid, dut.issue_seq,
                                   dut.issue_last, pair.last));
                end
                if (dut.issue_seq !== 10'(expected_seq)) fail("issued seq is not the expected one");
                for (int t = 0; t < 2; t++) begin
                    if (pair.triangle_valid[t]) begin
                        if (dut.issue_mask[4*t +: 4] !== pair.mask[4*t +: 4] ||
                            dut.issue_primitive[8*t +: 8] !== pair.primitive_index[8*t +: 8]) begin
                            fail($sformatf("issue of seq %0d triangle %0d: mask %h/%h primitive %0d/%0d", pair.seq, t,
                                           dut.issue_mask[4*t +: 4], pair.mask[4*t +: 4],
                                           dut.issue_primitive[8*t +: 8], pair.primitive_index[8*t +: 8]));
                        end
                    end
                end
                for (int j = 0; j < 6; j++) begin
                    if (pair.triangle_valid[j / 3]) begin
                        if (dut.issue_address[9*j +: 9] !== pair.address[9*j +: 9] ||
                            dut.issue_same[3*j +: 3] !== pair.same[3*j +: 3] ||
                            dut.issue_reuse[4*j +: 4] !== pair.reuse[4*j +: 4]) begin
                            fail($sformatf("issue of seq %0d slot %0d: address %0d/%0d same %0d/%0d reuse %h/%h",
                                           pair.seq, j, dut.issue_address[9*j +: 9], pair.address[9*j +: 9],
                                           dut.issue_same[3*j +: 3], pair.same[3*j +: 3],
                                           dut.issue_reuse[4*j +: 4], pair.reuse[4*j +: 4]));
                        end
                    end
                end
            end
        end
    end

    // A record quad is never read and written on one edge
    always @(posedge clk_core) begin
        if (rst_core_n && dut.u_prim_store.read_enable && dut.u_prim_store.write_enable &&
            dut.u_prim_store.read_address == dut.u_prim_store.write_address) begin
            fail("record quad read and written in one cycle");
        end
    end

    // Issue gaps while the turn is held and pairs are waiting
    int  gap_cycles = 0;
    int  stall_cycles = 0;
    bit  count_gaps = 1'b0;

    always @(posedge clk_core) begin
        if (rst_core_n && count_gaps && dut.u_pair_queue.turn && !dut.issue_valid && expected_issue.size() > 0 &&
            expected_issue[0].seq == 10'(expected_seq)) gap_cycles++;
        if (rst_core_n && dut.issue_valid && !dut.issue_ready) stall_cycles++;
    end

    // Pair bus
    always @(posedge clk_core) begin
        pair_t pair;
        logic [804:0] want;
        int slot;
        if (rst_core_n && checking) begin
            if (!pair_valid && pair_data !== '0) fail("pair_data not zero while pair_valid is low");
            if (pair_valid) begin
                pairs_out++;
                if (!turn_held) fail("pair_valid without the turn");
                if (expected_out.size() == 0) begin
                    fail("unexpected pair on pair_data");
                end else begin
                    pair = expected_out.pop_front();
                    want = {pair.last, pair.seq, pair.primitive_index, pair.mask, pair.triangle_valid, pair.position};
                    if (pair_data !== want) begin
                        fail($sformatf("pair_data of seq %0d differs: got %h want %h", pair.seq,
                                       pair_data[804:768], want[804:768]));
                        for (int j = 0; j < 6; j++) begin
                            if (pair_data[128*j +: 128] !== want[128*j +: 128]) $display("  slot %0d position differs", j);
                        end
                    end
                    if (pair.deadline != 32'h7fffffff) begin
                        slot = pair.id % WINDOW;
                        // setup_data follows pair_data by one cycle
                        if (edge_now + 1 > mesh_last_edge[slot] + pair.deadline) begin
                            fail($sformatf("latency: seq %0d pair on setup_data in C+%0d, limit C+%0d", pair.seq,
                                           edge_now + 1 - mesh_last_edge[slot], pair.deadline));
                        end else begin
                            latency_checked++;
                            if (mesh_last_edge[slot] + pair.deadline - edge_now - 1 < latency_margin) begin
                                latency_margin = mesh_last_edge[slot] + pair.deadline - edge_now - 1;
                            end
                        end
                    end
                end
            end
        end
    end

    // Ring master: one frame, hop count 0. Tasks drive at the falling edge so
    // that the node samples a stable byte.
    task automatic ring_frame(input bit write, input logic [3:0] address, input logic [7:0] data,
                              output logic [7:0] result);
        logic [7:0] command;
        @(negedge clk_ring);
        ring_in = {1'b1, write, 2'b00, 4'd0};
        @(negedge clk_ring);
        command = ring_out;
        ring_in = {4'd0, address};
        @(negedge clk_ring);
        ring_in = data;
        @(negedge clk_ring);
        result = ring_out;
        ring_in = 8'h00;
        if (command !== {1'b1, write, 1'b1, 1'b0, 4'd0}) fail($sformatf("ring command came back as %h", command));
        repeat (2) @(negedge clk_ring);
    endtask

    task automatic ring_write(input logic [3:0] address, input logic [7:0] data);
        logic [7:0] result;
        ring_frame(1'b1, address, data, result);
    endtask

    task automatic ring_read(input logic [3:0] address, output logic [7:0] data);
        ring_frame(1'b0, address, 8'h00, data);
    endtask

    task automatic ring_expect(input logic [3:0] address, input logic [7:0] want, input string name);
        logic [7:0] data;
        ring_read(address, data);
        if (data !== want) fail($sformatf("%s read %h, want %h", name, data, want));
    endtask

    // Wait for every queued beat and pair
    task automatic drain(input int limit);
        int waited = 0;
        while ((beat_queue.size() > 0 || expected_out.size() > 0 || turn_held) && waited < limit) begin
            @(posedge clk_core);
            waited++;
        end
        if (waited >= limit) begin
            fail($sformatf("drain timed out: %0d beats, %0d pairs left, expected seq %0d, head %b %0d",
                           beat_queue.size(), expected_out.size(), expected_seq, pair_head_valid, pair_head_seq));
        end
        repeat (8) @(posedge clk_core);
    endtask

    task automatic clear_models();
        beat_queue = {};
        beat_owner = {};
        expected_issue = {};
        expected_out = {};
        next_seq = 0;
        vertex_base = 0;
        other_wait = 0;
        for (int s = 0; s < 1024; s++) owner[s] = OWNER_NONE;
        expect_index_error = 1'b0;
        expect_format_error = 1'b0;
        meshlets_here = 0;
    endtask

    task automatic core_reset(input int cycles);
        @(negedge clk_core);
        raw_core_n = 1'b0;
        checking = 1'b0;
        clear_models();
        repeat (cycles) @(negedge clk_core);
        raw_core_n = 1'b1;
        @(posedge rst_core_n);
        @(posedge clk_core);
        checking = 1'b1;
    endtask

    task automatic wait_enable_valid();
        logic [7:0] status;
        int tries = 0;
        do begin
            repeat (20) @(posedge clk_ring);
            ring_read(4'd1, status);
            tries++;
        end while (!status[2] && tries < 20);
        if (!status[2]) fail("STATUS.enable_valid never set");
    endtask

    task automatic random_traffic(input int count, input int other_percent);
        int vcount;
        int pcount;
        int mode;
        for (int n = 0; n < count; n++) begin
            while (($urandom() % 100) < other_percent) skip_seq();
            case ($urandom() % 4)
                0: vcount = 1 + $urandom() % 8;
                1: vcount = 1 + $urandom() % 64;
                2: vcount = 1 + $urandom() % 256;
                default: vcount = 48 + $urandom() % 24;
            endcase
            case ($urandom() % 4)
                0: pcount = 1 + $urandom() % 8;
                1: pcount = 1 + $urandom() % 256;
                default: pcount = 80 + $urandom() % 48;
            endcase
            mode = $urandom() % 5;
            if (mode == 4 && ($urandom() % 3) != 0) mode = 0;
            new_meshlet(vcount, pcount, mode, ($urandom() % 2) ? 0 : $urandom() % 60,
                        ($urandom() % 4) ? 0 : 5, 1'b0);
            while (beat_queue.size() > 600) @(posedge clk_core);
        end
    endtask

    // Spec examples and latency
    task automatic test_examples();
        int id;
        // survivors 0, 1, 2, 5, 9 of 12: (0,1), (2,5), (9, last)
        id = make_meshlet(16, 12, 0, 0, 0);
        for (int r = 0; r < 12; r++) begin
            mesh_record[id % WINDOW][r][24] = !(r == 0 || r == 1 || r == 2 || r == 5 || r == 9);
            mesh_record[id % WINDOW][r][28:25] = 4'h1;
        end
        next_seq = (next_seq + 1) % 1024;
        send_meshlet(id, 1'b0);
        // survivors 0 and 1 only: (0,1), empty last
        id = make_meshlet(16, 12, 0, 0, 0);
        for (int r = 0; r < 12; r++) begin
            mesh_record[id % WINDOW][r][24] = (r > 1);
            mesh_record[id % WINDOW][r][28:25] = 4'h2;
        end
        next_seq = (next_seq + 1) % 1024;
        send_meshlet(id, 1'b0);
        // all culled: one empty last pair
        new_meshlet(8, 7, 4, 0, 0, 1'b0);
        // single triangle, single vertex
        new_meshlet(1, 1, 0, 0, 0, 1'b0);
        // largest meshlet
        new_meshlet(256, 256, 0, 0, 0, 1'b0);
        drain(20000);
    endtask

    task automatic test_latency();
        int id;
        int survivors;
        for (int n = 0; n < 24; n++) begin
            id = make_meshlet(16 + $urandom() % 40, 1 + $urandom() % 40, 3, 0, 0);
            // at most two survivors in every quad
            for (int q = 0; q < 64; q++) begin
                survivors = 0;
                for (int r = 4 * q; r < 4 * q + 4; r++) begin
                    mesh_record[id % WINDOW][r][28:25] = 4'hF;
                    mesh_record[id % WINDOW][r][24] = ($urandom() % 2) || survivors >= 2;
                    if (!mesh_record[id % WINDOW][r][24]) survivors++;
                end
            end
            next_seq = (next_seq + 1) % 1024;
            send_meshlet(id, 1'b1);
            drain(5000);
        end
    endtask

    // Meshlets with every triangle kept and no bank conflicts: once the turn
    // is given, one pair a clock with no gap, after the first pair
    task automatic test_sustained();
        int id;
        for (int n = 0; n < 6; n++) begin
            id = make_meshlet(64, 96 + 8 * n, 3, 0, 0);
            for (int r = 0; r < 256; r++) mesh_record[id % WINDOW][r][28:25] = 4'hF;
            next_seq = (next_seq + 1) % 1024;
            send_meshlet(id, 1'b0);
        end
        drain(20000);
    endtask

    // View enable change, then a core reset with a non-default enable
    task automatic test_view_enable();
        ring_write(4'd0, 8'hA3);
        ring_expect(4'd0, 8'h03, "VIEW_ENABLE");
        repeat (40) @(posedge clk_ring);
        bench_enable = 4'h3;
        random_traffic(20, 0);
        drain(200000);

        // A meshlet whose reading has started keeps its enable: hold the turn
        // until unpack stalls inside meshlet A, change the enable, then let go.
        hold_turn = 1'b1;
        new_meshlet(40, 128, 0, 0, 0, 1'b0);
        bench_enable = 4'hC;
        new_meshlet(40, 128, 0, 0, 0, 1'b0);
        repeat (400) @(posedge clk_core);
        ring_write(4'd0, 8'h0C);
        repeat (40) @(posedge clk_ring);
        hold_turn = 1'b0;
        drain(200000);
    endtask

    task automatic test_status();
        int id;
        logic [7:0] count;
        // a beat of the wrong kind and a missing last flag
        id = make_meshlet(4, 6, 0, 0, 0);
        next_seq = (next_seq + 1) % 1024;
        send_meshlet(id, 1'b0);
        beat_queue[beat_queue.size() - 3][129:128] = 2'd2;
        beat_queue[beat_queue.size() - 1][130] = 1'b0;
        expect_format_error = 1'b1;
        // an index past the vertex count
        id = make_meshlet(10, 4, 0, 0, 0);
        mesh_record[id % WINDOW][2][15:8] = 8'd10;
        next_seq = (next_seq + 1) % 1024;
        send_meshlet(id, 1'b0);
        drain(20000);
        repeat (40) @(posedge clk_ring);
        ring_expect(4'd1, {5'd0, 1'b1, expect_index_error, expect_format_error}, "STATUS");
        ring_read(4'd2, count);
        if (count !== 8'(meshlets_here)) fail($sformatf("MESHLETS read %0d, want %0d", count, meshlets_here[7:0]));
        ring_expect(4'd3, 8'h00, "unused address");
        ring_write(4'd1, 8'hFF);
        ring_expect(4'd1, {5'd0, 1'b1, expect_index_error, expect_format_error}, "STATUS after write");
    endtask

    // Core reset in mid-traffic, with garbage on the link during the reset
    task automatic test_core_reset();
        random_traffic(6, 20);
        repeat (300 + $urandom() % 400) @(posedge clk_core);
        garbage_in_reset = 1'b1;
        core_reset(10);
        garbage_in_reset = 1'b0;
        // the first meshlet after reset must see the delivered enable, not 4'hF
        new_meshlet(32, 40, 0, 0, 0, 1'b0);
        random_traffic(10, 20);
        drain(200000);
        repeat (40) @(posedge clk_ring);
        ring_expect(4'd1, {5'd0, 1'b1, expect_index_error, expect_format_error}, "STATUS after core reset");
        ring_expect(4'd0, {4'h0, bench_enable}, "VIEW_ENABLE after core reset");
    endtask

    // A VIEW_ENABLE write during a long core reset must reach the first
    // meshlet after it (run with +enable_write_in_core_reset)
    task automatic test_enable_write_in_core_reset();
        @(negedge clk_core);
        raw_core_n = 1'b0;
        checking = 1'b0;
        clear_models();
        repeat (20) @(negedge clk_core);
        ring_write(4'd0, {4'h0, ~bench_enable});
        repeat (60) @(negedge clk_ring);
        raw_core_n = 1'b1;
        @(posedge rst_core_n);
        @(posedge clk_core);
        checking = 1'b1;
        bench_enable = ~bench_enable;
        new_meshlet(8, 8, 0, 0, 0, 1'b0);
        drain(20000);
    endtask

    // Ring reset alone: the register returns to 4'hF at once and the core copy
    // follows with the next handshake, then a ring reset under traffic
    task automatic test_ring_reset();
        logic [7:0] data;
        @(negedge clk_ring);
        raw_ring_n = 1'b0;
        repeat (6) @(negedge clk_ring);
        raw_ring_n = 1'b1;
        // the command byte is sampled at edge R+4 of clk_ring
        repeat (3) @(negedge clk_ring);
        ring_read(4'd0, data);
        if (data !== 8'h0F) fail($sformatf("VIEW_ENABLE after ring reset read %h", data));
        repeat (40) @(posedge clk_ring);
        bench_enable = 4'hF;
        random_traffic(10, 10);
        drain(200000);
        random_traffic(8, 10);
        repeat (200) @(posedge clk_core);
        @(negedge clk_ring);
        raw_ring_n = 1'b0;
        repeat (6) @(negedge clk_ring);
        raw_ring_n = 1'b1;
        drain(200000);
        repeat (40) @(posedge clk_ring);
        ring_expect(4'd1, {5'd0, 1'b1, expect_index_error, expect_format_error}, "STATUS after ring reset");
    endtask

    initial begin
        for (int s = 0; s < 1024; s++) owner[s] = OWNER_NONE;
        // The ring leaves reset well after the core, so the first meshlet is
        // stored long before any view enable can arrive.
        repeat (5) @(negedge clk_core);
        raw_core_n = 1'b1;
        fork
            begin
                repeat (30) @(negedge clk_ring);
                raw_ring_n = 1'b1;
            end
        join_none
        @(posedge rst_core_n);

        // sent at once: unpack must wait for the first delivered enable
        $display("examples");
        test_examples();
        wait_enable_valid();
        $display("latency");
        latency_phase = 1'b1;
        test_latency();
        latency_phase = 1'b0;
        $display("sustained");
        latency_phase = 1'b1;
        gap_cycles = 0;
        count_gaps = 1'b1;
        test_sustained();
        count_gaps = 1'b0;
        latency_phase = 1'b0;
        if (gap_cycles != 0) fail($sformatf("%0d issue gaps while the turn was held", gap_cycles));
        $display("random traffic");
        random_traffic(150, 15);
        drain(400000);
        $display("random traffic with stop and slow sender");
        stop_percent = 30;
        send_percent = 60;
        random_traffic(100, 25);
        drain(400000);
        stop_percent = 0;
        send_percent = 100;
        $display("random traffic with the turn held back, stores full");
        hold_percent = 10;
        random_traffic(200, 10);
        drain(400000);
        hold_percent = 0;
        $display("status registers");
        test_status();
        $display("view enable");
        test_view_enable();
        $display("core reset");
        test_core_reset();
        if ($test$plusargs("enable_write_in_core_reset")) begin
            $display("view enable written during a core reset");
            test_enable_write_in_core_reset();
        end
        $display("ring reset");
        test_ring_reset();

        $display("pairs issued %0d, pairs on the bus %0d, meshlets %0d, latency checks %0d (least margin %0d cycles)",
                 pairs_issued, pairs_out, meshlets_done, latency_checked, latency_margin);
        $display("cycles with issue_valid and not issue_ready: %0d", stall_cycles);
        if (errors == 0) $display("PASS");
        else $display("FAIL: %0d errors", errors);
        $finish;
    end

    initial begin
        #2000000000;
        $display("FAIL: timeout");
        $finish;
    end

endmodule
