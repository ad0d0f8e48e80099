// ----------------------------------------------------------------------------
// msr_updater.v : scene-based offset update
// ----------------------------------------------------------------------------
module msr_updater (
    input  wire        core_clk,
    input  wire        clk,
    input  wire        port_clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        cor_valid,
    input  wire [15:0] cor_data,
    input  wire [5:0]  cor_row,
    input  wire [5:0]  cor_col,
    input  wire        cor_last,
    input  wire        frame_abort,
    input  wire        stream_idle,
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

    output wire        step_wake,
    output wire        port_wake,
    output wire        busy
);

    localparam IDLE   = 2'd0;
    localparam READ1  = 2'd1;
    localparam READ2  = 2'd2;
    localparam WRITE  = 2'd3;

    reg [1:0] state;
    reg       wait_valid;
    reg       stage1_valid;

    // ------------------------------------------------------------------------
    // Row 63 pass
    // ------------------------------------------------------------------------
    // After the last pixel, 64 phantom pixels of a row 64 are shifted in, so
    // that row 63 is updated by the same datapath with itself as the row
    // below. Deltas are formed one step after their sums, so a push step
    // forms the last one, at the end of the flush and after a pause.
    reg       flushing;
    reg [6:0] phantom_count;

    wire phantom = flushing & update_en & ~phantom_count[6];
    wire push    = (flushing | stream_idle) & stage1_valid & ~phantom;

    // ------------------------------------------------------------------------
    // Incoming pixel
    // ------------------------------------------------------------------------
    wire       shift      = (cor_valid & update_en) | phantom;
    wire       advance    = shift | push;
    wire       delta_make = phantom | (cor_valid & update_en & (cor_row != 6'd0));
    // No pixel leaves the corrector during the flush, so the flush flag can
    // select the phantom position and keep CTRL.UPD off the sum path.
    wire [5:0] col        = flushing ? phantom_count[5:0] : cor_col;
    wire [5:0] row        = flushing ? 6'd63 : cor_row - 6'd1;

    // ------------------------------------------------------------------------
    // Line buffer
    // ------------------------------------------------------------------------
    // 128 words written in turn, one word and one gate a shift. With pixel
    // n at the input, word n-63 is the right neighbour, n-64 the centre,
    // n-65 the left one and n-128 the one above. The right and upper words
    // are read a shift ahead into tap registers, so each read port has a
    // whole cycle, and the centre and left taps follow the right one.
    // A word's gate is enabled by the write pointer alone. The word at the
    // pointer has already been read into the upper tap, so a step without
    // a shift may write it, and the step signal's fan-out then switches no
    // enable in the gaps between pixels.
    reg [6:0] write_pointer;
    reg [6:0] right_pointer;
    reg [6:0] above_pointer;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 7'd0;
            right_pointer <= 7'd66;
            above_pointer <= 7'd1;
        end else if (shift) begin
            write_pointer <= write_pointer + 7'd1;
            right_pointer <= right_pointer + 7'd1;
            above_pointer <= above_pointer + 7'd1;
        end
    end

    wire [2047:0] store;

    genvar word;
    generate
        for (word = 0; word < 128; word = word + 1) begin : line_word
            wire       word_clk;
            reg [15:0] value;

            msr_clock_gate u_gate (
                .clk         (clk),
                .enable      (write_pointer == word),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk) begin
                value <= cor_data;
            end

            assign store[16*word +: 16] = value;
        end
    endgenerate

    // The widest level of each read port takes the slowest pointer bit, so
    // that a shift toggles few selects.
    function [15:0] line_read(input [2047:0] words, input [6:0] pointer);
        reg [1023:0] level6;
        reg [511:0]  level5;
        reg [255:0]  level4;
        reg [127:0]  level3;
        reg [63:0]   level2;
        reg [31:0]   level1;
        begin
            level6    = pointer[6] ? words[2047:1024] : words[1023:0];
            level5    = pointer[5] ? level6[1023:512] : level6[511:0];
            level4    = pointer[4] ? level5[511:256]  : level5[255:0];
            level3    = pointer[3] ? level4[255:128]  : level4[127:0];
            level2    = pointer[2] ? level3[127:64]   : level3[63:0];
            level1    = pointer[1] ? level2[63:32]    : level2[31:0];
            line_read = pointer[0] ? level1[31:16]    : level1[15:0];
        end
    endfunction

    wire [15:0] right_word = line_read(store, right_pointer);
    wire [15:0] above_word = line_read(store, above_pointer);

    reg [15:0] tap_right;
    reg [15:0] tap_center;
    reg [15:0] tap_left;
    reg [15:0] tap_above;

    wire tap_clk;

    msr_clock_gate u_tap_gate (
        .clk         (clk),
        .enable      (shift | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (tap_clk)
    );

    always @(posedge tap_clk) begin
        tap_right  <= right_word;
        tap_center <= tap_right;
        tap_left   <= tap_center;
        tap_above  <= above_word;
    end

    // ------------------------------------------------------------------------
    // Neighbour taps, edges replicated
    // ------------------------------------------------------------------------
    wire [15:0] center = tap_center;
    wire [15:0] up     = (row == 6'd0)  ? center : tap_above;
    wire [15:0] left   = (col == 6'd0)  ? center : tap_left;
    wire [15:0] right  = (col == 6'd63) ? center : tap_right;
    wire [15:0] down   = flushing ? center : cor_data;

    // ------------------------------------------------------------------------
    // Stage 1: neighbour sums
    // ------------------------------------------------------------------------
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
    // Stage 2: delta and group forming, in the next step
    // ------------------------------------------------------------------------
    wire signed [18:0] excess = $signed({1'b0, center_value, 2'b00}) -
                                $signed({2'b00, vertical_sum}) -
                                $signed({2'b00, horizontal_sum});
    wire signed [18:0] shifted = excess >>> step;
    wire        [16:0] delta   = shifted[16:0];

    wire [2:0] slot_load;
    wire       group_done = advance & stage1_valid & (stage1_slot == 2'd3) & ~frame_abort;

    assign slot_load[0] = advance & stage1_valid & (stage1_slot == 2'd0);
    assign slot_load[1] = advance & stage1_valid & (stage1_slot == 2'd1);
    assign slot_load[2] = advance & stage1_valid & (stage1_slot == 2'd2);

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
    wire read_request = (state == IDLE) & wait_valid;
    wire read_grant   = read_request & port_gnt;
    wire write_grant  = (state == WRITE) & port_gnt;

    // The flight register holds the deltas of the word in flight until the
    // read data arrives, and the new word from then until the write.
    reg [67:0] flight;
    reg [9:0]  flight_addr;

    wire flight_clk;

    msr_clock_gate u_flight_gate (
        .clk         (core_clk),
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
    // The flush ends in the cycle after the last write is granted, so that
    // its end depends on registers only.
    wire flush_done = (phantom_count[6] | ~update_en) & ~stage1_valid & ~wait_valid & (state == IDLE);

    always @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid  <= 1'b0;
            flushing      <= 1'b0;
            phantom_count <= 7'd0;
        end else begin
            if (frame_abort) begin
                stage1_valid <= 1'b0;
            end else if (advance) begin
                stage1_valid <= delta_make;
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

    // read-modify-write sequence, timed by the port's grants
    always @(posedge port_clk) begin
        if (!rst_n) begin
            state      <= IDLE;
            wait_valid <= 1'b0;
        end else begin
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
        end
    end

    assign flush_busy = flushing;

    assign step_wake = advance | cor_last | (flushing & flush_done) | frame_abort | ~rst_n;
    assign port_wake = group_done | wait_valid | (state != IDLE) | frame_abort | ~rst_n;
    assign busy      = cor_valid | stage1_valid | wait_valid | (state != IDLE) | flushing;

endmodule

