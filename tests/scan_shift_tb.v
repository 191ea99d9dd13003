// Scan shift through every chain of the stitched netlist in shift mode.
`timescale 1ns/1ps
module scan_shift_tb;

    localparam integer CHAINS = 8;
    localparam integer FLUSH = 1200;          // longer than any chain
    localparam integer PATTERN = 256;
    localparam real    HALF_PERIOD = 20.0;

    // PORTS
    reg         core_clk = 1'b0;
    reg         core_rst_n = 1'b1;
    reg         scan_clk = 1'b0;
    reg         test_mode = 1'b1;
    reg         scan_en = 1'b1;
    reg  [7:0]  scan_in = 8'd0;
    wire [7:0]  scan_out;
    reg         lane_a_clk = 1'b0;
    reg         lane_a_rst_n = 1'b1;
    reg  [5:0]  lane_a_data = 6'd0;
    reg         lane_b_clk = 1'b0;
    reg         lane_b_rst_n = 1'b1;
    reg  [5:0]  lane_b_data = 6'd0;
    reg         reg_req = 1'b0;
    reg         reg_we = 1'b0;
    reg  [11:0] reg_addr = 12'd0;
    reg  [31:0] reg_wdata = 32'd0;
    wire        reg_ack;
    wire [31:0] reg_rdata;
    wire [31:0] stream_data;
    wire        stream_last;
    wire        stream_valid;
    reg         stream_ready = 1'b0;
    reg         sweep_trig = 1'b0;
    reg  [71:0] pt_in_data = 72'd0;
    reg         pt_in_valid = 1'b0;
    wire [71:0] pt_out_data;
    wire        pt_out_valid;

    pnc dut (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .scan_clk     (scan_clk),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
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

    // SHIFT
    // Inputs change half a period after the rising edge, so the falling-edge flops at the head of
    // the lane chains see them settled too.
    integer cycle;
    reg [PATTERN-1:0] pattern [0:CHAINS-1];
    integer length [0:CHAINS-1];
    integer errors;
    integer chain;
    integer bit_index;

    task shift_one(input [7:0] value);
        begin
            #(1.0);
            scan_in = value;
            #(HALF_PERIOD - 1.0);
            scan_clk = 1'b1;
            #(HALF_PERIOD);
            scan_clk = 1'b0;
            cycle = cycle + 1;
        end
    endtask

    initial begin
        errors = 0;
        cycle = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = -1;
            pattern[chain] = {$random, $random, $random, $random, $random, $random, $random, $random};
        end

        // FLUSH WITH ZEROS
        repeat (FLUSH) begin
            shift_one(8'h00);
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (scan_out[chain] !== 1'b0) begin
                $display("chain %0d: scan_out is %b after %0d zeros", chain, scan_out[chain], FLUSH);
                errors = errors + 1;
            end
        end

        // LENGTH OF EACH CHAIN
        // A single one enters every chain, and the cycle at which it leaves is the chain's length.
        shift_one(8'hFF);
        for (bit_index = 1; bit_index <= FLUSH; bit_index = bit_index + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (scan_out[chain] === 1'b1 && length[chain] < 0) begin
                    length[chain] = bit_index;
                end
            end
            shift_one(8'h00);
        end
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (length[chain] < 0) begin
                $display("chain %0d: the marker never came out", chain);
                errors = errors + 1;
            end else begin
                $display("chain %0d: %0d flops", chain, length[chain]);
            end
        end

        // PATTERN
        // Each chain gets its own random pattern, which must come out unchanged after its length.
        for (bit_index = 0; bit_index < PATTERN + FLUSH; bit_index = bit_index + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (length[chain] > 0 && bit_index >= length[chain] && bit_index - length[chain] < PATTERN) begin
                    if (scan_out[chain] !== pattern[chain][bit_index - length[chain]]) begin
                        if (errors < 20) begin
                            $display("chain %0d: bit %0d came out %b, expected %b", chain, bit_index - length[chain],
                                     scan_out[chain], pattern[chain][bit_index - length[chain]]);
                        end
                        errors = errors + 1;
                    end
                end
            end
            shift_one({pattern[7][bit_index % PATTERN] & (bit_index < PATTERN),
                       pattern[6][bit_index % PATTERN] & (bit_index < PATTERN),
                       pattern[5][bit_index % PATTERN] & (bit_index < PATTERN),
                       pattern[4][bit_index % PATTERN] & (bit_index < PATTERN),
                       pattern[3][bit_index % PATTERN] & (bit_index < PATTERN),
                       pattern[2][bit_index % PATTERN] & (bit_index < PATTERN),
                       pattern[1][bit_index % PATTERN] & (bit_index < PATTERN),
                       pattern[0][bit_index % PATTERN] & (bit_index < PATTERN)});
        end

        if (errors == 0) begin
            $display("SCAN SHIFT PASS");
        end else begin
            $display("SCAN SHIFT FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
