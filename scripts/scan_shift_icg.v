// the integrated clock gate, which the Liberty reader leaves out: a latch
// open while the clock is low holds the enable for the high phase
module ICGx1_ASAP7_75t_R (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    reg enable;

    always @(CLK or ENA or SE) begin
        if (!CLK) enable <= ENA | SE;
    end

    assign GCLK = CLK & enable;

endmodule
