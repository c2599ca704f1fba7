// Ring to core bridge. A four-phase request and acknowledge handshake runs
// continuously: the ring side holds ring_value under its request, the core
// side takes it and answers with a snapshot of core_status held under its
// acknowledge, and the ring side keeps that snapshot as ring_status. Both data
// registers change only while their own qualifier is low, so each capture
// enable comes from a synchronizer of the capturing domain.
module mpa_ring_bridge #(
    parameter DOWN_WIDTH = 4,
    parameter UP_WIDTH   = 8
) (
    input                   clk_ring,
    input                   rst_ring_n,
    input                   clk_core,
    input                   rst_core_n,
    input  [DOWN_WIDTH-1:0] ring_value,
    output [UP_WIDTH-1:0]   ring_status,
    input  [UP_WIDTH-1:0]   core_status,
    output [DOWN_WIDTH-1:0] core_value,
    output                  core_value_valid
);

    // ring side
    reg                  request;
    reg [DOWN_WIDTH-1:0] ring_held;
    reg [UP_WIDTH-1:0]   ring_copy;
    wire                 acknowledge_sync;

    // core side
    reg                  acknowledge;
    reg [DOWN_WIDTH-1:0] core_held;
    reg [UP_WIDTH-1:0]   core_snapshot;
    reg                  core_valid;
    wire                 request_sync;

    mpa_sync u_acknowledge_sync (
        .clk (clk_ring),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    mpa_sync u_request_sync (
        .clk (clk_core),
        .d   (request),
        .q   (request_sync)
    );

    // ring side: raise, capture, drop
    wire ring_start   = rst_ring_n && !request && !acknowledge_sync;
    wire ring_capture = rst_ring_n && request && acknowledge_sync;

    always @(posedge clk_ring) begin
        if (!rst_ring_n) begin
            request <= 1'b0;
        end else if (ring_start) begin
            request <= 1'b1;
        end else if (ring_capture) begin
            request <= 1'b0;
        end
    end

    always @(posedge clk_ring) begin
        if (ring_start) begin
            ring_held <= ring_value;
        end
    end

    always @(posedge clk_ring) begin
        if (!rst_ring_n) begin
            ring_copy <= {UP_WIDTH{1'b0}};
        end else if (ring_capture) begin
            ring_copy <= core_snapshot;
        end
    end

    // core side: take, answer, release
    wire core_capture = rst_core_n && request_sync && !acknowledge;

    // A core reset lets a raised acknowledge fall only after the request has
    // fallen. Dropping it at once would let the snapshot be reloaded while the
    // ring side may still be capturing under the old acknowledge.
    always @(posedge clk_core) begin
        if (!request_sync) begin
            acknowledge <= 1'b0;
        end else if (core_capture) begin
            acknowledge <= 1'b1;
        end
    end

    // After a core reset, a request that was raised during the reset may hold
    // a value that the ring has since overwritten. The core side answers it
    // but keeps its value only from a request that rose after it saw the
    // request low.
    reg  seen_idle;
    wire core_take = core_capture && seen_idle;

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            seen_idle <= 1'b0;
        end else if (!request_sync) begin
            seen_idle <= 1'b1;
        end
    end

    always @(posedge clk_core) begin
        if (core_capture) begin
            core_snapshot <= core_status;
        end
    end

    always @(posedge clk_core) begin
        if (core_take) begin
            core_held <= ring_held;
        end
    end

    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            core_valid <= 1'b0;
        end else if (core_take) begin
            core_valid <= 1'b1;
        end
    end

    assign ring_status = ring_copy;
    assign core_value = core_held;
    assign core_value_valid = core_valid;

endmodule
