// ----------------------------------------------------------------------------
// msr_interleaver.v : phase bank word packing and write
// ----------------------------------------------------------------------------
module msr_interleaver (
    input  wire        clk,
    input  wire        port_clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        cor_valid,
    input  wire [15:0] cor_data,
    input  wire [5:0]  cor_row,
    input  wire [5:0]  cor_col,
    input  wire [1:0]  cor_phase,
    input  wire        cor_last,
    input  wire        frame_start,
    input  wire        frame_abort,

    output reg  [3:0]  bank_write,
    output reg  [9:0]  bank_addr,
    output wire [63:0] bank_wdata,
    output reg  [6:0]  rows3,

    output wire        step_wake,
    output wire        port_wake,
    output wire        busy
);

    // ------------------------------------------------------------------------
    // Word packing
    // ------------------------------------------------------------------------
    wire [3:0] field_load;
    wire       word_done = field_load[3];

    reg  [15:0] field0;
    reg  [15:0] field1;
    reg  [15:0] field2;
    reg  [15:0] field3;

    wire field0_clk;
    wire field1_clk;
    wire field2_clk;
    wire field3_clk;

    assign field_load[0] = cor_valid & (cor_col[1:0] == 2'd0);
    assign field_load[1] = cor_valid & (cor_col[1:0] == 2'd1);
    assign field_load[2] = cor_valid & (cor_col[1:0] == 2'd2);
    assign field_load[3] = cor_valid & (cor_col[1:0] == 2'd3);

    msr_clock_gate u_field0_gate (
        .clk         (clk),
        .enable      (field_load[0] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (field0_clk)
    );

    msr_clock_gate u_field1_gate (
        .clk         (clk),
        .enable      (field_load[1] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (field1_clk)
    );

    msr_clock_gate u_field2_gate (
        .clk         (clk),
        .enable      (field_load[2] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (field2_clk)
    );

    msr_clock_gate u_field3_gate (
        .clk         (clk),
        .enable      (field_load[3] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (field3_clk)
    );

    always @(posedge field0_clk) begin
        field0 <= cor_data;
    end

    always @(posedge field1_clk) begin
        field1 <= cor_data;
    end

    always @(posedge field2_clk) begin
        field2 <= cor_data;
    end

    // the last field and the word address load together
    always @(posedge field3_clk) begin
        field3    <= cor_data;
        bank_addr <= {cor_row, cor_col[5:2]};
    end

    assign bank_wdata = {field3, field2, field1, field0};

    // ------------------------------------------------------------------------
    // Bank write and row count
    // ------------------------------------------------------------------------
    // A write still pending when the frame is aborted goes ahead. It lands in
    // the bank of the aborted subframe, which the next frame overwrites before
    // any lane reads it. The requests last one cycle at any pixel rate, so
    // they run from the port clock.
    wire row_written = bank_write[3] & (bank_addr[3:0] == 4'd15);

    always @(posedge port_clk) begin
        if (!rst_n) begin
            bank_write <= 4'd0;
            rows3      <= 7'd0;
        end else begin
            bank_write[0] <= word_done & (cor_phase == 2'd0);
            bank_write[1] <= word_done & (cor_phase == 2'd1);
            bank_write[2] <= word_done & (cor_phase == 2'd2);
            bank_write[3] <= word_done & (cor_phase == 2'd3);

            if (frame_start | frame_abort) begin
                rows3 <= 7'd0;
            end else if (row_written) begin
                rows3 <= rows3 + 7'd1;
            end
        end
    end

    assign step_wake = cor_valid | ~rst_n;
    assign port_wake = word_done | (|bank_write) | frame_start | frame_abort | ~rst_n;
    assign busy      = cor_valid | (|bank_write);

endmodule
