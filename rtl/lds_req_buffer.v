// Two-beat request buffer with the lane decode done at the port.
`include "lds_params.vh"
module lds_req_buffer #(
    parameter PAIR_BITS = (`LDS_ATOMIC_UNITS == 4) ? 240 : 120
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // request link
    input  wire         req_valid,
    output reg          req_ready,
    input  wire         req_queue,
    input  wire         req_return,
    input  wire [255:0] req_addr,
    input  wire [63:0]  req_op,
    input  wire [511:0] req_data0,
    input  wire [511:0] req_data1,

    // scheduler side
    input  wire         take,
    input  wire         discard,
    output reg          head_valid,
    output reg          head_queue,
    output reg          head_return,
    output reg  [15:0]  head_active,
    output reg  [15:0]  head_atomic,
    output reg  [79:0]  head_bank,
    output reg  [3:0]   head_start_lane,
    output reg  [PAIR_BITS-1:0] head_pairs,
    output wire [127:0] head_row,
    output wire [63:0]  head_op,
    output wire [511:0] head_data0,
    output wire [511:0] head_data1
);

// PORT DECODE
// Bit p of pairs marks lanes i < j of pair p (packed row by row) on one bank.
// With shared atomic units, bit 120+p marks two atomics on the two banks of one pair.
reg  [3:0]   instruction_number;
wire [15:0]  lane_active;
wire [15:0]  lane_atomic;
wire [79:0]  lane_bank;
wire [127:0] lane_row;
wire [PAIR_BITS-1:0] pairs;

genvar lane;
genvar other;
generate
    for (lane = 0; lane < 16; lane = lane + 1) begin : g_lane
        wire [3:0]  op = req_op[4*lane+3:4*lane];
        wire [15:0] addr = req_addr[16*lane+15:16*lane];

        assign lane_active[lane] = (op != `LDS_OP_NOP) && (addr[15:13] == 3'd0);
        assign lane_atomic[lane] = lane_active[lane] && (op >= `LDS_OP_ADD);
        assign lane_bank[5*lane+4:5*lane] = addr[4:0];
        assign lane_row[8*lane+7:8*lane] = addr[12:5];
    end

    for (lane = 0; lane < 16; lane = lane + 1) begin : g_pair
        for (other = lane + 1; other < 16; other = other + 1) begin : g_other
            localparam integer PAIR = lane * (31 - lane) / 2 + other - lane - 1;

            assign pairs[PAIR] = lane_active[lane] && lane_active[other] && (lane_bank[5*lane +: 5] == lane_bank[5*other +: 5]);

            if (PAIR_BITS > 120) begin : g_units
                assign pairs[120+PAIR] = lane_atomic[lane] && lane_atomic[other] && (lane_bank[5*lane+1 +: 4] == lane_bank[5*other+1 +: 4]) && (lane_bank[5*lane] != lane_bank[5*other]);
            end
        end
    end
endgenerate

// CONTROL
reg        second_valid;
reg        write_slot;
reg        read_slot;

wire       accept = req_valid && req_ready;
wire       head_free = !head_valid || take;
wire [1:0] fill = {1'b0, head_valid} + {1'b0, second_valid};
wire [1:0] fill_next = fill + {1'b0, accept} - {1'b0, take};

always @(posedge clk) begin
    if (!rst_n) begin
        head_valid <= 1'b0;
        second_valid <= 1'b0;
        write_slot <= 1'b0;
        read_slot <= 1'b0;
        instruction_number <= 4'd0;
        req_ready <= 1'b0;
    end else begin
        if (discard) begin
            head_valid <= 1'b0;
            second_valid <= 1'b0;
            read_slot <= write_slot ^ accept;
        end else begin
            if (head_free) begin
                head_valid <= second_valid || accept;
                second_valid <= 1'b0;
            end else begin
                second_valid <= second_valid || accept;
            end
            if (take) begin
                read_slot <= ~read_slot;
            end
        end

        if (accept) begin
            write_slot <= ~write_slot;
            instruction_number <= instruction_number + 4'd1;
        end

        req_ready <= !discard && (fill_next != 2'd2);
    end
end

// SCHEDULER FIELDS
// The oldest instruction always sits in the head registers, so the scheduler
// reads them without a select.
reg         second_queue;
reg         second_return;
reg [15:0]  second_active;
reg [15:0]  second_atomic;
reg [79:0]  second_bank;
reg [3:0]   second_start_lane;
reg [PAIR_BITS-1:0] second_pairs;

always @(posedge clk) begin
    if (accept && !head_free) begin
        second_queue <= req_queue;
        second_return <= req_return;
        second_active <= lane_active;
        second_atomic <= lane_atomic;
        second_bank <= lane_bank;
        second_start_lane <= instruction_number;
        second_pairs <= pairs;
    end
end

always @(posedge clk) begin
    if (head_free && second_valid) begin
        head_queue <= second_queue;
        head_return <= second_return;
        head_active <= second_active;
        head_atomic <= second_atomic;
        head_bank <= second_bank;
        head_start_lane <= second_start_lane;
        head_pairs <= second_pairs;
    end else if (head_free && accept) begin
        head_queue <= req_queue;
        head_return <= req_return;
        head_active <= lane_active;
        head_atomic <= lane_atomic;
        head_bank <= lane_bank;
        head_start_lane <= instruction_number;
        head_pairs <= pairs;
    end
end

// LANE FIELDS
// The wide fields stay in two slots until the issue register takes them, and a
// slot is clocked only when an accepted beat is written into it.
wire slot0_clk;
wire slot1_clk;

lds_clock_gate u_slot0_gate (
    .clk         (clk),
    .enable      (accept && !write_slot),
    .test_enable (scan_en),
    .gated_clk   (slot0_clk)
);

lds_clock_gate u_slot1_gate (
    .clk         (clk),
    .enable      (accept && write_slot),
    .test_enable (scan_en),
    .gated_clk   (slot1_clk)
);

reg [127:0] slot0_row;
reg [63:0]  slot0_op;
reg [511:0] slot0_data0;
reg [511:0] slot0_data1;
reg [127:0] slot1_row;
reg [63:0]  slot1_op;
reg [511:0] slot1_data0;
reg [511:0] slot1_data1;

always @(posedge slot0_clk) begin
    slot0_row <= lane_row;
    slot0_op <= req_op;
    slot0_data0 <= req_data0;
    slot0_data1 <= req_data1;
end

always @(posedge slot1_clk) begin
    slot1_row <= lane_row;
    slot1_op <= req_op;
    slot1_data0 <= req_data0;
    slot1_data1 <= req_data1;
end

assign head_row = read_slot ? slot1_row : slot0_row;
assign head_op = read_slot ? slot1_op : slot0_op;
assign head_data0 = read_slot ? slot1_data0 : slot0_data0;
assign head_data1 = read_slot ? slot1_data1 : slot0_data1;

endmodule
