// ----------------------------------------------------------------------------
// msr_sram.v : macro wrapper, port priority, read capture
// ----------------------------------------------------------------------------
module msr_sram (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        func_hold,

    // port A, always granted
    input  wire        a_req,
    input  wire        a_write,
    input  wire [9:0]  a_addr,
    input  wire [63:0] a_wdata,
    input  wire [63:0] a_bm,

    // port B, granted when A is idle
    input  wire        b_req,
    input  wire        b_write,
    input  wire [9:0]  b_addr,
    input  wire [63:0] b_wdata,
    input  wire [63:0] b_bm,
    output wire        b_gnt,

    // port C, granted when A and B are idle
    input  wire        c_req,
    input  wire        c_write,
    input  wire [9:0]  c_addr,
    input  wire [63:0] c_wdata,
    input  wire [63:0] c_bm,
    output wire        c_gnt,
    output reg         c_rvalid,

    // read capture
    output reg  [63:0] rdata,

    // BIST
    input  wire        bist_clk,
    input  wire        bist_en,
    input  wire        bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [9:0]  bist_addr,
    input  wire [63:0] bist_din,
    input  wire [63:0] bist_bm,
    output wire [63:0] bist_dout
);

    // ------------------------------------------------------------------------
    // Port priority
    // ------------------------------------------------------------------------
    wire        port_req;
    wire        port_write;
    wire [9:0]  port_addr;
    wire [63:0] port_wdata;
    wire [63:0] port_bm;

    assign b_gnt = b_req & ~a_req;
    assign c_gnt = c_req & ~a_req & ~b_req;

    assign port_req   = a_req | b_req | c_req;
    assign port_write = a_req ? a_write : (b_req ? b_write : c_write);
    assign port_addr  = a_req ? a_addr  : (b_req ? b_addr  : c_addr);
    assign port_wdata = a_req ? a_wdata : (b_req ? b_wdata : c_wdata);
    assign port_bm    = a_req ? a_bm    : (b_req ? b_bm    : c_bm);

    // ------------------------------------------------------------------------
    // Macro pins
    // ------------------------------------------------------------------------
    wire        macro_clk;
    wire        macro_men;
    wire        macro_wen;
    wire        macro_ren;
    wire        macro_bist_en;
    wire        macro_bist_men;
    wire [63:0] macro_dout;

    assign macro_men = port_req & ~func_hold & ~scan_en;
    assign macro_wen = port_req & port_write;
    assign macro_ren = port_req & ~port_write;

    // BIST enables held low in shift
    assign macro_bist_en  = bist_en & ~scan_en;
    assign macro_bist_men = bist_men & ~scan_en;

    msr_clock_gate u_macro_gate (
        .clk         (clk),
        .enable      (port_req),
        .test_enable (scan_en),
        .gated_clk   (macro_clk)
    );

    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
        .A_CLK       (macro_clk),
        .A_MEN       (macro_men),
        .A_WEN       (macro_wen),
        .A_REN       (macro_ren),
        .A_ADDR      (port_addr),
        .A_DIN       (port_wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (port_bm),
        .A_BIST_CLK  (bist_clk),
        .A_BIST_EN   (macro_bist_en),
        .A_BIST_MEN  (macro_bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   (bist_bm)
    );

    // ------------------------------------------------------------------------
    // Read capture
    // ------------------------------------------------------------------------
    reg  read_pending;
    reg  window_pending;
    wire capture_clk;

    always @(posedge clk) begin
        read_pending   <= port_req & ~port_write;
        window_pending <= c_gnt & ~c_write;
        c_rvalid       <= window_pending;
    end

    // During BIST the capture register takes A_DOUT in every cycle and feeds
    // the pclk read multiplexer, so the BIST read branch starts at a clk
    // register and no exception has to touch A_DOUT.
    msr_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (read_pending | macro_bist_en),
        .test_enable (scan_en),
        .gated_clk   (capture_clk)
    );

    // A_DOUT goes straight to D, because the read path has no margin for logic.
    always @(posedge capture_clk) begin
        rdata <= macro_dout;
    end

    // ------------------------------------------------------------------------
    // BIST read branch
    // ------------------------------------------------------------------------
    assign bist_dout = rdata;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------
    reg men_last;
    reg bist_en_last;
    reg bist_en_at_bist_edge;

    always @(posedge clk) begin
        men_last     <= macro_men;
        bist_en_last <= macro_bist_en;
    end

    // no access beside an A_BIST_EN change
    always @(posedge clk) begin
        if (!scan_en && macro_bist_en != bist_en_last) begin
            assert (!macro_men && !men_last)
                else $error("msr_sram: A_MEN active beside an A_BIST_EN change");
            assert (!macro_bist_men)
                else $error("msr_sram: A_BIST_MEN active at an A_BIST_EN change");
        end
    end

    // shift holds every enable low
    always @(posedge clk) begin
        if (scan_en) begin
            assert (!macro_men && !macro_bist_en && !macro_bist_men)
                else $error("msr_sram: macro enabled during scan shift");
        end
    end

    // a request under func_hold would be lost
    always @(posedge clk) begin
        if (!scan_en && func_hold) begin
            assert (!port_req)
                else $error("msr_sram: request while func_hold is high");
        end
    end

    // no A_BIST_EN change in the BIST clock cycle after an access
    // The access is seen at the first clk edge after it, and a 40 ns BIST
    // cycle spans at least four more clk edges of 9.71 ns.
    localparam integer BIST_CYCLE_EDGES = 4;

    reg       bist_access_flag;
    reg       bist_access_seen;
    reg [2:0] edges_since_access;

    always @(posedge bist_clk) begin
        if (macro_bist_men) begin
            bist_access_flag <= ~bist_access_flag;
        end
    end

    always @(posedge clk) begin
        bist_access_seen <= bist_access_flag;
        if (bist_access_flag != bist_access_seen) begin
            edges_since_access <= 3'd0;
        end else if (edges_since_access != 3'd7) begin
            edges_since_access <= edges_since_access + 3'd1;
        end
        if (!scan_en && macro_bist_en != bist_en_last) begin
            assert (edges_since_access >= BIST_CYCLE_EDGES)
                else $error("msr_sram: A_BIST_EN changed in the BIST cycle after an access");
        end
    end

    // BIST access only with A_BIST_EN settled
    always @(posedge bist_clk) begin
        bist_en_at_bist_edge <= macro_bist_en;
        if (macro_bist_men) begin
            assert (macro_bist_en && bist_en_at_bist_edge)
                else $error("msr_sram: BIST access without A_BIST_EN settled");
        end
    end

endmodule
