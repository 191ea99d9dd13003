// Sweep control: trigger, capture windows, estimator and compression sequencing, sweep records.
module sweep_ctrl #(
    parameter integer CORE_MHZ = 115   // grade: the core clock in MHz, 115 or 133
) (
    input  wire        clk,
    input  wire        rst_n,

    // SWEEP TRIGGER PIN
    input  wire        sweep_trig,

    // LANE SAMPLES
    input  wire        lane_a_valid,
    input  wire [11:0] lane_a_sample,
    input  wire        lane_a_clear,
    input  wire        lane_b_valid,
    input  wire [11:0] lane_b_sample,
    input  wire        lane_b_clear,

    // REGISTER FILE
    input  wire        cfg_force_nominal,
    input  wire [2:0]  cfg_nominal_slot,
    input  wire [15:0] cfg_trace_delay,
    input  wire [15:0] cfg_ref_delay,
    input  wire [7:0]  cfg_kernel_offset,
    input  wire [17:0] cfg_ref_min,
    input  wire [8:0]  cfg_ref_low_limit,
    input  wire [31:0] cfg_deskew,
    input  wire [15:0] cfg_gain,
    input  wire [31:0] cfg_nom_rate,
    input  wire [31:0] cfg_nom_curve,

    // TRACE CAPTURE
    output reg         trace_start,
    output reg         trace_bank,
    output reg         trace_valid,
    output reg  [11:0] trace_sample,
    output reg         trace_close,

    // REFERENCE CAPTURE
    output reg         ref_start,
    output reg         ref_valid,
    output reg  [11:0] ref_sample,

    // PHASE TRACKING
    output reg         track_abort,
    output reg  [31:0] sweep_deskew,
    output reg  [15:0] sweep_gain,
    output reg  [17:0] sweep_ref_min,
    output reg  [8:0]  sweep_ref_low_limit,
    input  wire        track_done,
    input  wire        track_ref_low,

    // KERNEL GENERATION
    output reg         kernel_start,
    output reg  [2:0]  kernel_slot,
    output reg  [7:0]  sweep_kernel_offset,
    input  wire        kernel_done,

    // RESIDUAL GENERATION
    output reg         resid_start,
    output reg         resid_fallback,
    output reg  [31:0] sweep_nom_rate,
    output reg  [31:0] sweep_nom_curve,
    output reg  [9:0]  resid_write_limit,
    input  wire        resid_done,
    input  wire [9:0]  resid_written,
    input  wire [1:0]  resid_posted,     // residual writes held behind rotator reads

    // COMPRESSION
    output reg         comp_start,
    output reg         comp_bank,
    output reg  [10:0] comp_length,
    output reg  [2:0]  comp_slot,
    output reg         comp_running,
    input  wire        comp_done,

    // ROTATOR
    output reg  [9:0]  rotator_read_limit,
    input  wire [9:0]  rotator_read_ptr,
    input  wire        rotator_read_done,

    // STREAM
    input  wire        last_accepted,

    // STATUS
    output reg         trace_open,
    output reg         ref_open,
    output reg         est_busy,
    output wire        stream_draining,
    output reg  [15:0] trig_accepted,
    output reg  [15:0] trig_dropped,
    output wire        trig_drop_counted,
    output reg  [31:0] lane_a_count,
    output reg  [31:0] lane_b_count,
    output reg  [15:0] kernel_latency,
    output wire [31:0] last_sweep,
    output wire [31:0] sweep_cycles,
    output wire [31:0] last_trace_index,
    output wire [31:0] last_ref_index
);

    localparam [10:0] TRACE_LENGTH = 11'd1024;
    localparam [8:0]  REF_LENGTH   = 9'd289;
    // Window core cycles per 1,024 samples: 2,473 at 115 MHz, 5% over 2.3 core cycles a sample, and
    // 2,867 at 133.3 MHz, 5% over the 2.67 core cycles of the lane's 20 ns.
    localparam [11:0] DEADLINE_RATE = (CORE_MHZ == 133) ? 12'd2867 : 12'd2473;

    // TRIGGER EDGE
    reg trig_pin;
    reg trig_prev;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trig_pin  <= 1'b0;
            trig_prev <= 1'b0;
        end else begin
            trig_pin  <= sweep_trig;
            trig_prev <= trig_pin;
        end
    end

    wire trig_cycle = trig_pin & ~trig_prev;

    // ACCEPT OR DROP
    reg  [15:0] sweep_number;    // number of the next accepted sweep
    reg  [1:0]  bank_busy;
    wire        trig_drop   = trace_open | ref_open | est_busy | bank_busy[sweep_number[0]];
    wire        trig_accept = trig_cycle & ~trig_drop;

    // A dropped trigger is counted at the edge that ends its trigger cycle, and the same pulse sets
    // the sticky STATUS.TRIGGER_DROPPED.
    assign trig_drop_counted = trig_cycle & trig_drop;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_number  <= 16'd0;
            trig_accepted <= 16'd0;
            trig_dropped  <= 16'd0;
        end else begin
            if (trig_accept) begin
                sweep_number  <= sweep_number + 16'd1;
                trig_accepted <= trig_accepted + 16'd1;
            end

            if (trig_drop_counted) begin
                trig_dropped <= trig_dropped + 16'd1;
            end
        end
    end

    // SWEEP SETTINGS
    // Settings are latched in the trigger cycle and hold for the whole sweep.
    reg [16:0] trace_span;    // delay plus length, in samples
    reg [16:0] ref_span;

    always @(posedge clk) begin
        if (trig_accept) begin
            trace_span          <= {1'b0, cfg_trace_delay} + {6'd0, TRACE_LENGTH};
            ref_span            <= {1'b0, cfg_ref_delay} + {8'd0, REF_LENGTH};
            sweep_kernel_offset <= cfg_kernel_offset;
            sweep_ref_min       <= cfg_ref_min;
            sweep_ref_low_limit <= cfg_ref_low_limit;
            sweep_deskew        <= cfg_deskew;
            sweep_gain          <= cfg_gain;
            sweep_nom_rate      <= cfg_nom_rate;
            sweep_nom_curve     <= cfg_nom_curve;
        end
    end

    // DEADLINE
    // A window of span samples is late in cycle c after the trigger cycle when c x 1024 exceeds
    // span x DEADLINE_RATE. The budget counts whole samples of DEADLINE_RATE/1024 cycles, and the
    // remainder is kept in units of 1/1024 cycle, so no multiplier is needed.
    reg  [16:0] budget;       // floor(c x 1024 / DEADLINE_RATE)
    reg  [11:0] remainder;    // (c x 1024) mod DEADLINE_RATE
    wire [12:0] remainder_step = {1'b0, remainder} + 13'd1024;
    wire        budget_carry   = (remainder_step >= {1'b0, DEADLINE_RATE});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            budget    <= 17'd0;
            remainder <= 12'd0;
        end else if (trig_accept) begin
            budget    <= 17'd0;
            remainder <= 12'd1024;
        end else if (budget != 17'h1FFFF) begin
            budget    <= budget + {16'd0, budget_carry};
            remainder <= budget_carry ? remainder_step[11:0] - DEADLINE_RATE : remainder_step[11:0];
        end
    end

    wire trace_late = (budget > trace_span) | ((budget == trace_span) & (remainder != 12'd0));
    wire ref_late   = (budget > ref_span) | ((budget == ref_span) & (remainder != 12'd0));

    // LANE SAMPLE COUNTS
    // Each count is split into halves with a registered carry, which keeps the incrementers
    // at 16 bits. The high half steps in the same cycle as the low half wraps, so the count
    // is exact in every cycle.
    reg a_low_full;   // low half of the lane A count is all ones
    reg b_low_full;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_a_count <= 32'd0;
            lane_b_count <= 32'd0;
            a_low_full   <= 1'b0;
            b_low_full   <= 1'b0;
        end else begin
            if (lane_a_clear) begin
                lane_a_count <= 32'd0;
                a_low_full   <= 1'b0;
            end else if (lane_a_valid) begin
                lane_a_count[15:0]  <= lane_a_count[15:0] + 16'd1;
                lane_a_count[31:16] <= lane_a_count[31:16] + {15'd0, a_low_full};
                a_low_full          <= (lane_a_count[15:0] == 16'hFFFE);
            end

            if (lane_b_clear) begin
                lane_b_count <= 32'd0;
                b_low_full   <= 1'b0;
            end else if (lane_b_valid) begin
                lane_b_count[15:0]  <= lane_b_count[15:0] + 16'd1;
                lane_b_count[31:16] <= lane_b_count[31:16] + {15'd0, b_low_full};
                b_low_full          <= (lane_b_count[15:0] == 16'hFFFE);
            end
        end
    end

    // LANE ACTIVITY
    // The gap rule applies only once a lane has delivered a sample since its read side left reset,
    // so a window that opens right after a reset waits for sample 0 and is judged by its deadline.
    reg lane_a_running;
    reg lane_b_running;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane_a_running <= 1'b0;
            lane_b_running <= 1'b0;
        end else begin
            if (lane_a_clear) begin
                lane_a_running <= 1'b0;
            end else if (lane_a_valid) begin
                lane_a_running <= 1'b1;
            end
            if (lane_b_clear) begin
                lane_b_running <= 1'b0;
            end else if (lane_b_valid) begin
                lane_b_running <= 1'b1;
            end
        end
    end

    // TRACE WINDOW
    reg  [15:0] trace_skip;
    reg  [10:0] trace_taken;
    reg  [2:0]  trace_gap;       // consecutive cycles without a lane A sample
    reg         cap_trace_lost;
    reg         cap_trace_closed;
    reg  [31:0] cap_trace_index;

    wire trace_lost_now = trace_open & (lane_a_clear | trace_late | (lane_a_running & ~lane_a_valid & (trace_gap == 3'd7)));
    wire trace_arrival  = trace_open & lane_a_valid & ~lane_a_clear & ~trace_late;
    wire trace_take     = trace_arrival & (trace_skip == 16'd0);
    wire trace_full_now = trace_take & (trace_taken == TRACE_LENGTH - 11'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trace_open       <= 1'b0;
            trace_skip       <= 16'd0;
            trace_taken      <= 11'd0;
            trace_gap        <= 3'd0;
            cap_trace_lost   <= 1'b0;
            cap_trace_closed <= 1'b0;
            cap_trace_index  <= 32'd0;
        end else if (trig_accept) begin
            trace_open       <= 1'b1;
            trace_skip       <= cfg_trace_delay;
            trace_taken      <= 11'd0;
            trace_gap        <= (lane_a_valid | ~lane_a_running) ? 3'd0 : 3'd1;
            cap_trace_lost   <= 1'b0;
            cap_trace_closed <= 1'b0;
            cap_trace_index  <= 32'd0;
        end else if (trace_open) begin
            trace_gap <= (lane_a_valid | ~lane_a_running) ? 3'd0 : trace_gap + 3'd1;

            if (trace_arrival && trace_skip != 16'd0) begin
                trace_skip <= trace_skip - 16'd1;
            end

            if (trace_take) begin
                trace_taken <= trace_taken + 11'd1;
            end

            if (trace_take && trace_taken == 11'd0) begin
                cap_trace_index <= lane_a_count;
            end

            if (trace_lost_now || trace_full_now) begin
                trace_open       <= 1'b0;
                cap_trace_closed <= 1'b1;
            end

            if (trace_lost_now) begin
                cap_trace_lost <= 1'b1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            trace_start <= 1'b0;
            trace_valid <= 1'b0;
            trace_close <= 1'b0;
            trace_bank  <= 1'b0;
        end else begin
            trace_start <= trig_accept;
            trace_valid <= trace_take;
            trace_close <= trace_lost_now | trace_full_now;
            if (trig_accept) begin
                trace_bank <= sweep_number[0];
            end
        end
    end

    always @(posedge clk) begin
        trace_sample <= lane_a_sample;
    end

    // REFERENCE WINDOW
    reg  [15:0] ref_skip;
    reg  [8:0]  ref_taken;
    reg  [2:0]  ref_gap;
    reg         cap_ref_lost;
    reg  [31:0] cap_ref_index;

    wire ref_lost_now = ref_open & (lane_b_clear | ref_late | (lane_b_running & ~lane_b_valid & (ref_gap == 3'd7)));
    wire ref_arrival  = ref_open & lane_b_valid & ~lane_b_clear & ~ref_late;
    wire ref_take     = ref_arrival & (ref_skip == 16'd0);
    wire ref_full_now = ref_take & (ref_taken == REF_LENGTH - 9'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_open      <= 1'b0;
            ref_skip      <= 16'd0;
            ref_taken     <= 9'd0;
            ref_gap       <= 3'd0;
            cap_ref_lost  <= 1'b0;
            cap_ref_index <= 32'd0;
        end else if (trig_accept) begin
            ref_open      <= 1'b1;
            ref_skip      <= cfg_ref_delay;
            ref_taken     <= 9'd0;
            ref_gap       <= (lane_b_valid | ~lane_b_running) ? 3'd0 : 3'd1;
            cap_ref_lost  <= 1'b0;
            cap_ref_index <= 32'd0;
        end else if (ref_open) begin
            ref_gap <= (lane_b_valid | ~lane_b_running) ? 3'd0 : ref_gap + 3'd1;

            if (ref_arrival && ref_skip != 16'd0) begin
                ref_skip <= ref_skip - 16'd1;
            end

            if (ref_take) begin
                ref_taken <= ref_taken + 9'd1;
            end

            if (ref_take && ref_taken == 9'd0) begin
                cap_ref_index <= lane_b_count;
            end

            if (ref_lost_now || ref_full_now) begin
                ref_open <= 1'b0;
            end

            if (ref_lost_now) begin
                cap_ref_lost <= 1'b1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_start   <= 1'b0;
            ref_valid   <= 1'b0;
            track_abort <= 1'b0;
        end else begin
            ref_start   <= trig_accept;
            ref_valid   <= ref_take;
            track_abort <= ref_lost_now;
        end
    end

    always @(posedge clk) begin
        ref_sample <= lane_b_sample;
    end

    // ESTIMATOR SEQUENCE
    reg        track_running;
    reg        kernel_running;
    reg        resid_running;
    reg        resid_finishing;   // done seen, posted writes still draining
    reg        cap_forced;
    reg        cap_ref_low;
    reg        cap_fallback;
    reg        cap_kernel_ready;
    reg [15:0] cap_number;
    reg [1:0]  resid_finished;    // residual tables written since reset, modulo 4

    wire fallback_now = cap_ref_lost | track_ref_low | cap_forced;
    wire track_end    = track_running & track_done;
    wire kernel_end   = kernel_running & kernel_done;
    wire resid_end    = resid_finishing & (resid_posted == 2'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            est_busy         <= 1'b0;
            track_running    <= 1'b0;
            kernel_running   <= 1'b0;
            resid_running    <= 1'b0;
            resid_finishing  <= 1'b0;
            cap_forced       <= 1'b0;
            cap_ref_low      <= 1'b0;
            cap_fallback     <= 1'b0;
            cap_kernel_ready <= 1'b0;
            cap_number       <= 16'd0;
            resid_finished   <= 2'd0;
            kernel_start     <= 1'b0;
            kernel_slot      <= 3'd0;
            resid_start      <= 1'b0;
            resid_fallback   <= 1'b0;
        end else begin
            kernel_start <= 1'b0;
            resid_start  <= 1'b0;

            if (trig_accept) begin
                est_busy         <= 1'b1;
                track_running    <= 1'b1;
                cap_forced       <= cfg_force_nominal;
                cap_ref_low      <= 1'b0;
                cap_fallback     <= 1'b0;
                cap_kernel_ready <= 1'b0;
                cap_number       <= sweep_number;
            end

            if (track_end) begin
                track_running <= 1'b0;
                cap_ref_low   <= track_ref_low;
                cap_fallback  <= fallback_now;
                if (fallback_now) begin
                    cap_kernel_ready <= 1'b1;
                    resid_start      <= 1'b1;
                    resid_fallback   <= 1'b1;
                end else begin
                    kernel_start   <= 1'b1;
                    kernel_slot    <= {1'b0, cap_number[0], ~cap_number[0]};
                    kernel_running <= 1'b1;
                end
            end

            if (kernel_end) begin
                kernel_running   <= 1'b0;
                cap_kernel_ready <= 1'b1;
                resid_start      <= 1'b1;
                resid_fallback   <= 1'b0;
            end

            // written still shows the previous sweep in the start cycle, so the
            // rotator limit follows resid_gen only from the cycle after it.
            if (resid_start) begin
                resid_running <= 1'b1;
            end

            if (resid_running && resid_done) begin
                resid_running   <= 1'b0;
                resid_finishing <= 1'b1;
            end

            if (resid_end) begin
                resid_finishing <= 1'b0;
                est_busy        <= 1'b0;
                resid_finished  <= resid_finished + 2'd1;
            end
        end
    end

    // KERNEL LATENCY
    reg [15:0] latency_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            latency_count  <= 16'd0;
            kernel_latency <= 16'd0;
        end else begin
            if (ref_full_now) begin
                latency_count <= 16'd0;
            end else if (latency_count != 16'hFFFF) begin
                latency_count <= latency_count + 16'd1;
            end

            // kernel_gen raises done one cycle after its last tap write, and the
            // count starts one cycle late to match.
            if (kernel_end) begin
                kernel_latency <= latency_count;
            end
        end
    end

    // COMPRESSION START
    reg        cap_comp_started;
    reg [1:0]  comp_started_count;  // sweeps compressed since reset, modulo 4

    wire comp_go = cap_trace_closed & cap_kernel_ready & ~cap_comp_started & ~comp_running;
    wire [2:0] comp_slot_next = cap_fallback ? cfg_nominal_slot : {1'b0, cap_number[0], ~cap_number[0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_comp_started   <= 1'b0;
            comp_start         <= 1'b0;
            comp_running       <= 1'b0;
            comp_bank          <= 1'b0;
            comp_length        <= 11'd0;
            comp_slot          <= 3'd0;
            comp_started_count <= 2'd0;
            bank_busy          <= 2'b00;
        end else begin
            comp_start <= comp_go;

            if (comp_go) begin
                cap_comp_started   <= 1'b1;
                comp_running       <= 1'b1;
                comp_bank          <= cap_number[0];
                comp_length        <= trace_taken;
                comp_slot          <= comp_slot_next;
                comp_started_count <= comp_started_count + 2'd1;
            end else if (comp_running && comp_done) begin
                comp_running <= 1'b0;
            end

            if (comp_running && comp_done) begin
                bank_busy[comp_bank] <= 1'b0;
            end

            if (trig_accept) begin
                cap_comp_started           <= 1'b0;
                bank_busy[sweep_number[0]] <= 1'b1;
            end
        end
    end

    // SWEEP RECORDS
    // A record is written when its compression starts and read as the published record once
    // its last stream word is accepted. The stream drains in order, which keeps at most three
    // records pending, and the published entry is not reused before the next publication.
    reg [15:0] record_number [0:3];
    reg [31:0] record_trace  [0:3];
    reg [31:0] record_ref    [0:3];
    reg [7:0]  record_flags  [0:3];   // slot and the five status flags
    reg [1:0]  record_read;
    reg        published;

    wire [1:0] record_write = comp_started_count;
    wire [1:0] record_last  = record_read - 2'd1;

    integer entry;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (entry = 0; entry < 4; entry = entry + 1) begin
                record_number[entry] <= 16'd0;
                record_trace[entry]  <= 32'd0;
                record_ref[entry]    <= 32'd0;
                record_flags[entry]  <= 8'd0;
            end
        end else if (comp_go) begin
            record_number[record_write] <= cap_number;
            record_trace[record_write]  <= cap_trace_index;
            record_ref[record_write]    <= cap_ref_index;
            record_flags[record_write]  <= {comp_slot_next, cap_fallback, cap_forced, cap_ref_low, cap_ref_lost, cap_trace_lost};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_read <= 2'd0;
            published   <= 1'b0;
        end else if (last_accepted) begin
            record_read <= record_read + 2'd1;
            published   <= 1'b1;
        end
    end

    assign last_sweep       = {published, 7'd0, record_flags[record_last], record_number[record_last]};
    assign last_trace_index = record_trace[record_last];
    assign last_ref_index   = record_ref[record_last];

    assign stream_draining = (comp_started_count != record_read);

    // SWEEP TIME
    sweep_timer u_sweep_timer (
        .clk           (clk),
        .rst_n         (rst_n),
        .trig_accept   (trig_accept),
        .last_accepted (last_accepted),
        .sweep_cycles  (sweep_cycles)
    );

    always @(posedge clk) begin
        assert (!rst_n || !(comp_go && (comp_started_count - record_read) == 2'd3))
        else $error("sweep_ctrl: a fourth sweep record would overwrite the published one");
    end

    // RESIDUAL TABLE SHARING
    // resid_gen and the rotator each walk the sweeps in order, so the difference of their
    // finished-sweep counts tells whether they work on the same sweep or one sweep apart.
    reg  [1:0] rotator_finished;
    wire [1:0] sweeps_apart   = resid_finished - rotator_finished;
    wire [9:0] resid_landed   = resid_written - {8'd0, resid_posted};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rotator_finished <= 2'd0;
        end else if (rotator_read_done) begin
            rotator_finished <= rotator_finished + 2'd1;
        end
    end

    always @(*) begin
        case (sweeps_apart)
            2'd0: begin
                resid_write_limit  = 10'd512;
                rotator_read_limit = (resid_running | resid_finishing) ? resid_landed : 10'd0;
            end
            2'd1: begin
                resid_write_limit  = rotator_read_ptr;
                rotator_read_limit = 10'd512;
            end
            default: begin
                resid_write_limit  = 10'd0;
                rotator_read_limit = 10'd512;
            end
        endcase
    end

endmodule
