// ----------------------------------------------------------------------------
// msr_deconv.v : deconvolution window fetch, lanes and output
// ----------------------------------------------------------------------------
module msr_deconv #(
    parameter LANES = 2
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire [6:0]   rows3,
    input  wire         frame_abort,
    input  wire         sweep_abort,
    input  wire [89:0]  kernel,
    output reg  [3:0]   bank_read,
    output reg  [39:0]  bank_addr,
    input  wire [3:0]   bank_gnt,
    input  wire [255:0] bank_rdata,
    output reg          out_valid,
    output reg          out_frame,
    output reg  [31:0]  out_data,
    output wire         drain_busy,
    output wire         early_window,
    output reg          frame_done
);

    // ------------------------------------------------------------------------
    // Sweep state and group clock
    // ------------------------------------------------------------------------
    // done is set once a frame has been sent or dropped and holds until
    // rows3 returns to 0, so the same frame is never swept twice. sealed is
    // set once the whole of subframe 3 is written. The sweep then no longer
    // looks at rows3 and ignores frame aborts, because the next frame may
    // start, clear rows3 and fail while the last row pairs are still read.
    reg  done;
    reg  sealed;
    reg  renewed;
    wire rows3_zero;
    wire written;
    wire stop;
    wire group_wake;
    wire group_clk;

    assign rows3_zero = (rows3 == 7'd0);
    assign written    = sealed | rows3[6];
    assign stop       = sweep_abort | (frame_abort & ~written);
    assign drain_busy = ~done & (~rows3_zero | sealed);
    assign group_wake = ~rst_n | stop | drain_busy | (done & rows3_zero);

    msr_clock_gate u_group_gate (
        .clk         (clk),
        .enable      (group_wake),
        .test_enable (scan_en),
        .gated_clk   (group_clk)
    );

    // ------------------------------------------------------------------------
    // Fetch pointer and interlock
    // ------------------------------------------------------------------------
    // Blocks are eight frame columns of one row pair, 16 to a row pair.
    reg  [10:0] fetch_index;
    reg  [7:0]  fetch_slot;
    wire [6:0]  fetch_pair;
    wire [3:0]  fetch_block;
    wire        fetch_busy;
    wire        fetch_allowed;
    wire        fetch_start;
    wire        frame_start;
    wire [3:0]  granted;
    wire [3:0]  request_left;
    wire        block_issued;
    wire [5:0]  row_above;
    wire [5:0]  row_below;
    reg  [1:0]  block_ready;
    wire        half_free;
    wire        consume_last;
    wire [6:0]  read_column;

    assign fetch_pair  = fetch_index[10:4];
    assign fetch_block = fetch_index[3:0];
    assign fetch_busy  = |bank_read;

    assign fetch_allowed = ~fetch_pair[6] & (sealed | ((fetch_pair == 7'd63) ? rows3[6] : ({1'b0, rows3} >= {1'b0, fetch_pair} + 8'd2)));

    // A half being read for the last time this cycle may be refilled, since
    // its first new word lands three cycles later.
    assign half_free    = ~block_ready[fetch_block[0]] | (consume_last & (read_column[3] == fetch_block[0]));
    assign fetch_start  = ~fetch_busy & ~done & fetch_allowed & half_free;
    assign frame_start  = fetch_start & (fetch_index == 11'd0);
    assign block_issued = fetch_busy & ~|request_left;

    assign row_above = (fetch_pair == 7'd0) ? 6'd0 : fetch_pair[5:0] - 6'd1;
    assign row_below = (fetch_pair == 7'd63) ? 6'd63 : fetch_pair[5:0] + 6'd1;

    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_bank_state
            assign granted[p]      = bank_read[p] & bank_gnt[p];
            assign request_left[p] = bank_read[p] & ~(granted[p] & (fetch_slot[2*p +: 2] == 2'd2));
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Bank requests
    // ------------------------------------------------------------------------
    // Each bank reads subframe rows above, at and below the row pair, one
    // word each, for the block at fetch_index.
    integer bank;

    always @(posedge group_clk) begin
        if (!rst_n || stop || frame_done) begin
            fetch_index <= 11'd0;
            fetch_slot  <= 8'd0;
            bank_read   <= 4'd0;
            bank_addr   <= 40'd0;
        end else begin
            if (block_issued)
                fetch_index <= fetch_index + 11'd1;

            for (bank = 0; bank < 4; bank = bank + 1) begin
                if (fetch_start) begin
                    bank_read[bank]           <= 1'b1;
                    fetch_slot[2*bank +: 2]   <= 2'd0;
                    bank_addr[10*bank +: 10]  <= {row_above, fetch_block};
                end else if (granted[bank]) begin
                    if (fetch_slot[2*bank +: 2] == 2'd2) begin
                        bank_read[bank] <= 1'b0;
                    end else if (fetch_slot[2*bank +: 2] == 2'd1) begin
                        fetch_slot[2*bank +: 2]  <= 2'd2;
                        bank_addr[10*bank +: 10] <= {row_below, fetch_block};
                    end else begin
                        fetch_slot[2*bank +: 2]  <= 2'd1;
                        bank_addr[10*bank +: 10] <= {fetch_pair[5:0], fetch_block};
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read return tags
    // ------------------------------------------------------------------------
    // The capture register is shared with map window reads, so each word is
    // copied in exactly the second cycle after its grant.
    reg  [3:0]  return_valid_1;
    reg  [3:0]  return_valid_2;
    reg  [7:0]  return_slot_1;
    reg  [7:0]  return_slot_2;
    reg  [3:0]  return_half_1;
    reg  [3:0]  return_half_2;
    reg         issued_1;
    reg         issued_2;
    reg         issued_half_1;
    reg         issued_half_2;

    always @(posedge group_clk) begin
        if (!rst_n || stop) begin
            return_valid_1 <= 4'd0;
            return_valid_2 <= 4'd0;
            issued_1       <= 1'b0;
            issued_2       <= 1'b0;
        end else begin
            return_valid_1 <= granted;
            return_valid_2 <= return_valid_1;
            issued_1       <= block_issued;
            issued_2       <= issued_1;
        end
    end

    always @(posedge group_clk) begin
        return_slot_1 <= fetch_slot;
        return_slot_2 <= return_slot_1;
        return_half_1 <= {4{fetch_block[0]}};
        return_half_2 <= return_half_1;
        issued_half_1 <= fetch_block[0];
        issued_half_2 <= issued_half_1;
    end

    // ------------------------------------------------------------------------
    // Block buffer
    // ------------------------------------------------------------------------
    // Word 12*half + 4*slot + bank holds one bank word of a fetched block.
    wire [1535:0] buffer_data;

    genvar w;
    generate
        for (w = 0; w < 24; w = w + 1) begin : g_word
            localparam integer BANK = w % 4;
            localparam integer HALF = w / 12;
            localparam integer SLOT = (w / 4) % 3;

            wire       word_write;
            wire       word_clk;
            reg [63:0] word;

            assign word_write = return_valid_2[BANK] & (return_half_2[BANK] == HALF[0]) & (return_slot_2[2*BANK +: 2] == SLOT[1:0]);

            msr_clock_gate u_word_gate (
                .clk         (group_clk),
                .enable      (word_write | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk) begin
                word <= bank_rdata[64*BANK +: 64];
            end

            assign buffer_data[64*w +: 64] = word;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Column reader
    // ------------------------------------------------------------------------
    reg  [13:0] read_index;
    wire [6:0]  read_pair;
    wire        step_ok;
    wire        push_real;
    wire        push_flush;
    wire        push;
    reg  [5:0]  tag_2;
    reg  [6:0]  tag_3;
    reg  [6:0]  tag_4;
    wire [6:0]  tag_in;
    reg         fresh;
    reg         second;

    assign read_pair   = read_index[13:7];
    assign read_column = read_index[6:0];

    // With one lane every column is computed twice, once for each row. An
    // empty column is pushed only between row pairs, to flush the last two.
    assign step_ok      = (LANES == 2) | ~fresh;
    assign push_real    = step_ok & ~read_pair[6] & block_ready[read_column[3]];
    assign push_flush   = step_ok & ~push_real & (read_column == 7'd0) & (tag_3[6] | tag_4[6]);
    assign push         = push_real | push_flush;
    assign consume_last = push_real & (read_column[2:0] == 3'd7);

    always @(posedge group_clk) begin
        if (!rst_n || stop || frame_done) begin
            read_index  <= 14'd0;
            block_ready <= 2'b00;
        end else begin
            if (push_real)
                read_index <= read_index + 14'd1;

            if (issued_2)
                block_ready[issued_half_2] <= 1'b1;

            if (consume_last)
                block_ready[read_column[3]] <= 1'b0;
        end
    end

    always @(posedge group_clk) begin
        if (!rst_n || stop) begin
            fresh  <= 1'b0;
            second <= 1'b0;
        end else begin
            fresh  <= push & tag_3[6];
            second <= (LANES == 1) & fresh;
        end
    end

    // tag: valid, frame first, frame last, column 127, 126, 1, 0
    assign tag_in[6] = push_real;
    assign tag_in[5] = (read_index == 14'd0);
    assign tag_in[4] = (read_index == {7'd63, 7'd127});
    assign tag_in[3] = (read_column == 7'd127);
    assign tag_in[2] = (read_column == 7'd126);
    assign tag_in[1] = (read_column == 7'd1);
    assign tag_in[0] = (read_column == 7'd0);

    // ------------------------------------------------------------------------
    // Column stream
    // ------------------------------------------------------------------------
    // Window row k is frame row 2i-2+k. Even rows come from banks 0 and 1,
    // odd rows from banks 3 and 2, by column parity.
    wire [95:0] stream_row;
    wire [95:0] column_in;

    genvar k;
    generate
        for (k = 0; k < 6; k = k + 1) begin : g_stream
            localparam SLOT      = k / 2;
            localparam EVEN_BANK = (k % 2 == 1) ? 3 : 0;
            localparam ODD_BANK  = (k % 2 == 1) ? 2 : 1;

            wire [63:0] even_word;
            wire [63:0] odd_word;
            wire [63:0] word;

            assign even_word = read_column[3] ? buffer_data[64*(12+4*SLOT+EVEN_BANK) +: 64] : buffer_data[64*(4*SLOT+EVEN_BANK) +: 64];
            assign odd_word  = read_column[3] ? buffer_data[64*(12+4*SLOT+ODD_BANK) +: 64] : buffer_data[64*(4*SLOT+ODD_BANK) +: 64];
            assign word      = read_column[0] ? odd_word : even_word;

            assign stream_row[16*k +: 16] = word[16*read_column[2:1] +: 16];
        end
    endgenerate

    // top and bottom edges replicate frame rows 0 and 127
    assign column_in[15:0]  = stream_row[15:0];
    assign column_in[31:16] = (read_pair == 7'd0) ? stream_row[15:0] : stream_row[31:16];
    assign column_in[63:32] = stream_row[63:32];
    assign column_in[79:64] = (read_pair == 7'd63) ? stream_row[95:80] : stream_row[79:64];
    assign column_in[95:80] = stream_row[95:80];

    // ------------------------------------------------------------------------
    // Window
    // ------------------------------------------------------------------------
    // Columns c-2 to c+2 around the centre column c, six rows each.
    wire       window_clk;
    reg [479:0] window;

    msr_clock_gate u_window_gate (
        .clk         (group_clk),
        .enable      (push | stop | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always @(posedge window_clk) begin
        window <= {column_in, window[479:96]};
    end

    always @(posedge window_clk) begin
        if (!rst_n || stop) begin
            tag_2 <= 6'd0;
            tag_3 <= 7'd0;
            tag_4 <= 7'd0;
        end else begin
            tag_2 <= tag_3[5:0];
            tag_3 <= tag_4;
            tag_4 <= tag_in;
        end
    end

    // Left and right edges replicate columns 0 and 127. The stream runs on
    // into the next row pair without a gap, so near an edge the window holds
    // columns of the other pair, and these muxes take the edge column instead.
    wire [95:0] column_0;
    wire [95:0] column_1;
    wire [95:0] column_2;
    wire [95:0] column_3;
    wire [95:0] column_4;

    assign column_0 = tag_2[0] ? window[287:192] : (tag_2[1] ? window[191:96] : window[95:0]);
    assign column_1 = tag_2[0] ? window[287:192] : window[191:96];
    assign column_2 = window[287:192];
    assign column_3 = tag_2[3] ? window[287:192] : window[383:288];
    assign column_4 = tag_2[3] ? window[287:192] : (tag_2[2] ? window[383:288] : window[479:384]);

    // lane pixel (r, c) at 16*(5*r+c), rows 0 to 4 for even and 1 to 5 for odd
    wire [399:0] even_pixels;
    wire [399:0] odd_pixels;

    genvar r;
    generate
        for (r = 0; r < 5; r = r + 1) begin : g_lane_row
            assign even_pixels[80*r +: 80] = {column_4[16*r +: 16], column_3[16*r +: 16], column_2[16*r +: 16], column_1[16*r +: 16], column_0[16*r +: 16]};
            assign odd_pixels[80*r +: 80]  = {column_4[16*(r+1) +: 16], column_3[16*(r+1) +: 16], column_2[16*(r+1) +: 16], column_1[16*(r+1) +: 16], column_0[16*(r+1) +: 16]};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Kernel preparation
    // ------------------------------------------------------------------------
    // Radix-4 Booth digits of the nine coefficients, loaded at frame start
    wire [44:0] digit_one;
    wire [44:0] digit_two;
    wire [44:0] digit_neg;

    genvar c;
    genvar d;
    generate
        for (c = 0; c < 9; c = c + 1) begin : g_coefficient
            wire [10:0] padded;

            assign padded = {kernel[10*c +: 10], 1'b0};

            for (d = 0; d < 5; d = d + 1) begin : g_digit
                wire [2:0] triplet;

                assign triplet = padded[2*d +: 3];
                assign digit_one[5*c+d] = triplet[1] ^ triplet[0];
                assign digit_two[5*c+d] = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
                assign digit_neg[5*c+d] = triplet[2] & ~(triplet[1] & triplet[0]);
            end
        end
    endgenerate

    wire        kernel_clk;
    reg  [44:0] booth_one;
    reg  [44:0] booth_two;
    reg  [44:0] booth_neg;

    msr_clock_gate u_kernel_gate (
        .clk         (group_clk),
        .enable      (frame_start | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (kernel_clk)
    );

    always @(posedge kernel_clk) begin
        booth_one <= digit_one;
        booth_two <= digit_two;
        booth_neg <= digit_neg;
    end

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------
    wire        lane_valid;
    wire [2:0]  lane_tag;
    wire [15:0] low_pixel;
    wire [15:0] high_pixel;

    generate
        if (LANES == 2) begin : g_two_lanes
            msr_lane u_lane_even (
                .clk           (group_clk),
                .rst_n         (rst_n),
                .scan_en       (scan_en),
                .clear         (stop),
                .booth_one     (booth_one),
                .booth_two     (booth_two),
                .booth_neg     (booth_neg),
                .in_valid      (fresh),
                .in_tag        ({tag_2[4], tag_2[5], 1'b1}),
                .in_pixels     (even_pixels),
                .out_valid     (lane_valid),
                .out_tag       (lane_tag),
                .out_pixel     (low_pixel)
            );

            msr_lane u_lane_odd (
                .clk           (group_clk),
                .rst_n         (rst_n),
                .scan_en       (scan_en),
                .clear         (stop),
                .booth_one     (booth_one),
                .booth_two     (booth_two),
                .booth_neg     (booth_neg),
                .in_valid      (fresh),
                .in_tag        (3'd0),
                .in_pixels     (odd_pixels),
                .out_valid     (),
                .out_tag       (),
                .out_pixel     (high_pixel)
            );
        end else begin : g_one_lane
            // The single lane computes the even row, then the odd row. The
            // row select drives 400 multiplexer bits, so the selected window
            // is registered before the pre-add to keep its fanout tree out of
            // the adder's cycle.
            reg  [399:0] lane_pixels;
            reg          lane_in_valid;
            reg  [2:0]   lane_in_tag;
            wire         select_clk;

            msr_clock_gate u_select_gate (
                .clk         (group_clk),
                .enable      (fresh | second | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (select_clk)
            );

            always @(posedge select_clk) begin
                lane_pixels <= second ? odd_pixels : even_pixels;
                lane_in_tag <= {tag_2[4], tag_2[5], second};
            end

            always @(posedge group_clk) begin
                if (!rst_n || stop)
                    lane_in_valid <= 1'b0;
                else
                    lane_in_valid <= fresh | second;
            end

            msr_lane u_lane (
                .clk           (group_clk),
                .rst_n         (rst_n),
                .scan_en       (scan_en),
                .clear         (stop),
                .booth_one     (booth_one),
                .booth_two     (booth_two),
                .booth_neg     (booth_neg),
                .in_valid      (lane_in_valid),
                .in_tag        (lane_in_tag),
                .in_pixels     (lane_pixels),
                .out_valid     (lane_valid),
                .out_tag       (lane_tag),
                .out_pixel     (high_pixel)
            );

            wire       even_clk;
            reg [15:0] even_hold;

            msr_clock_gate u_even_gate (
                .clk         (group_clk),
                .enable      ((lane_valid & ~lane_tag[0]) | ~rst_n),
                .test_enable (scan_en),
                .gated_clk   (even_clk)
            );

            always @(posedge even_clk) begin
                even_hold <= high_pixel;
            end

            assign low_pixel = even_hold;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Output stream
    // ------------------------------------------------------------------------
    // lane_tag: frame last, frame first, odd row done
    wire beat;
    wire output_clk;

    assign beat = lane_valid & lane_tag[0];

    always @(posedge group_clk) begin
        if (!rst_n || stop) begin
            out_valid  <= 1'b0;
            out_frame  <= 1'b0;
            frame_done <= 1'b0;
        end else begin
            out_valid  <= beat;
            out_frame  <= beat & lane_tag[1];
            frame_done <= beat & lane_tag[2];
        end
    end

    msr_clock_gate u_output_gate (
        .clk         (group_clk),
        .enable      ((beat & ~stop) | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always @(posedge output_clk) begin
        if (!rst_n)
            out_data <= 32'd0;
        else
            out_data <= {high_pixel, low_pixel};
    end

    // ------------------------------------------------------------------------
    // Frame status
    // ------------------------------------------------------------------------
    // renewed marks that the next frame has cleared rows3 during a sealed
    // sweep, so rows3 no longer belongs to the frame being sent.
    always @(posedge group_clk) begin
        if (!rst_n || stop)
            done <= 1'b1;
        else if (frame_done)
            done <= ~renewed;
        else if (rows3_zero)
            done <= 1'b0;
    end

    always @(posedge group_clk) begin
        if (!rst_n || stop || frame_done) begin
            sealed  <= 1'b0;
            renewed <= 1'b0;
        end else begin
            if (~done & rows3[6])
                sealed <= 1'b1;

            if (sealed & rows3_zero)
                renewed <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Early frame window
    // ------------------------------------------------------------------------
    // A phase 0 subframe may start once at most 15 row pairs are left, that
    // is from the cycle after the last beat of row pair 48 (beat 6271).
    wire        count_clk;
    reg  [12:0] sent_beats;

    msr_clock_gate u_count_gate (
        .clk         (group_clk),
        .enable      (out_valid | stop | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always @(posedge count_clk) begin
        if (!rst_n || stop)
            sent_beats <= 13'd0;
        else
            sent_beats <= sent_beats + 13'd1;
    end

    assign early_window = drain_busy & written & (sent_beats[12:7] < 6'd49);

endmodule
