// Sicamous-PNC top level: frequency-sweep phase-noise compensator.
//
// GRADE
// One source serves both grades of the block. The define PNC_GRADE, which each design description
// names, chooses the grade at synthesis: 115 for pnc (115 MHz core clock) and 133 for pnc133
// (133.3 MHz). It sets the window deadline rate and the GRADE register.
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

    // GRADE: the core clock in MHz, 115 or 133
    localparam integer CORE_MHZ = `PNC_GRADE;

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
    // Each release is synchronized once in each domain that it clears, so two synchronizers cannot
    // take one release at different edges. A lane's receiver and FIFO write side share one, and the
    // core takes the lane reset alone, since the core reset already clears the FIFO's read side.
    wire rst_n;
    wire lane_a_wr_rst_n;
    wire lane_a_rd_rst_n;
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

    reset_sync u_lane_a_wr_rst_sync (
        .clk       (lane_a_clk_int),
        .rst_in_n  (lane_a_fifo_rst_in_n),
        .test_mode (test_mode),
        .rst_out_n (lane_a_wr_rst_n)
    );

    reset_sync u_lane_a_rd_rst_sync (
        .clk       (clk),
        .rst_in_n  (lane_a_rst_n),
        .test_mode (test_mode),
        .rst_out_n (lane_a_rd_rst_n)
    );

    reset_sync u_lane_b_wr_rst_sync (
        .clk       (lane_b_clk_int),
        .rst_in_n  (lane_b_fifo_rst_in_n),
        .test_mode (test_mode),
        .rst_out_n (lane_b_wr_rst_n)
    );

    reset_sync u_lane_b_rd_rst_sync (
        .clk       (clk),
        .rst_in_n  (lane_b_rst_n),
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

    // LANE RECEIVERS AND FIFOS
    wire [11:0] lane_a_sample;
    wire [11:0] lane_b_sample;
    wire        lane_a_valid;
    wire [11:0] lane_a_word;
    wire        lane_b_valid;
    wire [11:0] lane_b_word;

    lane_rx u_lane_a_rx (
        .clk    (lane_a_clk_int),
        .rst_n  (lane_a_wr_rst_n),
        .data   (lane_a_data),
        .sample (lane_a_sample)
    );

    lane_rx u_lane_b_rx (
        .clk    (lane_b_clk_int),
        .rst_n  (lane_b_wr_rst_n),
        .data   (lane_b_data),
        .sample (lane_b_sample)
    );

    async_fifo u_fifo_a (
        .wr_clk   (lane_a_clk_int),
        .wr_rst_n (lane_a_wr_rst_n),
        .wr_data  (lane_a_sample),
        .rd_clk   (clk),
        .rd_rst_n (rst_n),
        .rd_clear (lane_a_clear),
        .rd_valid (lane_a_valid),
        .rd_data  (lane_a_word)
    );

    async_fifo u_fifo_b (
        .wr_clk   (lane_b_clk_int),
        .wr_rst_n (lane_b_wr_rst_n),
        .wr_data  (lane_b_sample),
        .rd_clk   (clk),
        .rd_rst_n (rst_n),
        .rd_clear (lane_b_clear),
        .rd_valid (lane_b_valid),
        .rd_data  (lane_b_word)
    );

    // REGISTER VALUES
    wire        cfg_force_nominal;
    wire [2:0]  cfg_nominal_slot;
    wire [15:0] cfg_trace_delay;
    wire [15:0] cfg_ref_delay;
    wire [7:0]  cfg_kernel_offset;
    wire [17:0] cfg_ref_min;
    wire [8:0]  cfg_ref_low_limit;
    wire [31:0] cfg_deskew;
    wire [15:0] cfg_gain;
    wire [31:0] cfg_nom_rate;
    wire [31:0] cfg_nom_curve;

    // SWEEP CONTROL
    wire        trace_start;
    wire        trace_bank;
    wire        trace_valid;
    wire [11:0] trace_sample;
    wire        trace_close;
    wire        ref_start;
    wire        ref_valid;
    wire [11:0] ref_sample;
    wire        track_abort;
    wire [31:0] sweep_deskew;
    wire [15:0] sweep_gain;
    wire [17:0] sweep_ref_min;
    wire [8:0]  sweep_ref_low_limit;
    wire        track_done;
    wire        track_ref_low;
    wire        kernel_start;
    wire [2:0]  kernel_slot;
    wire [7:0]  sweep_kernel_offset;
    wire        kernel_done;
    wire        resid_start;
    wire        resid_fallback;
    wire [31:0] sweep_nom_rate;
    wire [31:0] sweep_nom_curve;
    wire [9:0]  resid_write_limit;
    wire        resid_done;
    wire [9:0]  resid_written;
    wire [1:0]  resid_posted;
    wire        comp_start;
    wire        comp_bank;
    wire [10:0] comp_length;
    wire [2:0]  comp_slot;
    wire        comp_running;
    wire        comp_done;
    wire [9:0]  rotator_read_limit;
    wire [9:0]  rotator_read_ptr;
    wire        rotator_read_done;
    wire        last_accepted;
    wire        trace_open;
    wire        ref_open;
    wire        est_busy;
    wire        stream_draining;
    wire [15:0] trig_accepted;
    wire [15:0] trig_dropped;
    wire        trig_drop_counted;
    wire [31:0] lane_a_count;
    wire [31:0] lane_b_count;
    wire [15:0] kernel_latency;
    wire [31:0] last_sweep;
    wire [31:0] sweep_cycles;
    wire [31:0] last_trace_index;
    wire [31:0] last_ref_index;

    sweep_ctrl #(
        .CORE_MHZ            (CORE_MHZ)
    ) u_sweep_ctrl (
        .clk                 (clk),
        .rst_n               (rst_n),
        .sweep_trig          (sweep_trig),
        .lane_a_valid        (lane_a_valid),
        .lane_a_sample       (lane_a_word),
        .lane_a_clear        (lane_a_clear),
        .lane_b_valid        (lane_b_valid),
        .lane_b_sample       (lane_b_word),
        .lane_b_clear        (lane_b_clear),
        .cfg_force_nominal   (cfg_force_nominal),
        .cfg_nominal_slot    (cfg_nominal_slot),
        .cfg_trace_delay     (cfg_trace_delay),
        .cfg_ref_delay       (cfg_ref_delay),
        .cfg_kernel_offset   (cfg_kernel_offset),
        .cfg_ref_min         (cfg_ref_min),
        .cfg_ref_low_limit   (cfg_ref_low_limit),
        .cfg_deskew          (cfg_deskew),
        .cfg_gain            (cfg_gain),
        .cfg_nom_rate        (cfg_nom_rate),
        .cfg_nom_curve       (cfg_nom_curve),
        .trace_start         (trace_start),
        .trace_bank          (trace_bank),
        .trace_valid         (trace_valid),
        .trace_sample        (trace_sample),
        .trace_close         (trace_close),
        .ref_start           (ref_start),
        .ref_valid           (ref_valid),
        .ref_sample          (ref_sample),
        .track_abort         (track_abort),
        .sweep_deskew        (sweep_deskew),
        .sweep_gain          (sweep_gain),
        .sweep_ref_min       (sweep_ref_min),
        .sweep_ref_low_limit (sweep_ref_low_limit),
        .track_done          (track_done),
        .track_ref_low       (track_ref_low),
        .kernel_start        (kernel_start),
        .kernel_slot         (kernel_slot),
        .sweep_kernel_offset (sweep_kernel_offset),
        .kernel_done         (kernel_done),
        .resid_start         (resid_start),
        .resid_fallback      (resid_fallback),
        .sweep_nom_rate      (sweep_nom_rate),
        .sweep_nom_curve     (sweep_nom_curve),
        .resid_write_limit   (resid_write_limit),
        .resid_done          (resid_done),
        .resid_written       (resid_written),
        .resid_posted        (resid_posted),
        .comp_start          (comp_start),
        .comp_bank           (comp_bank),
        .comp_length         (comp_length),
        .comp_slot           (comp_slot),
        .comp_running        (comp_running),
        .comp_done           (comp_done),
        .rotator_read_limit  (rotator_read_limit),
        .rotator_read_ptr    (rotator_read_ptr),
        .rotator_read_done   (rotator_read_done),
        .last_accepted       (last_accepted),
        .trace_open          (trace_open),
        .ref_open            (ref_open),
        .est_busy            (est_busy),
        .stream_draining     (stream_draining),
        .trig_accepted       (trig_accepted),
        .trig_dropped        (trig_dropped),
        .trig_drop_counted   (trig_drop_counted),
        .lane_a_count        (lane_a_count),
        .lane_b_count        (lane_b_count),
        .kernel_latency      (kernel_latency),
        .last_sweep          (last_sweep),
        .sweep_cycles        (sweep_cycles),
        .last_trace_index    (last_trace_index),
        .last_ref_index      (last_ref_index)
    );

    // ESTIMATOR
    wire        an_valid;
    wire [13:0] an_i;
    wire [13:0] an_q;
    wire        rot_valid;
    wire [17:0] rot_x;
    wire [15:0] rot_angle;
    wire [4:0]  rot_tag;
    wire        res_valid;
    wire        res_rotation;
    wire [17:0] res_x;
    wire [17:0] res_y;
    wire [15:0] res_angle;
    wire [4:0]  res_tag;
    wire        track_est_wr_en;
    wire [7:0]  track_est_wr_addr;
    wire [31:0] track_est_wr_data;
    wire        kernel_est_rd_en;
    wire [7:0]  kernel_est_rd_addr;
    wire        resid_est_rd_en;
    wire [7:0]  resid_est_rd_addr;
    wire [31:0] est_ram_rdata;
    wire        kernel_wr_en;
    wire [7:0]  kernel_wr_addr;
    wire [31:0] kernel_wr_data;
    wire        resid_wr_en;
    wire [8:0]  resid_wr_addr;
    wire [31:0] resid_wr_data;

    hilbert u_hilbert (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .ref_start  (ref_start),
        .ref_valid  (ref_valid),
        .ref_sample (ref_sample),
        .an_valid   (an_valid),
        .an_i       (an_i),
        .an_q       (an_q),
        .busy       ()
    );

    cordic u_cordic (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .vec_valid    (an_valid),
        .vec_x        (an_i),
        .vec_y        (an_q),
        .rot_valid    (rot_valid),
        .rot_x        (rot_x),
        .rot_angle    (rot_angle),
        .rot_tag      (rot_tag),
        .res_valid    (res_valid),
        .res_rotation (res_rotation),
        .res_x        (res_x),
        .res_y        (res_y),
        .res_angle    (res_angle),
        .res_tag      (res_tag),
        .busy         ()
    );

    phase_track u_phase_track (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .start         (ref_start),
        .abort         (track_abort),
        .res_valid     (res_valid),
        .res_rotation  (res_rotation),
        .res_x         (res_x),
        .res_angle     (res_angle),
        .deskew        (sweep_deskew),
        .gain          (sweep_gain),
        .ref_min       (sweep_ref_min),
        .ref_low_limit (sweep_ref_low_limit),
        .est_wr_en     (track_est_wr_en),
        .est_wr_addr   (track_est_wr_addr),
        .est_wr_data   (track_est_wr_data),
        .done          (track_done),
        .ref_low       (track_ref_low),
        .busy          ()
    );

    kernel_gen u_kernel_gen (
        .clk            (clk),
        .rst_n          (rst_n),
        .start          (kernel_start),
        .slot           (kernel_slot),
        .kernel_offset  (sweep_kernel_offset),
        .est_rd_data    (est_ram_rdata),
        .res_valid      (res_valid),
        .res_rotation   (res_rotation),
        .res_x          (res_x),
        .res_y          (res_y),
        .res_tag        (res_tag),
        .est_rd_en      (kernel_est_rd_en),
        .est_rd_addr    (kernel_est_rd_addr),
        .rot_valid      (rot_valid),
        .rot_x          (rot_x),
        .rot_angle      (rot_angle),
        .rot_tag        (rot_tag),
        .kernel_wr_en   (kernel_wr_en),
        .kernel_wr_addr (kernel_wr_addr),
        .kernel_wr_data (kernel_wr_data),
        .done           (kernel_done),
        .busy           ()
    );

    resid_gen u_resid_gen (
        .clk           (clk),
        .rst_n         (rst_n),
        .start         (resid_start),
        .fallback      (resid_fallback),
        .nom_rate      (sweep_nom_rate),
        .nom_curve     (sweep_nom_curve),
        .est_rd_data   (est_ram_rdata),
        .write_limit   (resid_write_limit),
        .est_rd_en     (resid_est_rd_en),
        .est_rd_addr   (resid_est_rd_addr),
        .resid_wr_en   (resid_wr_en),
        .resid_wr_addr (resid_wr_addr),
        .resid_wr_data (resid_wr_data),
        .written       (resid_written),
        .done          (resid_done),
        .busy          ()
    );

    // The three estimate SRAM users run one after another, so their requests are merged
    // here and an idle unit's stale address is masked off.
    wire        est_en    = track_est_wr_en | kernel_est_rd_en | resid_est_rd_en;
    wire        est_we    = track_est_wr_en;
    wire [7:0]  est_addr  = ({8{track_est_wr_en}} & track_est_wr_addr)
                          | ({8{kernel_est_rd_en}} & kernel_est_rd_addr)
                          | ({8{resid_est_rd_en}} & resid_est_rd_addr);
    wire [31:0] est_wdata = track_est_wr_data;

    // COMPRESSION
    wire                 tap_issue;
    wire                 window_ready;
    wire [LANES*12-1:0]  window;
    wire                 bank0_en;
    wire                 bank0_we;
    wire [7:0]           bank0_addr;
    wire [47:0]          bank0_wdata;
    wire [47:0]          bank0_ram_rdata;
    wire                 bank1_en;
    wire                 bank1_we;
    wire [7:0]           bank1_addr;
    wire [47:0]          bank1_wdata;
    wire [47:0]          bank1_ram_rdata;
    wire                 kernel_rd_en;
    wire [7:0]           kernel_rd_addr;
    wire [31:0]          kernel_rd_data;
    wire                 acc_valid;
    wire [LANES*36-1:0]  acc_i;
    wire [LANES*36-1:0]  acc_q;
    wire                 acc_ready;
    wire                 mac_stall;
    wire                 resid_rd_en;
    wire [8:0]           resid_rd_addr;
    wire [31:0]          resid_ram_rdata;
    wire                 bin_valid;
    wire [31:0]          bin_i;
    wire [31:0]          bin_q;
    wire                 bin_ready;
    wire                 out_i_en;
    wire                 out_i_we;
    wire [8:0]           out_i_addr;
    wire [63:0]          out_i_wdata;
    wire [63:0]          out_i_ram_rdata;
    wire                 out_q_en;
    wire                 out_q_we;
    wire [8:0]           out_q_addr;
    wire [63:0]          out_q_wdata;
    wire [63:0]          out_q_ram_rdata;

    trace_buf #(
        .LANES (LANES)
    ) u_trace_buf (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .trace_start  (trace_start),
        .trace_bank   (trace_bank),
        .trace_valid  (trace_valid),
        .trace_sample (trace_sample),
        .trace_close  (trace_close),
        .comp_start   (comp_start),
        .comp_bank    (comp_bank),
        .comp_length  (comp_length),
        .tap_issue    (tap_issue),
        .window_ready (window_ready),
        .window       (window),
        .bank0_en     (bank0_en),
        .bank0_we     (bank0_we),
        .bank0_addr   (bank0_addr),
        .bank0_wdata  (bank0_wdata),
        .bank0_rdata  (bank0_ram_rdata),
        .bank1_en     (bank1_en),
        .bank1_we     (bank1_we),
        .bank1_addr   (bank1_addr),
        .bank1_wdata  (bank1_wdata),
        .bank1_rdata  (bank1_ram_rdata)
    );

    mac_array #(
        .LANES (LANES)
    ) u_mac_array (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .comp_start     (comp_start),
        .comp_slot      (comp_slot),
        .stall          (mac_stall),
        .comp_done      (comp_done),
        .busy           (),
        .window_ready   (window_ready),
        .window         (window),
        .tap_issue      (tap_issue),
        .kernel_rd_en   (kernel_rd_en),
        .kernel_rd_addr (kernel_rd_addr),
        .kernel_rd_data (kernel_rd_data),
        .acc_valid      (acc_valid),
        .acc_i          (acc_i),
        .acc_q          (acc_q),
        .acc_ready      (acc_ready)
    );

    rotator #(
        .LANES (LANES)
    ) u_rotator (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .acc_valid       (acc_valid),
        .acc_i           (acc_i),
        .acc_q           (acc_q),
        .acc_ready       (acc_ready),
        .read_limit      (rotator_read_limit),
        .resid_rd_en     (resid_rd_en),
        .resid_rd_we     (),
        .resid_rd_addr   (resid_rd_addr),
        .resid_rd_wdata  (),
        .resid_rd_rdata  (resid_ram_rdata),
        .read_ptr        (rotator_read_ptr),
        .sweep_read_done (rotator_read_done),
        .bin_valid       (bin_valid),
        .bin_i           (bin_i),
        .bin_q           (bin_q),
        .bin_ready       (bin_ready)
    );

    out_buf u_out_buf (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .bin_valid     (bin_valid),
        .bin_i         (bin_i),
        .bin_q         (bin_q),
        .bin_ready     (bin_ready),
        .stall         (mac_stall),
        .out_i_en      (out_i_en),
        .out_i_we      (out_i_we),
        .out_i_addr    (out_i_addr),
        .out_i_wdata   (out_i_wdata),
        .out_i_rdata   (out_i_ram_rdata),
        .out_q_en      (out_q_en),
        .out_q_we      (out_q_we),
        .out_q_addr    (out_q_addr),
        .out_q_wdata   (out_q_wdata),
        .out_q_rdata   (out_q_ram_rdata),
        .stream_data   (stream_data),
        .stream_last   (stream_last),
        .stream_valid  (stream_valid),
        .stream_ready  (stream_ready),
        .last_accepted (last_accepted),
        .busy          ()
    );

    // REGISTER INTERFACE AND SRAM ARBITRATION
    wire        kernel_ram_en;
    wire        kernel_ram_we;
    wire [7:0]  kernel_ram_addr;
    wire [31:0] kernel_ram_wdata;
    wire [31:0] kernel_ram_rdata;
    wire        est_ram_en;
    wire        est_ram_we;
    wire [7:0]  est_ram_addr;
    wire [31:0] est_ram_wdata;
    wire        resid_ram_en;
    wire        resid_ram_we;
    wire [8:0]  resid_ram_addr;
    wire [31:0] resid_ram_wdata;
    wire        bank0_ram_en;
    wire        bank0_ram_we;
    wire [7:0]  bank0_ram_addr;
    wire [47:0] bank0_ram_wdata;
    wire        bank1_ram_en;
    wire        bank1_ram_we;
    wire [7:0]  bank1_ram_addr;
    wire [47:0] bank1_ram_wdata;
    wire        out_i_ram_en;
    wire        out_i_ram_we;
    wire [8:0]  out_i_ram_addr;
    wire [63:0] out_i_ram_wdata;
    wire        out_q_ram_en;
    wire        out_q_ram_we;
    wire [8:0]  out_q_ram_addr;
    wire [63:0] out_q_ram_wdata;

    reg_if #(
        .CORE_MHZ          (CORE_MHZ)
    ) u_reg_if (
        .clk               (clk),
        .rst_n             (rst_n),
        .reg_req           (reg_req),
        .reg_we            (reg_we),
        .reg_addr          (reg_addr),
        .reg_wdata         (reg_wdata),
        .reg_ack           (reg_ack),
        .reg_rdata         (reg_rdata),
        .cfg_force_nominal (cfg_force_nominal),
        .cfg_nominal_slot  (cfg_nominal_slot),
        .cfg_trace_delay   (cfg_trace_delay),
        .cfg_ref_delay     (cfg_ref_delay),
        .cfg_kernel_offset (cfg_kernel_offset),
        .cfg_ref_min       (cfg_ref_min),
        .cfg_ref_low_limit (cfg_ref_low_limit),
        .cfg_deskew        (cfg_deskew),
        .cfg_gain          (cfg_gain),
        .cfg_nom_rate      (cfg_nom_rate),
        .cfg_nom_curve     (cfg_nom_curve),
        .trace_open        (trace_open),
        .ref_open          (ref_open),
        .est_busy          (est_busy),
        .comp_running      (comp_running),
        .comp_slot         (comp_slot),
        .stream_draining   (stream_draining),
        .trig_accepted     (trig_accepted),
        .trig_dropped      (trig_dropped),
        .trig_drop_counted (trig_drop_counted),
        .lane_a_count      (lane_a_count),
        .lane_b_count      (lane_b_count),
        .kernel_latency    (kernel_latency),
        .last_sweep        (last_sweep),
        .sweep_cycles      (sweep_cycles),
        .last_trace_index  (last_trace_index),
        .last_ref_index    (last_ref_index),
        .kernel_wr_en      (kernel_wr_en),
        .kernel_wr_addr    (kernel_wr_addr),
        .kernel_wr_data    (kernel_wr_data),
        .kernel_ram_en     (kernel_ram_en),
        .kernel_ram_we     (kernel_ram_we),
        .kernel_ram_addr   (kernel_ram_addr),
        .kernel_ram_wdata  (kernel_ram_wdata),
        .kernel_ram_rdata  (kernel_ram_rdata),
        .est_en            (est_en),
        .est_we            (est_we),
        .est_addr          (est_addr),
        .est_wdata         (est_wdata),
        .est_ram_en        (est_ram_en),
        .est_ram_we        (est_ram_we),
        .est_ram_addr      (est_ram_addr),
        .est_ram_wdata     (est_ram_wdata),
        .est_ram_rdata     (est_ram_rdata),
        .resid_wr_en       (resid_wr_en),
        .resid_wr_addr     (resid_wr_addr),
        .resid_wr_data     (resid_wr_data),
        .resid_rd_en       (resid_rd_en),
        .resid_rd_addr     (resid_rd_addr),
        .resid_posted      (resid_posted),
        .resid_ram_en      (resid_ram_en),
        .resid_ram_we      (resid_ram_we),
        .resid_ram_addr    (resid_ram_addr),
        .resid_ram_wdata   (resid_ram_wdata),
        .resid_ram_rdata   (resid_ram_rdata),
        .bank0_en          (bank0_en),
        .bank0_we          (bank0_we),
        .bank0_addr        (bank0_addr),
        .bank0_wdata       (bank0_wdata),
        .bank0_ram_en      (bank0_ram_en),
        .bank0_ram_we      (bank0_ram_we),
        .bank0_ram_addr    (bank0_ram_addr),
        .bank0_ram_wdata   (bank0_ram_wdata),
        .bank0_ram_rdata   (bank0_ram_rdata),
        .bank1_en          (bank1_en),
        .bank1_we          (bank1_we),
        .bank1_addr        (bank1_addr),
        .bank1_wdata       (bank1_wdata),
        .bank1_ram_en      (bank1_ram_en),
        .bank1_ram_we      (bank1_ram_we),
        .bank1_ram_addr    (bank1_ram_addr),
        .bank1_ram_wdata   (bank1_ram_wdata),
        .bank1_ram_rdata   (bank1_ram_rdata),
        .out_i_en          (out_i_en),
        .out_i_we          (out_i_we),
        .out_i_addr        (out_i_addr),
        .out_i_wdata       (out_i_wdata),
        .out_i_ram_en      (out_i_ram_en),
        .out_i_ram_we      (out_i_ram_we),
        .out_i_ram_addr    (out_i_ram_addr),
        .out_i_ram_wdata   (out_i_ram_wdata),
        .out_i_ram_rdata   (out_i_ram_rdata),
        .out_q_en          (out_q_en),
        .out_q_we          (out_q_we),
        .out_q_addr        (out_q_addr),
        .out_q_wdata       (out_q_wdata),
        .out_q_ram_en      (out_q_ram_en),
        .out_q_ram_we      (out_q_ram_we),
        .out_q_ram_addr    (out_q_ram_addr),
        .out_q_ram_wdata   (out_q_ram_wdata),
        .out_q_ram_rdata   (out_q_ram_rdata)
    );

    // MEMORIES
    sram_256x48 u_trace_ram0 (
        .clk    (clk),
        .enable (bank0_ram_en),
        .write  (bank0_ram_we),
        .addr   (bank0_ram_addr),
        .wdata  (bank0_ram_wdata),
        .rdata  (bank0_ram_rdata)
    );

    sram_256x48 u_trace_ram1 (
        .clk    (clk),
        .enable (bank1_ram_en),
        .write  (bank1_ram_we),
        .addr   (bank1_ram_addr),
        .wdata  (bank1_ram_wdata),
        .rdata  (bank1_ram_rdata)
    );

    sram_256x32 u_est_ram (
        .clk    (clk),
        .enable (est_ram_en),
        .write  (est_ram_we),
        .addr   (est_ram_addr),
        .wdata  (est_ram_wdata),
        .rdata  (est_ram_rdata)
    );

    sram_2p_256x32 u_kernel_ram (
        .clk      (clk),
        .rst_n    (rst_n),
        .a_enable (kernel_ram_en),
        .a_write  (kernel_ram_we),
        .a_addr   (kernel_ram_addr),
        .a_wdata  (kernel_ram_wdata),
        .a_rdata  (kernel_ram_rdata),
        .b_enable (kernel_rd_en),
        .b_addr   (kernel_rd_addr),
        .b_rdata  (kernel_rd_data)
    );

    sram_512x32 u_resid_ram (
        .clk    (clk),
        .enable (resid_ram_en),
        .write  (resid_ram_we),
        .addr   (resid_ram_addr),
        .wdata  (resid_ram_wdata),
        .rdata  (resid_ram_rdata)
    );

    sram_512x64 u_out_i_ram (
        .clk    (clk),
        .enable (out_i_ram_en),
        .write  (out_i_ram_we),
        .addr   (out_i_ram_addr),
        .wdata  (out_i_ram_wdata),
        .rdata  (out_i_ram_rdata)
    );

    sram_512x64 u_out_q_ram (
        .clk    (clk),
        .enable (out_q_ram_en),
        .write  (out_q_ram_we),
        .addr   (out_q_ram_addr),
        .wdata  (out_q_ram_wdata),
        .rdata  (out_q_ram_rdata)
    );

    // PASS-THROUGH BUS
    pt_pipe u_pt_pipe (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_data   (pt_in_data),
        .in_valid  (pt_in_valid),
        .out_data  (pt_out_data),
        .out_valid (pt_out_valid)
    );

endmodule
