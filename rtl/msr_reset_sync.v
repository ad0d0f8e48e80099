// ----------------------------------------------------------------------------
// msr_reset_sync.v : reset synchronizer, asynchronous assert
// ----------------------------------------------------------------------------
module msr_reset_sync (
    input  wire clk,
    input  wire rst_in_n,
    output wire rst_out_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    assign rst_out_n = stage2;

endmodule
