// Sweep time from trigger to last stream word, for each sweep in flight, published with the sweep record.
module sweep_timer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        trig_accept,      // trigger cycle of an accepted sweep
    input  wire        last_accepted,    // cycle after the transfer of a sweep's last word
    output wire [31:0] sweep_cycles
);

    localparam [15:0] FULL = 16'hFFFF;

    // SWEEPS IN FLIGHT
    // Sweeps are accepted and published in number order, so two pointers select the counters.
    reg [1:0]  accept_slot;
    reg [1:0]  publish_slot;
    reg [15:0] age [0:3];

    integer slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accept_slot  <= 2'd0;
            publish_slot <= 2'd0;
        end else begin
            if (trig_accept) begin
                accept_slot <= accept_slot + 2'd1;
            end
            if (last_accepted) begin
                publish_slot <= publish_slot + 2'd1;
            end
        end
    end

    // The count starts at 1 at the end of the trigger cycle, one cycle after the sampling edge.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (slot = 0; slot < 4; slot = slot + 1) begin
                age[slot] <= 16'd0;
            end
        end else begin
            for (slot = 0; slot < 4; slot = slot + 1) begin
                if (trig_accept && accept_slot == slot[1:0]) begin
                    age[slot] <= 16'd1;
                end else if (age[slot] != FULL) begin
                    age[slot] <= age[slot] + 16'd1;
                end
            end
        end
    end

    // PUBLISHED TIME AND LONGEST TIME
    reg [15:0] last_cycles;
    reg [15:0] most_cycles;

    wire [15:0] finished = age[publish_slot];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_cycles <= 16'd0;
            most_cycles <= 16'd0;
        end else if (last_accepted) begin
            last_cycles <= finished;
            if (finished > most_cycles) begin
                most_cycles <= finished;
            end
        end
    end

    assign sweep_cycles = {most_cycles, last_cycles};

endmodule
