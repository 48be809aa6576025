// Merge of the four partition returns into one queue write.
module lds_return_merge (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // partition returns
    input  wire [511:0] ret_data0,
    input  wire [511:0] ret_data1,
    input  wire [511:0] ret_data2,
    input  wire [511:0] ret_data3,
    input  wire [15:0]  ret_mask0,
    input  wire [15:0]  ret_mask1,
    input  wire [15:0]  ret_mask2,
    input  wire [15:0]  ret_mask3,

    // tag of the same pass
    input  wire         tag_return,
    input  wire         tag_queue,
    input  wire [5:0]   tag_entry,
    input  wire         tag_first,
    input  wire         tag_last,

    // queue self-test writes, made at each macro pair
    input  wire         bist_write,
    input  wire [5:0]   bist_addr,
    input  wire [7:0]   bist_on,        // pair m takes its pattern
    input  wire [7:0]   bist_data,      // pair m, both lanes
    input  wire [15:0]  bist_mask,      // lane mask

    output reg          write_enable_a,
    output reg          write_enable_b,
    output reg  [5:0]   write_addr,
    output reg  [511:0] write_data,
    output reg  [15:0]  write_lane,
    output reg          commit_a,
    output reg          commit_b,
    output wire         busy
);

// PER SIDE
// Partitions 0 and 1 are merged on the west side and 2 and 3 on the east side,
// so only one return bus crosses the centre. The side merges are kept as nets
// of their own, since synthesis otherwise folds the four returns of a bit into
// one gate, and the placer can then put that gate on one side only, where every
// return bit of the other side's two partitions crosses the centre.
(* keep *) wire [511:0] west_data = ret_data0 | ret_data1;
(* keep *) wire [511:0] east_data = ret_data2 | ret_data3;
(* keep *) wire [15:0]  west_mask = ret_mask0 | ret_mask1;
(* keep *) wire [15:0]  east_mask = ret_mask2 | ret_mask3;

// FINAL MERGE
// The first pass writes every lane, so lanes it does not serve are filled with zeros.
wire [511:0] merged_data = west_data | east_data;
wire [15:0]  merged_lane = tag_first ? 16'hffff : (west_mask | east_mask);

// WRITE REGISTER
// No pass returns during a self-test run, so each macro pair selects its pattern
// for the whole run from its own state, and the write strobe drives only the
// address and the enables.
reg          write_last;
wire [511:0] data_next;
wire [15:0]  lane_next;
wire         write_clk;

genvar pair;
generate
    for (pair = 0; pair < 8; pair = pair + 1) begin : g_pair
        assign data_next[64*pair +: 64] = bist_on[pair] ? {64{bist_data[pair]}} : merged_data[64*pair +: 64];
        assign lane_next[2*pair +: 2] = bist_on[pair] ? bist_mask[2*pair +: 2] : merged_lane[2*pair +: 2];
    end
endgenerate

lds_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (tag_return || bist_write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
);

always @(posedge write_clk) begin
    write_data <= data_next;
    write_lane <= lane_next;
    if (bist_write) begin
        write_addr <= bist_addr;
        write_last <= 1'b0;
    end else begin
        write_addr <= tag_entry;
        write_last <= tag_last;
    end
end

always @(posedge clk) begin
    if (!rst_n) begin
        write_enable_a <= 1'b0;
        write_enable_b <= 1'b0;
        commit_a <= 1'b0;
        commit_b <= 1'b0;
    end else begin
        write_enable_a <= bist_write || (tag_return && !tag_queue);
        write_enable_b <= bist_write || (tag_return && tag_queue);
        commit_a <= write_enable_a && write_last;
        commit_b <= write_enable_b && write_last;
    end
end

assign busy = write_enable_a || write_enable_b || commit_a || commit_b;

endmodule
