`timescale 1ns/1ps

module scan_shift_flop (
    output wire QN,
    input  wire D,
    input  wire SE,
    input  wire SI,
    input  wire CLK
);

wire qn_cell;

SDFHx1_ASAP7_75t_R u_cell (
    .QN  (qn_cell),
    .D   (D),
    .SE  (SE),
    .SI  (SI),
    .CLK (CLK)
);

// The kit's cells have no delay, so a flop deeper in the clock tree would sample its neighbour's new value.
// A small clock-to-output delay keeps every capture on the old value.
assign #0.01 QN = qn_cell;

endmodule
