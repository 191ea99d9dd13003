// Kernel store SRAM (256x32, two ports) with the read data of each port registered at the macro pins.
module sram_2p_256x32 (
    input  wire        clk,
    input  wire        rst_n,            // for the port-conflict assertion alone
    input  wire        a_enable,
    input  wire        a_write,
    input  wire [7:0]  a_addr,
    input  wire [31:0] a_wdata,
    output reg  [31:0] a_rdata,
    input  wire        b_enable,
    input  wire [7:0]  b_addr,
    output reg  [31:0] b_rdata
);

    wire [31:0] a_dout;
    wire [31:0] b_dout;

    // Port B only reads, so its write enable and data are tied off.
    RM_IHPSG13_2P_256x32_c2_bm_bist u_sram (
        .A_CLK       (clk),
        .A_MEN       (a_enable),
        .A_WEN       (a_write),
        .A_REN       (~a_write),
        .A_ADDR      (a_addr),
        .A_DIN       (a_wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (a_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clk),
        .B_MEN       (b_enable),
        .B_WEN       (1'b0),
        .B_REN       (1'b1),
        .B_ADDR      (b_addr),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (b_dout),
        .B_BM        ({32{1'b1}}),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
        .B_BIST_ADDR (8'd0),
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // READ DATA REGISTERS
    always @(posedge clk) begin
        a_rdata <= a_dout;
        b_rdata <= b_dout;
    end

    // PORT CONFLICT
    // The macro resolves no conflict between its ports, and its model returns the old word,
    // so a port A write to the word that port B reads in the same cycle is flagged here.
    always @(posedge clk) begin
        assert (!rst_n || !(a_enable && a_write && b_enable && (a_addr == b_addr)))
        else $error("kernel store: port A writes the word that port B reads");
    end

endmodule
