// ----------------------------------------------------------------------------
// msr_regfile.v : register file, map window and BIST sequencer
// ----------------------------------------------------------------------------
module msr_regfile (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // handshake from the APB slave
    input  wire         apb_req,
    input  wire [11:0]  apb_addr,
    input  wire         apb_write,
    input  wire [31:0]  apb_wdata,
    input  wire [3:0]   apb_strb,
    output reg          core_ack,
    output reg  [31:0]  core_rdata,
    output reg          core_slverr,
    output reg          core_ready,

    // status from the pipeline
    input  wire [5:0]   tag_error,
    input  wire         frame_start,
    input  wire         frame_done,
    input  wire         wait_phase0,
    input  wire         drain_busy,
    input  wire         front_busy,

    // configuration to the pipeline
    output wire         ctrl_en,
    output reg          update_en,
    output reg  [3:0]   step,
    output reg  [89:0]  kernel,

    // map window, port C of every macro
    output wire [5:0]   win_req,
    output wire         win_write,
    output wire [9:0]   win_addr,
    output wire [63:0]  win_wdata,
    output wire [63:0]  win_bm,
    input  wire [5:0]   win_gnt,
    input  wire [5:0]   win_rvalid,
    input  wire [383:0] map_rdata,
    input  wire         hold_valid,
    input  wire [9:0]   hold_addr,

    // BIST
    input  wire         bist_en,
    input  wire         bist_go,
    output reg          bist_active,
    output reg          bist_switch,
    output reg          func_hold,
    output reg          bist_ready
);

    // ------------------------------------------------------------------------
    // Register map
    // ------------------------------------------------------------------------
    localparam [31:0] ID_VALUE       = 32'h4D535201;

    localparam [8:0]  WORD_ID        = 9'h000;
    localparam [8:0]  WORD_CTRL      = 9'h001;
    localparam [8:0]  WORD_STEP      = 9'h002;
    localparam [8:0]  WORD_KCOMMIT   = 9'h003;
    localparam [8:0]  WORD_STATUS    = 9'h004;
    localparam [8:0]  WORD_ERRORS    = 9'h005;
    localparam [8:0]  WORD_FRAMES    = 9'h006;
    localparam [8:0]  WORD_KERNEL0   = 9'h008;
    localparam [8:0]  WORD_KERNEL1   = 9'h009;
    localparam [8:0]  WORD_KERNEL2   = 9'h00A;
    localparam [8:0]  WORD_MAP_PAGE  = 9'h00C;

    localparam [2:0]  SEQ_IDLE       = 3'd0;
    localparam [2:0]  SEQ_DRAIN      = 3'd1;
    localparam [2:0]  SEQ_HOLD       = 3'd2;
    localparam [2:0]  SEQ_SWITCH     = 3'd3;
    localparam [2:0]  SEQ_ACTIVE     = 3'd4;
    localparam [2:0]  SEQ_LEAVE      = 3'd5;

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------
    wire req_sync;
    wire bist_en_sync;
    wire bist_go_sync;

    msr_sync #(
        .WIDTH (3)
    ) u_sync (
        .clk (clk),
        .d   ({bist_go, bist_en, apb_req}),
        .q   ({bist_go_sync, bist_en_sync, req_sync})
    );

    // ------------------------------------------------------------------------
    // Handshake and access state
    // ------------------------------------------------------------------------
    reg  [11:0] request_addr;
    reg         request_write;
    reg  [31:0] request_wdata;
    reg  [3:0]  request_strb;
    reg  taken;
    reg  access_go;
    reg  win_pending;
    reg  win_reading;
    wire start;
    wire window_busy;
    wire response_load;
    wire ack_clear;

    assign window_busy = win_pending | win_reading;
    assign start       = req_sync & ~taken & core_ready & ~access_go & ~window_busy;
    assign ack_clear   = ~req_sync & core_ack;

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------
    wire root_wake;
    wire root_clk;
    wire request_clk;
    wire config_clk;
    wire status_clk;
    wire frames_clk;
    wire working_clk;
    wire response_clk;
    wire config_write;
    wire status_wake;

    assign config_write = access_go & request_write & rst_n;
    assign status_wake  = config_write | (|tag_error) | frame_start | ~rst_n;

    assign root_wake = ~rst_n | start | access_go | window_busy | ack_clear | (|tag_error) | frame_start | frame_done;

    msr_clock_gate u_root_gate (
        .clk         (clk),
        .enable      (root_wake),
        .test_enable (scan_en),
        .gated_clk   (root_clk)
    );

    msr_clock_gate u_request_gate (
        .clk         (root_clk),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    // ------------------------------------------------------------------------
    // Latched request
    // ------------------------------------------------------------------------
    // Latched once when the request is first seen, so that an APB reset in
    // mid-access cannot change a window access under way.
    always @(posedge request_clk) begin
        request_addr  <= apb_addr;
        request_write <= apb_write;
        request_wdata <= apb_wdata;
        request_strb  <= apb_strb;
    end

    msr_clock_gate u_config_gate (
        .clk         (root_clk),
        .enable      (config_write | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    msr_clock_gate u_status_gate (
        .clk         (root_clk),
        .enable      (status_wake),
        .test_enable (scan_en),
        .gated_clk   (status_clk)
    );

    msr_clock_gate u_frames_gate (
        .clk         (root_clk),
        .enable      (frame_done | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (frames_clk)
    );

    msr_clock_gate u_working_gate (
        .clk         (root_clk),
        .enable      (frame_start | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (working_clk)
    );

    msr_clock_gate u_response_gate (
        .clk         (root_clk),
        .enable      (response_load | ack_clear | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (response_clk)
    );

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------
    wire [8:0]  word;
    wire        aligned;
    wire        is_window;
    wire        hit_id;
    wire        hit_ctrl;
    wire        hit_step;
    wire        hit_kcommit;
    wire        hit_status;
    wire        hit_errors;
    wire        hit_frames;
    wire        hit_kernel0;
    wire        hit_kernel1;
    wire        hit_kernel2;
    wire        hit_map_page;
    wire        hit_register;
    wire [31:0] byte_mask;

    assign word      = request_addr[10:2];
    assign aligned   = (request_addr[1:0] == 2'b00);
    assign is_window = request_addr[11];

    assign hit_id       = ~is_window & aligned & (word == WORD_ID);
    assign hit_ctrl     = ~is_window & aligned & (word == WORD_CTRL);
    assign hit_step     = ~is_window & aligned & (word == WORD_STEP);
    assign hit_kcommit  = ~is_window & aligned & (word == WORD_KCOMMIT);
    assign hit_status   = ~is_window & aligned & (word == WORD_STATUS);
    assign hit_errors   = ~is_window & aligned & (word == WORD_ERRORS);
    assign hit_frames   = ~is_window & aligned & (word == WORD_FRAMES);
    assign hit_kernel0  = ~is_window & aligned & (word == WORD_KERNEL0);
    assign hit_kernel1  = ~is_window & aligned & (word == WORD_KERNEL1);
    assign hit_kernel2  = ~is_window & aligned & (word == WORD_KERNEL2);
    assign hit_map_page = ~is_window & aligned & (word == WORD_MAP_PAGE);

    assign hit_register = hit_id | hit_ctrl | hit_step | hit_kcommit | hit_status | hit_errors
                        | hit_frames | hit_kernel0 | hit_kernel1 | hit_kernel2 | hit_map_page;

    assign byte_mask = {{8{request_strb[3]}}, {8{request_strb[2]}}, {8{request_strb[1]}}, {8{request_strb[0]}}};

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------
    reg  [1:0]  ctrl_reg;
    reg  [3:0]  step_reg;
    reg  [89:0] kernel_reg;
    reg  [2:0]  map_reg;
    reg  [1:0]  page_reg;
    wire [1:0]  ctrl_merged;
    wire [29:0] kernel0_merged;
    wire [29:0] kernel1_merged;
    wire [29:0] kernel2_merged;
    wire [2:0]  map_merged;
    wire [1:0]  page_merged;
    wire [3:0]  step_new;
    wire        step_valid;

    assign ctrl_merged    = (request_wdata[1:0] & byte_mask[1:0]) | (ctrl_reg & ~byte_mask[1:0]);
    assign kernel0_merged = (request_wdata[29:0] & byte_mask[29:0]) | (kernel_reg[29:0] & ~byte_mask[29:0]);
    assign kernel1_merged = (request_wdata[29:0] & byte_mask[29:0]) | (kernel_reg[59:30] & ~byte_mask[29:0]);
    assign kernel2_merged = (request_wdata[29:0] & byte_mask[29:0]) | (kernel_reg[89:60] & ~byte_mask[29:0]);
    assign map_merged     = request_strb[0] ? request_wdata[2:0] : map_reg;
    assign page_merged    = request_strb[0] ? request_wdata[5:4] : page_reg;

    // STEP keeps its value unless the merged K is legal
    assign step_new   = request_strb[0] ? request_wdata[3:0] : step_reg;
    assign step_valid = (step_new >= 4'd2) & (step_new <= 4'd8);

    always @(posedge config_clk) begin
        if (!rst_n) begin
            ctrl_reg   <= 2'd0;
            step_reg   <= 4'd4;
            kernel_reg <= 90'd0;
            map_reg    <= 3'd0;
            page_reg   <= 2'd0;
        end else begin
            if (hit_ctrl) begin
                ctrl_reg <= ctrl_merged;
            end
            if (hit_step && step_valid) begin
                step_reg <= step_new;
            end
            if (hit_kernel0) begin
                kernel_reg[29:0] <= kernel0_merged;
            end
            if (hit_kernel1) begin
                kernel_reg[59:30] <= kernel1_merged;
            end
            if (hit_kernel2) begin
                kernel_reg[89:60] <= kernel2_merged;
            end
            if (hit_map_page) begin
                map_reg  <= map_merged;
                page_reg <= page_merged;
            end
        end
    end

    assign ctrl_en = ctrl_reg[0];

    // ------------------------------------------------------------------------
    // Status registers
    // ------------------------------------------------------------------------
    reg  [5:0] errors;
    reg        kpend;
    wire       commit;
    wire [5:0] errors_clear;

    assign commit       = config_write & hit_kcommit & request_strb[0] & request_wdata[0];
    assign errors_clear = (config_write & hit_errors) ? (request_wdata[5:0] & byte_mask[5:0]) : 6'd0;

    // A new tag error wins over a clear in the same cycle.
    always @(posedge status_clk) begin
        if (!rst_n) begin
            errors <= 6'd0;
            kpend  <= 1'b0;
        end else begin
            errors <= (errors & ~errors_clear) | tag_error;
            if (commit) begin
                kpend <= 1'b1;
            end else if (frame_start) begin
                kpend <= 1'b0;
            end
        end
    end

    reg [15:0] frames;

    always @(posedge frames_clk) begin
        if (!rst_n) begin
            frames <= 16'd0;
        end else begin
            frames <= frames + 16'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Working copies
    // ------------------------------------------------------------------------
    always @(posedge working_clk) begin
        if (!rst_n) begin
            step      <= 4'd4;
            update_en <= 1'b0;
            kernel    <= 90'd0;
        end else begin
            step      <= step_reg;
            update_en <= ctrl_reg[1];
            if (kpend) begin
                kernel <= kernel_reg;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Map window
    // ------------------------------------------------------------------------
    wire [5:0]  map_select;
    wire        window_error;
    wire        holdoff;
    wire        window_gnt;
    wire        window_rvalid;
    wire [31:0] window_half;
    reg  [63:0] window_word;

    assign map_select   = (map_reg < 3'd6) ? (6'd1 << map_reg) : 6'd0;
    assign window_error = (map_reg > 3'd5) | ~aligned | bist_active | bist_en_sync;

    assign win_write = request_write;
    assign win_addr  = {page_reg, request_addr[10:3]};
    assign win_wdata = {request_wdata, request_wdata};

    assign win_bm = request_addr[2] ? {byte_mask, 32'd0} : {32'd0, byte_mask};

    // An offset write waits while the updater holds the same word.
    assign holdoff = request_write & hold_valid & (hold_addr == win_addr);

    // Gated by the reset, so that a write granted in the last cycle before a
    // reset is never left without an acknowledge.
    assign win_req[0] = win_pending & rst_n & map_select[0];
    assign win_req[1] = win_pending & rst_n & map_select[1] & ~holdoff;
    assign win_req[2] = win_pending & rst_n & map_select[2];
    assign win_req[3] = win_pending & rst_n & map_select[3];
    assign win_req[4] = win_pending & rst_n & map_select[4];
    assign win_req[5] = win_pending & rst_n & map_select[5];

    assign window_gnt    = |(win_gnt & win_req);
    assign window_rvalid = |(win_rvalid & map_select);

    always @(*) begin
        case (map_reg)
            3'd0:    window_word = map_rdata[63:0];
            3'd1:    window_word = map_rdata[127:64];
            3'd2:    window_word = map_rdata[191:128];
            3'd3:    window_word = map_rdata[255:192];
            3'd4:    window_word = map_rdata[319:256];
            default: window_word = map_rdata[383:320];
        endcase
    end

    assign window_half = request_addr[2] ? window_word[63:32] : window_word[31:0];

    // ------------------------------------------------------------------------
    // Read data and response
    // ------------------------------------------------------------------------
    reg  [31:0] register_rdata;
    reg         response_error;
    reg  [31:0] response_data;
    wire        register_done;
    wire        window_start;
    wire        window_done;

    always @(*) begin
        register_rdata = 32'd0;
        if (hit_id) begin
            register_rdata = ID_VALUE;
        end
        if (hit_ctrl) begin
            register_rdata = {30'd0, ctrl_reg};
        end
        if (hit_step) begin
            register_rdata = {28'd0, step_reg};
        end
        if (hit_kcommit) begin
            register_rdata = {31'd0, kpend};
        end
        if (hit_status) begin
            register_rdata = {28'd0, kpend, bist_active, drain_busy, wait_phase0};
        end
        if (hit_errors) begin
            register_rdata = {26'd0, errors};
        end
        if (hit_frames) begin
            register_rdata = {16'd0, frames};
        end
        if (hit_kernel0) begin
            register_rdata = {2'd0, kernel_reg[29:0]};
        end
        if (hit_kernel1) begin
            register_rdata = {2'd0, kernel_reg[59:30]};
        end
        if (hit_kernel2) begin
            register_rdata = {2'd0, kernel_reg[89:60]};
        end
        if (hit_map_page) begin
            register_rdata = {26'd0, page_reg, 1'b0, map_reg};
        end
    end

    assign window_start  = access_go & is_window & ~window_error;
    assign register_done = access_go & ~window_start;
    assign window_done   = (win_pending & window_gnt & request_write) | (win_reading & window_rvalid);

    // taken drops with the request, so an access that outlives an APB reset
    // never answers the next request.
    assign response_load = rst_n & taken & (register_done | window_done);

    always @(*) begin
        response_error = 1'b0;
        response_data  = 32'd0;
        if (window_done) begin
            if (!request_write) begin
                response_data = window_half;
            end
        end else if (is_window) begin
            response_error = 1'b1;
        end else if (!hit_register) begin
            response_error = 1'b1;
        end else if (hit_step && request_write && !step_valid) begin
            response_error = 1'b1;
        end else if (!request_write) begin
            response_data = register_rdata;
        end
    end

    // The response is cleared only by the request falling, never by the core
    // reset, so that an acknowledged transfer returns what was captured.
    always @(posedge response_clk) begin
        if (!req_sync) begin
            core_ack    <= 1'b0;
            core_rdata  <= 32'd0;
            core_slverr <= 1'b0;
        end else if (response_load) begin
            core_ack    <= 1'b1;
            core_rdata  <= response_data;
            core_slverr <= response_error;
        end
    end

    // ------------------------------------------------------------------------
    // Handshake
    // ------------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            core_ready  <= 1'b0;
            taken       <= 1'b0;
            access_go   <= 1'b0;
            win_pending <= 1'b0;
            win_reading <= 1'b0;
        end else begin
            if (!req_sync) begin
                core_ready <= 1'b1;
            end

            if (!req_sync) begin
                taken <= 1'b0;
            end else if (start) begin
                taken <= 1'b1;
            end

            access_go <= start;

            if (window_start) begin
                win_pending <= 1'b1;
            end else if (window_gnt) begin
                win_pending <= 1'b0;
            end

            if (win_pending && window_gnt && !request_write) begin
                win_reading <= 1'b1;
            end else if (window_rvalid) begin
                win_reading <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // BIST sequencer
    // ------------------------------------------------------------------------
    reg  [2:0] seq_state;
    reg        drain_idle;
    reg  [1:0] exit_count;
    wire       pipeline_idle;
    wire       exit_ready;

    assign pipeline_idle = ~front_busy & ~drain_busy & ~window_busy;

    // bist_en_sync must stay low for three cycles before bist_go_sync is
    // believed, because a bist_go set just before the pin fell can reach the
    // core a cycle after the pin's own synchronizer.
    assign exit_ready = (exit_count == 2'd3) & ~bist_en_sync & ~bist_go_sync;

    // A core reset does not stop a BIST session. It clears the sequencer
    // only in a cycle in which bist_en_sync has been low for the last three
    // cycles and bist_go_sync is low, which is the condition of exit_ready,
    // so the reset takes effect no earlier than the normal exit and A_BIST_EN
    // falls only at the edge at which the exit would let it fall. Until then
    // bist_active and func_hold stay high and keep the functional ports off.
    // bist_en_seen holds bist_en_sync of the last three cycles. It has no
    // reset, since a core reset must not clear it; a start at X is flushed
    // three cycles after bist_en_sync is known.
    reg  [2:0] bist_en_seen;
    wire       seq_reset;

    always @(posedge clk) begin
        bist_en_seen <= {bist_en_seen[1:0], bist_en_sync};
    end

    assign seq_reset = ~rst_n & ~bist_en_sync & ~bist_go_sync & ~(|bist_en_seen);

    always @(posedge clk) begin
        if (seq_reset) begin
            seq_state   <= SEQ_IDLE;
            drain_idle  <= 1'b0;
            exit_count  <= 2'd0;
            bist_active <= 1'b0;
            func_hold   <= 1'b0;
            bist_switch <= 1'b0;
            bist_ready  <= 1'b0;
        end else begin
            case (seq_state)
                SEQ_IDLE: begin
                    drain_idle <= 1'b0;
                    exit_count <= 2'd0;
                    if (bist_en_sync) begin
                        seq_state   <= SEQ_DRAIN;
                        bist_active <= 1'b1;
                    end
                end

                // two idle cycles, to cover a pixel taken as bist_active rose
                SEQ_DRAIN: begin
                    drain_idle <= pipeline_idle;
                    if (pipeline_idle && drain_idle) begin
                        seq_state <= SEQ_HOLD;
                        func_hold <= 1'b1;
                    end
                end

                SEQ_HOLD: begin
                    seq_state   <= SEQ_SWITCH;
                    bist_switch <= 1'b1;
                end

                SEQ_SWITCH: begin
                    seq_state  <= SEQ_ACTIVE;
                    bist_ready <= 1'b1;
                end

                SEQ_ACTIVE: begin
                    if (bist_en_sync) begin
                        exit_count <= 2'd0;
                    end else if (exit_count != 2'd3) begin
                        exit_count <= exit_count + 2'd1;
                    end
                    if (exit_ready) begin
                        seq_state   <= SEQ_LEAVE;
                        bist_switch <= 1'b0;
                        bist_ready  <= 1'b0;
                    end
                end

                SEQ_LEAVE: begin
                    seq_state   <= SEQ_IDLE;
                    func_hold   <= 1'b0;
                    bist_active <= 1'b0;
                end

                default: begin
                    seq_state   <= SEQ_IDLE;
                    bist_active <= 1'b0;
                    func_hold   <= 1'b0;
                    bist_switch <= 1'b0;
                    bist_ready  <= 1'b0;
                end
            endcase
        end
    end

endmodule
