// Top ring node and its read-only registers ID, STATUS and RELEASES. The
// core-domain values reach the ring side through the bridge's snapshot.
module mpa_top_ring #(
    parameter PARTITIONS = 8
) (
    input        clk_ring,
    input        rst_ring_n,
    input        clk_core,
    input        rst_core_n,
    input  [7:0] ring_in,
    output [7:0] ring_out,
    input        idle,
    input        release_taken
);

    localparam [3:0] ADDRESS_ID       = 4'd0;
    localparam [3:0] ADDRESS_STATUS   = 4'd1;
    localparam [3:0] ADDRESS_RELEASES = 4'd2;

    wire [3:0] register_address;
    reg  [7:0] register_read_data;
    wire [8:0] ring_status;
    reg  [7:0] releases;

    // release count, core domain
    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            releases <= 8'd0;
        end else if (release_taken) begin
            releases <= releases + 8'd1;
        end
    end

    // The top node has no writable register, so the write strobe and the
    // down value of the bridge are left open.
    /* verilator lint_off PINCONNECTEMPTY */
    mpa_ring_node u_node (
        .clk_ring            (clk_ring),
        .rst_ring_n          (rst_ring_n),
        .ring_in             (ring_in),
        .ring_out            (ring_out),
        .register_address    (register_address),
        .register_write      (),
        .register_write_data (),
        .register_read_data  (register_read_data)
    );

    mpa_ring_bridge #(
        .DOWN_WIDTH (1),
        .UP_WIDTH   (9)
    ) u_bridge (
        .clk_ring         (clk_ring),
        .rst_ring_n       (rst_ring_n),
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_n),
        .ring_value       (1'b0),
        .ring_status      (ring_status),
        .core_status      ({releases, idle}),
        .core_value       (),
        .core_value_valid ()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // register read
    always @(*) begin
        case (register_address)
            ADDRESS_ID:       register_read_data = PARTITIONS[7:0];
            ADDRESS_STATUS:   register_read_data = {7'd0, ring_status[0]};
            ADDRESS_RELEASES: register_read_data = ring_status[8:1];
            default:          register_read_data = 8'h00;
        endcase
    end

endmodule
