// Trace buffer: packs lane A samples into the trace banks and feeds the MAC array a sliding sample window.
module trace_buf #(
    parameter LANES = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,

    // CAPTURE
    input  wire                  trace_start,
    input  wire                  trace_bank,
    input  wire                  trace_valid,
    input  wire [11:0]           trace_sample,
    input  wire                  trace_close,

    // COMPRESSION
    input  wire                  comp_start,
    input  wire                  comp_bank,
    input  wire [10:0]           comp_length,

    // WINDOW
    input  wire                  tap_issue,
    output reg                   window_ready,
    output wire [LANES*12-1:0]   window,

    // TRACE BANKS
    output reg                   bank0_en,
    output reg                   bank0_we,
    output reg  [7:0]            bank0_addr,
    output wire [47:0]           bank0_wdata,
    input  wire [47:0]           bank0_rdata,
    output reg                   bank1_en,
    output reg                   bank1_we,
    output reg  [7:0]            bank1_addr,
    output wire [47:0]           bank1_wdata,
    input  wire [47:0]           bank1_rdata
);

    // CLOCK GATE
    wire gated_clk;
    wire active;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (active),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // CAPTURE PACKING
    reg        capture_open;
    reg        capture_bank;
    reg [1:0]  fill;
    reg [35:0] pending;     // samples 0 to 2 of the open word
    reg [8:0]  write_word;  // bit 8 set once 256 words are written
    reg [47:0] write_data;

    wire [1:0]  fill_base     = trace_start ? 2'd0 : fill;
    wire [35:0] pending_base  = trace_start ? 36'd0 : pending;
    wire [8:0]  word_base     = trace_start ? 9'd0 : write_word;
    wire        bank_base     = trace_start ? trace_bank : capture_bank;
    wire        sample_take   = trace_valid & (capture_open | trace_start) & ~word_base[8];

    wire [47:0] word_next;

    genvar position;
    generate
        for (position = 0; position < 3; position = position + 1) begin : g_pack
            assign word_next[12*position+11:12*position] =
                (sample_take && fill_base == position) ? trace_sample : pending_base[12*position+11:12*position];
        end
    endgenerate

    assign word_next[47:36] = (sample_take && fill_base == 2'd3) ? trace_sample : 12'd0;

    wire [2:0] count_next = {1'b0, fill_base} + {2'b00, sample_take};
    wire       word_full  = count_next[2];
    wire       word_flush = trace_close & (count_next != 3'd0) & ~word_base[8];
    wire       word_write = word_full | word_flush;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_open <= 1'b0;
            capture_bank <= 1'b0;
            fill         <= 2'd0;
            pending      <= 36'd0;
            write_word   <= 9'd0;
            write_data   <= 48'd0;
        end else begin
            capture_open <= (capture_open | trace_start) & ~trace_close;
            capture_bank <= bank_base;

            if (word_write) begin
                fill       <= 2'd0;
                pending    <= 36'd0;
                write_word <= word_base + 9'd1;
                write_data <= word_next;
            end else begin
                fill       <= count_next[1:0];
                pending    <= word_next[35:0];
                write_word <= word_base;
            end
        end
    end

    assign bank0_wdata = write_data;
    assign bank1_wdata = write_data;

    // COMPRESSION SEQUENCE
    // The MAC array issues taps in lockstep with this unit: each issued tap reads the one new
    // sample that enters the window, so the bank read meets its kernel read at the multiplier.
    localparam integer GROUP_STEP = LANES - 30;   // last sample of a group to the first of the next

    reg        read_bank;
    reg [10:0] length;
    reg [4:0]  tap;
    reg [10:0] feed_index;  // next sample to enter the window
    reg [2:0]  startup;     // start-up samples still to request
    reg [10:0] startup_index;

    wire startup_read = (startup != 3'd0);
    wire tap_read     = tap_issue & (tap != 5'd0);

    wire [10:0] sample_index = startup_read ? startup_index : feed_index;
    wire        sample_zero  = (sample_index >= length) | sample_index[10];
    wire        comp_read    = (startup_read | tap_read) & ~sample_zero;

    wire [10:0] feed_step = (tap == 5'd31) ? GROUP_STEP[10:0] : 11'd1;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_bank     <= 1'b0;
            length        <= 11'd0;
            tap           <= 5'd0;
            feed_index    <= 11'd0;
            startup       <= 3'd0;
            startup_index <= 11'd0;
        end else if (comp_start) begin
            read_bank     <= comp_bank;
            length        <= comp_length;
            tap           <= 5'd0;
            feed_index    <= LANES[10:0];
            startup       <= LANES[2:0];
            startup_index <= 11'd0;
        end else begin
            if (startup_read) begin
                startup       <= startup - 3'd1;
                startup_index <= startup_index + 11'd1;
            end

            if (tap_issue) begin
                tap <= tap + 5'd1;
            end

            if (tap_read) begin
                feed_index <= feed_index + feed_step;
            end
        end
    end

    // BANK REQUESTS
    // A capture write and a compression read never meet on one bank, because a sweep
    // captures into a bank only after the compression that read it has ended.
    wire write0 = word_write & ~bank_base;
    wire write1 = word_write & bank_base;
    wire read0  = comp_read & ~read_bank;
    wire read1  = comp_read & read_bank;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            bank0_en   <= 1'b0;
            bank0_we   <= 1'b0;
            bank0_addr <= 8'd0;
            bank1_en   <= 1'b0;
            bank1_we   <= 1'b0;
            bank1_addr <= 8'd0;
        end else begin
            bank0_en <= write0 | read0;
            bank0_we <= write0;
            bank1_en <= write1 | read1;
            bank1_we <= write1;

            if (write0) begin
                bank0_addr <= word_base[7:0];
            end else if (read0) begin
                bank0_addr <= sample_index[9:2];
            end

            if (write1) begin
                bank1_addr <= word_base[7:0];
            end else if (read1) begin
                bank1_addr <= sample_index[9:2];
            end
        end
    end

    // READ TAGS
    // One tag per request cycle travels with the read until its data returns.
    localparam TAG_BITS = 9;

    wire tag_valid = startup_read | tap_issue;

    wire [TAG_BITS-1:0] tag_fields = {
        startup_read & (startup == 3'd1),           // last start-up sample
        startup_read,                               // shift into the restart window
        ~startup_read & (tap == LANES[4:0]),        // capture the next group's window
        ~startup_read & (tap != 5'd0),              // shift the window
        ~startup_read & (tap == 5'd0),              // load the window from the restart window
        sample_zero,
        read_bank,
        sample_index[1:0]
    };

    wire [TAG_BITS-1:0] tag_issue = tag_valid ? tag_fields : {TAG_BITS{1'b0}};

    reg [TAG_BITS-1:0] tag1;
    reg [TAG_BITS-1:0] tag2;
    reg [TAG_BITS-1:0] tag3;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            tag1 <= {TAG_BITS{1'b0}};
            tag2 <= {TAG_BITS{1'b0}};
            tag3 <= {TAG_BITS{1'b0}};
        end else begin
            tag1 <= tag_issue;
            tag2 <= tag1;
            tag3 <= tag2;
        end
    end

    wire       startup_last = tag3[8];
    wire       startup_data = tag3[7];
    wire       capture_data = tag3[6];
    wire       shift_data   = tag3[5];
    wire       load_data    = tag3[4];
    wire       zero_data    = tag3[3];
    wire       bank_data    = tag3[2];
    wire [1:0] select_data  = tag3[1:0];

    // WINDOW SHIFT
    reg [LANES*12-1:0] window_q;
    reg [LANES*12-1:0] restart_q;   // first window of the next group

    wire [47:0] read_word = bank_data ? bank1_rdata : bank0_rdata;
    reg  [11:0] read_sample;

    always @(*) begin
        case (select_data)
            2'd0:    read_sample = read_word[11:0];
            2'd1:    read_sample = read_word[23:12];
            2'd2:    read_sample = read_word[35:24];
            default: read_sample = read_word[47:36];
        endcase
    end

    wire [11:0]         feed          = zero_data ? 12'd0 : read_sample;
    wire [LANES*12-1:0] window_next   = {feed, window_q[LANES*12-1:12]};
    wire [LANES*12-1:0] restart_shift = {feed, restart_q[LANES*12-1:12]};

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            window_q     <= {LANES*12{1'b0}};
            restart_q    <= {LANES*12{1'b0}};
            window_ready <= 1'b0;
        end else begin
            if (load_data) begin
                window_q <= restart_q;
            end else if (shift_data) begin
                window_q <= window_next;
            end

            if (startup_data) begin
                restart_q <= restart_shift;
            end else if (capture_data) begin
                restart_q <= window_next;
            end

            if (comp_start) begin
                window_ready <= 1'b0;
            end else if (startup_data & startup_last) begin
                window_ready <= 1'b1;
            end
        end
    end

    assign window = window_q;

    // ACTIVITY
    // The clock also runs during reset, so every flop is cleared even where a simulation
    // starts with the reset low and never sees it fall.
    assign active = ~rst_n | trace_start | trace_valid | trace_close | comp_start | startup_read | tap_issue
                  | (|tag1) | (|tag2) | (|tag3) | bank0_en | bank1_en;

endmodule
