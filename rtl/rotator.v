// Rotator: turns each compressed bin by minus its residual phase with an iterative CORDIC.
module rotator #(
    parameter LANES = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,

    // ACCUMULATORS
    input  wire                  acc_valid,
    input  wire [LANES*36-1:0]   acc_i,
    input  wire [LANES*36-1:0]   acc_q,
    output wire                  acc_ready,

    // RESIDUAL READS
    input  wire [9:0]            read_limit,
    output reg                   resid_rd_en,
    output wire                  resid_rd_we,
    output reg  [8:0]            resid_rd_addr,
    output wire [31:0]           resid_rd_wdata,
    input  wire [31:0]           resid_rd_rdata,
    output reg  [9:0]            read_ptr,
    output reg                   sweep_read_done,

    // ROTATED BINS
    output wire                  bin_valid,
    output wire [31:0]           bin_i,
    output wire [31:0]           bin_q,
    input  wire                  bin_ready
);

    // Two iterations a cycle give a bin every 8 cycles a core, so one core serves 4 lanes.
    localparam CORES = (LANES + 3) / 4;
    localparam integer LAST_LANE = LANES - 1;

    // CLOCK GATE
    wire gated_clk;
    wire active;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (active),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // HOLD REGISTER
    reg                 hold_valid;
    reg [LANES*36-1:0]  hold_i;
    reg [LANES*36-1:0]  hold_q;
    reg [2:0]           hold_lane;   // next lane to load
    reg [9:0]           bin_index;   // sweep bin of the next load

    assign acc_ready = ~hold_valid;

    // RESIDUAL FETCH
    reg [9:0]  fetch_count;   // words requested in the current sweep
    reg        fetch_guard;   // lets read_limit follow the sweep change
    reg [1:0]  fetch_slots;   // words held or in flight
    reg        fetch_wait1;
    reg        fetch_wait2;
    reg [31:0] residual_word [0:1];
    reg        residual_head;
    reg        residual_tail;
    reg [1:0]  residual_count;

    wire residual_available = (residual_count != 2'd0);
    wire bin_load;
    wire residual_pop = bin_load & bin_index[0];
    wire bin_available = hold_valid & residual_available;

    wire fetch = (fetch_count < read_limit) & ~fetch_count[9] & ~fetch_guard & ~sweep_read_done
               & (fetch_slots != 2'd2);

    assign resid_rd_we    = 1'b0;
    assign resid_rd_wdata = 32'd0;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            resid_rd_en     <= 1'b0;
            resid_rd_addr   <= 9'd0;
            fetch_count     <= 10'd0;
            fetch_guard     <= 1'b0;
            fetch_slots     <= 2'd0;
            fetch_wait1     <= 1'b0;
            fetch_wait2     <= 1'b0;
            read_ptr        <= 10'd0;
            sweep_read_done <= 1'b0;
        end else begin
            resid_rd_en <= fetch;
            fetch_wait1 <= resid_rd_en;
            fetch_wait2 <= fetch_wait1;

            if (fetch) begin
                resid_rd_addr <= fetch_count[8:0];
            end

            fetch_slots <= fetch_slots + {1'b0, fetch} - {1'b0, residual_pop};

            // READ POINTER
            // A word counts as read once its request has been presented to the SRAM.
            fetch_guard     <= sweep_read_done;
            sweep_read_done <= (read_ptr == 10'd511) & resid_rd_en;

            if (sweep_read_done) begin
                read_ptr    <= 10'd0;
                fetch_count <= 10'd0;
            end else begin
                read_ptr    <= read_ptr + {9'd0, resid_rd_en};
                fetch_count <= fetch_count + {9'd0, fetch};
            end
        end
    end

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            residual_word[0] <= 32'd0;
            residual_word[1] <= 32'd0;
            residual_head    <= 1'b0;
            residual_tail    <= 1'b0;
            residual_count   <= 2'd0;
        end else begin
            if (fetch_wait2) begin
                residual_word[residual_tail] <= resid_rd_rdata;
                residual_tail                <= ~residual_tail;
            end

            if (residual_pop) begin
                residual_head <= ~residual_head;
            end

            residual_count <= residual_count + {1'b0, fetch_wait2} - {1'b0, residual_pop};
        end
    end

    // BIN LOAD
    // The quadrant fold of the rotation is applied as a bin leaves the hold register for a core.
    wire [31:0] residual_current = residual_word[residual_head];
    wire [15:0] residual_phase   = bin_index[0] ? residual_current[31:16] : residual_current[15:0];
    wire [15:0] angle            = 16'd0 - residual_phase;
    wire        fold             = angle[15] ^ angle[14];

    reg [35:0] lane_i;
    reg [35:0] lane_q;

    integer index;

    always @(*) begin
        lane_i = hold_i[35:0];
        lane_q = hold_q[35:0];

        for (index = 1; index < LANES; index = index + 1) begin
            if (hold_lane == index[2:0]) begin
                lane_i = hold_i[36*index +: 36];
                lane_q = hold_q[36*index +: 36];
            end
        end
    end

    wire [37:0] lane_x  = {{2{lane_i[35]}}, lane_i};
    wire [37:0] lane_y  = {{2{lane_q[35]}}, lane_q};
    wire [37:0] start_x = fold ? 38'd0 - lane_x : lane_x;
    wire [37:0] start_y = fold ? 38'd0 - lane_y : lane_y;
    wire [19:0] start_z = {angle[15] ^ fold, angle[14:0], 4'd0};

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
            hold_i     <= {LANES*36{1'b0}};
            hold_q     <= {LANES*36{1'b0}};
            hold_lane  <= 3'd0;
            bin_index  <= 10'd0;
        end else begin
            if (bin_load) begin
                hold_lane <= hold_lane + 3'd1;
                bin_index <= bin_index + 10'd1;

                // Lanes past bin 1,023 in a sweep's last group are dropped.
                if (hold_lane == LAST_LANE[2:0] || bin_index == 10'd1023) begin
                    hold_valid <= 1'b0;
                end
            end

            if (acc_valid) begin
                hold_valid <= 1'b1;
                hold_i     <= acc_i;
                hold_q     <= acc_q;
                hold_lane  <= 3'd0;
            end
        end
    end

    // CORDIC CORES
    reg [CORES-1:0] load_core;   // one-hot, next core to load
    reg [CORES-1:0] emit_core;   // one-hot, next core to emit

    wire [CORES-1:0] core_load;
    wire [CORES-1:0] core_running;
    wire [CORES-1:0] result_valid;
    wire [CORES-1:0] result_take;
    wire [37:0]      result_x [0:CORES-1];
    wire [37:0]      result_y [0:CORES-1];

    assign bin_load    = |core_load;
    assign result_take = emit_core & {CORES{bin_ready}} & result_valid;

    genvar core;
    generate
        for (core = 0; core < CORES; core = core + 1) begin : g_core
            reg        running;
            reg [2:0]  step;
            reg [37:0] x;
            reg [37:0] y;
            reg [19:0] z;
            reg        done;
            reg [37:0] done_x;
            reg [37:0] done_y;

            // ARCTANGENT TABLE
            reg [39:0] atan_pair;

            always @(*) begin
                case (step)
                    3'd0:    atan_pair = {20'd131072, 20'd77376};
                    3'd1:    atan_pair = {20'd40884, 20'd20753};
                    3'd2:    atan_pair = {20'd10417, 20'd5213};
                    3'd3:    atan_pair = {20'd2607, 20'd1304};
                    3'd4:    atan_pair = {20'd652, 20'd326};
                    3'd5:    atan_pair = {20'd163, 20'd81};
                    3'd6:    atan_pair = {20'd41, 20'd20};
                    default: atan_pair = {20'd10, 20'd5};
                endcase
            end

            wire [19:0] atan_even = atan_pair[39:20];
            wire [19:0] atan_odd  = atan_pair[19:0];

            // ITERATIONS 2 x STEP AND 2 x STEP + 1
            wire [4:0] shift_even = {1'b0, step, 1'b0};
            wire [4:0] shift_odd  = {1'b0, step, 1'b1};

            wire        turn_even = ~z[19];
            wire [37:0] y_even    = $signed(y) >>> shift_even;
            wire [37:0] x_even    = $signed(x) >>> shift_even;
            wire [37:0] x_mid     = turn_even ? x - y_even : x + y_even;
            wire [37:0] y_mid     = turn_even ? y + x_even : y - x_even;
            wire [19:0] z_mid     = turn_even ? z - atan_even : z + atan_even;

            wire        turn_odd  = ~z_mid[19];
            wire [37:0] y_odd     = $signed(y_mid) >>> shift_odd;
            wire [37:0] x_odd     = $signed(x_mid) >>> shift_odd;
            wire [37:0] x_next    = turn_odd ? x_mid - y_odd : x_mid + y_odd;
            wire [37:0] y_next    = turn_odd ? y_mid + x_odd : y_mid - x_odd;
            wire [19:0] z_next    = turn_odd ? z_mid - atan_odd : z_mid + atan_odd;

            // A finished bin waits in its core while the result register is still full.
            wire finishing = running & (step == 3'd7);
            wire result_free = ~done | result_take[core];
            wire advance = running & (~finishing | result_free);

            assign core_load[core] = bin_available & load_core[core] & (~running | (finishing & result_free));

            always @(posedge gated_clk or negedge rst_n) begin
                if (!rst_n) begin
                    running <= 1'b0;
                    step    <= 3'd0;
                    x       <= 38'd0;
                    y       <= 38'd0;
                    z       <= 20'd0;
                    done    <= 1'b0;
                    done_x  <= 38'd0;
                    done_y  <= 38'd0;
                end else begin
                    if (core_load[core]) begin
                        running <= 1'b1;
                        step    <= 3'd0;
                        x       <= start_x;
                        y       <= start_y;
                        z       <= start_z;
                    end else if (advance) begin
                        running <= ~finishing;
                        step    <= step + 3'd1;
                        x       <= x_next;
                        y       <= y_next;
                        z       <= z_next;
                    end

                    if (finishing & result_free) begin
                        done   <= 1'b1;
                        done_x <= x_next;
                        done_y <= y_next;
                    end else if (result_take[core]) begin
                        done <= 1'b0;
                    end
                end
            end

            assign core_running[core] = running;
            assign result_valid[core] = done;
            assign result_x[core]     = done_x;
            assign result_y[core]     = done_y;
        end
    endgenerate

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            load_core <= 1;
            emit_core <= 1;
        end else begin
            if (bin_load) begin
                load_core <= (load_core << 1) | (load_core >> (CORES - 1));
            end

            if (|result_take) begin
                emit_core <= (emit_core << 1) | (emit_core >> (CORES - 1));
            end
        end
    end

    // OUTPUT ROUNDING
    reg [37:0] emit_x;
    reg [37:0] emit_y;

    integer select;

    always @(*) begin
        emit_x = result_x[0];
        emit_y = result_y[0];

        for (select = 1; select < CORES; select = select + 1) begin
            if (emit_core[select]) begin
                emit_x = result_x[select];
                emit_y = result_y[select];
            end
        end
    end

    wire [37:0] rounded_x = emit_x + 38'd8;
    wire [37:0] rounded_y = emit_y + 38'd8;

    assign bin_valid = |(emit_core & result_valid);
    assign bin_i     = rounded_x[35:4];
    assign bin_q     = rounded_y[35:4];

    // ACTIVITY
    // The clock also runs during reset, so every flop is cleared even where a simulation
    // starts with the reset low and never sees it fall.
    assign active = ~rst_n | acc_valid | hold_valid | fetch | resid_rd_en | fetch_wait1 | fetch_wait2
                  | sweep_read_done | fetch_guard | (|result_valid) | (|core_running);

endmodule
