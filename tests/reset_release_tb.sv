`timescale 1ns / 1ps

module reset_release_tb;

    // GRADE
    localparam real CORE_PERIOD = (`PNC_GRADE == 133) ? 7.5 : 8.7;
    localparam [31:0] GRADE_VALUE = (`PNC_GRADE == 133) ? 32'd1 : 32'd0;
    localparam real LANE_PERIOD = 20.0;
    localparam real LANE_A_PHASE = 3.1;
    localparam real LANE_B_PHASE = 11.9;

    // REGISTER ADDRESSES
    localparam [11:0] ADDR_ID = 12'h000;
    localparam [11:0] ADDR_TRACE_DELAY = 12'h002;
    localparam [11:0] ADDR_REF_DELAY = 12'h003;
    localparam [11:0] ADDR_DESKEW = 12'h007;
    localparam [11:0] ADDR_TRIG_ACCEPTED = 12'h011;
    localparam [11:0] ADDR_TRIG_DROPPED = 12'h012;
    localparam [11:0] ADDR_GRADE = 12'h017;
    localparam [11:0] ADDR_LAST_SWEEP = 12'h018;
    localparam [11:0] ADDR_LAST_TRACE_INDEX = 12'h019;
    localparam [11:0] ADDR_LAST_REF_INDEX = 12'h01A;
    localparam [11:0] ADDR_READ_HIGH = 12'h01F;
    localparam [11:0] ADDR_ESTIMATE = 12'h200;
    localparam [11:0] ADDR_TRACE = 12'h600;

    // SETTINGS
    // A trace delay of 40 samples is within the 45 that pnc133 allows inside its whole-sweep bound,
    // so both grades run it, and a reference window of 16 + 289 samples ends well inside the trace.
    localparam [31:0] TRACE_DELAY_NORMAL = 32'd40;
    localparam [31:0] REF_DELAY_NORMAL = 32'd16;
    localparam [31:0] DESKEW_RESET = 32'h0000_0040;
    // c0 = c3 = 64 carries u[0] into v[3] and from there into every estimate word, which the
    // identity deskew does not.
    localparam [31:0] DESKEW_FIRST_POINT = 32'h4000_0040;
    localparam [15:0] GAIN_RESET = 16'd256;
    localparam [17:0] REF_MIN_RESET = 18'd256;
    localparam integer REF_LOW_LIMIT_RESET = 32;

    // LATE SYNCHRONIZERS
    localparam integer LATE_LANE_A_READ = 1;
    localparam integer LATE_LANE_B_READ = 2;
    localparam integer LATE_CORE = 3;

    // CLOCKS
    reg core_clk = 1'b0;
    reg lane_a_clk = 1'b0;
    reg lane_b_clk = 1'b0;

    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

    initial begin
        #(LANE_A_PHASE);
        forever begin
            lane_a_clk = ~lane_a_clk;
            #(LANE_PERIOD / 2.0);
        end
    end

    initial begin
        #(LANE_B_PHASE);
        forever begin
            lane_b_clk = ~lane_b_clk;
            #(LANE_PERIOD / 2.0);
        end
    end

    // INPUTS
    reg core_rst_n;
    reg lane_a_rst_n;
    reg lane_b_rst_n;
    reg [5:0] lane_a_data;
    reg [5:0] lane_b_data;
    reg reg_req = 1'b0;
    reg reg_we = 1'b0;
    reg [11:0] reg_addr = 12'd0;
    reg [31:0] reg_wdata = 32'd0;
    reg stream_ready = 1'b1;
    reg sweep_trig = 1'b0;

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
        .pt_in_data   (72'd0),
        .pt_in_valid  (1'b0),
        .pt_out_data  (pt_out_data),
        .pt_out_valid (pt_out_valid)
    );

    // ADC SEQUENCES
    // Lane A sends a scrambled count that is never 0, so a sample names its own number modulo 4,095.
    function automatic [11:0] adc_a(input longint number);
        adc_a = 12'(1 + (number * 37) % 4095);
    endfunction

    // Lane B sends a half-rate tone on an offset. Every sample is positive and every Hilbert Q sum is
    // exactly 0, so a zero in place of the first reference sample moves Q[0] by a whole step.
    function automatic [11:0] adc_b(input longint number);
        adc_b = (number % 2 == 0) ? 12'd1600 : 12'd800;
    endfunction

    function automatic integer signed_sample(input [11:0] sample);
        signed_sample = (sample >= 12'd2048) ? integer'(sample) - 4096 : integer'(sample);
    endfunction

    // LANE DRIVERS
    // Sample n has its high half on the pins around rising edge n and its low half around the
    // falling edge after it, each changed a quarter period from the capturing edge.
    longint lane_a_edges = 0;
    longint lane_b_edges = 0;
    reg [11:0] lane_a_next;
    reg [11:0] lane_b_next;

    initial begin
        lane_a_next = adc_a(1);
        lane_b_next = adc_b(1);
        lane_a_data = lane_a_next[11:6];
        lane_b_data = lane_b_next[11:6];
    end

    always @(posedge lane_a_clk) begin
        lane_a_edges = lane_a_edges + 1;
        lane_a_next = adc_a(lane_a_edges);
        #(LANE_PERIOD / 4.0) lane_a_data = lane_a_next[5:0];
    end

    always @(negedge lane_a_clk) begin
        lane_a_next = adc_a(lane_a_edges + 1);
        #(LANE_PERIOD / 4.0) lane_a_data = lane_a_next[11:6];
    end

    always @(posedge lane_b_clk) begin
        lane_b_edges = lane_b_edges + 1;
        lane_b_next = adc_b(lane_b_edges);
        #(LANE_PERIOD / 4.0) lane_b_data = lane_b_next[5:0];
    end

    always @(negedge lane_b_clk) begin
        lane_b_next = adc_b(lane_b_edges + 1);
        #(LANE_PERIOD / 4.0) lane_b_data = lane_b_next[11:6];
    end

    // CORE EDGES AND STREAM
    longint core_edges = 0;
    integer stream_words = 0;
    integer sweep_words = 0;
    integer sweeps_drained = 0;

    always @(posedge core_clk) begin
        core_edges = core_edges + 1;
        if (stream_valid === 1'b1 && stream_ready) begin
            stream_words = stream_words + 1;
            if (stream_last === 1'b1) begin
                sweep_words = stream_words;
                stream_words = 0;
                sweeps_drained = sweeps_drained + 1;
            end
        end
    end

    // RESULTS
    integer errors = 0;
    integer case_errors [1:5];
    integer case_run [1:5];
    integer current_case = 0;
    string case_name;

    task automatic fail(input string text);
        errors = errors + 1;
        if (current_case >= 1 && current_case <= 5) begin
            case_errors[current_case] = case_errors[current_case] + 1;
        end
        $error("%s: %s", case_name, text);
    endtask

    // REGISTER PORT
    task automatic reg_access(input bit write, input [11:0] address, input [31:0] wdata, output [31:0] rdata);
        integer cycles;
        @(negedge core_clk);
        reg_we = write;
        reg_addr = address;
        reg_wdata = wdata;
        reg_req = 1'b1;
        cycles = 0;
        do begin
            @(negedge core_clk);
            cycles = cycles + 1;
        end while (reg_ack !== 1'b1 && cycles < 60);
        rdata = reg_rdata;
        if (reg_ack !== 1'b1) begin
            fail($sformatf("no reg_ack within 60 cycles for address 0x%03h", address));
            rdata = 32'hxxxx_xxxx;
        end
        reg_req = 1'b0;
        reg_we = 1'b0;
        @(negedge core_clk);
    endtask

    task automatic reg_write(input [11:0] address, input [31:0] wdata);
        reg [31:0] unused;
        reg_access(1'b1, address, wdata, unused);
    endtask

    task automatic reg_read(input [11:0] address, output [31:0] rdata);
        reg_access(1'b0, address, 32'd0, rdata);
    endtask

    task automatic expect_register(input string register, input [11:0] address, input [31:0] expected);
        reg [31:0] value;
        reg_read(address, value);
        if (value !== expected) begin
            fail($sformatf("%s read 0x%08h, expected 0x%08h", register, value, expected));
        end
    endtask

    // ESTIMATOR MODEL
    // The Hilbert filter, CORDIC vectoring, unwrap, deskew and integration of the specification's
    // Estimator section, on the 289 reference samples that start at lane B ADC sample `first`.
    localparam integer HILBERT_TAPS [0:7] = '{2567, 753, 348, 165, 72, 26, 7, 1};
    localparam integer ATAN_TABLE [0:15] = '{131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163,
                                             81, 41, 20, 10, 5};

    reg [31:0] model_estimate [0:255];
    integer model_weak;

    function automatic void run_model(input longint first, input [31:0] deskew);
        integer reference [0:288];
        reg [15:0] phase [0:258];
        reg signed [23:0] unwrapped [0:258];
        reg signed [15:0] step;
        reg signed [17:0] x, y, x_next, y_next;
        reg [19:0] z;
        reg signed [7:0] c0, c1, c2, c3;
        reg signed [39:0] deskew_sum;
        reg signed [23:0] deskewed;
        reg [23:0] product;
        reg [31:0] sweep_phase;
        longint q_sum;
        integer i, j, k, m, centre;

        for (i = 0; i < 289; i = i + 1) begin
            reference[i] = signed_sample(adc_b(first + i));
        end

        // analytic samples and their phase
        model_weak = 0;
        for (j = 0; j < 259; j = j + 1) begin
            centre = j + 15;
            q_sum = 0;
            for (m = 0; m < 8; m = m + 1) begin
                q_sum = q_sum + longint'(HILBERT_TAPS[m]) *
                        (reference[centre - (2 * m + 1)] - reference[centre + (2 * m + 1)]);
            end
            x = reference[centre];
            y = 18'(q_sum >>> 12);
            if (x < 0) begin
                x = -x;
                y = -y;
                z = 20'h8_0000;
            end else begin
                z = 20'h0_0000;
            end
            for (i = 0; i < 16; i = i + 1) begin
                if (y >= 0) begin
                    x_next = x + (y >>> i);
                    y_next = y - (x >>> i);
                    z = z + 20'(ATAN_TABLE[i]);
                end else begin
                    x_next = x - (y >>> i);
                    y_next = y + (x >>> i);
                    z = z - 20'(ATAN_TABLE[i]);
                end
                x = x_next;
                y = y_next;
            end
            phase[j] = z[19:4];
            if ($unsigned(x) < REF_MIN_RESET) begin
                model_weak = model_weak + 1;
            end
        end

        // unwrap
        unwrapped[0] = {{8{phase[0][15]}}, phase[0]};
        for (j = 1; j < 259; j = j + 1) begin
            step = phase[j] - phase[j - 1];
            unwrapped[j] = unwrapped[j - 1] + step;
        end

        // deskew and integration
        c0 = deskew[7:0];
        c1 = deskew[15:8];
        c2 = deskew[23:16];
        c3 = deskew[31:24];
        sweep_phase = 32'd0;
        for (k = 0; k < 256; k = k + 1) begin
            j = k + 3;
            deskew_sum = c0 * unwrapped[j] + c1 * unwrapped[j - 1] + c2 * unwrapped[j - 2] + c3 * unwrapped[j - 3];
            deskewed = deskew_sum >>> 6;
            product = deskewed * GAIN_RESET;
            sweep_phase = sweep_phase + {product, 8'h00};
            model_estimate[k] = sweep_phase;
        end
    endfunction

    // SAMPLE 0
    // Sample 0 of a lane has its high half on the pins at the second rising lane edge after the
    // write side's reset input rises, or one period later for a release within 1 ns of an edge.
    // Each bench release keeps 1 ns from every rising lane edge, and 1.6 ns after it, since a held
    // synchronizer input can share its net with the write side's and then rises 0.6 ns later.
    longint lane_a_zero;
    longint lane_b_zero;

    function automatic bit clear_of_lane_edges(input real release_time, input real lane_phase);
        real since_edge;
        since_edge = release_time - lane_phase;
        since_edge = since_edge - LANE_PERIOD * $floor(since_edge / LANE_PERIOD);
        clear_of_lane_edges = (since_edge > 1.0) && (since_edge < LANE_PERIOD - 1.6);
    endfunction

    // Returns 0.2 ns before a release point: 0.3 ns before a rising core edge and clear of both
    // lanes' rising edges.
    task automatic wait_release_point();
        real release_time;
        forever begin
            @(posedge core_clk);
            release_time = $realtime + CORE_PERIOD - 0.3;
            if (clear_of_lane_edges(release_time, LANE_A_PHASE) && clear_of_lane_edges(release_time, LANE_B_PHASE)) begin
                break;
            end
        end
        #(release_time - 0.2 - $realtime);
    endtask

    // SWEEPS
    integer sweep_number = 0;

    task automatic wait_sweep(input integer drained_before);
        integer cycles;
        cycles = 0;
        while (sweeps_drained == drained_before && cycles < 16000) begin
            @(negedge core_clk);
            cycles = cycles + 1;
        end
        if (sweeps_drained == drained_before) begin
            fail("the sweep's last stream word did not come within 16,000 cycles");
        end else if (sweep_words != 2048) begin
            fail($sformatf("the sweep sent %0d stream words, expected 2,048", sweep_words));
        end
        repeat (4) @(negedge core_clk);
    endtask

    function automatic string record_text(input [31:0] record);
        string flags;
        flags = "";
        if (record[16]) flags = {flags, " TRACE_LOST"};
        if (record[17]) flags = {flags, " REF_LOST"};
        if (record[18]) flags = {flags, " REF_LOW"};
        if (record[19]) flags = {flags, " FORCED"};
        if (record[20]) flags = {flags, " FALLBACK"};
        if (flags == "") flags = " no flags";
        record_text = $sformatf("sweep %0d,%s, kernel slot %0d, valid %0d", record[15:0], flags, record[23:21],
                                record[31]);
    endfunction

    // The published record of the sweep just drained must be clean, with the generated kernel of
    // its number. Returns the first trace and reference indices.
    task automatic check_record(output [31:0] trace_index, output [31:0] ref_index, output bit ref_lost);
        reg [31:0] record;
        reg [31:0] expected;
        expected = {1'b1, 7'd0, 3'(1 + sweep_number % 2), 5'd0, 16'(sweep_number)};
        reg_read(ADDR_LAST_SWEEP, record);
        reg_read(ADDR_LAST_TRACE_INDEX, trace_index);
        reg_read(ADDR_LAST_REF_INDEX, ref_index);
        ref_lost = (record[17] !== 1'b0);
        $display("  LAST_SWEEP 0x%08h (%s), LAST_TRACE_INDEX %0d, LAST_REF_INDEX %0d", record, record_text(record),
                 trace_index, ref_index);
        if (record !== expected) begin
            fail($sformatf("LAST_SWEEP read 0x%08h (%s), expected 0x%08h (%s)", record, record_text(record),
                           expected, record_text(expected)));
        end
    endtask

    // The trace bank holds four samples a word, sample 4w + t in bits [12t + 11 : 12t] of word w.
    // Sample 0 of the window must be lane A ADC sample `low` or `high`, and the rest must follow on.
    // Returns the ADC number that sample 0 of the window matched.
    task automatic check_trace(input longint low, input longint high, output longint matched);
        reg [11:0] trace [0:1023];
        reg [31:0] bits_low;
        reg [31:0] bits_high;
        reg [47:0] word;
        longint first;
        integer w, t, i, differ, zeros, unknown, first_differ;

        for (w = 0; w < 256; w = w + 1) begin
            reg_read(ADDR_TRACE + 12'((sweep_number % 2) * 256 + w), bits_low);
            reg_read(ADDR_READ_HIGH, bits_high);
            word = {bits_high[15:0], bits_low};
            for (t = 0; t < 4; t = t + 1) begin
                trace[4 * w + t] = word[12 * t +: 12];
            end
        end

        first = -1;
        for (longint number = high; number >= low; number = number - 1) begin
            if (trace[0] === adc_a(number)) first = number;
        end
        if (first < 0) begin
            if (low == high) begin
                fail($sformatf("trace sample 0 read 0x%03h, expected lane A ADC sample %0d (0x%03h)", trace[0], low,
                               adc_a(low)));
            end else begin
                fail($sformatf("trace sample 0 read 0x%03h, expected lane A ADC sample %0d (0x%03h) or %0d (0x%03h)",
                               trace[0], low, adc_a(low), high, adc_a(high)));
            end
            first = low;
        end
        matched = first;

        differ = 0;
        zeros = 0;
        unknown = 0;
        first_differ = -1;
        for (i = 0; i < 1024; i = i + 1) begin
            if (trace[i] === 12'd0) zeros = zeros + 1;
            if (^trace[i] === 1'bx) unknown = unknown + 1;
            if (trace[i] !== adc_a(first + i)) begin
                differ = differ + 1;
                if (first_differ < 0) first_differ = i;
            end
        end
        if (differ != 0) begin
            fail($sformatf("%0d of 1,024 trace samples differ from lane A ADC samples %0d on (%0d zero, %0d unknown), the first at sample %0d: read 0x%03h, expected 0x%03h",
                           differ, first, zeros, unknown, first_differ, trace[first_differ], adc_a(first + first_differ)));
        end
        if (differ == 0) begin
            $display("  trace of sweep %0d: 1,024 samples from lane A ADC sample %0d (0x%03h) on", sweep_number, first,
                     trace[0]);
        end
    endtask

    // The estimate SRAM must hold the model's estimate of the reference that starts at lane B ADC
    // sample `low` or `high`. Returns the ADC number that matched.
    task automatic check_estimate(input longint low, input longint high, input [31:0] deskew, output longint matched);
        reg [31:0] estimate [0:255];
        reg [31:0] first_model [0:255];
        integer k, differ, first_differ;
        longint number;

        for (k = 0; k < 256; k = k + 1) begin
            reg_read(ADDR_ESTIMATE + 12'(k), estimate[k]);
        end

        matched = -1;
        for (number = low; number <= high && matched < 0; number = number + 1) begin
            run_model(number, deskew);
            if (number == low) first_model = model_estimate;
            if (model_weak > REF_LOW_LIMIT_RESET) begin
                fail($sformatf("the model finds %0d weak reference samples, so the lane B sequence is unfit", model_weak));
            end
            differ = 0;
            for (k = 0; k < 256; k = k + 1) begin
                if (estimate[k] !== model_estimate[k]) differ = differ + 1;
            end
            if (differ == 0) matched = number;
        end

        if (matched < 0) begin
            differ = 0;
            first_differ = -1;
            for (k = 0; k < 256; k = k + 1) begin
                if (estimate[k] !== first_model[k]) begin
                    differ = differ + 1;
                    if (first_differ < 0) first_differ = k;
                end
            end
            fail($sformatf("%0d of 256 estimate words differ from the estimate of lane B ADC samples %0d on%s, the first at word %0d: read 0x%08h, expected 0x%08h",
                           differ, low, (high > low) ? $sformatf(" (or %0d on)", high) : "", first_differ,
                           estimate[first_differ], first_model[first_differ]));
            matched = low;
        end else begin
            $display("  estimate of sweep %0d: 256 words as the model gives for lane B ADC samples %0d on", sweep_number,
                     matched);
        end
    endtask

    // BRING-UP
    task automatic bring_up();
        case_name = "bring-up";
        #1.0;
        core_rst_n = 1'b0;
        lane_a_rst_n = 1'b0;
        lane_b_rst_n = 1'b0;
        repeat (8) @(posedge core_clk);

        wait_release_point();
        #0.2;
        core_rst_n = 1'b1;
        lane_a_rst_n = 1'b1;
        lane_b_rst_n = 1'b1;
        lane_a_zero = lane_a_edges + 2;
        lane_b_zero = lane_b_edges + 2;
        sweep_number = 0;
        repeat (4) @(negedge core_clk);

        expect_register("ID", ADDR_ID, 32'h504E_4303);
        expect_register("GRADE", ADDR_GRADE, GRADE_VALUE);
    endtask

    // CORE RESET CASES
    // The core reset is released with the lanes running and the trigger held high, while one
    // synchronizer's input keeps the level it had just before the release until 0.6 ns after it,
    // past the core edge that takes the release. The sweep that the held trigger starts must be clean.
    reg held_level;

    task automatic core_release_case(input integer number, input integer late);
        reg [31:0] trace_index;
        reg [31:0] ref_index;
        bit ref_lost;
        integer drained;
        longint matched;

        current_case = number;
        case_run[number] = 1;
        case (late)
            LATE_LANE_A_READ: case_name = "case 1, core reset with the lane A read-side synchronizer late";
            LATE_LANE_B_READ: case_name = "case 2, core reset with the lane B read-side synchronizer late";
            default: case_name = "case 3, core reset with the core synchronizer late";
        endcase
        $display("%0.1f ns: %s", $realtime, case_name);

        // settings of normal use, which the reset returns to 0
        reg_write(ADDR_TRACE_DELAY, TRACE_DELAY_NORMAL);
        reg_write(ADDR_REF_DELAY, REF_DELAY_NORMAL);

        // reset with the trigger high
        @(negedge core_clk);
        core_rst_n = 1'b0;
        stream_words = 0;
        repeat (6) @(negedge core_clk);
        sweep_trig = 1'b1;
        repeat (6) @(negedge core_clk);
        drained = sweeps_drained;

        // release with one input held
        wait_release_point();
        case (late)
            LATE_LANE_A_READ: begin
                held_level = dut.u_lane_a_rd_rst_sync.rst_in_n;
                force dut.u_lane_a_rd_rst_sync.rst_in_n = held_level;
            end
            LATE_LANE_B_READ: begin
                held_level = dut.u_lane_b_rd_rst_sync.rst_in_n;
                force dut.u_lane_b_rd_rst_sync.rst_in_n = held_level;
            end
            default: begin
                held_level = dut.u_core_rst_sync.rst_in_n;
                force dut.u_core_rst_sync.rst_in_n = held_level;
            end
        endcase
        #0.2;
        core_rst_n = 1'b1;
        lane_a_zero = lane_a_edges + 2;
        lane_b_zero = lane_b_edges + 2;
        sweep_number = 0;
        #0.6;
        case (late)
            LATE_LANE_A_READ: release dut.u_lane_a_rd_rst_sync.rst_in_n;
            LATE_LANE_B_READ: release dut.u_lane_b_rd_rst_sync.rst_in_n;
            default: release dut.u_core_rst_sync.rst_in_n;
        endcase

        repeat (12) @(negedge core_clk);
        sweep_trig = 1'b0;
        expect_register("TRACE_DELAY", ADDR_TRACE_DELAY, 32'd0);
        expect_register("REF_DELAY", ADDR_REF_DELAY, 32'd0);

        // one clean sweep from sample 0 of each lane
        wait_sweep(drained);
        expect_register("TRIG_ACCEPTED", ADDR_TRIG_ACCEPTED, 32'd1);
        expect_register("TRIG_DROPPED", ADDR_TRIG_DROPPED, 32'd0);
        check_record(trace_index, ref_index, ref_lost);
        if (trace_index !== 32'd0) fail($sformatf("LAST_TRACE_INDEX read %0d, expected 0", trace_index));
        if (ref_index !== 32'd0) fail($sformatf("LAST_REF_INDEX read %0d, expected 0", ref_index));
        check_trace(lane_a_zero + trace_index, lane_a_zero + trace_index, matched);
        if (!ref_lost) check_estimate(lane_b_zero + ref_index, lane_b_zero + ref_index, DESKEW_RESET, matched);
        sweep_number = sweep_number + 1;
    endtask

    // LANE RESET CASES
    // The write side's reset input is forced high 0.3 ns before a rising lane edge and the lane
    // reset rises 0.3 ns after that edge. The trigger is sampled at the fifth core edge after the
    // lane reset rises: the lane clear has fallen by the fourth, and sample 0 is written no earlier
    // than the third lane edge after the forced release (60 ns), so the window waits for sample 0.
    task automatic lane_release_case(input integer number);
        reg [31:0] trace_index;
        reg [31:0] ref_index;
        bit ref_lost;
        integer drained;
        longint low;
        longint matched;
        longint released_at;
        bit lane_a;

        lane_a = (number == 4);
        current_case = number;
        case_run[number] = 1;
        case_name = lane_a ? "case 4, lane A reset split across a lane A edge"
                           : "case 5, lane B reset split across a lane B edge";
        $display("%0.1f ns: %s", $realtime, case_name);

        // sample 0 of the reset lane opens the window
        reg_write(ADDR_TRACE_DELAY, lane_a ? 32'd0 : TRACE_DELAY_NORMAL);
        reg_write(ADDR_REF_DELAY, lane_a ? REF_DELAY_NORMAL : 32'd0);
        reg_write(ADDR_DESKEW, lane_a ? DESKEW_RESET : DESKEW_FIRST_POINT);

        // lane reset
        @(negedge core_clk);
        if (lane_a) lane_a_rst_n = 1'b0;
        else lane_b_rst_n = 1'b0;
        repeat (10) @(negedge core_clk);
        drained = sweeps_drained;

        // release split across one lane edge
        if (lane_a) begin
            @(posedge lane_a_clk);
            #(LANE_PERIOD - 0.3);
            low = lane_a_edges + 2;
            force dut.u_lane_a_wr_rst_sync.rst_in_n = 1'b1;
            #0.6;
            lane_a_rst_n = 1'b1;
            released_at = core_edges;
            #0.2;
            release dut.u_lane_a_wr_rst_sync.rst_in_n;
        end else begin
            @(posedge lane_b_clk);
            #(LANE_PERIOD - 0.3);
            low = lane_b_edges + 2;
            force dut.u_lane_b_wr_rst_sync.rst_in_n = 1'b1;
            #0.6;
            lane_b_rst_n = 1'b1;
            released_at = core_edges;
            #0.2;
            release dut.u_lane_b_wr_rst_sync.rst_in_n;
        end

        // trigger
        while (core_edges < released_at + 4) @(posedge core_clk);
        @(negedge core_clk);
        sweep_trig = 1'b1;
        repeat (10) @(negedge core_clk);
        sweep_trig = 1'b0;

        // clean sweep whose window starts at sample 0
        wait_sweep(drained);
        check_record(trace_index, ref_index, ref_lost);
        if (lane_a) begin
            if (trace_index !== 32'd0) fail($sformatf("LAST_TRACE_INDEX read %0d, expected 0", trace_index));
            check_trace(low + trace_index, low + 1 + trace_index, matched);
            lane_a_zero = matched - trace_index;
            if (!ref_lost) check_estimate(lane_b_zero + ref_index, lane_b_zero + ref_index, DESKEW_RESET, matched);
        end else begin
            if (trace_index < TRACE_DELAY_NORMAL) begin
                fail($sformatf("LAST_TRACE_INDEX read %0d, expected at least TRACE_DELAY = %0d", trace_index,
                               TRACE_DELAY_NORMAL));
            end
            if (ref_index !== 32'd0) fail($sformatf("LAST_REF_INDEX read %0d, expected 0", ref_index));
            check_trace(lane_a_zero + trace_index, lane_a_zero + trace_index, matched);
            if (!ref_lost) begin
                check_estimate(low + ref_index, low + 1 + ref_index, DESKEW_FIRST_POINT, matched);
                lane_b_zero = matched - ref_index;
            end
        end
        sweep_number = sweep_number + 1;
    endtask

    // WATCHDOG
    initial begin
        #5_000_000.0;
        $fatal(1, "watchdog: the cases did not end within 5 ms");
    end

    // SEQUENCE
    integer only_case;

    initial begin
        for (int number = 1; number <= 5; number = number + 1) begin
            case_errors[number] = 0;
            case_run[number] = 0;
        end
        if (!$value$plusargs("case=%d", only_case)) only_case = 0;

        bring_up();
        if (only_case == 0 || only_case == 1) core_release_case(1, LATE_LANE_A_READ);
        if (only_case == 0 || only_case == 2) core_release_case(2, LATE_LANE_B_READ);
        if (only_case == 0 || only_case == 3) core_release_case(3, LATE_CORE);
        if (only_case == 0 || only_case == 4) lane_release_case(4);
        if (only_case == 0 || only_case == 5) lane_release_case(5);

        current_case = 0;
        for (int number = 1; number <= 5; number = number + 1) begin
            if (case_run[number]) begin
                $display("case %0d: %s", number, (case_errors[number] == 0) ? "pass" : "FAIL");
            end
        end
        if (errors == 0) begin
            $display("RESET RELEASE PASS");
        end else begin
            $display("RESET RELEASE FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
