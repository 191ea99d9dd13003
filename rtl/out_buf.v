// Output buffer: writes rotated bins into the I and Q SRAMs and drains them as the compressed stream.
module out_buf (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    // ROTATED BINS
    input  wire        bin_valid,
    input  wire [31:0] bin_i,
    input  wire [31:0] bin_q,
    output wire        bin_ready,
    output reg         stall,

    // OUTPUT SRAMS
    output wire        out_i_en,
    output wire        out_i_we,
    output wire [8:0]  out_i_addr,
    output reg  [63:0] out_i_wdata,
    input  wire [63:0] out_i_rdata,
    output wire        out_q_en,
    output wire        out_q_we,
    output wire [8:0]  out_q_addr,
    output reg  [63:0] out_q_wdata,
    input  wire [63:0] out_q_rdata,

    // STREAM
    output reg  [31:0] stream_data,
    output reg         stream_last,
    output reg         stream_valid,
    input  wire        stream_ready,
    output reg         last_accepted,
    output wire        busy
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

    // WORD ACCOUNTING
    // Both counts run over two sweeps, so their difference is the number of words written
    // and not yet read by the drain. At 512 the next write would overwrite an undrained word.
    reg  [9:0] write_count;
    reg  [9:0] drain_count;
    wire [9:0] backlog = write_count - drain_count;
    wire       full    = backlog[9];

    // BIN PAIRING
    // The even bin waits in the low half of the write data. The next even bin can replace it in
    // the cycle the write is presented, because the SRAM takes the word at the end of that cycle.
    reg odd;   // an even bin is waiting for its partner

    assign bin_ready = ~odd | ~full;

    wire bin_take   = bin_valid & bin_ready;
    wire word_write = bin_take & odd;

    // DRAIN READS
    reg  [1:0] pair_slots;   // pairs held or in flight
    wire       word_read = ~word_write & (backlog != 10'd0) & (pair_slots != 2'd2);

    reg        request_en;
    reg        request_we;
    reg [8:0]  request_addr;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            odd          <= 1'b0;
            write_count  <= 10'd0;
            drain_count  <= 10'd0;
            request_en   <= 1'b0;
            request_we   <= 1'b0;
            request_addr <= 9'd0;
            out_i_wdata  <= 64'd0;
            out_q_wdata  <= 64'd0;
            stall        <= 1'b0;
        end else begin
            stall      <= bin_valid & ~bin_ready;
            request_en <= word_write | word_read;
            request_we <= word_write;

            if (bin_take & ~odd) begin
                odd                <= 1'b1;
                out_i_wdata[31:0]  <= bin_i;
                out_q_wdata[31:0]  <= bin_q;
            end

            if (word_write) begin
                odd                <= 1'b0;
                request_addr       <= write_count[8:0];
                out_i_wdata[63:32] <= bin_i;
                out_q_wdata[63:32] <= bin_q;
                write_count        <= write_count + 10'd1;
            end else if (word_read) begin
                request_addr <= drain_count[8:0];
                drain_count  <= drain_count + 10'd1;
            end
        end
    end

    assign out_i_en   = request_en;
    assign out_i_we   = request_we;
    assign out_i_addr = request_addr;
    assign out_q_en   = request_en;
    assign out_q_we   = request_we;
    assign out_q_addr = request_addr;

    // READ TAGS
    reg read_wait1;
    reg read_wait2;
    reg last_wait1;
    reg last_wait2;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_wait1 <= 1'b0;
            read_wait2 <= 1'b0;
            last_wait1 <= 1'b0;
            last_wait2 <= 1'b0;
        end else begin
            read_wait1 <= request_en & ~request_we;
            read_wait2 <= read_wait1;
            last_wait1 <= request_en & ~request_we & (request_addr == 9'd511);
            last_wait2 <= last_wait1;
        end
    end

    // PAIR BUFFER
    // Two pairs of words are held, so one drains while the next is read.
    reg [63:0] pair_i [0:1];
    reg [63:0] pair_q [0:1];
    reg [1:0]  pair_last;
    reg        pair_head;
    reg        pair_tail;
    reg [1:0]  pair_count;
    reg [1:0]  word_select;   // I low, Q low, I high, Q high

    wire skid_free;
    wire head_valid = (pair_count != 2'd0);
    wire push       = head_valid & skid_free;
    wire pair_pop   = push & (word_select == 2'd3);

    reg [31:0] head_word;

    always @(*) begin
        case (word_select)
            2'd0:    head_word = pair_i[pair_head][31:0];
            2'd1:    head_word = pair_q[pair_head][31:0];
            2'd2:    head_word = pair_i[pair_head][63:32];
            default: head_word = pair_q[pair_head][63:32];
        endcase
    end

    wire head_last = pair_last[pair_head] & (word_select == 2'd3);

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_i[0]   <= 64'd0;
            pair_i[1]   <= 64'd0;
            pair_q[0]   <= 64'd0;
            pair_q[1]   <= 64'd0;
            pair_last   <= 2'd0;
            pair_head   <= 1'b0;
            pair_tail   <= 1'b0;
            pair_count  <= 2'd0;
            pair_slots  <= 2'd0;
            word_select <= 2'd0;
        end else begin
            if (read_wait2) begin
                pair_i[pair_tail]    <= out_i_rdata;
                pair_q[pair_tail]    <= out_q_rdata;
                pair_last[pair_tail] <= last_wait2;
                pair_tail            <= ~pair_tail;
            end

            if (push) begin
                word_select <= word_select + 2'd1;
            end

            if (pair_pop) begin
                pair_head <= ~pair_head;
            end

            pair_count <= pair_count + {1'b0, read_wait2} - {1'b0, pair_pop};
            pair_slots <= pair_slots + {1'b0, word_read} - {1'b0, pair_pop};
        end
    end

    // SKID BUFFER
    // Only this buffer sees stream_ready; the drain above works from the registered skid state.
    reg        skid_valid;
    reg [31:0] skid_data;
    reg        skid_last;

    assign skid_free = ~skid_valid;

    wire taken     = stream_valid & stream_ready;
    wire output_free = ~stream_valid | taken;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_valid  <= 1'b0;
            stream_data   <= 32'd0;
            stream_last   <= 1'b0;
            skid_valid    <= 1'b0;
            skid_data     <= 32'd0;
            skid_last     <= 1'b0;
            last_accepted <= 1'b0;
        end else begin
            last_accepted <= taken & stream_last;

            if (output_free) begin
                if (skid_valid) begin
                    stream_valid <= 1'b1;
                    stream_data  <= skid_data;
                    stream_last  <= skid_last;
                    skid_valid   <= 1'b0;
                end else if (push) begin
                    stream_valid <= 1'b1;
                    stream_data  <= head_word;
                    stream_last  <= head_last;
                end else begin
                    stream_valid <= 1'b0;
                end
            end else if (push) begin
                skid_valid <= 1'b1;
                skid_data  <= head_word;
                skid_last  <= head_last;
            end
        end
    end

    // STATUS
    assign busy = odd | (backlog != 10'd0) | (pair_slots != 2'd0) | stream_valid | skid_valid;

    // ACTIVITY
    // The clock also runs during reset, so every flop is cleared even where a simulation
    // starts with the reset low and never sees it fall.
    assign active = ~rst_n | bin_valid | busy | request_en | read_wait1 | read_wait2 | stall | last_accepted;

endmodule
