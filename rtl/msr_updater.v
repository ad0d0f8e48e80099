// ----------------------------------------------------------------------------
// msr_updater.v : scene-based offset update
// ----------------------------------------------------------------------------
module msr_updater (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        cor_valid,
    input  wire [15:0] cor_data,
    input  wire [5:0]  cor_row,
    input  wire [5:0]  cor_col,
    input  wire        cor_last,
    input  wire        frame_abort,
    input  wire        update_en,
    input  wire [3:0]  step,

    output wire        port_req,
    output wire        port_write,
    output wire [9:0]  port_addr,
    output wire [63:0] port_wdata,
    input  wire        port_gnt,
    input  wire [63:0] offset_rdata,

    output wire        hold_valid,
    output wire [9:0]  hold_addr,
    output wire        flush_busy,

    output wire        wake
);

    localparam IDLE   = 2'd0;
    localparam READ1  = 2'd1;
    localparam READ2  = 2'd2;
    localparam WRITE  = 2'd3;

    // ------------------------------------------------------------------------
    // Row 63 pass
    // ------------------------------------------------------------------------
    // After the last pixel, 64 phantom pixels of a row 64 are shifted in, so
    // that row 63 is updated by the same datapath with itself as the row
    // below.
    reg       flushing;
    reg [6:0] phantom_count;

    wire phantom = flushing & update_en & ~phantom_count[6];

    // ------------------------------------------------------------------------
    // Incoming pixel
    // ------------------------------------------------------------------------
    wire       shift      = (cor_valid & update_en) | phantom;
    wire       delta_make = phantom | (cor_valid & update_en & (cor_row != 6'd0));
    wire [5:0] col        = phantom ? phantom_count[5:0] : cor_col;
    wire [5:0] row        = phantom ? 6'd63 : cor_row - 6'd1;

    // ------------------------------------------------------------------------
    // Line buffer
    // ------------------------------------------------------------------------
    // Entry k holds the pixel taken k + 1 shifts ago, so with pixel (r+1, c)
    // at the input, entry 63 is (r, c) and entry 127 is (r-1, c).
    wire [2047:0] line;

    genvar segment;
    generate
        for (segment = 0; segment < 8; segment = segment + 1) begin : line_segment
            wire        segment_clk;
            wire [15:0] segment_in;
            reg  [255:0] store;

            msr_clock_gate u_gate (
                .clk         (clk),
                .enable      (shift | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (segment_clk)
            );

            if (segment == 0) begin : head
                assign segment_in = cor_data;
            end else begin : chain
                assign segment_in = line[256*segment-1 -: 16];
            end

            always @(posedge segment_clk) begin
                store <= {store[239:0], segment_in};
            end

            assign line[256*segment +: 256] = store;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Neighbour taps, edges replicated
    // ------------------------------------------------------------------------
    wire [15:0] center = line[63*16 +: 16];
    wire [15:0] up     = (row == 6'd0)  ? center : line[127*16 +: 16];
    wire [15:0] left   = (col == 6'd0)  ? center : line[64*16 +: 16];
    wire [15:0] right  = (col == 6'd63) ? center : line[62*16 +: 16];
    wire [15:0] down   = phantom ? center : cor_data;

    // ------------------------------------------------------------------------
    // Stage 1: neighbour sums
    // ------------------------------------------------------------------------
    reg        stage1_valid;
    reg [16:0] vertical_sum;
    reg [16:0] horizontal_sum;
    reg [15:0] center_value;
    reg [1:0]  stage1_slot;
    reg [9:0]  stage1_addr;

    wire stage1_clk;

    msr_clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (delta_make | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    always @(posedge stage1_clk) begin
        vertical_sum   <= {1'b0, up} + {1'b0, down};
        horizontal_sum <= {1'b0, left} + {1'b0, right};
        center_value   <= center;
        stage1_slot    <= col[1:0];
        stage1_addr    <= {row, col[5:2]};
    end

    // ------------------------------------------------------------------------
    // Stage 2: delta and group forming
    // ------------------------------------------------------------------------
    wire signed [18:0] excess = $signed({1'b0, center_value, 2'b00}) -
                                $signed({2'b00, vertical_sum}) -
                                $signed({2'b00, horizontal_sum});
    wire signed [18:0] shifted = excess >>> step;
    wire        [16:0] delta   = shifted[16:0];

    wire [2:0] slot_load;
    wire       group_done = stage1_valid & (stage1_slot == 2'd3) & ~frame_abort;

    assign slot_load[0] = stage1_valid & (stage1_slot == 2'd0);
    assign slot_load[1] = stage1_valid & (stage1_slot == 2'd1);
    assign slot_load[2] = stage1_valid & (stage1_slot == 2'd2);

    reg [16:0] forming0;
    reg [16:0] forming1;
    reg [16:0] forming2;

    wire forming0_clk;
    wire forming1_clk;
    wire forming2_clk;

    msr_clock_gate u_forming0_gate (
        .clk         (clk),
        .enable      (slot_load[0] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (forming0_clk)
    );

    msr_clock_gate u_forming1_gate (
        .clk         (clk),
        .enable      (slot_load[1] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (forming1_clk)
    );

    msr_clock_gate u_forming2_gate (
        .clk         (clk),
        .enable      (slot_load[2] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (forming2_clk)
    );

    always @(posedge forming0_clk) begin
        forming0 <= delta;
    end

    always @(posedge forming1_clk) begin
        forming1 <= delta;
    end

    always @(posedge forming2_clk) begin
        forming2 <= delta;
    end

    // ------------------------------------------------------------------------
    // Waiting group
    // ------------------------------------------------------------------------
    reg        wait_valid;
    reg [67:0] wait_delta;
    reg [9:0]  wait_addr;

    wire wait_clk;

    msr_clock_gate u_wait_gate (
        .clk         (clk),
        .enable      (group_done | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (wait_clk)
    );

    always @(posedge wait_clk) begin
        wait_delta <= {delta, forming2, forming1, forming0};
        wait_addr  <= stage1_addr;
    end

    // ------------------------------------------------------------------------
    // Read-modify-write on port B
    // ------------------------------------------------------------------------
    reg [1:0] state;

    wire read_request = (state == IDLE) & wait_valid;
    wire read_grant   = read_request & port_gnt;
    wire write_grant  = (state == WRITE) & port_gnt;

    // The flight register holds the deltas of the word in flight until the
    // read data arrives, and the new word from then until the write.
    reg [67:0] flight;
    reg [9:0]  flight_addr;

    wire flight_clk;

    msr_clock_gate u_flight_gate (
        .clk         (clk),
        .enable      (read_grant | (state == READ2) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (flight_clk)
    );

    // new offset per field
    wire [67:0] new_word;

    genvar field;
    generate
        for (field = 0; field < 4; field = field + 1) begin : update_field
            wire signed [17:0] offset = {{2{offset_rdata[16*field+15]}}, offset_rdata[16*field +: 16]};
            wire signed [17:0] change = {flight[17*field+16], flight[17*field +: 17]};
            wire signed [17:0] result = offset - change;

            assign new_word[17*field+16] = 1'b0;
            assign new_word[17*field +: 16] = (result > 18'sd32767)  ? 16'h7FFF :
                                              (result < -18'sd32768) ? 16'h8000 :
                                              result[15:0];
            assign port_wdata[16*field +: 16] = flight[17*field +: 16];
        end
    endgenerate

    always @(posedge flight_clk) begin
        if (state == READ2) begin
            flight <= new_word;
        end else begin
            flight      <= wait_delta;
            flight_addr <= wait_addr;
        end
    end

    assign port_req   = read_request | (state == WRITE);
    assign port_write = state == WRITE;
    assign port_addr  = (state == WRITE) ? flight_addr : wait_addr;
    assign hold_valid = state != IDLE;
    assign hold_addr  = flight_addr;

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------
    wire flush_done = (phantom_count[6] | ~update_en) & ~stage1_valid & ~wait_valid &
                      ((state == IDLE) | write_grant);

    always @(posedge clk) begin
        if (!rst_n) begin
            state         <= IDLE;
            wait_valid    <= 1'b0;
            stage1_valid  <= 1'b0;
            flushing      <= 1'b0;
            phantom_count <= 7'd0;
        end else begin
            stage1_valid <= delta_make & ~frame_abort;

            if (frame_abort) begin
                wait_valid <= 1'b0;
            end else if (group_done) begin
                wait_valid <= 1'b1;
            end else if (read_grant) begin
                wait_valid <= 1'b0;
            end

            // An abort drops every update not yet written, so that no write of
            // the old frame can land after the new frame has read the word.
            if (frame_abort) begin
                state <= IDLE;
            end else begin
                case (state)
                    IDLE: begin
                        if (read_grant) begin
                            state <= READ1;
                        end
                    end
                    READ1: begin
                        state <= READ2;
                    end
                    READ2: begin
                        state <= WRITE;
                    end
                    default: begin
                        if (write_grant) begin
                            state <= IDLE;
                        end
                    end
                endcase
            end

            if (frame_abort) begin
                flushing <= 1'b0;
            end else if (cor_last) begin
                flushing <= 1'b1;
            end else if (flush_done) begin
                flushing <= 1'b0;
            end

            if (cor_last) begin
                phantom_count <= 7'd0;
            end else if (phantom) begin
                phantom_count <= phantom_count + 7'd1;
            end
        end
    end

    assign flush_busy = flushing;

    assign wake = cor_valid | stage1_valid | wait_valid | (state != IDLE) | flushing |
                  frame_abort | ~rst_n;

endmodule
