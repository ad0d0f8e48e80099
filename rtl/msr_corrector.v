// ----------------------------------------------------------------------------
// msr_corrector.v : per-pixel gain and offset correction
// ----------------------------------------------------------------------------
module msr_corrector (
    input  wire        core_clk,
    input  wire        clk,
    input  wire        port_clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        pix_valid,
    input  wire [13:0] pix_data,
    input  wire [5:0]  pix_row,
    input  wire [5:0]  pix_col,
    input  wire [1:0]  pix_phase,
    input  wire        pix_last,
    input  wire        frame_abort,
    input  wire        stream_idle,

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

    output wire        step_wake,
    output wire        port_wake,
    output wire        busy
);

    // ------------------------------------------------------------------------
    // Map read
    // ------------------------------------------------------------------------
    assign map_read = pix_valid & (pix_col[1:0] == 2'd0);
    assign map_addr = {pix_row, pix_col[5:2]};

    // ------------------------------------------------------------------------
    // Steps
    // ------------------------------------------------------------------------
    // The stages move only when a pixel is taken, or to push out the last
    // pixels of a subframe or those held through a pause, so that a pixel
    // costs the same clock edges at half rate as at full rate.
    reg draining;
    reg stage1_valid;
    reg stage2_valid;
    reg stage3_valid;
    reg stage4_valid;
    reg stage5_valid;
    reg stage1_last;
    reg stage2_last;
    reg stage3_last;
    reg stage4_last;
    reg stage5_last;

    wire holding = stage1_valid | stage2_valid | stage3_valid | stage4_valid | stage5_valid;
    wire step    = pix_valid | draining | (stream_idle & holding);

    always @(posedge clk) begin
        if (!rst_n) begin
            draining     <= 1'b0;
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            stage4_valid <= 1'b0;
            stage5_valid <= 1'b0;
            stage1_last  <= 1'b0;
            stage2_last  <= 1'b0;
            stage3_last  <= 1'b0;
            stage4_last  <= 1'b0;
            stage5_last  <= 1'b0;
        end else if (frame_abort) begin
            // the pixel taken with the abort starts the next frame
            draining     <= 1'b0;
            stage1_valid <= pix_valid;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            stage4_valid <= 1'b0;
            stage5_valid <= 1'b0;
            stage1_last  <= 1'b0;
            stage2_last  <= 1'b0;
            stage3_last  <= 1'b0;
            stage4_last  <= 1'b0;
            stage5_last  <= 1'b0;
        end else if (step) begin
            if (pix_valid & pix_last) begin
                draining <= 1'b1;
            end else if (stage5_last) begin
                draining <= 1'b0;
            end

            stage1_valid <= pix_valid;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
            stage4_valid <= stage3_valid;
            stage5_valid <= stage4_valid;
            stage1_last  <= pix_valid & pix_last;
            stage2_last  <= stage1_last;
            stage3_last  <= stage2_last;
            stage4_last  <= stage3_last;
            stage5_last  <= stage4_last;
        end
    end

    // ------------------------------------------------------------------------
    // Leaf clock gates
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
    reg [3:0]  stage3_field;
    reg [5:0]  stage4_row;
    reg [5:0]  stage4_col;
    reg [1:0]  stage4_phase;
    reg [5:0]  stage5_row;
    reg [5:0]  stage5_col;
    reg [1:0]  stage5_phase;

    wire current_load = step & stage2_valid & (stage2_col[1:0] == 2'd0) & ~frame_abort;

    wire stage1_clk;
    wire stage2_clk;
    wire stage3_clk;
    wire stage4_clk;
    wire stage5_clk;
    wire current_clk;
    wire next_clk;

    msr_clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (pix_valid | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    msr_clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      ((step & stage1_valid) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    msr_clock_gate u_stage3_gate (
        .clk         (clk),
        .enable      ((step & stage2_valid) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage3_clk)
    );

    msr_clock_gate u_stage4_gate (
        .clk         (clk),
        .enable      ((step & stage3_valid) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage4_clk)
    );

    msr_clock_gate u_stage5_gate (
        .clk         (clk),
        .enable      ((step & stage4_valid) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage5_clk)
    );

    msr_clock_gate u_current_gate (
        .clk         (clk),
        .enable      (current_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (current_clk)
    );

    // ------------------------------------------------------------------------
    // Pixel and position pipeline
    // ------------------------------------------------------------------------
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
        stage3_field <= 4'b0001 << stage2_col[1:0];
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
    // Reads in flight
    // ------------------------------------------------------------------------
    // The read data arrive two cycles after the read at any pixel rate, so
    // these registers count cycles and run from the port clock.
    reg read1;
    reg read2;

    always @(posedge port_clk) begin
        if (!rst_n) begin
            read1 <= 1'b0;
            read2 <= 1'b0;
        end else begin
            read1 <= map_read;
            read2 <= read1 & ~frame_abort;
        end
    end

    // The next words hang from the core clock, so that their registers are
    // not a gate level later than the rest.
    msr_clock_gate u_next_gate (
        .clk         (core_clk),
        .enable      (read2 | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (next_clk)
    );

    // ------------------------------------------------------------------------
    // Gain and offset words
    // ------------------------------------------------------------------------
    // The next words take the read data as they arrive. The current words
    // take them when the group's first pixel steps into the third stage,
    // straight from the read data when that is the cycle of arrival.
    reg [63:0] gain_next;
    reg [63:0] offset_next;
    reg [63:0] gain_word;
    reg [63:0] offset_word;

    always @(posedge next_clk) begin
        gain_next   <= gain_rdata;
        offset_next <= offset_rdata;
    end

    always @(posedge current_clk) begin
        gain_word   <= read2 ? gain_rdata : gain_next;
        offset_word <= read2 ? offset_rdata : offset_next;
    end

    // ------------------------------------------------------------------------
    // Multiply
    // ------------------------------------------------------------------------
    // The 16 x 14 product is split on the raw code into two 16 x 7 halves,
    // which are added back in the next stage, to keep the stage short.
    // one-hot field select, registered with the pixel to keep the
    // column's fan-out off the multiplier path
    wire [15:0] gain_field   = ({16{stage3_field[0]}} & gain_word[15:0])   |
                               ({16{stage3_field[1]}} & gain_word[31:16])  |
                               ({16{stage3_field[2]}} & gain_word[47:32])  |
                               ({16{stage3_field[3]}} & gain_word[63:48]);
    wire [15:0] offset_value = ({16{stage3_field[0]}} & offset_word[15:0])   |
                               ({16{stage3_field[1]}} & offset_word[31:16])  |
                               ({16{stage3_field[2]}} & offset_word[47:32])  |
                               ({16{stage3_field[3]}} & offset_word[63:48]);

    reg [22:0] product_high;
    reg [22:0] product_low;
    reg [15:0] offset_field;

    always @(posedge stage4_clk) begin
        product_high <= gain_field * stage3_data[13:7];
        product_low  <= gain_field * stage3_data[6:0];
        offset_field <= offset_value;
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
    assign cor_valid = step & stage5_valid & ~frame_abort;
    assign cor_last  = step & stage5_last & ~frame_abort;
    assign cor_data  = corrected;
    assign cor_row   = stage5_row;
    assign cor_col   = stage5_col;
    assign cor_phase = stage5_phase;

    assign step_wake = step | frame_abort | ~rst_n;
    assign port_wake = map_read | read1 | read2 | ~rst_n;
    assign busy      = pix_valid | draining | read1 | read2 |
                       stage1_valid | stage2_valid | stage3_valid | stage4_valid | stage5_valid;

endmodule
