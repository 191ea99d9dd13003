// Trace bank SRAM (256x48, single port) with its read data registered at the macro pins.
module sram_256x48 (
    input  wire        clk,
    input  wire        enable,
    input  wire        write,
    input  wire [7:0]  addr,
    input  wire [47:0] wdata,
    output reg  [47:0] rdata
);

    wire [47:0] dout;

    // Byte masks are tied to all ones and A_DLY to 1, as the datasheet asks.
    RM_IHPSG13_1P_256x48_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({48{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (48'd0),
        .A_BIST_BM   (48'd0)
    );

    // READ DATA REGISTER
    always @(posedge clk) begin
        rdata <= dout;
    end

endmodule
