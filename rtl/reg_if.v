// Register interface: host handshake, register file, SRAM windows and host arbitration on every SRAM port.
module reg_if #(
    parameter integer CORE_MHZ = 115   // grade: the core clock in MHz, 115 or 133
) (
    input  wire        clk,
    input  wire        rst_n,

    // REGISTER PORT PINS
    input  wire        reg_req,
    input  wire        reg_we,
    input  wire [11:0] reg_addr,
    input  wire [31:0] reg_wdata,
    output reg         reg_ack,
    output reg  [31:0] reg_rdata,

    // CONTROL REGISTERS
    output reg         cfg_force_nominal,
    output reg  [2:0]  cfg_nominal_slot,
    output reg  [15:0] cfg_trace_delay,
    output reg  [15:0] cfg_ref_delay,
    output reg  [7:0]  cfg_kernel_offset,
    output reg  [17:0] cfg_ref_min,
    output reg  [8:0]  cfg_ref_low_limit,
    output reg  [31:0] cfg_deskew,
    output reg  [15:0] cfg_gain,
    output reg  [31:0] cfg_nom_rate,
    output reg  [31:0] cfg_nom_curve,

    // SWEEP STATUS
    input  wire        trace_open,
    input  wire        ref_open,
    input  wire        est_busy,
    input  wire        comp_running,
    input  wire [2:0]  comp_slot,
    input  wire        stream_draining,
    input  wire [15:0] trig_accepted,
    input  wire [15:0] trig_dropped,
    input  wire        trig_drop_counted,
    input  wire [31:0] lane_a_count,
    input  wire [31:0] lane_b_count,
    input  wire [15:0] kernel_latency,
    input  wire [31:0] last_sweep,
    input  wire [31:0] sweep_cycles,
    input  wire [31:0] last_trace_index,
    input  wire [31:0] last_ref_index,

    // KERNEL STORE PORT A
    input  wire        kernel_wr_en,
    input  wire [7:0]  kernel_wr_addr,
    input  wire [31:0] kernel_wr_data,
    output wire        kernel_ram_en,
    output wire        kernel_ram_we,
    output wire [7:0]  kernel_ram_addr,
    output wire [31:0] kernel_ram_wdata,
    input  wire [31:0] kernel_ram_rdata,

    // ESTIMATE SRAM
    input  wire        est_en,
    input  wire        est_we,
    input  wire [7:0]  est_addr,
    input  wire [31:0] est_wdata,
    output wire        est_ram_en,
    output wire        est_ram_we,
    output wire [7:0]  est_ram_addr,
    output wire [31:0] est_ram_wdata,
    input  wire [31:0] est_ram_rdata,

    // RESIDUAL SRAM
    input  wire        resid_wr_en,
    input  wire [8:0]  resid_wr_addr,
    input  wire [31:0] resid_wr_data,
    input  wire        resid_rd_en,
    input  wire [8:0]  resid_rd_addr,
    output reg  [1:0]  resid_posted,
    output wire        resid_ram_en,
    output wire        resid_ram_we,
    output wire [8:0]  resid_ram_addr,
    output wire [31:0] resid_ram_wdata,
    input  wire [31:0] resid_ram_rdata,

    // TRACE BANKS
    input  wire        bank0_en,
    input  wire        bank0_we,
    input  wire [7:0]  bank0_addr,
    input  wire [47:0] bank0_wdata,
    output wire        bank0_ram_en,
    output wire        bank0_ram_we,
    output wire [7:0]  bank0_ram_addr,
    output wire [47:0] bank0_ram_wdata,
    input  wire [47:0] bank0_ram_rdata,
    input  wire        bank1_en,
    input  wire        bank1_we,
    input  wire [7:0]  bank1_addr,
    input  wire [47:0] bank1_wdata,
    output wire        bank1_ram_en,
    output wire        bank1_ram_we,
    output wire [7:0]  bank1_ram_addr,
    output wire [47:0] bank1_ram_wdata,
    input  wire [47:0] bank1_ram_rdata,

    // OUTPUT SRAMS
    input  wire        out_i_en,
    input  wire        out_i_we,
    input  wire [8:0]  out_i_addr,
    input  wire [63:0] out_i_wdata,
    output wire        out_i_ram_en,
    output wire        out_i_ram_we,
    output wire [8:0]  out_i_ram_addr,
    output wire [63:0] out_i_ram_wdata,
    input  wire [63:0] out_i_ram_rdata,
    input  wire        out_q_en,
    input  wire        out_q_we,
    input  wire [8:0]  out_q_addr,
    input  wire [63:0] out_q_wdata,
    output wire        out_q_ram_en,
    output wire        out_q_ram_we,
    output wire [8:0]  out_q_ram_addr,
    output wire [63:0] out_q_ram_wdata,
    input  wire [63:0] out_q_ram_rdata
);

    localparam [23:0] BLOCK_ID = 24'h504E43;
    localparam [7:0]  REVISION = 8'h03;

    // GRADE reads 1 at the 133 MHz grade and 0 at the 115 MHz grade, as its address read in
    // release 1.2, where it mapped to nothing.
    localparam [31:0] GRADE_WORD = (CORE_MHZ == 133) ? 32'd1 : 32'd0;

    // Host access targets
    localparam [2:0] TARGET_REGISTER = 3'd0;
    localparam [2:0] TARGET_KERNEL   = 3'd1;
    localparam [2:0] TARGET_EST      = 3'd2;
    localparam [2:0] TARGET_RESID    = 3'd3;
    localparam [2:0] TARGET_BANK0    = 3'd4;
    localparam [2:0] TARGET_BANK1    = 3'd5;
    localparam [2:0] TARGET_OUT_I    = 3'd6;
    localparam [2:0] TARGET_OUT_Q    = 3'd7;

    // Access states
    localparam [2:0] STATE_IDLE     = 3'd0;
    localparam [2:0] STATE_REGISTER = 3'd1;
    localparam [2:0] STATE_WAIT     = 3'd2;
    localparam [2:0] STATE_DATA1    = 3'd3;
    localparam [2:0] STATE_DATA2    = 3'd4;
    localparam [2:0] STATE_ACK      = 3'd5;
    localparam [2:0] STATE_RELEASE  = 3'd6;

    // PIN REGISTERS
    reg        req_pin;
    reg        we_pin;
    reg [11:0] addr_pin;
    reg [31:0] wdata_pin;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_pin <= 1'b0;
        end else begin
            req_pin <= reg_req;
        end
    end

    always @(posedge clk) begin
        we_pin    <= reg_we;
        addr_pin  <= reg_addr;
        wdata_pin <= reg_wdata;
    end

    // TARGET DECODE
    reg [2:0] target_pin;

    always @(*) begin
        case (addr_pin[11:8])
            4'h1:    target_pin = TARGET_KERNEL;
            4'h2:    target_pin = TARGET_EST;
            4'h4:    target_pin = TARGET_RESID;
            4'h5:    target_pin = TARGET_RESID;
            4'h6:    target_pin = we_pin ? TARGET_REGISTER : TARGET_BANK0;
            4'h7:    target_pin = we_pin ? TARGET_REGISTER : TARGET_BANK1;
            4'h8:    target_pin = we_pin ? TARGET_REGISTER : TARGET_OUT_I;
            4'h9:    target_pin = we_pin ? TARGET_REGISTER : TARGET_OUT_I;
            4'hA:    target_pin = we_pin ? TARGET_REGISTER : TARGET_OUT_Q;
            4'hB:    target_pin = we_pin ? TARGET_REGISTER : TARGET_OUT_Q;
            default: target_pin = TARGET_REGISTER;
        endcase
    end

    // ACCESS SEQUENCE
    // A request held across the reset release is served, so the block starts armed.
    reg [2:0]  state;
    reg [2:0]  cmd_target;
    reg        cmd_we;
    reg [11:0] cmd_addr;
    reg [31:0] cmd_wdata;

    wire host_wait  = (state == STATE_WAIT);
    wire port_free;
    wire host_issue = host_wait & port_free;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (req_pin) begin
                        state <= (target_pin == TARGET_REGISTER) ? STATE_REGISTER : STATE_WAIT;
                    end
                end
                STATE_REGISTER: begin
                    state <= STATE_ACK;
                end
                STATE_WAIT: begin
                    if (port_free) begin
                        state <= STATE_DATA1;
                    end
                end
                STATE_DATA1: begin
                    state <= STATE_DATA2;
                end
                STATE_DATA2: begin
                    state <= STATE_ACK;
                end
                STATE_ACK: begin
                    state <= STATE_RELEASE;
                end
                default: begin
                    if (!req_pin) begin
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (state == STATE_IDLE) begin
            cmd_target <= target_pin;
            cmd_we     <= we_pin;
            cmd_addr   <= addr_pin;
            cmd_wdata  <= wdata_pin;
        end
    end

    // KERNEL SLOT GUARD
    // A host write into the slot that the running compression reads is dropped, because the
    // macro has no protection against a port A write meeting a port B read of the same word.
    wire kernel_write_blocked = cmd_we & comp_running & (cmd_addr[7:5] == comp_slot);
    wire kernel_write_drop    = host_issue & (cmd_target == TARGET_KERNEL) & kernel_write_blocked;

    // RESIDUAL WRITE POSTING
    // The rotator reads without a stall, so a resid_gen write that meets a rotator read is
    // held here and written in the next cycle the rotator leaves free. Two entries cover the
    // rotator's reads of at most two words in a row.
    reg  [8:0]  posted_addr  [0:1];
    reg  [31:0] posted_data  [0:1];

    wire posted_any   = (resid_posted != 2'd0);
    wire posted_drain = ~resid_rd_en & posted_any;
    wire posted_push  = resid_wr_en & (resid_rd_en | posted_any);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            resid_posted <= 2'd0;
        end else begin
            resid_posted <= resid_posted + {1'b0, posted_push} - {1'b0, posted_drain};
        end
    end

    always @(posedge clk) begin
        if (posted_drain) begin
            posted_addr[0] <= posted_addr[1];
            posted_data[0] <= posted_data[1];
        end

        if (posted_push) begin
            if (resid_posted == 2'd0 || (resid_posted == 2'd1 && posted_drain)) begin
                posted_addr[0] <= resid_wr_addr;
                posted_data[0] <= resid_wr_data;
            end else begin
                posted_addr[1] <= resid_wr_addr;
                posted_data[1] <= resid_wr_data;
            end
        end
    end

    always @(posedge clk) begin
        assert (!(posted_push && !posted_drain && resid_posted == 2'd2))
        else $error("residual write posting overflow");
    end

    // PORT ARBITRATION
    // Datapath requests go first, and the host takes a cycle that the datapath leaves free.
    wire resid_busy = resid_rd_en | posted_any | resid_wr_en;

    reg port_busy;

    always @(*) begin
        case (cmd_target)
            TARGET_KERNEL: port_busy = kernel_wr_en & ~kernel_write_blocked;
            TARGET_EST:    port_busy = est_en;
            TARGET_RESID:  port_busy = resid_busy;
            TARGET_BANK0:  port_busy = bank0_en;
            TARGET_BANK1:  port_busy = bank1_en;
            TARGET_OUT_I:  port_busy = out_i_en;
            TARGET_OUT_Q:  port_busy = out_q_en;
            default:       port_busy = 1'b0;
        endcase
    end

    assign port_free = ~port_busy;

    wire host_kernel = host_issue & (cmd_target == TARGET_KERNEL) & ~kernel_write_drop;
    wire host_est    = host_issue & (cmd_target == TARGET_EST);
    wire host_resid  = host_issue & (cmd_target == TARGET_RESID);
    wire host_bank0  = host_issue & (cmd_target == TARGET_BANK0);
    wire host_bank1  = host_issue & (cmd_target == TARGET_BANK1);
    wire host_out_i  = host_issue & (cmd_target == TARGET_OUT_I);
    wire host_out_q  = host_issue & (cmd_target == TARGET_OUT_Q);

    // kernel store port A
    assign kernel_ram_en    = kernel_wr_en | host_kernel;
    assign kernel_ram_we    = kernel_wr_en | (host_kernel & cmd_we);
    assign kernel_ram_addr  = kernel_wr_en ? kernel_wr_addr : cmd_addr[7:0];
    assign kernel_ram_wdata = kernel_wr_en ? kernel_wr_data : cmd_wdata;

    // estimate
    assign est_ram_en    = est_en | host_est;
    assign est_ram_we    = est_en ? est_we : (host_est & cmd_we);
    assign est_ram_addr  = est_en ? est_addr : cmd_addr[7:0];
    assign est_ram_wdata = est_en ? est_wdata : cmd_wdata;

    // residual: rotator read, posted write, resid_gen write, host
    assign resid_ram_en    = resid_busy | host_resid;
    assign resid_ram_we    = resid_rd_en ? 1'b0 : (posted_any | resid_wr_en | (host_resid & cmd_we));
    assign resid_ram_addr  = resid_rd_en ? resid_rd_addr
                           : posted_any  ? posted_addr[0]
                           : resid_wr_en ? resid_wr_addr
                           : cmd_addr[8:0];
    assign resid_ram_wdata = posted_any  ? posted_data[0]
                           : resid_wr_en ? resid_wr_data
                           : cmd_wdata;

    // trace banks
    assign bank0_ram_en    = bank0_en | host_bank0;
    assign bank0_ram_we    = bank0_en & bank0_we;
    assign bank0_ram_addr  = bank0_en ? bank0_addr : cmd_addr[7:0];
    assign bank0_ram_wdata = bank0_wdata;

    assign bank1_ram_en    = bank1_en | host_bank1;
    assign bank1_ram_we    = bank1_en & bank1_we;
    assign bank1_ram_addr  = bank1_en ? bank1_addr : cmd_addr[7:0];
    assign bank1_ram_wdata = bank1_wdata;

    // output SRAMs
    assign out_i_ram_en    = out_i_en | host_out_i;
    assign out_i_ram_we    = out_i_en & out_i_we;
    assign out_i_ram_addr  = out_i_en ? out_i_addr : cmd_addr[8:0];
    assign out_i_ram_wdata = out_i_wdata;

    assign out_q_ram_en    = out_q_en | host_out_q;
    assign out_q_ram_we    = out_q_en & out_q_we;
    assign out_q_ram_addr  = out_q_en ? out_q_addr : cmd_addr[8:0];
    assign out_q_ram_wdata = out_q_wdata;

    // HOST READ DATA
    reg [63:0] window_word;

    always @(*) begin
        case (cmd_target)
            TARGET_KERNEL: window_word = {32'd0, kernel_ram_rdata};
            TARGET_EST:    window_word = {32'd0, est_ram_rdata};
            TARGET_RESID:  window_word = {32'd0, resid_ram_rdata};
            TARGET_BANK0:  window_word = {16'd0, bank0_ram_rdata};
            TARGET_BANK1:  window_word = {16'd0, bank1_ram_rdata};
            TARGET_OUT_I:  window_word = out_i_ram_rdata;
            TARGET_OUT_Q:  window_word = out_q_ram_rdata;
            default:       window_word = 64'd0;
        endcase
    end

    wire window_has_high = (cmd_target == TARGET_BANK0) | (cmd_target == TARGET_BANK1)
                         | (cmd_target == TARGET_OUT_I) | (cmd_target == TARGET_OUT_Q);

    // REVISION
    wire [7:0] revision_value;

    revision #(
        .VALUE (REVISION)
    ) u_revision (
        .value (revision_value)
    );

    // REGISTER READ
    reg [31:0] read_high;
    reg [2:0]  nominal_active;
    reg        kernel_write_dropped;
    reg        trigger_dropped;
    reg [31:0] register_word;

    always @(*) begin
        register_word = 32'd0;
        if (cmd_addr[11:8] == 4'h0) begin
            case (cmd_addr[7:0])
                8'h00: register_word = {BLOCK_ID, revision_value};
                8'h01: register_word = {25'd0, cfg_nominal_slot, 3'd0, cfg_force_nominal};
                8'h02: register_word = {16'd0, cfg_trace_delay};
                8'h03: register_word = {16'd0, cfg_ref_delay};
                8'h04: register_word = {24'd0, cfg_kernel_offset};
                8'h05: register_word = {14'd0, cfg_ref_min};
                8'h06: register_word = {23'd0, cfg_ref_low_limit};
                8'h07: register_word = cfg_deskew;
                8'h08: register_word = {16'd0, cfg_gain};
                8'h09: register_word = cfg_nom_rate;
                8'h0A: register_word = cfg_nom_curve;
                8'h10: register_word = {22'd0, trigger_dropped, kernel_write_dropped, nominal_active, stream_draining,
                                        comp_running, est_busy, ref_open, trace_open};
                8'h11: register_word = {16'd0, trig_accepted};
                8'h12: register_word = {16'd0, trig_dropped};
                8'h13: register_word = lane_a_count;
                8'h14: register_word = lane_b_count;
                8'h15: register_word = {16'd0, kernel_latency};
                8'h16: register_word = sweep_cycles;
                8'h17: register_word = GRADE_WORD;
                8'h18: register_word = last_sweep;
                8'h19: register_word = last_trace_index;
                8'h1A: register_word = last_ref_index;
                8'h1F: register_word = read_high;
                default: register_word = 32'd0;
            endcase
        end
    end

    // ACKNOWLEDGE AND READ DATA
    wire ack_next = (state == STATE_REGISTER) | (state == STATE_DATA2);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_ack   <= 1'b0;
            reg_rdata <= 32'd0;
            read_high <= 32'd0;
        end else begin
            reg_ack <= ack_next;

            if (ack_next && !cmd_we) begin
                reg_rdata <= (state == STATE_DATA2) ? window_word[31:0] : register_word;
            end else begin
                reg_rdata <= 32'd0;
            end

            if (state == STATE_DATA2 && !cmd_we && window_has_high) begin
                read_high <= window_word[63:32];
            end
        end
    end

    // REGISTER WRITE
    // The write lands at the edge that ends the acknowledge cycle, so it takes effect
    // from the cycle after reg_ack.
    wire register_write = (state == STATE_ACK) & cmd_we & (cmd_target == TARGET_REGISTER)
                        & (cmd_addr[11:8] == 4'h0);

    // Slots 1 and 2 take the generated kernels, so a fallback compression on either could meet a
    // kernel write. A CTRL write that names one of them keeps the previous nominal slot.
    wire generated_slot_named = (cmd_wdata[6:4] == 3'd1) || (cmd_wdata[6:4] == 3'd2);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_force_nominal <= 1'b0;
            cfg_nominal_slot  <= 3'd0;
            cfg_trace_delay   <= 16'd0;
            cfg_ref_delay     <= 16'd0;
            cfg_kernel_offset <= 8'd0;
            cfg_ref_min       <= 18'h00100;
            cfg_ref_low_limit <= 9'h020;
            cfg_deskew        <= 32'h00000040;
            cfg_gain          <= 16'h0100;
            cfg_nom_rate      <= 32'd0;
            cfg_nom_curve     <= 32'd0;
        end else if (register_write) begin
            case (cmd_addr[7:0])
                8'h01: begin
                    cfg_force_nominal <= cmd_wdata[0];
                    if (!generated_slot_named) begin
                        cfg_nominal_slot <= cmd_wdata[6:4];
                    end
                end
                8'h02: cfg_trace_delay   <= cmd_wdata[15:0];
                8'h03: cfg_ref_delay     <= cmd_wdata[15:0];
                8'h04: cfg_kernel_offset <= cmd_wdata[7:0];
                8'h05: cfg_ref_min       <= cmd_wdata[17:0];
                8'h06: cfg_ref_low_limit <= cmd_wdata[8:0];
                8'h07: cfg_deskew        <= cmd_wdata;
                8'h08: cfg_gain          <= cmd_wdata[15:0];
                8'h09: cfg_nom_rate      <= cmd_wdata;
                8'h0A: cfg_nom_curve     <= cmd_wdata;
                default: begin
                end
            endcase
        end
    end

    // STATUS FLAGS
    // The active nominal slot follows CTRL only between compressions, so a compression
    // keeps the slot it latched at its start.
    wire dropped_clear = register_write & (cmd_addr[7:0] == 8'h10) & cmd_wdata[8];

    // TRIGGER_DROPPED is set by the pulse at which TRIG_DROPPED counts, and a write of one to bit 9
    // clears it. A drop at the clearing edge wins, so no drop is lost.
    wire trigger_clear = register_write & (cmd_addr[7:0] == 8'h10) & cmd_wdata[9];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            nominal_active       <= 3'd0;
            kernel_write_dropped <= 1'b0;
            trigger_dropped      <= 1'b0;
        end else begin
            if (!comp_running) begin
                nominal_active <= cfg_nominal_slot;
            end

            if (kernel_write_drop) begin
                kernel_write_dropped <= 1'b1;
            end else if (dropped_clear) begin
                kernel_write_dropped <= 1'b0;
            end

            if (trig_drop_counted) begin
                trigger_dropped <= 1'b1;
            end else if (trigger_clear) begin
                trigger_dropped <= 1'b0;
            end
        end
    end

endmodule
