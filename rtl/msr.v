// ----------------------------------------------------------------------------
// msr.v : microscan super-resolution assembler, top level
// ----------------------------------------------------------------------------
module msr #(
    parameter LANES = 1
) (
    // clocks and resets
    input  wire        clk,
    input  wire        pclk,
    input  wire        rst_n,
    input  wire        presetn,

    // pixel input
    input  wire        in_valid,
    input  wire [13:0] in_data,
    input  wire        in_frame,
    input  wire        in_line,
    input  wire [1:0]  in_phase,

    // output stream
    output wire        out_valid,
    output wire        out_frame,
    output wire [31:0] out_data,

    // APB4
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [11:0] paddr,
    input  wire [31:0] pwdata,
    input  wire [3:0]  pstrb,
    input  wire [2:0]  pprot,
    output wire [31:0] prdata,
    output wire        pready,
    output wire        pslverr,

    // macro BIST
    input  wire        bist_en,
    input  wire [5:0]  bist_men,
    input  wire        bist_wen,
    input  wire        bist_ren,
    input  wire [9:0]  bist_addr,
    input  wire [63:0] bist_din,
    input  wire [63:0] bist_bm,
    input  wire [2:0]  bist_sel,
    output wire [63:0] bist_dout,

    // scan
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Reset synchronizers
    // ------------------------------------------------------------------------
    wire core_rst_n;
    wire apb_rst_n;

    // Both edges of each reset are taken on its own clock, with no
    // asynchronous clear. The synchronized resets reach macro enables,
    // clock-gate enables and the APB acknowledge, which may change only at
    // a timed edge.
    msr_sync u_core_reset (
        .clk (clk),
        .d   (rst_n),
        .q   (core_rst_n)
    );

    msr_sync u_apb_reset (
        .clk (pclk),
        .d   (presetn),
        .q   (apb_rst_n)
    );

    // ------------------------------------------------------------------------
    // Interconnect
    // ------------------------------------------------------------------------
    // input to pipeline
    wire        pix_valid;
    wire [13:0] pix_data;
    wire [5:0]  pix_row;
    wire [5:0]  pix_col;
    wire [1:0]  pix_phase;
    wire        pix_last;
    wire        frame_start;
    wire        frame_abort;
    wire        sweep_abort;
    wire [5:0]  tag_error;
    wire        wait_phase0;

    // corrected stream
    wire        cor_valid;
    wire [15:0] cor_data;
    wire [5:0]  cor_row;
    wire [5:0]  cor_col;
    wire [1:0]  cor_phase;
    wire        cor_last;

    // register file outputs
    wire        ctrl_en;
    wire        update_en;
    wire [3:0]  step;
    wire [89:0] kernel;
    wire        bist_active;
    wire        bist_switch;
    wire        func_hold;
    wire        bist_ready;
    wire        bist_go;

    // status
    wire        drain_busy;
    wire        early_window;
    wire        frame_done;
    wire        flush_busy;
    wire [6:0]  rows3;
    wire        front_busy;

    // corrector ports (port A of gain and offset)
    wire        cor_map_read;
    wire [9:0]  cor_map_addr;

    // updater port (port B of offset)
    wire        upd_req;
    wire        upd_write;
    wire [9:0]  upd_addr;
    wire [63:0] upd_wdata;
    wire        upd_gnt;
    wire        hold_valid;
    wire [9:0]  hold_addr;

    // interleaver ports (port A of the phase banks)
    wire [3:0]  ilv_write;
    wire [9:0]  ilv_addr;
    wire [63:0] ilv_wdata;

    // lane fetch ports (port B of the phase banks)
    wire [3:0]  fetch_req;
    wire [39:0] fetch_addr;
    wire [3:0]  fetch_gnt;

    // APB window ports (port C of every macro, gain first)
    wire [5:0]  win_req;
    wire        win_write;
    wire [9:0]  win_addr;
    wire [63:0] win_wdata;
    wire [63:0] win_bm;
    wire [5:0]  win_gnt;
    wire [5:0]  win_rvalid;

    // capture registers and BIST read branches, gain first
    wire [383:0] map_rdata;
    wire [383:0] map_bist_dout;
    wire [5:0]   a_men_bist;
    wire         bist_clk;

    // APB handshake
    wire        apb_req;
    wire [11:0] apb_addr;
    wire        apb_write;
    wire [31:0] apb_wdata;
    wire [3:0]  apb_strb;
    wire        core_ack;
    wire [31:0] core_rdata;
    wire        core_slverr;
    wire        core_ready;

    // ------------------------------------------------------------------------
    // Front-end root clock gates
    // ------------------------------------------------------------------------
    // The step root runs in the front end's steps, the port gate in the
    // cycles that the macros and port B's grants set.
    wire cor_step_wake;
    wire upd_step_wake;
    wire ilv_step_wake;
    wire cor_port_wake;
    wire upd_port_wake;
    wire ilv_port_wake;
    wire cor_busy;
    wire upd_busy;
    wire ilv_busy;
    wire front_clk;
    wire port_clk;
    wire stream_idle;

    msr_clock_gate u_front_gate (
        .clk         (clk),
        .enable      (cor_step_wake | upd_step_wake | ilv_step_wake),
        .test_enable (scan_en),
        .gated_clk   (front_clk)
    );

    msr_clock_gate u_port_gate (
        .clk         (clk),
        .enable      (cor_port_wake | upd_port_wake | ilv_port_wake),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    assign front_busy = cor_busy | upd_busy | ilv_busy;

    // ------------------------------------------------------------------------
    // Pixel input and tags
    // ------------------------------------------------------------------------
    msr_input u_input (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .in_valid    (in_valid),
        .in_data     (in_data),
        .in_frame    (in_frame),
        .in_line     (in_line),
        .in_phase    (in_phase),
        .enable      (ctrl_en),
        .bist_active (bist_active),
        .drain_busy  (early_window),
        .flush_busy  (flush_busy),
        .pix_valid   (pix_valid),
        .pix_data    (pix_data),
        .pix_row     (pix_row),
        .pix_col     (pix_col),
        .pix_phase   (pix_phase),
        .pix_last    (pix_last),
        .frame_start (frame_start),
        .frame_abort (frame_abort),
        .sweep_abort (sweep_abort),
        .tag_error   (tag_error),
        .wait_phase0 (wait_phase0),
        .stream_idle (stream_idle)
    );

    // ------------------------------------------------------------------------
    // Corrector
    // ------------------------------------------------------------------------
    msr_corrector u_corrector (
        .core_clk     (clk),
        .clk          (front_clk),
        .port_clk     (port_clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .pix_valid    (pix_valid),
        .pix_data     (pix_data),
        .pix_row      (pix_row),
        .pix_col      (pix_col),
        .pix_phase    (pix_phase),
        .pix_last     (pix_last),
        .frame_abort  (frame_abort),
        .stream_idle  (stream_idle),
        .map_read     (cor_map_read),
        .map_addr     (cor_map_addr),
        .gain_rdata   (map_rdata[63:0]),
        .offset_rdata (map_rdata[127:64]),
        .cor_valid    (cor_valid),
        .cor_data     (cor_data),
        .cor_row      (cor_row),
        .cor_col      (cor_col),
        .cor_phase    (cor_phase),
        .cor_last     (cor_last),
        .step_wake    (cor_step_wake),
        .port_wake    (cor_port_wake),
        .busy         (cor_busy)
    );

    // ------------------------------------------------------------------------
    // Scene-based offset updater
    // ------------------------------------------------------------------------
    msr_updater u_updater (
        .core_clk     (clk),
        .clk          (front_clk),
        .port_clk     (port_clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .cor_valid    (cor_valid),
        .cor_data     (cor_data),
        .cor_row      (cor_row),
        .cor_col      (cor_col),
        .cor_last     (cor_last),
        .frame_abort  (frame_abort),
        .stream_idle  (stream_idle),
        .update_en    (update_en),
        .step         (step),
        .port_req     (upd_req),
        .port_write   (upd_write),
        .port_addr    (upd_addr),
        .port_wdata   (upd_wdata),
        .port_gnt     (upd_gnt),
        .offset_rdata (map_rdata[127:64]),
        .hold_valid   (hold_valid),
        .hold_addr    (hold_addr),
        .flush_busy   (flush_busy),
        .step_wake    (upd_step_wake),
        .port_wake    (upd_port_wake),
        .busy         (upd_busy)
    );

    // ------------------------------------------------------------------------
    // Interleaver
    // ------------------------------------------------------------------------
    msr_interleaver u_interleaver (
        .clk         (front_clk),
        .port_clk    (port_clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .cor_valid   (cor_valid),
        .cor_data    (cor_data),
        .cor_row     (cor_row),
        .cor_col     (cor_col),
        .cor_phase   (cor_phase),
        .cor_last    (cor_last),
        .frame_start (frame_start),
        .frame_abort (frame_abort),
        .bank_write  (ilv_write),
        .bank_addr   (ilv_addr),
        .bank_wdata  (ilv_wdata),
        .rows3       (rows3),
        .step_wake   (ilv_step_wake),
        .port_wake   (ilv_port_wake),
        .busy        (ilv_busy)
    );

    // ------------------------------------------------------------------------
    // Deconvolution lanes
    // ------------------------------------------------------------------------
    msr_deconv #(
        .LANES (LANES)
    ) u_deconv (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .rows3       (rows3),
        .frame_abort (frame_abort),
        .sweep_abort (sweep_abort),
        .kernel      (kernel),
        .bank_read   (fetch_req),
        .bank_addr   (fetch_addr),
        .bank_gnt    (fetch_gnt),
        .bank_rdata  (map_rdata[383:128]),
        .out_valid   (out_valid),
        .out_frame   (out_frame),
        .out_data    (out_data),
        .drain_busy  (drain_busy),
        .early_window (early_window),
        .frame_done  (frame_done)
    );

    // ------------------------------------------------------------------------
    // Register file, map window and BIST sequencer
    // ------------------------------------------------------------------------
    msr_regfile u_regfile (
        .clk          (clk),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .apb_req      (apb_req),
        .apb_addr     (apb_addr),
        .apb_write    (apb_write),
        .apb_wdata    (apb_wdata),
        .apb_strb     (apb_strb),
        .core_ack     (core_ack),
        .core_rdata   (core_rdata),
        .core_slverr  (core_slverr),
        .core_ready   (core_ready),
        .tag_error    (tag_error),
        .frame_start  (frame_start),
        .frame_done   (frame_done),
        .wait_phase0  (wait_phase0),
        .drain_busy   (drain_busy),
        .front_busy   (front_busy),
        .ctrl_en      (ctrl_en),
        .update_en    (update_en),
        .step         (step),
        .kernel       (kernel),
        .win_req      (win_req),
        .win_write    (win_write),
        .win_addr     (win_addr),
        .win_wdata    (win_wdata),
        .win_bm       (win_bm),
        .win_gnt      (win_gnt),
        .win_rvalid   (win_rvalid),
        .map_rdata    (map_rdata),
        .hold_valid   (hold_valid),
        .hold_addr    (hold_addr),
        .bist_en      (bist_en),
        .bist_go      (bist_go),
        .bist_active  (bist_active),
        .bist_switch  (bist_switch),
        .func_hold    (func_hold),
        .bist_ready   (bist_ready)
    );

    // ------------------------------------------------------------------------
    // APB slave
    // ------------------------------------------------------------------------
    msr_apb u_apb (
        .pclk        (pclk),
        .rst_n       (apb_rst_n),
        .psel        (psel),
        .penable     (penable),
        .pwrite      (pwrite),
        .paddr       (paddr),
        .pwdata      (pwdata),
        .pstrb       (pstrb),
        .prdata      (prdata),
        .pready      (pready),
        .pslverr     (pslverr),
        .apb_req     (apb_req),
        .apb_addr    (apb_addr),
        .apb_write   (apb_write),
        .apb_wdata   (apb_wdata),
        .apb_strb    (apb_strb),
        .core_ack    (core_ack),
        .core_rdata  (core_rdata),
        .core_slverr (core_slverr),
        .core_ready  (core_ready)
    );

    // ------------------------------------------------------------------------
    // BIST access on pclk
    // ------------------------------------------------------------------------
    msr_bist u_bist (
        .pclk           (pclk),
        .rst_n          (apb_rst_n),
        .bist_en        (bist_en),
        .bist_men       (bist_men),
        .bist_sel       (bist_sel),
        .bist_ready     (bist_ready),
        .map_bist_dout  (map_bist_dout),
        .bist_clk       (bist_clk),
        .macro_bist_men (a_men_bist),
        .bist_go        (bist_go),
        .bist_dout      (bist_dout)
    );

    // ------------------------------------------------------------------------
    // Macros: gain, offset, phase banks 0 to 3
    // ------------------------------------------------------------------------
    // gain map
    msr_sram u_gain (
        .clk        (clk),
        .scan_en    (scan_en),
        .func_hold  (func_hold),
        .a_req      (cor_map_read),
        .a_write    (1'b0),
        .a_addr     (cor_map_addr),
        .a_wdata    (64'd0),
        .a_bm       (64'd0),
        .b_req      (1'b0),
        .b_write    (1'b0),
        .b_addr     (10'd0),
        .b_wdata    (64'd0),
        .b_bm       (64'd0),
        .b_gnt      (),
        .c_req      (win_req[0]),
        .c_write    (win_write),
        .c_addr     (win_addr),
        .c_wdata    (win_wdata),
        .c_bm       (win_bm),
        .c_gnt      (win_gnt[0]),
        .c_rvalid   (win_rvalid[0]),
        .rdata      (map_rdata[63:0]),
        .bist_clk   (bist_clk),
        .bist_en    (bist_switch),
        .bist_men   (a_men_bist[0]),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_din   (bist_din),
        .bist_bm    (bist_bm),
        .bist_dout  (map_bist_dout[63:0])
    );

    // offset map
    msr_sram u_offset (
        .clk        (clk),
        .scan_en    (scan_en),
        .func_hold  (func_hold),
        .a_req      (cor_map_read),
        .a_write    (1'b0),
        .a_addr     (cor_map_addr),
        .a_wdata    (64'd0),
        .a_bm       (64'd0),
        .b_req      (upd_req),
        .b_write    (upd_write),
        .b_addr     (upd_addr),
        .b_wdata    (upd_wdata),
        .b_bm       ({64{1'b1}}),
        .b_gnt      (upd_gnt),
        .c_req      (win_req[1]),
        .c_write    (win_write),
        .c_addr     (win_addr),
        .c_wdata    (win_wdata),
        .c_bm       (win_bm),
        .c_gnt      (win_gnt[1]),
        .c_rvalid   (win_rvalid[1]),
        .rdata      (map_rdata[127:64]),
        .bist_clk   (bist_clk),
        .bist_en    (bist_switch),
        .bist_men   (a_men_bist[1]),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_din   (bist_din),
        .bist_bm    (bist_bm),
        .bist_dout  (map_bist_dout[127:64])
    );

    // phase banks
    // phase bank 0
    msr_sram u_phase0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .func_hold  (func_hold),
        .a_req      (ilv_write[0]),
        .a_write    (1'b1),
        .a_addr     (ilv_addr),
        .a_wdata    (ilv_wdata),
        .a_bm       ({64{1'b1}}),
        .b_req      (fetch_req[0]),
        .b_write    (1'b0),
        .b_addr     (fetch_addr[9:0]),
        .b_wdata    (64'd0),
        .b_bm       (64'd0),
        .b_gnt      (fetch_gnt[0]),
        .c_req      (win_req[2]),
        .c_write    (win_write),
        .c_addr     (win_addr),
        .c_wdata    (win_wdata),
        .c_bm       (win_bm),
        .c_gnt      (win_gnt[2]),
        .c_rvalid   (win_rvalid[2]),
        .rdata      (map_rdata[191:128]),
        .bist_clk   (bist_clk),
        .bist_en    (bist_switch),
        .bist_men   (a_men_bist[2]),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_din   (bist_din),
        .bist_bm    (bist_bm),
        .bist_dout  (map_bist_dout[191:128])
    );

    // phase bank 1
    msr_sram u_phase1 (
        .clk        (clk),
        .scan_en    (scan_en),
        .func_hold  (func_hold),
        .a_req      (ilv_write[1]),
        .a_write    (1'b1),
        .a_addr     (ilv_addr),
        .a_wdata    (ilv_wdata),
        .a_bm       ({64{1'b1}}),
        .b_req      (fetch_req[1]),
        .b_write    (1'b0),
        .b_addr     (fetch_addr[19:10]),
        .b_wdata    (64'd0),
        .b_bm       (64'd0),
        .b_gnt      (fetch_gnt[1]),
        .c_req      (win_req[3]),
        .c_write    (win_write),
        .c_addr     (win_addr),
        .c_wdata    (win_wdata),
        .c_bm       (win_bm),
        .c_gnt      (win_gnt[3]),
        .c_rvalid   (win_rvalid[3]),
        .rdata      (map_rdata[255:192]),
        .bist_clk   (bist_clk),
        .bist_en    (bist_switch),
        .bist_men   (a_men_bist[3]),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_din   (bist_din),
        .bist_bm    (bist_bm),
        .bist_dout  (map_bist_dout[255:192])
    );

    // phase bank 2
    msr_sram u_phase2 (
        .clk        (clk),
        .scan_en    (scan_en),
        .func_hold  (func_hold),
        .a_req      (ilv_write[2]),
        .a_write    (1'b1),
        .a_addr     (ilv_addr),
        .a_wdata    (ilv_wdata),
        .a_bm       ({64{1'b1}}),
        .b_req      (fetch_req[2]),
        .b_write    (1'b0),
        .b_addr     (fetch_addr[29:20]),
        .b_wdata    (64'd0),
        .b_bm       (64'd0),
        .b_gnt      (fetch_gnt[2]),
        .c_req      (win_req[4]),
        .c_write    (win_write),
        .c_addr     (win_addr),
        .c_wdata    (win_wdata),
        .c_bm       (win_bm),
        .c_gnt      (win_gnt[4]),
        .c_rvalid   (win_rvalid[4]),
        .rdata      (map_rdata[319:256]),
        .bist_clk   (bist_clk),
        .bist_en    (bist_switch),
        .bist_men   (a_men_bist[4]),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_din   (bist_din),
        .bist_bm    (bist_bm),
        .bist_dout  (map_bist_dout[319:256])
    );

    // phase bank 3
    msr_sram u_phase3 (
        .clk        (clk),
        .scan_en    (scan_en),
        .func_hold  (func_hold),
        .a_req      (ilv_write[3]),
        .a_write    (1'b1),
        .a_addr     (ilv_addr),
        .a_wdata    (ilv_wdata),
        .a_bm       ({64{1'b1}}),
        .b_req      (fetch_req[3]),
        .b_write    (1'b0),
        .b_addr     (fetch_addr[39:30]),
        .b_wdata    (64'd0),
        .b_bm       (64'd0),
        .b_gnt      (fetch_gnt[3]),
        .c_req      (win_req[5]),
        .c_write    (win_write),
        .c_addr     (win_addr),
        .c_wdata    (win_wdata),
        .c_bm       (win_bm),
        .c_gnt      (win_gnt[5]),
        .c_rvalid   (win_rvalid[5]),
        .rdata      (map_rdata[383:320]),
        .bist_clk   (bist_clk),
        .bist_en    (bist_switch),
        .bist_men   (a_men_bist[5]),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_din   (bist_din),
        .bist_bm    (bist_bm),
        .bist_dout  (map_bist_dout[383:320])
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------
    // The chains are stitched after placement, which drives scan_out.
    assign scan_out = 8'd0;

endmodule
