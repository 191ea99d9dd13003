// ADC lane receiver: double-data-rate capture of one 12-bit sample per lane clock period.
module lane_rx (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [5:0]  data,
    output reg  [11:0] sample
);

    // DDR CAPTURE
    // The capture flops carry no reset, so their clock and data paths stay alike across the lane.
    reg [5:0] rise_capture;
    reg [5:0] fall_capture;

    always @(posedge clk) begin
        rise_capture <= data;
    end

    always @(negedge clk) begin
        fall_capture <= data;
    end

    // SAMPLE ASSEMBLY
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample <= 12'd0;
        end else begin
            sample <= {rise_capture, fall_capture};
        end
    end

endmodule
