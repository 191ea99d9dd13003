// Residual phase generator that writes the phase left after the nominal sweep, two bins a word.
module resid_gen (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        start,
    input  wire        fallback,
    input  wire [31:0] nom_rate,
    input  wire [31:0] nom_curve,
    input  wire [31:0] est_rd_data,
    input  wire [9:0]  write_limit,
    output reg         est_rd_en,
    output reg  [7:0]  est_rd_addr,
    output reg         resid_wr_en,
    output reg  [8:0]  resid_wr_addr,
    output reg  [31:0] resid_wr_data,
    output reg  [9:0]  written,
    output reg         done,
    output wire        busy
);

    // CONTROL
    reg       active;
    reg       zero_fill;     // fallback sweep
    reg [8:0] fetch_count;   // estimate words requested
    reg [9:0] word_count;    // residual words issued
    reg       read_wait;
    reg       read_ready;    // estimate word on est_rd_data
    reg [1:0] queued;        // phases waiting in the buffer

    wire finish = resid_wr_en & (resid_wr_addr == 9'd511);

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
        if (start)
            zero_fill <= fallback;
    end

    // ESTIMATE READS
    // At most two phases are queued or in flight, which keeps one ready for every second word.
    wire [2:0] pending = {1'b0, queued} + {2'b00, est_rd_en} + {2'b00, read_wait} + {2'b00, read_ready};
    wire       fetch_go = active & ~zero_fill & ~fetch_count[8] & (pending < 3'd2);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            est_rd_en  <= 1'b0;
            read_wait  <= 1'b0;
            read_ready <= 1'b0;
        end else begin
            est_rd_en  <= fetch_go & ~start;
            read_wait  <= est_rd_en;
            read_ready <= read_wait;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            fetch_count <= 9'd0;
        end else if (fetch_go) begin
            est_rd_addr <= fetch_count[7:0];
            fetch_count <= fetch_count + 9'd1;
        end
    end

    // NOMINAL PHASE
    reg  [31:0] nominal_phase;
    reg  [31:0] nominal_step;
    wire        borrow   = est_rd_data[15:0] < nominal_phase[15:0];
    wire [15:0] residual = est_rd_data[31:16] - nominal_phase[31:16] - {15'd0, borrow};

    always @(posedge clk) begin
        if (start) begin
            nominal_phase <= 32'd0;
            nominal_step  <= nom_rate;
        end else if (read_ready) begin
            nominal_phase <= nominal_phase + nominal_step;
            nominal_step  <= nominal_step + nom_curve;
        end
    end

    // PHASE BUFFER
    // Bins 4k to 4k + 3 share estimate point k, so each phase fills both halves of two words.
    reg  [15:0] phase_head;
    reg  [15:0] phase_next;

    wire phase_ready = zero_fill | (queued != 2'd0);
    wire write_go    = active & phase_ready & ~word_count[9] & (word_count < write_limit) & ~resid_wr_en;
    wire pop         = write_go & word_count[0] & ~zero_fill;
    wire push        = read_ready;
    wire push_head   = (queued == 2'd0) | ((queued == 2'd1) & pop);

    always @(posedge clk) begin
        if (start) begin
            queued <= 2'd0;
        end else begin
            queued <= queued + {1'b0, push} - {1'b0, pop};
            if (push && push_head)
                phase_head <= residual;
            else if (pop)
                phase_head <= phase_next;
            if (push && !push_head)
                phase_next <= residual;
        end
    end

    // RESIDUAL WRITES
    // The writes leave every second cycle free for the rotator's reads.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            resid_wr_en <= 1'b0;
        else
            resid_wr_en <= write_go;
    end

    always @(posedge clk) begin
        if (start) begin
            word_count <= 10'd0;
        end else if (write_go) begin
            resid_wr_addr <= word_count[8:0];
            resid_wr_data <= zero_fill ? 32'd0 : {phase_head, phase_head};
            word_count    <= word_count + 10'd1;
        end
    end

    // WRITTEN COUNT
    // A word counts once its write cycle is over, so the rotator never reads it in that cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            written <= 10'd0;
        else if (start)
            written <= 10'd0;
        else
            written <= written + {9'd0, resid_wr_en};
    end

endmodule
