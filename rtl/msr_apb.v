// ----------------------------------------------------------------------------
// msr_apb.v : APB4 slave with request handshake to the core
// ----------------------------------------------------------------------------
module msr_apb (
    input  wire        pclk,
    input  wire        rst_n,

    // APB4
    input  wire        psel,
    input  wire        penable,
    input  wire        pwrite,
    input  wire [11:0] paddr,
    input  wire [31:0] pwdata,
    input  wire [3:0]  pstrb,
    output reg  [31:0] prdata,
    output reg         pready,
    output reg         pslverr,

    // handshake to the register file
    output reg         apb_req,
    output reg  [11:0] apb_addr,
    output reg         apb_write,
    output reg  [31:0] apb_wdata,
    output reg  [3:0]  apb_strb,
    input  wire        core_ack,
    input  wire [31:0] core_rdata,
    input  wire        core_slverr,
    input  wire        core_ready
);

    localparam [1:0] STATE_IDLE    = 2'd0;
    localparam [1:0] STATE_REQUEST = 2'd1;
    localparam [1:0] STATE_CHECK   = 2'd2;

    // ------------------------------------------------------------------------
    // Core status
    // ------------------------------------------------------------------------
    wire ack_sync;
    wire ready_sync;

    msr_sync #(
        .WIDTH (2)
    ) u_core_sync (
        .clk (pclk),
        .d   ({core_ready, core_ack}),
        .q   ({ready_sync, ack_sync})
    );

    // ------------------------------------------------------------------------
    // Transfer state
    // ------------------------------------------------------------------------
    reg  [1:0] state;
    reg  [1:0] request_age;
    wire       start;
    wire       ready_settled;

    assign start = (state == STATE_IDLE) & psel & penable & ~pready & ~ack_sync;

    // ready_sync shows the core two edges late. It is trusted only from the
    // third edge after the request rose, when it shows the core's state after
    // the request arrived there, to avoid an error on a transfer that the core
    // took just after its reset.
    assign ready_settled = (request_age == 2'd2);

    always @(posedge pclk) begin
        if (!rst_n) begin
            state       <= STATE_IDLE;
            request_age <= 2'd0;
            apb_req     <= 1'b0;
            pready      <= 1'b0;
            pslverr     <= 1'b0;
            prdata      <= 32'd0;
        end else begin
            pready <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        state       <= STATE_REQUEST;
                        request_age <= 2'd0;
                        apb_req     <= 1'b1;
                    end
                end
                STATE_REQUEST: begin
                    if (ack_sync) begin
                        state   <= STATE_IDLE;
                        apb_req <= 1'b0;
                        pready  <= 1'b1;
                        pslverr <= core_slverr;
                        prdata  <= core_rdata;
                    end else if (!ready_settled) begin
                        request_age <= request_age + 2'd1;
                    end else if (!ready_sync) begin
                        state <= STATE_CHECK;
                    end
                end
                STATE_CHECK: begin
                    state   <= STATE_IDLE;
                    apb_req <= 1'b0;
                    pready  <= 1'b1;
                    if (ack_sync) begin
                        pslverr <= core_slverr;
                        prdata  <= core_rdata;
                    end else begin
                        pslverr <= 1'b1;
                        prdata  <= 32'd0;
                    end
                end
                default: begin
                    state   <= STATE_IDLE;
                    apb_req <= 1'b0;
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Held request
    // ------------------------------------------------------------------------
    always @(posedge pclk) begin
        if (start) begin
            apb_addr  <= paddr;
            apb_write <= pwrite;
            apb_wdata <= pwdata;
            apb_strb  <= pstrb;
        end
    end

endmodule
