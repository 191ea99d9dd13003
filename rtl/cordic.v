// Shared CORDIC, vectoring for the estimator and rotation for the kernel generator.
module cordic (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        vec_valid,
    input  wire [13:0] vec_x,
    input  wire [13:0] vec_y,
    input  wire        rot_valid,
    input  wire [17:0] rot_x,
    input  wire [15:0] rot_angle,
    input  wire [4:0]  rot_tag,
    output wire        res_valid,
    output wire        res_rotation,
    output wire [17:0] res_x,
    output wire [17:0] res_y,
    output wire [15:0] res_angle,
    output wire [4:0]  res_tag,
    output wire        busy
);

    localparam STAGES = 8;

    // ARCTANGENT TABLE
    function [19:0] atan_step;
        input integer index;
        begin
            case (index)
                0:       atan_step = 20'd131072;
                1:       atan_step = 20'd77376;
                2:       atan_step = 20'd40884;
                3:       atan_step = 20'd20753;
                4:       atan_step = 20'd10417;
                5:       atan_step = 20'd5213;
                6:       atan_step = 20'd2607;
                7:       atan_step = 20'd1304;
                8:       atan_step = 20'd652;
                9:       atan_step = 20'd326;
                10:      atan_step = 20'd163;
                11:      atan_step = 20'd81;
                12:      atan_step = 20'd41;
                13:      atan_step = 20'd20;
                14:      atan_step = 20'd10;
                default: atan_step = 20'd5;
            endcase
        end
    endfunction

    // ONE STAGE OF TWO ITERATIONS
    // A counterclockwise step subtracts its arctangent from z. Rotation steers by the sign of z,
    // vectoring by the sign of y.
    function [55:0] double_step;
        input               rotation;
        input signed [17:0] x_in;
        input signed [17:0] y_in;
        input signed [19:0] z_in;
        input integer       first;
        reg                 ccw;
        reg signed   [17:0] x_mid;
        reg signed   [17:0] y_mid;
        reg signed   [19:0] z_mid;
        reg signed   [17:0] x_out;
        reg signed   [17:0] y_out;
        reg signed   [19:0] z_out;
        begin
            ccw   = rotation ? ~z_in[19] : y_in[17];
            x_mid = ccw ? x_in - (y_in >>> first) : x_in + (y_in >>> first);
            y_mid = ccw ? y_in + (x_in >>> first) : y_in - (x_in >>> first);
            z_mid = ccw ? z_in - atan_step(first) : z_in + atan_step(first);

            ccw   = rotation ? ~z_mid[19] : y_mid[17];
            x_out = ccw ? x_mid - (y_mid >>> (first + 1)) : x_mid + (y_mid >>> (first + 1));
            y_out = ccw ? y_mid + (x_mid >>> (first + 1)) : y_mid - (x_mid >>> (first + 1));
            z_out = ccw ? z_mid - atan_step(first + 1) : z_mid + atan_step(first + 1);

            double_step = {x_out, y_out, z_out};
        end
    endfunction

    // PIPELINE REGISTERS
    reg [STAGES:0]    valid_pipe;
    reg [STAGES:0]    rotation_pipe;
    reg        [4:0]  tag_pipe [0:STAGES];
    reg signed [17:0] x_pipe   [0:STAGES];
    reg signed [17:0] y_pipe   [0:STAGES];
    reg signed [19:0] z_pipe   [0:STAGES];

    assign busy = |valid_pipe;

    // CLOCK GATE
    wire gated_clk;

    clock_gate u_clock_gate (
        .clk       (clk),
        .enable    (vec_valid | rot_valid | busy),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    // INPUT QUADRANT
    // Vectoring folds a negative x into the right half plane, and rotation folds an angle
    // outside the right half plane by half a turn, as the iterations only cover about 100 degrees.
    wire [19:0] rot_z    = {rot_angle, 4'd0};
    wire        rot_flip = rot_z[19] ^ rot_z[18];
    wire        vec_flip = vec_x[13];
    wire        flip     = rot_valid ? rot_flip : vec_flip;

    wire [17:0] x_start = rot_valid ? rot_x : {{4{vec_x[13]}}, vec_x};
    wire [17:0] y_start = rot_valid ? 18'd0 : {{4{vec_y[13]}}, vec_y};
    wire [19:0] z_start = rot_valid ? {rot_z[19] ^ rot_flip, rot_z[18:0]} : {vec_flip, 19'd0};

    // VALID SHIFT
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n)
            valid_pipe <= {(STAGES + 1){1'b0}};
        else
            valid_pipe <= {valid_pipe[STAGES-1:0], vec_valid | rot_valid};
    end

    // DATAPATH
    integer stage;

    always @(posedge gated_clk) begin
        rotation_pipe <= {rotation_pipe[STAGES-1:0], rot_valid};
        tag_pipe[0]   <= rot_valid ? rot_tag : 5'd0;
        x_pipe[0]     <= flip ? -x_start : x_start;
        y_pipe[0]     <= flip ? -y_start : y_start;
        z_pipe[0]     <= z_start;

        for (stage = 0; stage < STAGES; stage = stage + 1) begin
            tag_pipe[stage + 1] <= tag_pipe[stage];
            {x_pipe[stage + 1], y_pipe[stage + 1], z_pipe[stage + 1]} <=
                double_step(rotation_pipe[stage], x_pipe[stage], y_pipe[stage], z_pipe[stage], 2 * stage);
        end
    end

    // RESULTS
    assign res_valid    = valid_pipe[STAGES];
    assign res_rotation = rotation_pipe[STAGES];
    assign res_x        = x_pipe[STAGES];
    assign res_y        = y_pipe[STAGES];
    assign res_angle    = z_pipe[STAGES][19:4];
    assign res_tag      = tag_pipe[STAGES];

endmodule
