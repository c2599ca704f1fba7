// Partition registers on the control ring: VIEW_ENABLE in the ring domain,
// STATUS and MESHLETS kept in the core domain and read through the bridge.
module mpa_part_ring (
    input        clk_ring,
    input        rst_ring_n,
    input        clk_core,
    input        rst_core_n,
    // ring
    input  [7:0] ring_in,
    output [7:0] ring_out,
    // core domain
    input        format_error,
    input        index_error,
    input        meshlet_issued,
    output [3:0] view_enable,
    output       view_enable_valid
);

    localparam [3:0] ADDRESS_VIEW_ENABLE = 4'd0;
    localparam [3:0] ADDRESS_STATUS      = 4'd1;
    localparam [3:0] ADDRESS_MESHLETS    = 4'd2;

    // Ring node
    wire [3:0] register_address;
    wire       register_write;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [7:0] register_write_data;
    /* verilator lint_on UNUSEDSIGNAL */
    reg  [7:0] register_read_data;

    mpa_ring_node u_node (
        .clk_ring            (clk_ring),
        .rst_ring_n          (rst_ring_n),
        .ring_in             (ring_in),
        .ring_out            (ring_out),
        .register_address    (register_address),
        .register_write      (register_write),
        .register_write_data (register_write_data),
        .register_read_data  (register_read_data)
    );

    // VIEW_ENABLE
    reg [3:0] enable_register;

    always @(posedge clk_ring) begin
        if (!rst_ring_n) begin
            enable_register <= 4'hF;
        end else if (register_write && (register_address == ADDRESS_VIEW_ENABLE)) begin
            enable_register <= register_write_data[3:0];
        end
    end

    // Core side status
    reg        format_error_flag;
    reg        index_error_flag;
    reg  [7:0] meshlet_count;
    wire [10:0] core_status;
    wire [10:0] ring_status;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            format_error_flag <= 1'b0;
            index_error_flag <= 1'b0;
            meshlet_count <= 8'd0;
        end else begin
            if (format_error) begin
                format_error_flag <= 1'b1;
            end
            if (index_error) begin
                index_error_flag <= 1'b1;
            end
            if (meshlet_issued) begin
                meshlet_count <= meshlet_count + 8'd1;
            end
        end
    end

    assign core_status = {meshlet_count, view_enable_valid, index_error_flag, format_error_flag};

    // Handshake between the domains
    mpa_ring_bridge #(
        .DOWN_WIDTH (4),
        .UP_WIDTH   (11)
    ) u_bridge (
        .clk_ring         (clk_ring),
        .rst_ring_n       (rst_ring_n),
        .clk_core         (clk_core),
        .rst_core_n       (rst_core_n),
        .ring_value       (enable_register),
        .ring_status      (ring_status),
        .core_status      (core_status),
        .core_value       (view_enable),
        .core_value_valid (view_enable_valid)
    );

    // Read data
    always @(*) begin
        case (register_address)
            ADDRESS_VIEW_ENABLE: register_read_data = {4'h0, enable_register};
            ADDRESS_STATUS:      register_read_data = {5'd0, ring_status[2:0]};
            ADDRESS_MESHLETS:    register_read_data = ring_status[10:3];
            default:             register_read_data = 8'h00;
        endcase
    end

endmodule
