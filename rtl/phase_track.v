// Phase tracker that unwraps, deskews and integrates the beat phase into the sweep phase estimate.
module phase_track (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    input  wire        abort,
    input  wire        res_valid,
    input  wire        res_rotation,
    input  wire [17:0] res_x,
    input  wire [15:0] res_angle,
    input  wire [31:0] deskew,
    input  wire [15:0] gain,
    input  wire [17:0] ref_min,
    input  wire [8:0]  ref_low_limit,
    output reg         est_wr_en,
    output reg  [7:0]  est_wr_addr,
    output wire [31:0] est_wr_data,
    output reg         done,
    output reg         ref_low,
    output wire        busy
);

    // CONTROL REGISTERS
    reg       active;
    reg       in_valid;
    reg       deskew_valid;
    reg       sum_valid;
    reg       scale_valid;
    reg       gain_valid;
    reg       final_write;
    reg [8:0] point_count;   // unwrapped points so far
    reg [8:0] word_count;    // estimate words issued

    wire stop = final_write | (active & abort);

    assign busy = active;

    // CLOCK GATE
    wire gated_clk;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (start | active | done),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            done   <= 1'b0;
        end else begin
            active <= start | (active & ~stop);
            done   <= stop;
        end
    end

    // INPUT REGISTER
    reg [15:0] in_angle;
    reg        in_weak;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n)
            in_valid <= 1'b0;
        else
            in_valid <= active & ~stop & res_valid & ~res_rotation;
    end

    always @(posedge gated_clk) begin
        in_angle <= res_angle;
        in_weak  <= res_x < ref_min;
    end

    // UNWRAP
    // Starting from a previous angle of zero makes the first point the sign-extended angle.
    reg        [15:0] previous_angle;
    reg signed [23:0] unwrapped;
    reg signed [23:0] unwrapped_1;
    reg signed [23:0] unwrapped_2;
    reg signed [23:0] unwrapped_3;
    reg        [8:0]  weak_count;

    wire [15:0] step = in_angle - previous_angle;

    always @(posedge gated_clk) begin
        if (start) begin
            previous_angle <= 16'd0;
            unwrapped      <= 24'sd0;
            point_count    <= 9'd0;
            weak_count     <= 9'd0;
        end else if (in_valid) begin
            previous_angle <= in_angle;
            unwrapped      <= unwrapped + {{8{step[15]}}, step};
            unwrapped_1    <= unwrapped;
            unwrapped_2    <= unwrapped_1;
            unwrapped_3    <= unwrapped_2;
            point_count    <= point_count + 9'd1;
            weak_count     <= weak_count + {8'd0, in_weak};
        end
    end

    // WEAK REFERENCE
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n)
            ref_low <= 1'b0;
        else if (start)
            ref_low <= 1'b0;
        else
            ref_low <= weak_count > ref_low_limit;
    end

    // DESKEW PRODUCTS
    // Only bits [29:6] of the sum survive the shift, so each product is kept to 30 bits.
    reg [29:0] product_0;
    reg [29:0] product_1;
    reg [29:0] product_2;
    reg [29:0] product_3;

    wire signed [29:0] full_0 = $signed(deskew[7:0]) * unwrapped;
    wire signed [29:0] full_1 = $signed(deskew[15:8]) * unwrapped_1;
    wire signed [29:0] full_2 = $signed(deskew[23:16]) * unwrapped_2;
    wire signed [29:0] full_3 = $signed(deskew[31:24]) * unwrapped_3;

    always @(posedge gated_clk) begin
        product_0 <= full_0;
        product_1 <= full_1;
        product_2 <= full_2;
        product_3 <= full_3;
    end

    // DESKEW SUM
    reg  [23:0] deskewed;
    wire [29:0] product_sum = product_0 + product_1 + product_2 + product_3;

    always @(posedge gated_clk) begin
        deskewed <= product_sum[29:6];
    end

    // GAIN PRODUCT
    // The 24x16 product is split by gain byte, and only its low 24 bits are needed.
    reg [23:0] gain_low;
    reg [15:0] gain_high;

    wire [23:0] low_full  = deskewed * {16'd0, gain[7:0]};
    wire [15:0] high_full = deskewed[15:0] * {8'd0, gain[15:8]};

    always @(posedge gated_clk) begin
        gain_low  <= low_full;
        gain_high <= high_full;
    end

    // INTEGRATION
    // Every step is a multiple of 256, so only the upper 24 bits of the sweep phase are held.
    reg [23:0] sweep_phase;

    assign est_wr_data = {sweep_phase, 8'd0};

    always @(posedge gated_clk) begin
        if (start) begin
            sweep_phase <= 24'd0;
            word_count  <= 9'd0;
        end else if (gain_valid) begin
            sweep_phase <= sweep_phase + gain_low + {gain_high, 8'd0};
            est_wr_addr <= word_count[7:0];
            word_count  <= word_count + 9'd1;
        end
    end

    // PIPELINE VALIDS
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            deskew_valid <= 1'b0;
            sum_valid    <= 1'b0;
            scale_valid  <= 1'b0;
            gain_valid   <= 1'b0;
            est_wr_en    <= 1'b0;
            final_write  <= 1'b0;
        end else begin
            deskew_valid <= in_valid & (point_count >= 9'd3) & ~stop;
            sum_valid    <= deskew_valid & ~stop;
            scale_valid  <= sum_valid & ~stop;
            gain_valid   <= scale_valid & ~stop;
            est_wr_en    <= gain_valid & ~stop;
            final_write  <= gain_valid & ~stop & (word_count == 9'd255);
        end
    end

endmodule
