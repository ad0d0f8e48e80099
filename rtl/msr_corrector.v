// ----------------------------------------------------------------------------
// msr_corrector.v : per-pixel gain and offset correction
// ----------------------------------------------------------------------------
module msr_corrector (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        pix_valid,
    input  wire [13:0] pix_data,
    input  wire [5:0]  pix_row,
    input  wire [5:0]  pix_col,
    input  wire [1:0]  pix_phase,
    input  wire        pix_last,
    input  wire        frame_abort,

    output wire        map_read,
    output wire [9:0]  map_addr,
    input  wire [63:0] gain_rdata,
    input  wire [63:0] offset_rdata,

    output wire        cor_valid,
    output wire [15:0] cor_data,
    output wire [5:0]  cor_row,
    output wire [5:0]  cor_col,
    output wire [1:0]  cor_phase,
    output wire        cor_last,

    output wire        wake
);

    // ------------------------------------------------------------------------
    // Map read
    // ------------------------------------------------------------------------
    assign map_read = pix_valid & (pix_col[1:0] == 2'd0);
    assign map_addr = {pix_row, pix_col[5:2]};

    // ------------------------------------------------------------------------
    // Pipeline control
    // ------------------------------------------------------------------------
    // An abort empties the pipeline, while the pixel at the input, which is
    // then the first one of the next frame, is still taken.
    reg stage1_valid;
    reg stage2_valid;
    reg stage3_valid;
    reg stage4_valid;
    reg stage5_valid;
    reg stage1_read;
    reg stage2_read;
    reg stage1_last;
    reg stage2_last;
    reg stage3_last;
    reg stage4_last;
    reg stage5_last;

    always @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            stage4_valid <= 1'b0;
            stage5_valid <= 1'b0;
            stage1_read  <= 1'b0;
            stage2_read  <= 1'b0;
            stage1_last  <= 1'b0;
            stage2_last  <= 1'b0;
            stage3_last  <= 1'b0;
            stage4_last  <= 1'b0;
            stage5_last  <= 1'b0;
        end else begin
            stage1_valid <= pix_valid;
            stage2_valid <= stage1_valid & ~frame_abort;
            stage3_valid <= stage2_valid & ~frame_abort;
            stage4_valid <= stage3_valid & ~frame_abort;
            stage5_valid <= stage4_valid & ~frame_abort;
            stage1_read  <= map_read;
            stage2_read  <= stage1_read & ~frame_abort;
            stage1_last  <= pix_valid & pix_last;
            stage2_last  <= stage1_last & ~frame_abort;
            stage3_last  <= stage2_last & ~frame_abort;
            stage4_last  <= stage3_last & ~frame_abort;
            stage5_last  <= stage4_last & ~frame_abort;
        end
    end

    // ------------------------------------------------------------------------
    // Leaf clock gates
    // ------------------------------------------------------------------------
    wire stage1_clk;
    wire stage2_clk;
    wire stage3_clk;
    wire stage4_clk;
    wire stage5_clk;
    wire word_clk;

    msr_clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (pix_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    msr_clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (stage1_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    msr_clock_gate u_stage3_gate (
        .clk         (clk),
        .enable      (stage2_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage3_clk)
    );

    msr_clock_gate u_stage4_gate (
        .clk         (clk),
        .enable      (stage3_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage4_clk)
    );

    msr_clock_gate u_stage5_gate (
        .clk         (clk),
        .enable      (stage4_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage5_clk)
    );

    msr_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (stage2_read | stage3_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    // ------------------------------------------------------------------------
    // Pixel and position pipeline
    // ------------------------------------------------------------------------
    reg [13:0] stage1_data;
    reg [5:0]  stage1_row;
    reg [5:0]  stage1_col;
    reg [1:0]  stage1_phase;
    reg [13:0] stage2_data;
    reg [5:0]  stage2_row;
    reg [5:0]  stage2_col;
    reg [1:0]  stage2_phase;
    reg [13:0] stage3_data;
    reg [5:0]  stage3_row;
    reg [5:0]  stage3_col;
    reg [1:0]  stage3_phase;
    reg [5:0]  stage4_row;
    reg [5:0]  stage4_col;
    reg [1:0]  stage4_phase;
    reg [5:0]  stage5_row;
    reg [5:0]  stage5_col;
    reg [1:0]  stage5_phase;

    always @(posedge stage1_clk) begin
        stage1_data  <= pix_data;
        stage1_row   <= pix_row;
        stage1_col   <= pix_col;
        stage1_phase <= pix_phase;
    end

    always @(posedge stage2_clk) begin
        stage2_data  <= stage1_data;
        stage2_row   <= stage1_row;
        stage2_col   <= stage1_col;
        stage2_phase <= stage1_phase;
    end

    always @(posedge stage3_clk) begin
        stage3_data  <= stage2_data;
        stage3_row   <= stage2_row;
        stage3_col   <= stage2_col;
        stage3_phase <= stage2_phase;
    end

    always @(posedge stage4_clk) begin
        stage4_row   <= stage3_row;
        stage4_col   <= stage3_col;
        stage4_phase <= stage3_phase;
    end

    always @(posedge stage5_clk) begin
        stage5_row   <= stage4_row;
        stage5_col   <= stage4_col;
        stage5_phase <= stage4_phase;
    end

    // ------------------------------------------------------------------------
    // Gain and offset words
    // ------------------------------------------------------------------------
    // The words are loaded from the capture registers two cycles after the
    // read and shifted down one pixel for every pixel that uses them, so the
    // multiplier always takes bits 15:0 and needs no select in front of it.
    reg [63:0] gain_word;
    reg [63:0] offset_word;

    always @(posedge word_clk) begin
        if (stage2_read) begin
            gain_word   <= gain_rdata;
            offset_word <= offset_rdata;
        end else begin
            gain_word   <= {16'd0, gain_word[63:16]};
            offset_word <= {16'd0, offset_word[63:16]};
        end
    end

    // ------------------------------------------------------------------------
    // Multiply
    // ------------------------------------------------------------------------
    // The 16 x 14 product is split on the raw code into two 16 x 7 halves,
    // which are added back in the next stage, to keep the stage short.
    reg [22:0] product_high;
    reg [22:0] product_low;
    reg [15:0] offset_field;

    always @(posedge stage4_clk) begin
        product_high <= gain_word[15:0] * stage3_data[13:7];
        product_low  <= gain_word[15:0] * stage3_data[6:0];
        offset_field <= offset_word[15:0];
    end

    // ------------------------------------------------------------------------
    // Add, round and saturate
    // ------------------------------------------------------------------------
    wire [31:0] product_sum = {2'd0, product_high, 7'd0} + {9'd0, product_low};
    wire [31:0] offset_term = {{6{offset_field[15]}}, offset_field, 10'd0};
    wire [31:0] total       = product_sum + offset_term + 32'd2048;

    reg [15:0] corrected;

    always @(posedge stage5_clk) begin
        if (total[31]) begin
            corrected <= 16'd0;
        end else if (|total[30:28]) begin
            corrected <= 16'hFFFF;
        end else begin
            corrected <= total[27:12];
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------
    assign cor_valid = stage5_valid & ~frame_abort;
    assign cor_last  = stage5_last & ~frame_abort;
    assign cor_data  = corrected;
    assign cor_row   = stage5_row;
    assign cor_col   = stage5_col;
    assign cor_phase = stage5_phase;

    assign wake = pix_valid | frame_abort | ~rst_n |
                  stage1_valid | stage2_valid | stage3_valid | stage4_valid | stage5_valid;

endmodule
