// Eight vertex banks of two 64x64 macros each, with their write and read registers.
module mpa_vertex_store (
    input           clk_core,
    input           rst_core_n,
    input           scan_en,

    input           write_enable,
    input  [8:0]    write_address,
    input  [127:0]  write_data,

    input  [7:0]    read_enable,
    input  [47:0]   read_row,
    output [1023:0] bank_data
);

    // Write register at the banks. A write reaches its macro one cycle after
    // it is presented, so a pair that reads the position must be issued a
    // cycle after the write at the earliest, which the meshlet order gives.
    wire [2:0]  write_bank;
    wire        write_clk;
    reg  [7:0]  bank_write_enable;
    reg  [5:0]  bank_write_row;
    reg  [127:0] bank_write_data;

    assign write_bank = write_address[2:0] ^ write_address[5:3] ^ write_address[8:6];

    mpa_clock_gate u_write_gate (
        .clk         (clk_core),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            bank_write_enable <= 8'b0;
        end else begin
            bank_write_enable <= {8{write_enable}} & (8'b1 << write_bank);
        end
    end

    always @(posedge write_clk) begin
        bank_write_row <= write_address[8:3];
        bank_write_data <= write_data;
    end

    // Banks read in the previous cycle
    reg [7:0] bank_read_strobe;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            bank_read_strobe <= 8'b0;
        end else begin
            bank_read_strobe <= read_enable;
        end
    end

    // Banks and bank read registers
    genvar b;
    generate
        for (b = 0; b < 8; b = b + 1) begin : g_bank
            wire [127:0] macro_data;
            wire         read_clk;
            reg  [127:0] read_register;

            mpa_sram_64x64 u_low (
                .clk           (clk_core),
                .read_enable   (read_enable[b]),
                .read_address  (read_row[6*b +: 6]),
                .read_data     (macro_data[63:0]),
                .write_enable  (bank_write_enable[b]),
                .write_address (bank_write_row),
                .write_data    (bank_write_data[63:0])
            );

            mpa_sram_64x64 u_high (
                .clk           (clk_core),
                .read_enable   (read_enable[b]),
                .read_address  (read_row[6*b +: 6]),
                .read_data     (macro_data[127:64]),
                .write_enable  (bank_write_enable[b]),
                .write_address (bank_write_row),
                .write_data    (bank_write_data[127:64])
            );

            mpa_clock_gate u_read_gate (
                .clk         (clk_core),
                .enable      (bank_read_strobe[b]),
                .test_enable (scan_en),
                .gated_clk   (read_clk)
            );

            always @(posedge read_clk) begin
                read_register <= macro_data;
            end

            assign bank_data[128*b +: 128] = read_register;
        end
    endgenerate

endmodule
