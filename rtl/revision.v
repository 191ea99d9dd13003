// Revision byte, one tie cell a bit, so a metal-only change can step it.
module revision #(
    parameter [7:0] VALUE = 8'h00
) (
    output wire [7:0] value
);

    genvar bit_index;

    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_bit
            if (VALUE[bit_index]) begin : g_tie
                sg13g2_tiehi u_cell (
                    .L_HI (value[bit_index])
                );
            end else begin : g_tie
                sg13g2_tielo u_cell (
                    .L_LO (value[bit_index])
                );
            end
        end
    endgenerate

endmodule
