// Behavioural stand-in for mpa_part, for the top's unit bench only.
// A meshlet arrives whole as one descriptor beat on ms_data:
//   [9:0] sequence number, [17:10] pairs, [20:18] mode, [22:21] largest stall
// Its pairs (top_tb_pkg::pair_content) leave on the turn through four stages
// (arbitration with a stall of 0 to largest cycles, bank address, bank read,
// slot registers), issued only while the turn flag is set and the registered
// pair_stop is low.
module mpa_part (
    input          clk_core,
    input          clk_ring,
    input          rst_core_n,
    input          rst_ring_n,
    input          ms_valid,
    input  [143:0] ms_data,
    output         ms_credit,
    output         pair_valid,
    output [804:0] pair_data,
    output         pair_head_valid,
    output [9:0]   pair_head_seq,
    input          pair_turn,
    input          pair_stop,
    input  [7:0]   ring_in,
    output [7:0]   ring_out,
    input          scan_en,
    input  [5:0]   scan_in,
    output [5:0]   scan_out
);

    import top_tb_pkg::*;

    logic [22:0]  table_entry [0:7];
    logic [2:0]   table_head;
    logic [2:0]   table_tail;
    logic [3:0]   table_count;
    logic         credit_q;
    logic         turn_flag;
    logic         stop_q;
    logic [7:0]   pair_index;
    logic         head_valid_q;
    logic [9:0]   head_seq_q;
    logic         arb_valid;
    logic [1:0]   arb_wait;
    logic [804:0] arb_data;
    logic         addr_valid;
    logic [804:0] addr_data;
    logic         bank_valid;
    logic [804:0] bank_data;
    logic         slot_valid;
    logic [804:0] slot_data;

    wire [22:0] head = table_entry[table_head];
    wire [9:0]  head_seq = head[9:0];
    wire [7:0]  head_pairs = head[17:10];
    wire [2:0]  head_mode = head[20:18];
    wire [1:0]  head_stall = head[22:21];
    wire        head_last = (pair_index == head_pairs - 8'd1);
    wire        arb_leave = arb_valid && (arb_wait == 2'd0);
    wire        issue_ready = !arb_valid || arb_leave;
    wire        issue = turn_flag && !stop_q && (table_count != 4'd0) && issue_ready;
    wire [3:0]  count_after = table_count + {3'd0, ms_valid} - {3'd0, issue && head_last};

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            table_head <= 3'd0;
            table_tail <= 3'd0;
            table_count <= 4'd0;
            credit_q <= 1'b0;
            turn_flag <= 1'b0;
            stop_q <= 1'b0;
            pair_index <= 8'd0;
            head_valid_q <= 1'b0;
            head_seq_q <= 10'd0;
            arb_valid <= 1'b0;
            arb_wait <= 2'd0;
            addr_valid <= 1'b0;
            bank_valid <= 1'b0;
            slot_valid <= 1'b0;
        end else begin
            credit_q <= ms_valid;
            stop_q <= pair_stop;
            if (ms_valid) begin
                table_entry[table_tail] <= ms_data[22:0];
                table_tail <= table_tail + 3'd1;
            end
            if (pair_turn) begin
                if (turn_flag || table_count == 4'd0 || !head_valid_q) begin
                    $error("%m: turn pulse without a head or during a turn");
                end
                turn_flag <= 1'b1;
            end
            if (issue) begin
                arb_valid <= 1'b1;
                arb_wait <= stall_of(head_seq, pair_index, head_stall);
                arb_data <= pair_content(head_seq, pair_index, head_pairs, head_mode);
                if (head_last) begin
                    turn_flag <= 1'b0;
                    pair_index <= 8'd0;
                    table_head <= table_head + 3'd1;
                end else begin
                    pair_index <= pair_index + 8'd1;
                end
            end else if (arb_leave) begin
                arb_valid <= 1'b0;
            end else if (arb_valid) begin
                arb_wait <= arb_wait - 2'd1;
            end
            table_count <= count_after;
            addr_valid <= arb_leave;
            addr_data <= arb_data;
            bank_valid <= addr_valid;
            bank_data <= addr_data;
            slot_valid <= bank_valid;
            slot_data <= bank_data;

            // head report after this edge
            head_valid_q <= (count_after != 4'd0);
            if (issue && head_last) begin
                head_seq_q <= (table_count > 4'd1) ? table_entry[table_head + 3'd1][9:0] : ms_data[9:0];
            end else begin
                head_seq_q <= (table_count == 4'd0) ? ms_data[9:0] : head_seq;
            end
        end
    end

    assign ms_credit = credit_q;
    assign pair_valid = slot_valid;
    assign pair_data = slot_valid ? slot_data : 805'd0;
    assign pair_head_valid = head_valid_q;
    assign pair_head_seq = head_seq_q;

    // ring: one RW register at address 0, reset 8'h0F
    wire [3:0]  register_address;
    wire        register_write;
    wire [7:0]  register_write_data;
    logic [7:0] view_enable;

    mpa_ring_node u_node (
        .clk_ring            (clk_ring),
        .rst_ring_n          (rst_ring_n),
        .ring_in             (ring_in),
        .ring_out            (ring_out),
        .register_address    (register_address),
        .register_write      (register_write),
        .register_write_data (register_write_data),
        .register_read_data  ((register_address == 4'd0) ? view_enable : 8'h00)
    );

    always @(posedge clk_ring) begin
        if (!rst_ring_n) begin
            view_enable <= 8'h0F;
        end else if (register_write && register_address == 4'd0) begin
            view_enable <= register_write_data;
        end
    end

    assign scan_out = scan_en ? ~scan_in : scan_in;

endmodule
