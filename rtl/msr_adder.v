// ----------------------------------------------------------------------------
// msr_adder.v : parallel-prefix adder, Kogge-Stone tree
// ----------------------------------------------------------------------------
module msr_adder #(
    parameter WIDTH = 32
) (
    input  wire [WIDTH-1:0] a,
    input  wire [WIDTH-1:0] b,
    input  wire             carry_in,
    output wire [WIDTH-1:0] sum
);

    localparam LEVELS = (WIDTH <= 2) ? 1 : (WIDTH <= 4) ? 2 : (WIDTH <= 8) ? 3 : (WIDTH <= 16) ? 4 : (WIDTH <= 32) ? 5 : 6;

    // group generate and propagate, one WIDTH slice per level
    wire [WIDTH*(LEVELS+1)-1:0] group_generate;
    wire [WIDTH*(LEVELS+1)-1:0] group_propagate;
    wire [WIDTH-1:0]            half_sum;
    wire [WIDTH-1:0]            carry;

    assign half_sum                   = a ^ b;
    assign group_generate[WIDTH-1:0]  = (a & b) | {{(WIDTH-1){1'b0}}, half_sum[0] & carry_in};
    assign group_propagate[WIDTH-1:0] = half_sum;

    // A propagate that reaches bit 0 is cleared, since the carry in is
    // already folded into generate bit 0.
    genvar level;
    generate
        for (level = 1; level <= LEVELS; level = level + 1) begin : g_level
            localparam SPAN = 1 << (level - 1);

            wire [WIDTH-1:0] generate_in;
            wire [WIDTH-1:0] propagate_in;

            assign generate_in  = group_generate[WIDTH*(level-1) +: WIDTH];
            assign propagate_in = group_propagate[WIDTH*(level-1) +: WIDTH];

            assign group_generate[WIDTH*level +: WIDTH]  = generate_in | (propagate_in & (generate_in << SPAN));
            assign group_propagate[WIDTH*level +: WIDTH] = propagate_in & (propagate_in << SPAN);
        end
    endgenerate

    assign carry = {group_generate[WIDTH*LEVELS +: WIDTH-1], carry_in};
    assign sum   = half_sum ^ carry;

endmodule
