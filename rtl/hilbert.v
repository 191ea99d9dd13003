// Hilbert filter that turns the reference samples into analytic samples for the CORDIC.
module hilbert (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        ref_start,
    input  wire        ref_valid,
    input  wire [11:0] ref_sample,
    output reg         an_valid,
    output reg  [13:0] an_i,
    output reg  [13:0] an_q,
    output wire        busy
);

    localparam TAPS = 31;

    // CONTROL REGISTERS
    reg [2:0] queue_count;
    reg [1:0] queue_head;
    reg [1:0] queue_tail;
    reg [4:0] fill_count;   // samples in the window, up to 30
    reg       took;         // a sample entered the window last cycle
    reg       first_half;   // taps m = 1, 3, 9, 13 due
    reg       second_half;  // taps m = 5, 7, 11, 15 due
    reg       difference_valid;
    reg       difference_second;

    assign busy = (queue_count != 3'd0) | took | first_half | second_half
                | difference_valid | an_valid;

    // CLOCK GATE
    wire gated_clk;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (ref_start | ref_valid | busy),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // INPUT QUEUE
    // The filter takes a sample every second cycle at most, and the queue absorbs the bursts
    // of the lane FIFO. Four entries hold the excess of any burst at the lane sample rate.
    reg [11:0] queue [0:3];

    wire take = (queue_count != 3'd0) & ~took & ~ref_start;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= 3'd0;
            queue_head  <= 2'd0;
            queue_tail  <= 2'd0;
        end else if (ref_start) begin
            queue_count <= {2'b00, ref_valid};
            queue_head  <= 2'd0;
            queue_tail  <= {1'b0, ref_valid};
        end else begin
            queue_count <= queue_count + {2'b00, ref_valid} - {2'b00, take};
            queue_head  <= queue_head + {1'b0, take};
            queue_tail  <= queue_tail + {1'b0, ref_valid};
        end
    end

    always @(posedge gated_clk) begin
        if (ref_valid)
            queue[ref_start ? 2'd0 : queue_tail] <= ref_sample;
    end

    always @(posedge gated_clk) begin
        assert (ref_start || !ref_valid || queue_count != 3'd4 || take)
        else $error("hilbert: input queue overflow");
    end

    // SAMPLE WINDOW
    // Entry 0 holds the newest sample and entry 15 the center.
    reg [11:0] window [0:TAPS-1];
    integer    tap;

    always @(posedge gated_clk) begin
        if (take) begin
            window[0] <= queue[queue_head];
            for (tap = 1; tap < TAPS; tap = tap + 1)
                window[tap] <= window[tap - 1];
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_count  <= 5'd0;
            took        <= 1'b0;
            first_half  <= 1'b0;
            second_half <= 1'b0;
        end else if (ref_start) begin
            fill_count  <= 5'd0;
            took        <= 1'b0;
            first_half  <= 1'b0;
            second_half <= 1'b0;
        end else begin
            if (take && fill_count != 5'd30)
                fill_count <= fill_count + 5'd1;
            took        <= take;
            first_half  <= take && fill_count == 5'd30;
            second_half <= first_half;
        end
    end

    // TAP DIFFERENCES
    reg signed [12:0] difference_a;
    reg signed [12:0] difference_b;
    reg signed [12:0] difference_c;
    reg signed [12:0] difference_d;
    reg        [11:0] center;

    wire [11:0] old_a = second_half ? window[20] : window[16];
    wire [11:0] new_a = second_half ? window[10] : window[14];
    wire [11:0] old_b = second_half ? window[22] : window[18];
    wire [11:0] new_b = second_half ? window[8]  : window[12];
    wire [11:0] old_c = second_half ? window[26] : window[24];
    wire [11:0] new_c = second_half ? window[4]  : window[6];
    wire [11:0] old_d = second_half ? window[30] : window[28];
    wire [11:0] new_d = second_half ? window[0]  : window[2];

    always @(posedge gated_clk) begin
        difference_a <= {old_a[11], old_a} - {new_a[11], new_a};
        difference_b <= {old_b[11], old_b} - {new_b[11], new_b};
        difference_c <= {old_c[11], old_c} - {new_c[11], new_c};
        difference_d <= {old_d[11], old_d} - {new_d[11], new_d};
        if (first_half)
            center <= window[15];
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            difference_valid  <= 1'b0;
            difference_second <= 1'b0;
        end else if (ref_start) begin
            difference_valid  <= 1'b0;
            difference_second <= 1'b0;
        end else begin
            difference_valid  <= first_half | second_half;
            difference_second <= second_half;
        end
    end

    // COEFFICIENT SUM
    // Every coefficient is a sum of signed powers of two. Terms of the two halves share an
    // adder input where the halves alternate, so the tree has twelve inputs and the running sum.
    //   first half:  2567 a + 753 b + 72 c + 7 d
    //   second half:  348 a + 165 b + 26 c + d
    wire signed [24:0] a = {{12{difference_a[12]}}, difference_a};
    wire signed [24:0] b = {{12{difference_b[12]}}, difference_b};
    wire signed [24:0] c = {{12{difference_c[12]}}, difference_c};
    wire signed [24:0] d = {{12{difference_d[12]}}, difference_d};
    reg  signed [24:0] partial;

    wire signed [24:0] positive = (a <<< 9)
                                + b
                                + (difference_second ? b <<< 7 : a <<< 11)
                                + (difference_second ? b <<< 5 : b <<< 10)
                                + (difference_second ? b <<< 2 : a <<< 3)
                                + (difference_second ? c <<< 5 : c <<< 6)
                                + (difference_second ? c <<< 1 : c <<< 3)
                                + (difference_second ? d       : d <<< 3);

    wire signed [24:0] negative = (difference_second ? a <<< 7 : b <<< 8)
                                + (difference_second ? a <<< 5 : b <<< 4)
                                + (difference_second ? a <<< 2 : a)
                                + (difference_second ? c <<< 3 : d);

    wire signed [24:0] total = (difference_second ? partial : 25'sd0) + positive - negative;

    always @(posedge gated_clk) begin
        if (difference_valid && !difference_second)
            partial <= total;
        if (difference_valid && difference_second) begin
            an_i <= {{2{center[11]}}, center};
            an_q <= {total[24], total[24:12]};
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n)
            an_valid <= 1'b0;
        else
            an_valid <= difference_valid & difference_second & ~ref_start;
    end

endmodule
