// Behavioural model of the kit's ICGx1_ASAP7_75t_L for our own simulations
// (the sign-off bench brings its own kit models). Latch open while CLK is low.
module ICGx1_ASAP7_75t_L (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    reg enable_latched;

    always @(CLK or ENA or SE) begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
