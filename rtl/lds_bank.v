// One bank slice: lane select, memory, atomic write and read register.
`include "lds_params.vh"
module lds_bank (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         issue_grant,
    input  wire [3:0]   issue_lane,
    input  wire [127:0] lane_row,
    input  wire [63:0]  lane_op,
    input  wire [511:0] lane_data0,
    input  wire [511:0] lane_data1,
    output wire [31:0]  old_word,       // memory read data, to the atomic unit
    output reg          atomic_pending, // atomic write in this cycle
    output reg  [3:0]   atomic_op,
    output reg  [31:0]  atomic_operand0,
    output reg  [31:0]  atomic_operand1,
    input  wire [31:0]  atomic_result,
    input  wire         bist_active,
    input  wire         bist_write,
    input  wire         bist_pattern,
    input  wire [7:0]   bist_addr,
    input  wire         bist_capture,
    output reg          ret_valid,
    output reg  [3:0]   ret_lane,
    output reg  [31:0]  read_word
);

// INPUT REGISTERS
reg       grant_q;
reg [3:0] lane_q;

always @(posedge clk) begin
    if (!rst_n) begin
        grant_q <= 1'b0;
    end else begin
        grant_q <= issue_grant;
    end
end

always @(posedge clk) begin
    lane_q <= issue_lane;
end

// LANE SELECT
wire [7:0]  select_row = lane_row[8*lane_q +: 8];
wire [3:0]  select_op = lane_op[4*lane_q +: 4];
wire [31:0] select_data0 = lane_data0[32*lane_q +: 32];
wire [31:0] select_data1 = lane_data1[32*lane_q +: 32];
wire        select_nop = select_op == `LDS_OP_NOP;
wire        select_load = select_op == `LDS_OP_LOAD;
wire        select_store = select_op == `LDS_OP_STORE;
wire        select_atomic = select_op[3] | select_op[2] | (select_op[1] & select_op[0]);

// MEMORY INPUTS
// The atomic result joins at the last mux. Hold delay for the store and BIST legs then stays off the atomic path.
reg  [7:0]  row_q;
wire [7:0]  direct_addr = bist_active ? bist_addr : select_row;
wire [31:0] direct_data = bist_active ? {32{bist_pattern}} : select_data0;
wire        direct_write = bist_active ? bist_write : grant_q & select_store;
wire        ram_enable = atomic_pending | bist_active | (grant_q & ~select_nop);
wire        ram_write = atomic_pending | direct_write;
wire [7:0]  ram_addr = atomic_pending ? row_q : direct_addr;
wire [31:0] ram_write_data = atomic_pending ? atomic_result : direct_data;

lds_bank_ram u_ram (
    .clk          (clk),
    .enable       (ram_enable),
    .write_enable (ram_write),
    .addr         (ram_addr),
    .write_data   (ram_write_data),
    .read_data    (old_word)
);

// ACCESS REGISTERS
// Row and operands are kept for the atomic write, because the lane registers may already hold the next instruction.
reg       access_q;
reg       zero_q;     // STORE or NOP, returns zero
reg [3:0] access_lane_q;
wire      operand_clk;

always @(posedge clk) begin
    if (!rst_n) begin
        access_q <= 1'b0;
        zero_q <= 1'b0;
        atomic_pending <= 1'b0;
    end else begin
        access_q <= grant_q;
        zero_q <= grant_q & ~(select_load | select_atomic);
        atomic_pending <= grant_q & select_atomic;
    end
end

always @(posedge clk) begin
    access_lane_q <= lane_q;
end

lds_clock_gate u_operand_gate (
    .clk         (clk),
    .enable      (grant_q & select_atomic),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
);

always @(posedge operand_clk) begin
    row_q <= select_row;
    atomic_op <= select_op;
    atomic_operand0 <= select_data0;
    atomic_operand1 <= select_data1;
end

// READ REGISTERS
wire read_clk;

lds_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access_q | bist_capture),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
);

always @(posedge clk) begin
    if (!rst_n) begin
        ret_valid <= 1'b0;
    end else begin
        ret_valid <= access_q;
    end
end

always @(posedge read_clk) begin
    ret_lane <= access_lane_q;
    read_word <= zero_q ? 32'd0 : old_word;
end

endmodule
