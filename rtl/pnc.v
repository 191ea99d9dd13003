// Sicamous-PNC top level: frequency-sweep phase-noise compensator.
module pnc #(
    parameter LANES = 4
) (
    // CLOCKS, RESETS AND TEST
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        scan_clk,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out,

    // ADC LANES
    input  wire        lane_a_clk,
    input  wire        lane_a_rst_n,
    input  wire [5:0]  lane_a_data,
    input  wire        lane_b_clk,
    input  wire        lane_b_rst_n,
    input  wire [5:0]  lane_b_data,

    // REGISTER PORT
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output wire        reg_ack,
    output wire [31:0] reg_rdata,

    // COMPRESSED STREAM
    output wire [31:0] stream_data,
    output wire        stream_last,
    output wire        stream_valid,
    input  wire        stream_ready,

    // SWEEP TRIGGER
    input  wire        sweep_trig,

    // PASS-THROUGH BUS
    input  wire [71:0] pt_in_data,
    input  wire        pt_in_valid,
    output wire [71:0] pt_out_data,
    output wire        pt_out_valid
);

    // CLOCK MUXES
    wire clk;
    wire lane_a_clk_int;
    wire lane_b_clk_int;

    clock_mux u_core_clk_mux (
        .func_clk  (core_clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk       (clk)
    );

    clock_mux u_lane_a_clk_mux (
        .func_clk  (lane_a_clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk       (lane_a_clk_int)
    );

    clock_mux u_lane_b_clk_mux (
        .func_clk  (lane_b_clk),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk       (lane_b_clk_int)
    );

    // RESET SYNCHRONIZERS
    wire rst_n;
    wire lane_a_rx_rst_n;
    wire lane_a_wr_rst_n;
    wire lane_a_rd_rst_n;
    wire lane_b_rx_rst_n;
    wire lane_b_wr_rst_n;
    wire lane_b_rd_rst_n;
    wire lane_a_fifo_rst_in_n = lane_a_rst_n & core_rst_n;
    wire lane_b_fifo_rst_in_n = lane_b_rst_n & core_rst_n;

    reset_sync u_core_rst_sync (
        .clk       (clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (rst_n)
    );

    reset_sync u_lane_a_rx_rst_sync (
        .clk       (lane_a_clk_int),
        .rst_in_n  (lane_a_rst_n),
        .test_mode (test_mode),
        .rst_out_n (lane_a_rx_rst_n)
    );

    reset_sync u_lane_a_wr_rst_sync (
        .clk       (lane_a_clk_int),
        .rst_in_n  (lane_a_fifo_rst_in_n),
        .test_mode (test_mode),
        .rst_out_n (lane_a_wr_rst_n)
    );

    reset_sync u_lane_a_rd_rst_sync (
        .clk       (clk),
        .rst_in_n  (lane_a_fifo_rst_in_n),
        .test_mode (test_mode),
        .rst_out_n (lane_a_rd_rst_n)
    );

    reset_sync u_lane_b_rx_rst_sync (
        .clk       (lane_b_clk_int),
        .rst_in_n  (lane_b_rst_n),
        .test_mode (test_mode),
        .rst_out_n (lane_b_rx_rst_n)
    );

    reset_sync u_lane_b_wr_rst_sync (
        .clk       (lane_b_clk_int),
        .rst_in_n  (lane_b_fifo_rst_in_n),
        .test_mode (test_mode),
        .rst_out_n (lane_b_wr_rst_n)
    );

    reset_sync u_lane_b_rd_rst_sync (
        .clk       (clk),
        .rst_in_n  (lane_b_fifo_rst_in_n),
        .test_mode (test_mode),
        .rst_out_n (lane_b_rd_rst_n)
    );

    // The read-side lane resets assert asynchronously. They are taken through two more core
    // flops and used only as synchronous clears, so running core logic never sees a mid-cycle clear.
    wire lane_a_clear;
    wire lane_b_clear;

    sync_2ff u_lane_a_clear_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (~lane_a_rd_rst_n),
        .q     (lane_a_clear)
    );

    sync_2ff u_lane_b_clear_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (~lane_b_rd_rst_n),
        .q     (lane_b_clear)
    );

    // SCAN
    // Chains are stitched in the layout flow; until then the outputs are tied low.
    assign scan_out = 8'd0;

    // UNITS

endmodule
