// ----------------------------------------------------------------------------
// sg13g2_slgcp_1.v : behavioural clock gate for own simulations
// ----------------------------------------------------------------------------
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable_latch;

    always @(*) begin
        if (!CLK)
            enable_latch = GATE | SCE;
    end

    assign GCLK = CLK & enable_latch;

endmodule
