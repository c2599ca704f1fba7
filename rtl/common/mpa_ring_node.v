// Control ring node. Every byte is registered once on its way through. A
// command byte with done clear and a hop count of zero makes this node serve
// the frame: a read replaces the data byte with the register value, a write
// strobes the data byte into the register and passes it on. Other frames pass
// with the hop count less one, or unchanged once done is set.
module mpa_ring_node (
    input        clk_ring,
    input        rst_ring_n,
    input  [7:0] ring_in,
    output [7:0] ring_out,
    output [3:0] register_address,
    output       register_write,
    output [7:0] register_write_data,
    input  [7:0] register_read_data
);

    localparam [1:0] STATE_IDLE    = 2'd0;
    localparam [1:0] STATE_ADDRESS = 2'd1;
    localparam [1:0] STATE_DATA    = 2'd2;

    reg [1:0] frame_state;
    reg       serving;
    reg       serving_write;
    reg [3:0] address;
    reg       write_strobe;
    reg [7:0] out_byte;

    // command byte fields
    wire       is_command = ring_in[7];
    wire       is_write   = ring_in[6];
    wire       is_done    = ring_in[5];
    wire [3:0] hop_count  = ring_in[3:0];
    wire       serve_here = !is_done && (hop_count == 4'd0);

    always @(posedge clk_ring) begin
        if (!rst_ring_n) begin
            frame_state <= STATE_IDLE;
            serving <= 1'b0;
            serving_write <= 1'b0;
            address <= 4'd0;
            write_strobe <= 1'b0;
            out_byte <= 8'h00;
        end else begin
            write_strobe <= 1'b0;
            case (frame_state)
                STATE_IDLE: begin
                    out_byte <= ring_in;
                    if (is_command) begin
                        frame_state <= STATE_ADDRESS;
                        serving <= serve_here;
                        serving_write <= is_write;
                        if (serve_here) begin
                            out_byte <= ring_in | 8'h20;
                        end else if (!is_done) begin
                            out_byte <= {ring_in[7:4], hop_count - 4'd1};
                        end
                    end
                end
                STATE_ADDRESS: begin
                    frame_state <= STATE_DATA;
                    out_byte <= ring_in;
                    if (serving) begin
                        address <= ring_in[3:0];
                    end
                end
                STATE_DATA: begin
                    frame_state <= STATE_IDLE;
                    out_byte <= ring_in;
                    if (serving && !serving_write) begin
                        out_byte <= register_read_data;
                    end
                    write_strobe <= serving && serving_write;
                end
                default: begin
                    frame_state <= STATE_IDLE;
                    out_byte <= ring_in;
                end
            endcase
        end
    end

    assign ring_out = out_byte;
    assign register_address = address;
    assign register_write = write_strobe;

    // the strobe comes one cycle after the data byte, which is then on ring_out
    assign register_write_data = out_byte;

endmodule
