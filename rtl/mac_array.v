// MAC array: correlates the trace window with the 32-tap kernel, one tap a cycle for a group of lanes.
module mac_array #(
    parameter LANES = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,

    // CONTROL
    input  wire                  comp_start,
    input  wire [2:0]            comp_slot,
    input  wire                  stall,
    output reg                   comp_done,
    output wire                  busy,

    // WINDOW
    input  wire                  window_ready,
    input  wire [LANES*12-1:0]   window,
    output wire                  tap_issue,

    // KERNEL STORE PORT B
    output reg                   kernel_rd_en,
    output reg  [7:0]            kernel_rd_addr,
    input  wire [31:0]           kernel_rd_data,

    // ACCUMULATORS
    output reg                   acc_valid,
    output wire [LANES*36-1:0]   acc_i,
    output wire [LANES*36-1:0]   acc_q,
    input  wire                  acc_ready
);

    localparam integer LAST_GROUP = (1024 + LANES - 1) / LANES - 1;

    // CLOCK GATE
    wire gated_clk;
    wire active;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (active),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // TAP ISSUE
    reg       running;
    reg [2:0] slot;
    reg [4:0] tap;
    reg [7:0] group;

    wire last_tap   = (tap == 5'd31);
    wire last_group = (group == LAST_GROUP[7:0]);

    // The last tap of a group waits until the rotator can take the finished group, so the
    // accumulators never finish into a full hold register.
    assign tap_issue = running & window_ready & ~stall & (~last_tap | acc_ready);

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            running        <= 1'b0;
            slot           <= 3'd0;
            tap            <= 5'd0;
            group          <= 8'd0;
            kernel_rd_en   <= 1'b0;
            kernel_rd_addr <= 8'd0;
        end else begin
            kernel_rd_en <= tap_issue;

            if (tap_issue) begin
                kernel_rd_addr <= {slot, tap};
            end

            if (comp_start) begin
                running <= 1'b1;
                slot    <= comp_slot;
                tap     <= 5'd0;
                group   <= 8'd0;
            end else if (tap_issue) begin
                tap <= tap + 5'd1;

                if (last_tap) begin
                    group <= group + 8'd1;
                end

                if (last_tap & last_group) begin
                    running <= 1'b0;
                end
            end
        end
    end

    // PIPELINE TAGS
    // Stage 1 presents the kernel read, stage 3 has its data, stage 4 multiplies, stage 5 accumulates.
    reg [4:1] tag_valid;
    reg [4:1] tag_first;
    reg [4:1] tag_final;
    reg       tag_end;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= 4'd0;
            tag_first <= 4'd0;
            tag_final <= 4'd0;
            tag_end   <= 1'b0;
        end else begin
            tag_valid <= {tag_valid[3:1], tap_issue};
            tag_first <= {tag_first[3:1], tap_issue & (tap == 5'd0)};
            tag_final <= {tag_final[3:1], tap_issue & last_tap};
            tag_end   <= tap_issue & last_tap & last_group;
        end
    end

    // The read of the final tap was taken by the kernel store at the end of stage 1.
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            comp_done <= 1'b0;
        end else begin
            comp_done <= tag_end;
        end
    end

    // KERNEL REGISTER
    reg [15:0] kernel_i;
    reg [15:0] kernel_q;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            kernel_i <= 16'd0;
            kernel_q <= 16'd0;
        end else if (tag_valid[3]) begin
            kernel_i <= kernel_rd_data[15:0];
            kernel_q <= kernel_rd_data[31:16];
        end
    end

    // LANES
    reg product_valid;
    reg product_first;
    reg product_final;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_first <= 1'b0;
            product_final <= 1'b0;
            acc_valid     <= 1'b0;
        end else begin
            product_valid <= tag_valid[4];
            product_first <= tag_first[4];
            product_final <= tag_final[4];
            acc_valid     <= product_valid & product_final;
        end
    end

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire signed [11:0] sample = window[12*lane+11:12*lane];

            reg signed [27:0] product_i;
            reg signed [27:0] product_q;
            reg        [35:0] sum_i;
            reg        [35:0] sum_q;

            wire [35:0] addend_i = {{8{product_i[27]}}, product_i};
            wire [35:0] addend_q = {{8{product_q[27]}}, product_q};

            // MULTIPLY
            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    product_i <= 28'sd0;
                    product_q <= 28'sd0;
                end else if (tag_valid[4]) begin
                    product_i <= sample * $signed(kernel_i);
                    product_q <= sample * $signed(kernel_q);
                end
            end

            // ACCUMULATE
            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    sum_i <= 36'd0;
                    sum_q <= 36'd0;
                end else if (product_valid) begin
                    if (product_first) begin
                        sum_i <= addend_i;
                        sum_q <= addend_q;
                    end else begin
                        sum_i <= sum_i + addend_i;
                        sum_q <= sum_q + addend_q;
                    end
                end
            end

            assign acc_i[36*lane+35:36*lane] = sum_i;
            assign acc_q[36*lane+35:36*lane] = sum_q;
        end
    endgenerate

    // STATUS
    wire pipeline_busy = (|tag_valid) | product_valid | acc_valid;

    assign busy = running | pipeline_busy;

    // ACTIVITY
    // The clock also runs during reset, so every flop is cleared even where a simulation
    // starts with the reset low and never sees it fall.
    assign active = ~rst_n | comp_start | running | pipeline_busy | tag_end | comp_done;

endmodule
