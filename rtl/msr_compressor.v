// ----------------------------------------------------------------------------
// msr_compressor.v : three-to-two carry-save adder row
// ----------------------------------------------------------------------------
module msr_compressor #(
    parameter WIDTH = 32
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire [WIDTH-1:0] c,
    output wire [WIDTH-1:0] sum,
    output wire [WIDTH-1:0] carry
);

    wire [WIDTH-1:0] majority;

    // the carry out of the top bit is dropped, sums are modulo 2^WIDTH
    assign sum      = a ^ b ^ c;
    assign majority = (a & b) | (a & c) | (b & c);
    assign carry    = {majority[WIDTH-2:0], 1'b0};

endmodule
