// Primitive record store: 128 quads of four records in two 128x64 macros.
module mpa_prim_store (
    input          clk_core,
    // quad write, payload of one primitive beat
    input          write_enable,
    input  [6:0]   write_address,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [127:0] write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    // quad read, four 29-bit records with record 4j+r in [29r+28:29r]
    input          read_enable,
    input  [6:0]   read_address,
    output [115:0] read_records
);

    // Records 4j and 4j+1 go to word j of the first macro, 4j+2 and 4j+3 to
    // the second. Each record keeps bits 28:0 and the reserved bits are zero.
    wire [63:0] low_write_data;
    wire [63:0] high_write_data;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [63:0] low_read_data;
    wire [63:0] high_read_data;
    /* verilator lint_on UNUSEDSIGNAL */

    assign low_write_data = {3'b000, write_data[60:32], 3'b000, write_data[28:0]};
    assign high_write_data = {3'b000, write_data[124:96], 3'b000, write_data[92:64]};

    mpa_sram_128x64 u_low (
        .clk           (clk_core),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (low_read_data),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (low_write_data)
    );

    mpa_sram_128x64 u_high (
        .clk           (clk_core),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (high_read_data),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (high_write_data)
    );

    assign read_records = {high_read_data[60:32], high_read_data[28:0], low_read_data[60:32], low_read_data[28:0]};

endmodule
