`timescale 1ns / 1ps

// Four-state check that no control output of pnc is unknown once the resets are released.
module reset_state_tb;

    localparam integer SWEEP_CYCLES = 12000;

    // CLOCKS
    reg core_clk = 1'b0;
    reg lane_a_clk = 1'b0;
    reg lane_b_clk = 1'b0;

    always #4.35 core_clk = ~core_clk;
    always #10.0 lane_a_clk = ~lane_a_clk;

    initial begin
        #3.3;
        forever #10.0 lane_b_clk = ~lane_b_clk;
    end

    // INPUTS
    reg core_rst_n;
    reg lane_a_rst_n;
    reg lane_b_rst_n;
    reg [5:0] lane_a_data = 6'd0;
    reg [5:0] lane_b_data = 6'd0;
    reg reg_req = 1'b0;
    reg reg_we = 1'b0;
    reg [11:0] reg_addr = 12'd0;
    reg [31:0] reg_wdata = 32'd0;
    reg stream_ready = 1'b1;
    reg sweep_trig = 1'b0;
    reg [71:0] pt_in_data = 72'd0;
    reg pt_in_valid = 1'b0;

    // OUTPUTS
    wire [7:0] scan_out;
    wire reg_ack;
    wire [31:0] reg_rdata;
    wire [31:0] stream_data;
    wire stream_last;
    wire stream_valid;
    wire [71:0] pt_out_data;
    wire pt_out_valid;

    pnc dut (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .scan_clk     (1'b0),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .scan_in      (8'd0),
        .scan_out     (scan_out),
        .lane_a_clk   (lane_a_clk),
        .lane_a_rst_n (lane_a_rst_n),
        .lane_a_data  (lane_a_data),
        .lane_b_clk   (lane_b_clk),
        .lane_b_rst_n (lane_b_rst_n),
        .lane_b_data  (lane_b_data),
        .reg_req      (reg_req),
        .reg_we       (reg_we),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .stream_data  (stream_data),
        .stream_last  (stream_last),
        .stream_valid (stream_valid),
        .stream_ready (stream_ready),
        .sweep_trig   (sweep_trig),
        .pt_in_data   (pt_in_data),
        .pt_in_valid  (pt_in_valid),
        .pt_out_data  (pt_out_data),
        .pt_out_valid (pt_out_valid)
    );

    // LANE SAMPLES
    // A ramp on each lane, changed a quarter period after each edge so both halves are stable
    // around the capturing edge.
    reg [11:0] lane_a_sample = 12'd0;
    reg [11:0] lane_b_sample = 12'd0;

    always @(posedge lane_a_clk) begin
        #5.0 lane_a_data = lane_a_sample[5:0];
    end

    always @(negedge lane_a_clk) begin
        lane_a_sample = lane_a_sample + 12'd37;
        #5.0 lane_a_data = lane_a_sample[11:6];
    end

    always @(posedge lane_b_clk) begin
        #5.0 lane_b_data = lane_b_sample[5:0];
    end

    always @(negedge lane_b_clk) begin
        lane_b_sample = lane_b_sample + 12'd53;
        #5.0 lane_b_data = lane_b_sample[11:6];
    end

    // CONTROL OUTPUTS
    wire [11:0] control = {reg_ack, stream_valid, stream_last, pt_out_valid, scan_out};
    integer errors = 0;
    integer checking = 0;
    integer words = 0;

    always @(negedge core_clk) begin
        if (checking && (^control === 1'bx)) begin
            errors = errors + 1;
            if (errors <= 10) begin
                $error("control output unknown at %0t: reg_ack=%b stream_valid=%b stream_last=%b pt_out_valid=%b scan_out=%b",
                       $time, reg_ack, stream_valid, stream_last, pt_out_valid, scan_out);
            end
        end
    end

    always @(posedge core_clk) begin
        if (checking && stream_valid === 1'b1 && stream_ready) begin
            words = words + 1;
        end
    end

    // WATCHDOG
    initial begin
        #150000.0;
        $fatal(1, "watchdog: the sequence did not end");
    end

    // SEQUENCE
    // The resets fall from unknown before the first clock edge, so the asynchronous clears see an edge.
    initial begin
        #1.0;
        core_rst_n = 1'b0;
        lane_a_rst_n = 1'b0;
        lane_b_rst_n = 1'b0;
        repeat (8) @(posedge core_clk);
        #1.0;
        if (reg_ack !== 1'b0 || stream_valid !== 1'b0 || pt_out_valid !== 1'b0) begin
            errors = errors + 1;
            $error("reg_ack, stream_valid or pt_out_valid not low in reset");
        end

        // release away from the lane clock edges
        @(posedge lane_a_clk);
        #4.0;
        lane_a_rst_n = 1'b1;
        lane_b_rst_n = 1'b1;
        core_rst_n = 1'b1;
        repeat (3) @(posedge core_clk);
        checking = 1;

        // ID read
        @(negedge core_clk);
        reg_addr = 12'h000;
        reg_req = 1'b1;
        repeat (40) begin
            if (reg_ack !== 1'b1) @(negedge core_clk);
        end
        if (reg_ack !== 1'b1) begin
            errors = errors + 1;
            $error("no reg_ack within 40 cycles");
        end else if (reg_rdata !== 32'h504E4303) begin
            errors = errors + 1;
            $error("ID read 0x%08h", reg_rdata);
        end
        reg_req = 1'b0;

        // pass-through and one sweep
        repeat (20) @(negedge core_clk);
        pt_in_data = {8'h5A, 64'h0123_4567_89AB_CDEF};
        pt_in_valid = 1'b1;
        sweep_trig = 1'b1;
        @(negedge core_clk);
        pt_in_valid = 1'b0;
        repeat (4) @(negedge core_clk);
        sweep_trig = 1'b0;
        repeat (SWEEP_CYCLES) @(negedge core_clk);

        $display("stream words seen: %0d", words);
        if (errors == 0) begin
            $display("RESET STATE PASS");
        end else begin
            $display("RESET STATE FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
