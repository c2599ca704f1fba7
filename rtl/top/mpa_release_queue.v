// Release queue. Four entries in submission order, entry 0 driving disp_*.
// An entry is reserved, with its partition and sequence number, one cycle
// after the turn is given, and filled one cycle after the turn ends; only
// the youngest entry can be waiting for its fill. The queue shifts toward
// entry 0 on every release taken by the dispatcher.
module mpa_release_queue (
    input         clk_core,
    input         rst_core_n,
    input         reserve,
    input  [2:0]  reserve_partition,
    input  [9:0]  reserve_seq,
    input         fill,
    output        free,
    output        empty,
    output        release_taken,
    output        disp_valid,
    output [15:0] disp_data,
    input         disp_ready
);

    localparam ENTRIES = 4;

    reg  [ENTRIES-1:0] used;
    reg  [ENTRIES-1:0] filled;
    reg  [12:0]        data [0:ENTRIES-1];

    wire               pop = filled[0] && disp_ready;

    reg  [ENTRIES-1:0] used_next;
    reg  [ENTRIES-1:0] filled_next;
    reg  [ENTRIES-1:0] take_new;
    reg                source_used;
    reg                source_filled;
    reg                below_used;
    integer            k;

    // shift on pop, fill the waiting entry, append a reservation behind the last used one
    always @(*) begin
        for (k = 0; k < ENTRIES; k = k + 1) begin
            if (k == ENTRIES - 1) begin
                source_used = !pop && used[k];
                source_filled = !pop && filled[k];
            end else begin
                source_used = pop ? used[k+1] : used[k];
                source_filled = pop ? filled[k+1] : filled[k];
            end
            if (k == 0) begin
                below_used = 1'b1;
            end else begin
                below_used = pop ? used[k] : used[k-1];
            end
            take_new[k] = reserve && !source_used && below_used;
            used_next[k] = source_used || take_new[k];
            filled_next[k] = (source_filled || (fill && source_used)) && !take_new[k];
        end
    end

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            used <= {ENTRIES{1'b0}};
            filled <= {ENTRIES{1'b0}};
        end else begin
            used <= used_next;
            filled <= filled_next;
        end
    end

    genvar e;
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
            always @(posedge clk_core) begin
                if (take_new[e]) begin
                    data[e] <= {reserve_partition, reserve_seq};
                end else if (pop && e < ENTRIES - 1) begin
                    data[e] <= data[(e+1) % ENTRIES];
                end
            end
        end
    endgenerate

    assign free = !used[ENTRIES-1];
    assign empty = !used[0];
    assign release_taken = pop;
    assign disp_valid = filled[0];
    assign disp_data = {3'b000, data[0]};

endmodule
