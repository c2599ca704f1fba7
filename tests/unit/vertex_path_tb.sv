// Unit testbench of mpa_vertex_path against a cycle-exact reference model.
module vertex_path_tb;

    // Clock and DUT
    logic         clk_core = 1'b0;
    logic         rst_core_n = 1'b0;
    logic         scan_en = 1'b0;
    logic         vertex_write_enable = 1'b0;
    logic [8:0]   vertex_write_address = '0;
    logic [127:0] vertex_write_data = '0;
    logic         issue_valid = 1'b0;
    wire          issue_ready;
    logic [1:0]   issue_triangle_valid = '0;
    logic [53:0]  issue_address = '0;
    logic [17:0]  issue_same = '0;
    logic [23:0]  issue_reuse = '0;
    logic [7:0]   issue_mask = '0;
    logic [15:0]  issue_primitive = '0;
    logic [9:0]   issue_seq = '0;
    logic         issue_last = 1'b0;
    wire          last_pair_read;
    wire          pair_valid;
    wire  [804:0] pair_data;

    always #1 clk_core = ~clk_core;

    mpa_vertex_path dut (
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

    // One issued pair as the front presents it
    class Pair;
        bit [1:0]  triangle_valid;
        bit [8:0]  address [6];
        bit [2:0]  same [6];
        bit        hit [6];
        bit [2:0]  reuse_index [6];
        bit [7:0]  mask;
        bit [15:0] record;
        bit [9:0]  seq;
        bit        last;
    endclass

    class Expect;
        int         visible;
        int         final_edge;
        int         cost;
        bit [804:0] data;
    endclass

    // Reference state
    bit [127:0] memory [512];
    bit         previous_valid;
    bit [8:0]   previous_address [6];
    bit         previous_slot_valid [6];
    bit [127:0] previous_position [6];
    Expect      expected [$];
    int         read_expected [$];
    int         edge_count;
    bit         model_running;
    int         arbitration_left;
    bit         ready_start;
    int         errors;

    // Driven pair and the result of the last step
    Pair        driven_pair;
    bit         last_transfer;
    int         last_transfer_edge;
    int         last_transfer_cost;
    bit         reset_happened;
    int         read_pulses;
    int         last_output_cycle;

    // Statistics
    int         pairs_issued;
    int         pairs_out;
    int         conflicted_pairs;
    int         cost_histogram [7];
    int         reuse_slots;
    int         inherited_reuse_slots;
    int         duplicate_slots;
    int         one_triangle_pairs;
    int         empty_pairs;
    int         resets_in_traffic;
    int         same_bank_read_write;

    bit [127:0] resolved_position [6];
    int         resolved_cost;

    function automatic bit [2:0] bank_of(bit [8:0] address);
        return address[2:0] ^ address[5:3] ^ address[8:6];
    endfunction

    function automatic bit [127:0] random_position();
        return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    task automatic fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d: %s", edge_count + 1, message);
        end
    endtask

    // Positions by the interface rules, and the cycles the pair's reads take
    function automatic void resolve(Pair p);
        int         kind [6];
        bit [8:0]   read_address [6];
        int         per_bank [8];
        bit [511:0] needed;
        needed = '0;
        for (int j = 0; j < 6; j++) begin
            if (p.hit[j]) begin
                kind[j] = 1;
                resolved_position[j] = previous_position[p.reuse_index[j]];
            end else if (p.same[j] != 3'(j)) begin
                kind[j] = kind[p.same[j]];
                read_address[j] = read_address[p.same[j]];
                resolved_position[j] = resolved_position[p.same[j]];
            end else begin
                kind[j] = 0;
                read_address[j] = p.address[j];
                resolved_position[j] = memory[p.address[j]];
            end
            if (p.triangle_valid[j / 3] && kind[j] == 0) begin
                needed[read_address[j]] = 1'b1;
            end
        end
        for (int b = 0; b < 8; b++) begin
            per_bank[b] = 0;
        end
        for (int a = 0; a < 512; a++) begin
            if (needed[a]) begin
                per_bank[bank_of(9'(a))]++;
            end
        end
        resolved_cost = 1;
        for (int b = 0; b < 8; b++) begin
            if (per_bank[b] > resolved_cost) begin
                resolved_cost = per_bank[b];
            end
        end
    endfunction

    function automatic bit [804:0] expected_data(Pair p);
        bit [804:0] data;
        data = '0;
        for (int j = 0; j < 6; j++) begin
            if (p.triangle_valid[j / 3]) begin
                data[128*j +: 128] = resolved_position[j];
            end
        end
        data[769:768] = p.triangle_valid;
        if (p.triangle_valid[0]) begin
            data[773:770] = p.mask[3:0];
            data[785:778] = p.record[7:0];
        end
        if (p.triangle_valid[1]) begin
            data[777:774] = p.mask[7:4];
            data[793:786] = p.record[15:8];
        end
        data[803:794] = p.seq;
        data[804] = p.last;
        return data;
    endfunction

    // Drive a pair onto the issue port, or random values with valid low
    task automatic drive_pair(Pair p, bit valid);
        driven_pair = p;
        issue_valid = valid;
        issue_triangle_valid = p.triangle_valid;
        for (int j = 0; j < 6; j++) begin
            issue_address[9*j +: 9] = p.address[j];
            issue_same[3*j +: 3] = p.same[j];
            issue_reuse[4*j +: 4] = {p.hit[j], p.reuse_index[j]};
        end
        issue_mask = p.mask;
        issue_primitive = p.record;
        issue_seq = p.seq;
        issue_last = p.last;
    endtask

    task automatic drive_idle();
        issue_valid = 1'b0;
        issue_triangle_valid = 2'($urandom);
        issue_address = 54'({$urandom, $urandom});
        issue_same = 18'($urandom);
        issue_reuse = 24'($urandom);
        issue_last = 1'($urandom);
    endtask

    task automatic drive_write(bit [8:0] address, bit [127:0] data);
        vertex_write_enable = 1'b1;
        vertex_write_address = address;
        vertex_write_data = data;
    endtask

    task automatic drive_no_write();
        vertex_write_enable = 1'b0;
        vertex_write_address = 9'($urandom);
        vertex_write_data = random_position();
    endtask

    // Outputs seen in cycle X
    task automatic check_outputs(int cycle);
        bit expect_valid;
        bit expect_read;
        while (expected.size() > 0 && expected[0].visible < cycle) begin
            fail($sformatf("pair due in cycle %0d never came", expected[0].visible));
            void'(expected.pop_front());
        end
        expect_valid = expected.size() > 0 && expected[0].visible == cycle;
        if (pair_valid !== expect_valid) begin
            fail($sformatf("pair_valid %b, expected %b", pair_valid, expect_valid));
        end
        if (expect_valid) begin
            if (pair_data !== expected[0].data) begin
                for (int j = 0; j < 6; j++) begin
                    if (pair_data[128*j +: 128] !== expected[0].data[128*j +: 128]) begin
                        fail($sformatf("slot %0d got %h expected %h", j, pair_data[128*j +: 128], expected[0].data[128*j +: 128]));
                    end
                end
                if (pair_data[804:768] !== expected[0].data[804:768]) begin
                    fail($sformatf("sideband got %h expected %h", pair_data[804:768], expected[0].data[804:768]));
                end
            end
            void'(expected.pop_front());
            pairs_out++;
            last_output_cycle = cycle;
        end else if (pair_data !== '0) begin
            fail("pair_data not zero while pair_valid is low");
        end
        while (read_expected.size() > 0 && read_expected[0] + 1 < cycle) begin
            void'(read_expected.pop_front());
        end
        expect_read = read_expected.size() > 0 && read_expected[0] + 1 == cycle;
        if (expect_read) begin
            void'(read_expected.pop_front());
        end
        if (last_pair_read !== expect_read) begin
            fail($sformatf("last_pair_read %b, expected %b", last_pair_read, expect_read));
        end
        if (last_pair_read === 1'b1) begin
            read_pulses++;
        end
    endtask

    // One clock edge with the inputs as driven, checked against the model
    task automatic step();
        int         edge_number;
        bit         transfer;
        bit         expect_ready;
        Expect      entry;
        Expect      kept [$];
        int         kept_reads [$];
        #0.25;
        if (issue_ready !== ready_start) begin
            fail("issue_ready follows the issue inputs");
        end
        expect_ready = model_running && arbitration_left <= 1;
        if (issue_ready !== expect_ready) begin
            fail($sformatf("issue_ready %b, expected %b", issue_ready, expect_ready));
        end
        transfer = issue_valid && issue_ready;
        edge_number = edge_count + 1;
        last_transfer = 1'b0;
        if (vertex_write_enable && issue_valid && driven_pair != null) begin
            for (int j = 0; j < 6; j++) begin
                if (bank_of(driven_pair.address[j]) == bank_of(vertex_write_address) && driven_pair.address[j] != vertex_write_address) begin
                    same_bank_read_write++;
                    break;
                end
            end
        end
        if (!rst_core_n) begin
            foreach (expected[i]) begin
                if (expected[i].final_edge < edge_number) begin
                    kept.push_back(expected[i]);
                end
            end
            expected = kept;
            foreach (read_expected[i]) begin
                if (read_expected[i] < edge_number) begin
                    kept_reads.push_back(read_expected[i]);
                end
            end
            read_expected = kept_reads;
            arbitration_left = 0;
            model_running = 1'b0;
            previous_valid = 1'b0;
            reset_happened = 1'b1;
        end else begin
            model_running = 1'b1;
            if (transfer) begin
                resolve(driven_pair);
                entry = new;
                entry.cost = resolved_cost;
                entry.visible = edge_number + resolved_cost + 3;
                entry.final_edge = edge_number + resolved_cost + 2;
                entry.data = expected_data(driven_pair);
                expected.push_back(entry);
                if (driven_pair.last) begin
                    read_expected.push_back(edge_number + resolved_cost);
                end
                arbitration_left = resolved_cost;
                previous_valid = !driven_pair.last;
                for (int j = 0; j < 6; j++) begin
                    previous_address[j] = driven_pair.address[j];
                    previous_slot_valid[j] = driven_pair.triangle_valid[j / 3];
                    previous_position[j] = resolved_position[j];
                    if (driven_pair.triangle_valid[j / 3]) begin
                        if (driven_pair.hit[j]) begin
                            reuse_slots++;
                        end else if (driven_pair.same[j] != 3'(j)) begin
                            duplicate_slots++;
                            if (driven_pair.hit[driven_pair.same[j]]) begin
                                inherited_reuse_slots++;
                            end
                        end
                    end
                end
                last_transfer = 1'b1;
                last_transfer_edge = edge_number;
                last_transfer_cost = resolved_cost;
                pairs_issued++;
                cost_histogram[resolved_cost]++;
                if (resolved_cost > 1) begin
                    conflicted_pairs++;
                end
                if (driven_pair.triangle_valid == 2'b01) begin
                    one_triangle_pairs++;
                end
                if (driven_pair.triangle_valid == 2'b00) begin
                    empty_pairs++;
                end
            end else if (arbitration_left > 0) begin
                arbitration_left--;
            end
            if (vertex_write_enable) begin
                memory[vertex_write_address] = vertex_write_data;
            end
        end
        @(posedge clk_core);
        edge_count++;
        @(negedge clk_core);
        check_outputs(edge_count + 1);
        ready_start = issue_ready;
    endtask

    // Pair construction
    bit [8:0] chosen [6];

    function automatic Pair make_pair(bit [1:0] triangle_valid, bit last, int hit_percent);
        Pair p;
        int  candidates [$];
        p = new;
        p.triangle_valid = triangle_valid;
        p.last = last;
        p.mask = 8'($urandom);
        p.record = 16'($urandom);
        p.seq = 10'($urandom);
        for (int j = 0; j < 6; j++) begin
            p.address[j] = chosen[j];
            p.same[j] = 3'(j);
            for (int i = j - 1; i >= 0; i--) begin
                if (chosen[i] == chosen[j]) begin
                    p.same[j] = 3'(i);
                end
            end
            p.hit[j] = 1'b0;
            p.reuse_index[j] = 3'($urandom);
            candidates.delete();
            if (previous_valid) begin
                for (int k = 0; k < 6; k++) begin
                    if (previous_slot_valid[k] && previous_address[k] == chosen[j]) begin
                        candidates.push_back(k);
                    end
                end
            end
            if (candidates.size() > 0 && $urandom_range(99) < hit_percent) begin
                p.hit[j] = 1'b1;
                p.reuse_index[j] = 3'(candidates[$urandom_range(candidates.size() - 1)]);
            end
        end
        return p;
    endfunction

    // Address choice inside a meshlet's region
    function automatic bit [8:0] region_address(int base, int count);
        return 9'(base + $urandom_range(count - 1));
    endfunction

    function automatic bit [8:0] previous_choice();
        int k;
        for (int tries = 0; tries < 12; tries++) begin
            k = $urandom_range(5);
            if (previous_slot_valid[k]) begin
                return previous_address[k];
            end
        end
        return previous_address[0];
    endfunction

    // Six addresses with no two reads in one bank and another row
    function automatic void choose_conflict_free(int base, int count, bit allow_reuse);
        bit [8:0] bank_owner [8];
        bit       bank_used [8];
        bit [8:0] candidate;
        bit       placed;
        for (int b = 0; b < 8; b++) begin
            bank_used[b] = 1'b0;
        end
        for (int j = 0; j < 6; j++) begin
            placed = 1'b0;
            if (j > 0 && $urandom_range(99) < 20) begin
                chosen[j] = chosen[$urandom_range(j - 1)];
                placed = 1'b1;
            end else if (allow_reuse && previous_valid && $urandom_range(99) < 30) begin
                candidate = previous_choice();
                if (!bank_used[bank_of(candidate)] || bank_owner[bank_of(candidate)] == candidate) begin
                    chosen[j] = candidate;
                    bank_used[bank_of(candidate)] = 1'b1;
                    bank_owner[bank_of(candidate)] = candidate;
                    placed = 1'b1;
                end
            end
            for (int tries = 0; tries < 24 && !placed; tries++) begin
                candidate = region_address(base, count);
                if (!bank_used[bank_of(candidate)] || bank_owner[bank_of(candidate)] == candidate) begin
                    chosen[j] = candidate;
                    bank_used[bank_of(candidate)] = 1'b1;
                    bank_owner[bank_of(candidate)] = candidate;
                    placed = 1'b1;
                end
            end
            if (!placed) begin
                chosen[j] = (j > 0) ? chosen[0] : region_address(base, count);
            end
        end
    endfunction

    // k different rows of one bank, the other slots in other banks
    function automatic int choose_one_bank(int base, int count, int rows);
        bit [8:0] in_bank [$];
        bit [8:0] others [$];
        bit [8:0] picked [$];
        bit       other_used [8];
        int       bank;
        int       slot;
        bit [8:0] swap;
        bank = $urandom_range(7);
        for (int a = 0; a < count; a++) begin
            if (bank_of(9'(base + a)) == 3'(bank)) begin
                in_bank.push_back(9'(base + a));
            end
        end
        in_bank.shuffle();
        if (rows > in_bank.size()) begin
            rows = in_bank.size();
        end
        for (int r = 0; r < rows; r++) begin
            picked.push_back(in_bank[r]);
        end
        for (int b = 0; b < 8; b++) begin
            other_used[b] = 1'b0;
        end
        for (int a = 0; a < count && picked.size() + others.size() < 6; a++) begin
            slot = $urandom_range(count - 1);
            if (bank_of(9'(base + slot)) != 3'(bank) && !other_used[bank_of(9'(base + slot))]) begin
                other_used[bank_of(9'(base + slot))] = 1'b1;
                others.push_back(9'(base + slot));
            end
        end
        for (int j = 0; j < 6; j++) begin
            if (j < picked.size()) begin
                chosen[j] = picked[j];
            end else if (j - picked.size() < others.size()) begin
                chosen[j] = others[j - picked.size()];
            end else begin
                chosen[j] = picked[0];
            end
        end
        for (int j = 5; j > 0; j--) begin
            slot = $urandom_range(j);
            swap = chosen[j];
            chosen[j] = chosen[slot];
            chosen[slot] = swap;
        end
        return rows;
    endfunction

    function automatic Pair random_pair(int base, int count, bit [1:0] triangle_valid, bit last, bit conflict_free_only);
        int mode;
        int hit_percent;
        bit [8:0] pool [3];
        hit_percent = 85;
        mode = conflict_free_only ? 0 : $urandom_range(5);
        case (mode)
            0: begin
                choose_conflict_free(base, count, 1'b1);
                hit_percent = 100;
            end
            1: begin
                void'(choose_one_bank(base, count, $urandom_range(2, 6)));
            end
            2: begin
                for (int j = 0; j < 6; j++) begin
                    chosen[j] = (previous_valid && $urandom_range(99) < 70) ? previous_choice() : region_address(base, count);
                end
            end
            3: begin
                for (int i = 0; i < 3; i++) begin
                    pool[i] = region_address(base, count);
                end
                for (int j = 0; j < 6; j++) begin
                    chosen[j] = pool[$urandom_range(2)];
                end
            end
            default: begin
                for (int j = 0; j < 6; j++) begin
                    chosen[j] = region_address(base, count);
                end
            end
        endcase
        return make_pair(triangle_valid, last, hit_percent);
    endfunction

    // Helpers for directed tests
    task automatic idle_steps(int count);
        for (int i = 0; i < count; i++) begin
            drive_idle();
            drive_no_write();
            step();
        end
    endtask

    task automatic issue_pair(Pair p);
        drive_pair(p, 1'b1);
        drive_no_write();
        step();
        while (!last_transfer) begin
            step();
        end
        drive_idle();
    endtask

    task automatic drain();
        idle_steps(12);
    endtask

    task automatic apply_reset(int cycles);
        rst_core_n = 1'b0;
        for (int i = 0; i < cycles; i++) begin
            if ($urandom_range(1) == 1) begin
                chosen = '{default: 9'd0};
                drive_pair(make_pair(2'b11, 1'b0, 0), 1'b1);
            end else begin
                drive_idle();
            end
            drive_no_write();
            step();
        end
        rst_core_n = 1'b1;
    endtask

    task automatic preload();
        for (int a = 0; a < 512; a++) begin
            drive_idle();
            drive_write(9'(a), random_position());
            step();
        end
        drive_no_write();
    endtask

    // Back-to-back conflict-free pairs: one pair a clock
    task automatic test_rate();
        int first_edge;
        int count;
        int out_before;
        int first_out;
        Pair p;
        count = 48;
        out_before = pairs_out;
        for (int k = 0; k < count; k++) begin
            choose_conflict_free(128, 128, k > 0);
            p = make_pair(2'b11, k == count - 1, 100);
            drive_pair(p, 1'b1);
            drive_no_write();
            step();
            if (!last_transfer) begin
                fail("conflict-free pair not taken at once");
            end
            if (last_transfer_cost != 1) begin
                fail("conflict-free generator made a conflict");
            end
            if (k == 0) begin
                first_edge = last_transfer_edge;
            end
        end
        first_out = first_edge + 4;
        drain();
        $display("rate: %0d conflict-free pairs taken on edges %0d to %0d, %0d pairs out, last out in cycle %0d (first due %0d)", count, first_edge, last_transfer_edge, pairs_out - out_before, last_output_cycle, first_out);
        if (last_transfer_edge - first_edge != count - 1 || last_output_cycle - first_out != count - 1 || pairs_out - out_before != count) begin
            fail("one pair a clock not reached");
        end
    endtask

    // k rows of one bank cost k cycles
    task automatic test_bank_cost();
        int  previous_edge;
        int  rows;
        Pair p;
        for (int round = 0; round < 4; round++) begin
            for (int k = 1; k <= 6; k++) begin
                rows = choose_one_bank(0, 256, k);
                p = make_pair(2'b11, 1'b0, 0);
                drive_pair(p, 1'b1);
                drive_no_write();
                step();
                while (!last_transfer) begin
                    step();
                end
                previous_edge = last_transfer_edge;
                if (last_transfer_cost != rows) begin
                    fail($sformatf("%0d rows in one bank gave a model cost of %0d", rows, last_transfer_cost));
                end
                choose_conflict_free(256, 256, 1'b0);
                p = make_pair(2'b11, 1'b0, 0);
                drive_pair(p, 1'b1);
                step();
                while (!last_transfer) begin
                    step();
                end
                if (round == 0) begin
                    $display("bank cost: %0d rows in one bank, next pair taken %0d cycles later", rows, last_transfer_edge - previous_edge);
                end
                if (last_transfer_edge - previous_edge != rows) begin
                    fail($sformatf("%0d rows in one bank took %0d cycles", rows, last_transfer_edge - previous_edge));
                end
            end
        end
        chosen = '{default: 9'd0};
        p = make_pair(2'b00, 1'b1, 0);
        issue_pair(p);
        drain();
    endtask

    // Reuse across conflicted pairs. Positions read by a pair are rewritten
    // right after its read, so a reused slot that came from the store and
    // not from the slot registers shows the new value.
    task automatic test_reuse_hazards();
        Pair p;
        Pair q;
        Pair r;
        bit [8:0] p_address [6];
        int       offset;
        int       q_edge;
        bit       r_taken;
        for (int round = 0; round < 8; round++) begin
            // P: six reads in six banks
            for (int j = 0; j < 6; j++) begin
                chosen[j] = 9'(64 * round + 32 + j);
            end
            p = make_pair(2'b11, 1'b0, 0);
            issue_pair(p);
            p_address = chosen;

            // Q right after P: three rows of one bank in slots 0, 1, 2 and
            // reuse of P in slots 3, 4, 5, from slot registers that Q itself
            // loads in its first, second and third cycle
            offset = 256 + 64 * (round % 4);
            chosen[0] = 9'(offset + 1);
            chosen[1] = 9'(offset + 8);
            chosen[2] = 9'(offset + 19);
            if (bank_of(chosen[0]) != bank_of(chosen[1]) || bank_of(chosen[1]) != bank_of(chosen[2])) begin
                fail("reuse test addresses are not in one bank");
            end
            chosen[3] = p_address[(round + 1) % 3];
            chosen[4] = p_address[round % 3];
            chosen[5] = p_address[3 + round % 3];
            q = make_pair(2'b11, 1'b0, 100);
            drive_pair(q, 1'b1);
            drive_write(p_address[0], random_position());
            step();
            if (!last_transfer || last_transfer_cost != 3) begin
                fail("Q not taken right after P, or not three cycles long");
            end
            q_edge = last_transfer_edge;

            // R right after the conflicted Q: reuse of Q's slots, two rows
            // of one bank of its own
            chosen[0] = q.address[2];
            chosen[1] = 9'(offset + 38);
            chosen[2] = q.address[0];
            chosen[3] = 9'(offset + 47);
            chosen[4] = q.address[5];
            chosen[5] = q.address[1];
            if (round % 2 == 1) begin
                chosen[5] = q.address[4];
            end
            r = make_pair(2'b11, round == 7, 100);
            drive_pair(r, 1'b1);
            r_taken = 1'b0;
            for (int j = 1; !r_taken || j < 6; j++) begin
                if (j < 6) begin
                    drive_write(p_address[j], random_position());
                end else begin
                    drive_no_write();
                end
                step();
                if (last_transfer) begin
                    r_taken = 1'b1;
                    drive_idle();
                    if (last_transfer_edge - q_edge != 3 || last_transfer_cost != 2) begin
                        fail("R not taken in the last cycle of Q, or not two cycles long");
                    end
                end
            end
            drive_write(q.address[0], random_position());
            step();
            drive_write(q.address[1], random_position());
            step();
            drive_write(q.address[2], random_position());
            step();
            drive_no_write();
            drain();
        end
    endtask

    // Empty last pairs, one-triangle pairs and last_pair_read
    task automatic test_last_pairs();
        Pair p;
        int  pulses_before;
        pulses_before = read_pulses;
        chosen = '{9'd1, 9'd2, 9'd3, 9'd4, 9'd5, 9'd6};
        p = make_pair(2'b11, 1'b0, 0);
        issue_pair(p);
        chosen = '{9'd2, 9'd10, 9'd3, 9'd300, 9'd301, 9'd302};
        p = make_pair(2'b01, 1'b0, 100);
        issue_pair(p);
        chosen = '{9'd7, 9'd8, 9'd9, 9'd7, 9'd8, 9'd9};
        p = make_pair(2'b00, 1'b1, 0);
        issue_pair(p);
        chosen = '{9'd0, 9'd0, 9'd0, 9'd0, 9'd0, 9'd0};
        p = make_pair(2'b00, 1'b1, 0);
        issue_pair(p);
        chosen = '{9'd0, 9'd8, 9'd16, 9'd24, 9'd32, 9'd40};
        p = make_pair(2'b11, 1'b1, 0);
        issue_pair(p);
        p = make_pair(2'b00, 1'b1, 0);
        issue_pair(p);
        drain();
        if (read_pulses - pulses_before != 4) begin
            fail($sformatf("%0d last_pair_read pulses for 4 last pairs", read_pulses - pulses_before));
        end
    endtask

    // Meshlet stream: writes of the next meshlet run beside the reads of the
    // current one, and a region is written again only after last_pair_read.
    task automatic run_stream(int meshlets, int gap_percent, bit conflict_free_only, int reset_cycle, bit start_without_write);
        int  base [$];
        int  count [$];
        int  pair_count [$];
        bit  empty_last [$];
        bit  written [$];
        bit  write_finished;
        int  write_meshlet;
        int  write_index;
        int  issue_meshlet;
        int  issue_index;
        int  pulses_start;
        int  cycle;
        int  n;
        bit  holding;
        bit  last;
        bit [1:0] triangles;
        Pair p;
        int  sizes [6];
        sizes = '{8, 16, 24, 64, 100, 128};
        for (int m = 0; m < meshlets; m++) begin
            n = sizes[$urandom_range(5)];
            count.push_back(n);
            base.push_back((m % 2) * 256 + $urandom_range(256 - n));
            if ($urandom_range(19) == 0) begin
                pair_count.push_back(0);
                empty_last.push_back(1'b1);
            end else begin
                pair_count.push_back($urandom_range(1, 30));
                empty_last.push_back($urandom_range(3) == 0);
            end
            written.push_back(1'b0);
        end
        write_meshlet = 0;
        write_index = 0;
        issue_meshlet = 0;
        issue_index = 0;
        holding = 1'b0;
        pulses_start = read_pulses;
        reset_happened = 1'b0;
        cycle = 0;
        if (start_without_write) begin
            written[0] = 1'b1;
            write_meshlet = 1;
        end
        while (read_pulses - pulses_start < meshlets) begin
            // writer
            write_finished = 1'b0;
            drive_no_write();
            if (write_meshlet < meshlets && write_meshlet <= issue_meshlet + 1 && (write_meshlet < 2 || read_pulses - pulses_start >= write_meshlet - 1) && $urandom_range(99) >= gap_percent) begin
                drive_write(9'(base[write_meshlet] + write_index), random_position());
                write_index++;
                if (write_index == count[write_meshlet]) begin
                    write_finished = 1'b1;
                end
            end

            // issuer
            if (!holding) begin
                drive_idle();
            end
            if (issue_meshlet < meshlets && written[issue_meshlet] && !holding && $urandom_range(99) >= gap_percent) begin
                last = 1'b0;
                if (issue_index == pair_count[issue_meshlet]) begin
                    triangles = 2'b00;
                    last = 1'b1;
                end else begin
                    triangles = ($urandom_range(4) == 0) ? 2'b01 : 2'b11;
                    last = issue_index == pair_count[issue_meshlet] - 1 && !empty_last[issue_meshlet];
                end
                p = random_pair(base[issue_meshlet], count[issue_meshlet], triangles, last, conflict_free_only);
                drive_pair(p, 1'b1);
                holding = 1'b1;
            end

            // mid-traffic reset
            if (cycle == reset_cycle) begin
                resets_in_traffic++;
                drive_no_write();
                apply_reset($urandom_range(1, 4));
                return;
            end

            step();
            cycle++;
            if (write_finished) begin
                written[write_meshlet] = 1'b1;
                write_meshlet++;
                write_index = 0;
            end
            if (last_transfer) begin
                holding = 1'b0;
                if (driven_pair.last) begin
                    issue_meshlet++;
                    issue_index = 0;
                end else begin
                    issue_index++;
                end
            end
            if (cycle > 200000) begin
                fail("stream stalled");
                return;
            end
        end
        drive_idle();
        drive_no_write();
        drain();
    endtask

    initial begin
        int seed;
        int epochs;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        if (!$value$plusargs("epochs=%d", epochs)) begin
            epochs = 40;
        end
        void'($urandom(seed));
        $display("vertex_path_tb: seed %0d, %0d epochs", seed, epochs);

        edge_count = 0;
        drive_idle();
        drive_no_write();
        @(negedge clk_core);
        apply_reset(4);
        ready_start = issue_ready;

        preload();
        test_rate();
        test_bank_cost();
        test_reuse_hazards();
        test_last_pairs();

        // access in the first cycle after a reset
        apply_reset(3);
        chosen = '{9'd100, 9'd101, 9'd102, 9'd100, 9'd200, 9'd300};
        drive_pair(make_pair(2'b11, 1'b1, 0), 1'b1);
        drive_write(9'd400, random_position());
        step();
        drive_no_write();
        step();
        if (!last_transfer) begin
            fail("pair not taken in the first ready cycle after reset");
        end
        drive_idle();
        drain();

        for (int e = 0; e < epochs; e++) begin
            case (e % 4)
                0: run_stream(12, 0, 1'b1, -1, 1'b0);
                1: run_stream(12, 20, 1'b0, -1, 1'b0);
                2: run_stream(12, 0, 1'b0, $urandom_range(20, 300), 1'b0);
                default: run_stream(12, 5, 1'b0, -1, 1'b1);
            endcase
        end

        $display("pairs issued %0d, out %0d, conflicted %0d, one-triangle %0d, empty %0d", pairs_issued, pairs_out, conflicted_pairs, one_triangle_pairs, empty_pairs);
        $display("cost histogram 1..6: %0d %0d %0d %0d %0d %0d", cost_histogram[1], cost_histogram[2], cost_histogram[3], cost_histogram[4], cost_histogram[5], cost_histogram[6]);
        $display("reused slots %0d, duplicate slots %0d (of them inheriting a reuse %0d), resets in traffic %0d, cycles writing a bank that the issued pair reads %0d", reuse_slots, duplicate_slots, inherited_reuse_slots, resets_in_traffic, same_bank_read_write);
        if (errors == 0 && pairs_out > 1000) begin
            $display("VERTEX_PATH_TB PASS");
        end else begin
            $display("VERTEX_PATH_TB FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
