// A clock gate that stands at a leaf of its clock's tree: the enable is computed in the cycle before the edge
// that it passes, from registers of the gate's own domain, with no resampling flop. The layout flow swaps the
// cell to a drive and threshold voltage that matches a leaf buffer at its load. test_enable is scan_en, so the
// gate passes every edge in shift.
module sbc_leaf_gate (
    input  clk,
    input  enable,
    input  test_enable,
    output gated_clk
);

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (gated_clk)
    );

endmodule
