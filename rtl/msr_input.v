// ----------------------------------------------------------------------------
// msr_input.v : pixel input register and tag checker
// ----------------------------------------------------------------------------
module msr_input (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        in_valid,
    input  wire [13:0] in_data,
    input  wire        in_frame,
    input  wire        in_line,
    input  wire [1:0]  in_phase,

    input  wire        enable,
    input  wire        bist_active,
    input  wire        drain_busy,
    input  wire        flush_busy,

    output reg         pix_valid,
    output reg  [13:0] pix_data,
    output reg  [5:0]  pix_row,
    output reg  [5:0]  pix_col,
    output reg  [1:0]  pix_phase,
    output reg         pix_last,
    output reg         frame_start,
    output reg         frame_abort,
    output reg         sweep_abort,
    output reg  [5:0]  tag_error,
    output wire        wait_phase0,
    output wire        stream_idle
);

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------
    reg        in_valid_q;
    reg [13:0] in_data_q;
    reg        in_frame_q;
    reg        in_line_q;
    reg [1:0]  in_phase_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid_q <= 1'b0;
            in_frame_q <= 1'b0;
            in_line_q  <= 1'b0;
            in_phase_q <= 2'd0;
        end else begin
            in_valid_q <= in_valid;
            in_frame_q <= in_frame;
            in_line_q  <= in_line;
            in_phase_q <= in_phase;
        end
    end

    always @(posedge clk) begin
        in_data_q <= in_data;
    end

    // ------------------------------------------------------------------------
    // Tag check
    // ------------------------------------------------------------------------
    // pix_row, pix_col and pix_phase hold the last accepted pixel, so they
    // double as the position counters of the checker.
    reg waiting;
    reg tail;
    reg bist_seen;

    wire       pixel      = in_valid_q & enable & ~bist_active;
    wire       active     = pixel & ~waiting;
    wire       phase_zero = in_phase_q == 2'd0;
    wire       start_zero = in_frame_q & phase_zero;
    wire       line_end   = pix_col == 6'd63;
    wire       at_end     = line_end & (pix_row == 6'd63);
    wire [1:0] next_phase = pix_phase + 2'd1;

    wire short_line  = active & (in_frame_q | in_line_q) & ~line_end;
    wire long_line   = active & ~in_frame_q & ~in_line_q & line_end;
    wire line_count  = active & (at_end ^ in_frame_q);
    wire phase_order = active & in_frame_q & (in_phase_q != next_phase);
    wire early_frame = pixel & start_zero & drain_busy;
    wire gap         = pixel & in_frame_q & (flush_busy | tail) & (~waiting | phase_zero);

    wire [5:0] errors = {gap, early_frame, phase_order, line_count, long_line, short_line};
    wire       error  = |errors;

    // A frame start that raises an error other than GAP is still taken.
    wire accept     = (active & ~error) | (pixel & start_zero & ~gap);
    wire bist_entry = bist_active & ~bist_seen;
    wire abort      = error | (~enable & ~waiting) | bist_entry;

    // An early frame and BIST entry also stop the lanes on a frame that is
    // already written. Any other abort lets that frame finish.
    wire sweep_stop = early_frame | bist_entry;

    // ------------------------------------------------------------------------
    // Position of the accepted pixel
    // ------------------------------------------------------------------------
    reg  [5:0] next_row;
    reg  [5:0] next_col;

    always @(*) begin
        if (in_frame_q) begin
            next_row = 6'd0;
            next_col = 6'd0;
        end else if (in_line_q) begin
            next_row = pix_row + 6'd1;
            next_col = 6'd0;
        end else begin
            next_row = pix_row;
            next_col = pix_col + 6'd1;
        end
    end

    wire next_last = (next_row == 6'd63) & (next_col == 6'd63);

    // ------------------------------------------------------------------------
    // State and outputs
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            waiting     <= 1'b1;
            tail        <= 1'b0;
            bist_seen   <= 1'b0;
            pix_valid   <= 1'b0;
            pix_row     <= 6'd0;
            pix_col     <= 6'd0;
            pix_phase   <= 2'd0;
            pix_last    <= 1'b0;
            frame_start <= 1'b0;
            frame_abort <= 1'b0;
            sweep_abort <= 1'b0;
            tag_error   <= 6'd0;
        end else begin
            bist_seen   <= bist_active;
            pix_valid   <= accept;
            pix_last    <= accept & next_last;
            frame_start <= accept & start_zero;
            frame_abort <= abort;
            sweep_abort <= sweep_stop;
            tag_error   <= errors;

            if (accept) begin
                waiting <= 1'b0;
            end else if (abort) begin
                waiting <= 1'b1;
            end

            if (accept) begin
                pix_row <= next_row;
                pix_col <= next_col;
            end

            if (accept & in_frame_q) begin
                pix_phase <= in_phase_q;
            end

            // The updater raises flush_busy only once the last pixel has
            // passed the corrector, so the gap check is held from the last
            // pixel until then.
            if (accept & next_last) begin
                tail <= 1'b1;
            end else if (flush_busy | abort) begin
                tail <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        pix_data <= in_data_q;
    end

    // ------------------------------------------------------------------------
    // Pause detection
    // ------------------------------------------------------------------------
    // The front end moves only with pixels. After 16 cycles without one it
    // pushes out what it holds, so that every pixel is done within a fixed
    // time of being taken, however long the stream pauses.
    reg [4:0] idle_count;

    always @(posedge clk) begin
        if (!rst_n | accept) begin
            idle_count <= 5'd0;
        end else if (!idle_count[4]) begin
            idle_count <= idle_count + 5'd1;
        end
    end

    assign stream_idle = idle_count[4];

    assign wait_phase0 = waiting;

endmodule
