// ----------------------------------------------------------------------------
// sg13g2_buf_1.v : behavioural buffer for own simulations
// ----------------------------------------------------------------------------
module sg13g2_buf_1 (
    input  wire A,
    output wire X
);

    assign X = A;

endmodule
