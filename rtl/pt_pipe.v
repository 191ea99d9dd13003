// Pass-through bus: two register stages from the west edge to the east edge.
module pt_pipe (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [71:0] in_data,
    input  wire        in_valid,
    output wire [71:0] out_data,
    output wire        out_valid
);

    // WEST STAGE
    reg [71:0] pt_stage1_data;
    reg        pt_stage1_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pt_stage1_valid <= 1'b0;
        end else begin
            pt_stage1_valid <= in_valid;
        end
    end

    always @(posedge clk) begin
        pt_stage1_data <= in_data;
    end

    // EAST STAGE
    reg [71:0] pt_stage2_data;
    reg        pt_stage2_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pt_stage2_valid <= 1'b0;
        end else begin
            pt_stage2_valid <= pt_stage1_valid;
        end
    end

    always @(posedge clk) begin
        pt_stage2_data <= pt_stage1_data;
    end

    assign out_data  = pt_stage2_data;
    assign out_valid = pt_stage2_valid;

endmodule
