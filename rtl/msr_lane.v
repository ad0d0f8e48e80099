// ----------------------------------------------------------------------------
// msr_lane.v : one deconvolution lane, one pixel a cycle
// ----------------------------------------------------------------------------
module msr_lane (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         clear,
    input  wire [44:0]  booth_one,
    input  wire [44:0]  booth_two,
    input  wire [44:0]  booth_neg,
    input  wire         in_valid,
    input  wire [2:0]   in_tag,
    input  wire [399:0] in_pixels,
    output reg          out_valid,
    output reg  [2:0]   out_tag,
    output reg  [15:0]  out_pixel
);

    // ------------------------------------------------------------------------
    // Stage valids
    // ------------------------------------------------------------------------
    reg presum_valid;
    reg product_valid;
    reg total_valid;

    always @(posedge clk) begin
        if (!rst_n || clear) begin
            presum_valid  <= 1'b0;
            product_valid <= 1'b0;
            total_valid   <= 1'b0;
            out_valid     <= 1'b0;
        end else begin
            presum_valid  <= in_valid;
            product_valid <= presum_valid;
            total_valid   <= product_valid;
            out_valid     <= total_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Pre-add
    // ------------------------------------------------------------------------
    // Pixel (r, c) of the 5x5 window is in_pixels[16*(5*r+c) +: 16], centre
    // (2, 2). Sum j = 3u+v adds the pixels at row distance u and column
    // distance v.
    wire [161:0] presum_next;

    genvar j;
    generate
        for (j = 0; j < 9; j = j + 1) begin : g_presum
            localparam U = j / 3;
            localparam V = j % 3;

            // pixel index of (2-U, 2-V), (2-U, 2+V), (2+U, 2-V), (2+U, 2+V)
            localparam NW = 5 * (2 - U) + (2 - V);
            localparam NE = 5 * (2 - U) + (2 + V);
            localparam SW = 5 * (2 + U) + (2 - V);
            localparam SE = 5 * (2 + U) + (2 + V);

            wire [17:0] north_west;
            wire [17:0] north_east;
            wire [17:0] south_west;
            wire [17:0] south_east;

            assign north_west = {2'b00, in_pixels[16*NW +: 16]};
            assign north_east = {2'b00, in_pixels[16*NE +: 16]};
            assign south_west = {2'b00, in_pixels[16*SW +: 16]};
            assign south_east = {2'b00, in_pixels[16*SE +: 16]};

            if (U == 0 && V == 0) begin : g_single
                assign presum_next[18*j +: 18] = north_west;
            end else if (U == 0 || V == 0) begin : g_pair
                // one of the two pairs is the same pixel twice
                msr_adder #(
                    .WIDTH (18)
                ) u_adder (
                    .a        (north_west),
                    .b        (south_east),
                    .carry_in (1'b0),
                    .sum      (presum_next[18*j +: 18])
                );
            end else begin : g_quad
                wire [17:0] first_sum;
                wire [17:0] first_carry;
                wire [17:0] second_sum;
                wire [17:0] second_carry;

                msr_compressor #(
                    .WIDTH (18)
                ) u_first (
                    .a     (north_west),
                    .b     (north_east),
                    .c     (south_west),
                    .sum   (first_sum),
                    .carry (first_carry)
                );

                msr_compressor #(
                    .WIDTH (18)
                ) u_second (
                    .a     (first_sum),
                    .b     (first_carry),
                    .c     (south_east),
                    .sum   (second_sum),
                    .carry (second_carry)
                );

                msr_adder #(
                    .WIDTH (18)
                ) u_adder (
                    .a        (second_sum),
                    .b        (second_carry),
                    .carry_in (1'b0),
                    .sum      (presum_next[18*j +: 18])
                );
            end
        end
    endgenerate

    wire presum_clk;
    reg  [161:0] presum;
    reg  [2:0]   presum_tag;

    msr_clock_gate u_presum_gate (
        .clk         (clk),
        .enable      (in_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (presum_clk)
    );

    always @(posedge presum_clk) begin
        presum     <= presum_next;
        presum_tag <= in_tag;
    end

    // ------------------------------------------------------------------------
    // Booth partial products and product sums
    // ------------------------------------------------------------------------
    // Row m is d*P for Booth digit d, written as {~neg, P or 2P xor neg} plus
    // neg at bit 0. Its true value is that minus 2^19, and the nine products
    // owe 9 * 341 * 2^19 in all, which ROUND_OFFSET pays back.
    wire [260:0] product_next;

    genvar m;
    generate
        for (j = 0; j < 9; j = j + 1) begin : g_product
            wire [17:0]  operand;
            wire [144:0] rows;
            wire [28:0]  negate_row;
            wire [28:0]  level_1_sum;
            wire [28:0]  level_1_carry;
            wire [28:0]  level_1b_sum;
            wire [28:0]  level_1b_carry;
            wire [28:0]  level_2_sum;
            wire [28:0]  level_2_carry;
            wire [28:0]  level_3_sum;
            wire [28:0]  level_3_carry;

            assign operand = presum[18*j +: 18];

            for (m = 0; m < 5; m = m + 1) begin : g_digit
                wire [18:0] single;
                wire [18:0] double;
                wire [19:0] row;

                assign single = {1'b0, operand} & {19{booth_one[5*j+m]}};
                assign double = {operand, 1'b0} & {19{booth_two[5*j+m]}};
                assign row    = {~booth_neg[5*j+m], (single | double) ^ {19{booth_neg[5*j+m]}}};

                assign rows[29*m +: 29] = {9'd0, row} << (2 * m);
            end

            assign negate_row = {20'd0, booth_neg[5*j+4], 1'b0, booth_neg[5*j+3], 1'b0, booth_neg[5*j+2], 1'b0, booth_neg[5*j+1], 1'b0, booth_neg[5*j]};

            msr_compressor #(
                .WIDTH (29)
            ) u_level_1 (
                .a     (rows[28:0]),
                .b     (rows[57:29]),
                .c     (rows[86:58]),
                .sum   (level_1_sum),
                .carry (level_1_carry)
            );

            msr_compressor #(
                .WIDTH (29)
            ) u_level_1b (
                .a     (rows[115:87]),
                .b     (rows[144:116]),
                .c     (negate_row),
                .sum   (level_1b_sum),
                .carry (level_1b_carry)
            );

            msr_compressor #(
                .WIDTH (29)
            ) u_level_2 (
                .a     (level_1_sum),
                .b     (level_1_carry),
                .c     (level_1b_sum),
                .sum   (level_2_sum),
                .carry (level_2_carry)
            );

            msr_compressor #(
                .WIDTH (29)
            ) u_level_3 (
                .a     (level_2_sum),
                .b     (level_2_carry),
                .c     (level_1b_carry),
                .sum   (level_3_sum),
                .carry (level_3_carry)
            );

            msr_adder #(
                .WIDTH (29)
            ) u_adder (
                .a        (level_3_sum),
                .b        (level_3_carry),
                .carry_in (1'b0),
                .sum      (product_next[29*j +: 29])
            );
        end
    endgenerate

    wire product_clk;
    reg  [260:0] product;
    reg  [2:0]   product_tag;

    msr_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (presum_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always @(posedge product_clk) begin
        product     <= product_next;
        product_tag <= presum_tag;
    end

    // ------------------------------------------------------------------------
    // Kernel sum plus rounding
    // ------------------------------------------------------------------------
    // 256 - 9 * 341 * 2^19, modulo 2^31
    localparam [30:0] ROUND_OFFSET = 31'd538444032;

    wire [278:0] terms;
    wire [30:0]  rounded;

    genvar t;
    generate
        for (t = 0; t < 9; t = t + 1) begin : g_term
            assign terms[31*t +: 31] = {2'b00, product[29*t +: 29]};
        end
    endgenerate

    // 10 operands to 2 in five carry-save levels
    wire [30:0] a_sum;
    wire [30:0] a_carry;
    wire [30:0] b_sum;
    wire [30:0] b_carry;
    wire [30:0] c_sum;
    wire [30:0] c_carry;
    wire [30:0] d_sum;
    wire [30:0] d_carry;
    wire [30:0] e_sum;
    wire [30:0] e_carry;
    wire [30:0] f_sum;
    wire [30:0] f_carry;
    wire [30:0] g_sum;
    wire [30:0] g_carry;
    wire [30:0] h_sum;
    wire [30:0] h_carry;

    msr_compressor #(.WIDTH (31)) u_tree_a (.a (terms[30:0]),    .b (terms[61:31]),   .c (terms[92:62]),   .sum (a_sum), .carry (a_carry));
    msr_compressor #(.WIDTH (31)) u_tree_b (.a (terms[123:93]),  .b (terms[154:124]), .c (terms[185:155]), .sum (b_sum), .carry (b_carry));
    msr_compressor #(.WIDTH (31)) u_tree_c (.a (terms[216:186]), .b (terms[247:217]), .c (terms[278:248]), .sum (c_sum), .carry (c_carry));
    msr_compressor #(.WIDTH (31)) u_tree_d (.a (a_sum),          .b (a_carry),        .c (b_sum),          .sum (d_sum), .carry (d_carry));
    msr_compressor #(.WIDTH (31)) u_tree_e (.a (b_carry),        .b (c_sum),          .c (c_carry),        .sum (e_sum), .carry (e_carry));
    msr_compressor #(.WIDTH (31)) u_tree_f (.a (d_sum),          .b (d_carry),        .c (e_sum),          .sum (f_sum), .carry (f_carry));
    msr_compressor #(.WIDTH (31)) u_tree_g (.a (f_sum),          .b (f_carry),        .c (e_carry),        .sum (g_sum), .carry (g_carry));
    msr_compressor #(.WIDTH (31)) u_tree_h (.a (g_sum),          .b (g_carry),        .c (ROUND_OFFSET),   .sum (h_sum), .carry (h_carry));

    msr_adder #(
        .WIDTH (31)
    ) u_final_adder (
        .a        (h_sum),
        .b        (h_carry),
        .carry_in (1'b0),
        .sum      (rounded)
    );

    wire total_clk;
    reg  [21:0] total;
    reg  [2:0]  total_tag;

    msr_clock_gate u_total_gate (
        .clk         (clk),
        .enable      (product_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (total_clk)
    );

    always @(posedge total_clk) begin
        total     <= rounded[30:9];
        total_tag <= product_tag;
    end

    // ------------------------------------------------------------------------
    // Saturation
    // ------------------------------------------------------------------------
    wire        negative;
    wire        overflow;
    wire [15:0] saturated;

    assign negative  = total[21];
    assign overflow  = |total[20:16];
    assign saturated = negative ? 16'h0000 : (overflow ? 16'hFFFF : total[15:0]);

    wire result_clk;

    msr_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (total_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge result_clk) begin
        out_pixel <= saturated;
        out_tag   <= total_tag;
    end

endmodule
