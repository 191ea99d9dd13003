// Eight-word asynchronous FIFO carrying one lane's samples into the core clock domain.
module async_fifo (
    // WRITE SIDE
    input  wire        wr_clk,
    input  wire        wr_rst_n,
    input  wire [11:0] wr_data,

    // READ SIDE
    input  wire        rd_clk,
    input  wire        rd_rst_n,
    input  wire        rd_clear,
    output wire        rd_valid,
    output reg  [11:0] rd_data
);

    reg  [11:0] mem [0:7];

    // WRITE POINTER
    reg        armed;
    reg  [3:0] wr_bin;
    reg  [3:0] wr_gray;
    wire [3:0] rd_gray_sync;
    wire [3:0] wr_bin_next = wr_bin + 4'd1;
    wire       wr_full = (wr_gray == {~rd_gray_sync[3:2], rd_gray_sync[1:0]});
    wire       wr_push = armed & ~wr_full;

    // The side arms on its first edge out of reset and writes from the next one,
    // which fixes which sample becomes sample 0 of the lane.
    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            armed <= 1'b0;
        end else begin
            armed <= 1'b1;
        end
    end

    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_bin  <= 4'd0;
            wr_gray <= 4'd0;
        end else if (wr_push) begin
            wr_bin  <= wr_bin_next;
            wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
        end
    end

    always @(posedge wr_clk) begin
        if (wr_push) begin
            mem[wr_bin[2:0]] <= wr_data;
        end
    end

    // POINTER SYNCHRONIZERS
    reg  [3:0] rd_gray;
    wire [3:0] wr_gray_sync;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_ptr_sync
            sync_2ff u_wr_ptr_sync (
                .clk   (rd_clk),
                .rst_n (rd_rst_n),
                .d     (wr_gray[bit_index]),
                .q     (wr_gray_sync[bit_index])
            );

            sync_2ff u_rd_ptr_sync (
                .clk   (wr_clk),
                .rst_n (wr_rst_n),
                .d     (rd_gray[bit_index]),
                .q     (rd_gray_sync[bit_index])
            );
        end
    endgenerate

    // READ POINTER
    reg  [3:0] rd_bin;
    reg        pop_valid;
    wire [3:0] rd_bin_next = rd_bin + 4'd1;
    wire       rd_empty = (rd_gray == wr_gray_sync);
    wire       rd_pop = ~rd_empty & ~rd_clear;

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_bin    <= 4'd0;
            rd_gray   <= 4'd0;
            pop_valid <= 1'b0;
        end else if (rd_clear) begin
            rd_bin    <= 4'd0;
            rd_gray   <= 4'd0;
            pop_valid <= 1'b0;
        end else begin
            pop_valid <= rd_pop;
            if (rd_pop) begin
                rd_bin  <= rd_bin_next;
                rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
            end
        end
    end

    // The words stay stable in the write domain until the synchronized pointer shows them,
    // so they are read here without a synchronizer.
    always @(posedge rd_clk) begin
        if (rd_pop) begin
            rd_data <= mem[rd_bin[2:0]];
        end
    end

    // A lane reset can reach the pointer synchronizers one cycle before the clear,
    // so a word popped in the cycle before the clear is dropped here.
    assign rd_valid = pop_valid & ~rd_clear;

endmodule
