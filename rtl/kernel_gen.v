// Kernel generator that rotates 32 estimate points into a kernel slot.
module kernel_gen (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire [2:0]  slot,
    input  wire [7:0]  kernel_offset,
    input  wire [31:0] est_rd_data,
    input  wire        res_valid,
    input  wire        res_rotation,
    input  wire [17:0] res_x,
    input  wire [17:0] res_y,
    input  wire [4:0]  res_tag,
    output reg         est_rd_en,
    output reg  [7:0]  est_rd_addr,
    output reg         rot_valid,
    output wire [17:0] rot_x,
    output reg  [15:0] rot_angle,
    output reg  [4:0]  rot_tag,
    output reg         kernel_wr_en,
    output reg  [7:0]  kernel_wr_addr,
    output reg  [31:0] kernel_wr_data,
    output reg         done,
    output wire        busy
);

    localparam [17:0] AMPLITUDE = 18'd19000;

    assign rot_x = AMPLITUDE;

    // CONTROL
    reg       active;
    reg [2:0] slot_latched;
    reg [7:0] offset_latched;
    reg [5:0] read_count;
    reg [5:0] write_count;
    reg       read_wait;
    reg       read_ready;   // estimate word on est_rd_data

    wire finish = kernel_wr_en & (write_count == 6'd32);
    wire accept = active & res_valid & res_rotation;

    assign busy = active;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            done   <= 1'b0;
        end else begin
            active <= start | (active & ~finish);
            done   <= finish;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            slot_latched   <= slot;
            offset_latched <= kernel_offset;
        end
    end

    // ESTIMATE READS
    wire read_go = active & ~read_count[5];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            est_rd_en  <= 1'b0;
            read_wait  <= 1'b0;
            read_ready <= 1'b0;
        end else begin
            est_rd_en  <= read_go & ~start;
            read_wait  <= est_rd_en;
            read_ready <= read_wait;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            read_count <= 6'd0;
        end else if (read_go) begin
            est_rd_addr <= offset_latched + {2'b00, read_count};
            read_count  <= read_count + 6'd1;
        end
    end

    // ROTATION REQUESTS
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            rot_valid <= 1'b0;
        else
            rot_valid <= read_ready;
    end

    always @(posedge clk) begin
        if (start) begin
            rot_tag <= 5'd31;   // first request takes tag 0
        end else if (read_ready) begin
            rot_angle <= -est_rd_data[31:16];
            rot_tag   <= rot_tag + 5'd1;
        end
    end

    // KERNEL WRITES
    // The taps are within 16 bits, so the rotation results are cut to their low halves.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            kernel_wr_en <= 1'b0;
        else
            kernel_wr_en <= accept;
    end

    always @(posedge clk) begin
        if (start) begin
            write_count <= 6'd0;
        end else if (accept) begin
            kernel_wr_addr <= {slot_latched, res_tag};
            kernel_wr_data <= {res_y[15:0], res_x[15:0]};
            write_count    <= write_count + 6'd1;
        end
    end

endmodule
