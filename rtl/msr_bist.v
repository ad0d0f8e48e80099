// ----------------------------------------------------------------------------
// msr_bist.v : BIST access gating and read multiplexer on pclk
// ----------------------------------------------------------------------------
module msr_bist (
    input  wire         pclk,
    input  wire         rst_n,
    input  wire         bist_en,
    input  wire [5:0]   bist_men,
    input  wire [2:0]   bist_sel,
    input  wire         bist_ready,
    input  wire [383:0] map_bist_dout,
    output wire         bist_clk,
    output wire [5:0]   macro_bist_men,
    output reg          bist_go,
    output reg  [63:0]  bist_dout
);

    // ------------------------------------------------------------------------
    // Ready from the core
    // ------------------------------------------------------------------------
    wire ready_sync;

    msr_sync u_ready_sync (
        .clk (pclk),
        .d   (bist_ready),
        .q   (ready_sync)
    );

    // ------------------------------------------------------------------------
    // Access enable
    // ------------------------------------------------------------------------
    // enable_count holds the number of consecutive edges that sampled bist_en
    // high, up to 7. bist_go is set at edge 7, so that edge 8 takes the first
    // access.
    reg [2:0] enable_count;

    always @(posedge pclk) begin
        if (!rst_n) begin
            enable_count <= 3'd0;
            bist_go      <= 1'b0;
        end else if (!bist_en) begin
            enable_count <= 3'd0;
            bist_go      <= 1'b0;
        end else begin
            if (enable_count != 3'd7) begin
                enable_count <= enable_count + 3'd1;
            end
            if (enable_count == 3'd7 && ready_sync) begin
                bist_go <= 1'b1;
            end
        end
    end

    assign macro_bist_men = bist_men & {6{bist_go}};

    // ------------------------------------------------------------------------
    // BIST clock
    // ------------------------------------------------------------------------
    // No test enable, so that scan shift never clocks the macros' BIST ports.
    msr_clock_gate u_bist_gate (
        .clk         (pclk),
        .enable      (bist_en),
        .test_enable (1'b0),
        .gated_clk   (bist_clk)
    );

    // ------------------------------------------------------------------------
    // Read multiplexer
    // ------------------------------------------------------------------------
    reg [63:0] selected_dout;

    always @(*) begin
        case (bist_sel)
            3'd0:    selected_dout = map_bist_dout[63:0];
            3'd1:    selected_dout = map_bist_dout[127:64];
            3'd2:    selected_dout = map_bist_dout[191:128];
            3'd3:    selected_dout = map_bist_dout[255:192];
            3'd4:    selected_dout = map_bist_dout[319:256];
            3'd5:    selected_dout = map_bist_dout[383:320];
            default: selected_dout = 64'd0;
        endcase
    end

    always @(posedge pclk) begin
        if (!rst_n) begin
            bist_dout <= 64'd0;
        end else if (!bist_en) begin
            bist_dout <= 64'd0;
        end else begin
            bist_dout <= selected_dout;
        end
    end

endmodule
