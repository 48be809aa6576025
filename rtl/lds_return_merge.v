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

    // queue self-test writes, the same word into every macro
    input  wire         bist_write,
    input  wire [5:0]   bist_addr,
    input  wire [1:0]   bist_data,      // odd lane, even lane
    input  wire [1:0]   bist_mask,      // odd lane, even lane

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
// so only one return bus crosses the centre.
wire [511:0] west_data = ret_data0 | ret_data1;
wire [511:0] east_data = ret_data2 | ret_data3;
wire [15:0]  west_mask = ret_mask0 | ret_mask1;
wire [15:0]  east_mask = ret_mask2 | ret_mask3;

// FINAL MERGE
// The first pass writes every lane, so lanes it does not serve are filled with zeros.
wire [511:0] merged_data = west_data | east_data;
wire [15:0]  merged_lane = tag_first ? 16'hffff : (west_mask | east_mask);

// WRITE REGISTER
reg write_last;
wire write_clk;

lds_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (tag_return || bist_write),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
);

always @(posedge write_clk) begin
    if (bist_write) begin
        write_addr <= bist_addr;
        write_data <= {8{{32{bist_data[1]}}, {32{bist_data[0]}}}};
        write_lane <= {8{bist_mask}};
        write_last <= 1'b0;
    end else begin
        write_addr <= tag_entry;
        write_data <= merged_data;
        write_lane <= merged_lane;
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
