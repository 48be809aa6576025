// Issue register towards the partitions and the pass tag pipe back to the queues.
module lds_issue (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // first pass lane fields
    input  wire         start,
    input  wire [127:0] head_row,
    input  wire [63:0]  head_op,
    input  wire [511:0] head_data0,
    input  wire [511:0] head_data1,

    // pass
    input  wire [31:0]  grant_bank,
    input  wire [127:0] grant_lane,
    input  wire         pass,
    input  wire         pass_return,
    input  wire         pass_queue,
    input  wire [5:0]   pass_entry,
    input  wire         pass_first,
    input  wire         pass_last,

    // partitions
    output reg          issue_load,
    output reg  [127:0] issue_row,
    output reg  [63:0]  issue_op,
    output reg  [511:0] issue_data0,
    output reg  [511:0] issue_data1,
    output reg  [31:0]  issue_grant,
    output reg  [127:0] issue_lane,

    // tag of the pass whose returns arrive now
    output wire         tag_return,
    output wire         tag_queue,
    output wire [5:0]   tag_entry,
    output wire         tag_first,
    output wire         tag_last,
    output wire         busy
);

// LANE FIELDS
wire load_clk;

lds_clock_gate u_load_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
);

always @(posedge load_clk) begin
    issue_row <= head_row;
    issue_op <= head_op;
    issue_data0 <= head_data0;
    issue_data1 <= head_data1;
end

// GRANTS
always @(posedge clk) begin
    if (!rst_n) begin
        issue_load <= 1'b0;
        issue_grant <= 32'd0;
    end else begin
        issue_load <= start;
        issue_grant <= grant_bank;
    end
end

always @(posedge clk) begin
    issue_lane <= grant_lane;
end

// TAG PIPE
// Stage 4 lines up with the partitions' return registers.
reg  [4:0]  stage_pass;
reg  [4:0]  stage_return;
reg  [44:0] stage_tag;      // queue, entry, first, last for each of five stages

always @(posedge clk) begin
    if (!rst_n) begin
        stage_pass <= 5'd0;
        stage_return <= 5'd0;
    end else begin
        stage_pass <= {stage_pass[3:0], pass};
        stage_return <= {stage_return[3:0], pass_return};
    end
end

always @(posedge clk) begin
    stage_tag <= {stage_tag[35:0], pass_queue, pass_entry, pass_first, pass_last};
end

assign tag_return = stage_return[4];
assign tag_queue = stage_tag[44];
assign tag_entry = stage_tag[43:38];
assign tag_first = stage_tag[37];
assign tag_last = stage_tag[36];
assign busy = |stage_pass;

endmodule
