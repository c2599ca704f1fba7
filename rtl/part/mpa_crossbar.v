// Six slot readers, each taking one bank read register or one held slot of the previous pair.
module mpa_crossbar (
    input              clk_core,
    input              rst_core_n,

    input      [5:0]   read_load_bank,
    input      [5:0]   read_load_reuse,
    input      [17:0]  read_bank,
    input      [17:0]  read_reuse_index,

    input      [1023:0] bank_data,
    input      [767:0] slot_data,

    output reg [5:0]   slot_load,
    output     [767:0] slot_next
);

    // One-hot selects, registered during the macro read
    reg [47:0] select_bank;
    reg [35:0] select_slot;

    genvar j;
    genvar k;
    generate
        for (j = 0; j < 6; j = j + 1) begin : g_select
            for (k = 0; k < 8; k = k + 1) begin : g_bank
                always @(posedge clk_core) begin
                    if (!rst_core_n) begin
                        select_bank[8*j+k] <= 1'b0;
                    end else begin
                        select_bank[8*j+k] <= read_load_bank[j] & (read_bank[3*j +: 3] == k);
                    end
                end
            end

            for (k = 0; k < 6; k = k + 1) begin : g_slot
                always @(posedge clk_core) begin
                    if (!rst_core_n) begin
                        select_slot[6*j+k] <= 1'b0;
                    end else begin
                        select_slot[6*j+k] <= read_load_reuse[j] & (read_reuse_index[3*j +: 3] == k);
                    end
                end
            end
        end
    endgenerate

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            slot_load <= 6'b0;
        end else begin
            slot_load <= read_load_bank | read_load_reuse;
        end
    end

    // Slot readers
    generate
        for (j = 0; j < 6; j = j + 1) begin : g_reader
            wire [127:0] from_bank;
            wire [127:0] from_slot;

            assign from_bank = ({128{select_bank[8*j]}} & bank_data[127:0]) | ({128{select_bank[8*j+1]}} & bank_data[255:128]) | ({128{select_bank[8*j+2]}} & bank_data[383:256]) | ({128{select_bank[8*j+3]}} & bank_data[511:384]) | ({128{select_bank[8*j+4]}} & bank_data[639:512]) | ({128{select_bank[8*j+5]}} & bank_data[767:640]) | ({128{select_bank[8*j+6]}} & bank_data[895:768]) | ({128{select_bank[8*j+7]}} & bank_data[1023:896]);
            assign from_slot = ({128{select_slot[6*j]}} & slot_data[127:0]) | ({128{select_slot[6*j+1]}} & slot_data[255:128]) | ({128{select_slot[6*j+2]}} & slot_data[383:256]) | ({128{select_slot[6*j+3]}} & slot_data[511:384]) | ({128{select_slot[6*j+4]}} & slot_data[639:512]) | ({128{select_slot[6*j+5]}} & slot_data[767:640]);
            assign slot_next[128*j +: 128] = from_bank | from_slot;
        end
    endgenerate

endmodule
