// Lane fields of the current instruction, loaded on its first pass.
module lds_lane_regs (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         issue_load,
    input  wire [127:0] issue_row,
    input  wire [63:0]  issue_op,
    input  wire [511:0] issue_data0,
    input  wire [511:0] issue_data1,
    output wire [127:0] lane_row,
    output wire [63:0]  lane_op,
    output wire [511:0] lane_data0,
    output wire [511:0] lane_data1
);

// One gate per lane keeps each gated tree beside its own lane's pins.
genvar lane;
generate
    for (lane = 0; lane < 16; lane = lane + 1) begin : g_lane
        wire       lane_clk;
        reg [7:0]  row;
        reg [3:0]  op;
        reg [31:0] data0;
        reg [31:0] data1;

        lds_clock_gate u_gate (
            .clk         (clk),
            .enable      (issue_load),
            .test_enable (scan_en),
            .gated_clk   (lane_clk)
        );

        always @(posedge lane_clk) begin
            row <= issue_row[8*lane +: 8];
            op <= issue_op[4*lane +: 4];
            data0 <= issue_data0[32*lane +: 32];
            data1 <= issue_data1[32*lane +: 32];
        end

        assign lane_row[8*lane +: 8] = row;
        assign lane_op[4*lane +: 4] = op;
        assign lane_data0[32*lane +: 32] = data0;
        assign lane_data1[32*lane +: 32] = data1;
    end
endgenerate

endmodule
