// Request port registers and the two-beat buffer behind them.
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

// PORT REGISTERS
// Every request input goes straight into a register, and every enable below is
// worked out from these registers one cycle later. The port register is clocked
// only while req_ready is high, so a beat that cannot move on keeps its fields.
reg         port_valid;
reg         port_ready;     // req_ready in the cycle the beat was offered
reg         port_queue;
reg         port_return;
reg [79:0]  port_bank;      // lane i address bits 4:0 at [5i+4:5i]
reg [47:0]  port_range;     // lane i address bits 15:13 at [3i+2:3i]
reg [63:0]  port_op;

wire port_clk;

lds_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (req_ready),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
);

always @(posedge clk) begin
    port_valid <= req_valid;
    port_ready <= req_ready;
end

always @(posedge port_clk) begin : port_fields
    integer lane;

    port_queue <= req_queue;
    port_return <= req_return;
    port_op <= req_op;
    for (lane = 0; lane < 16; lane = lane + 1) begin
        port_bank[5*lane +: 5] <= req_addr[16*lane +: 5];
        port_range[3*lane +: 3] <= req_addr[16*lane+13 +: 3];
    end
end

// LANE DECODE
// Bit p of pairs marks lanes i < j of pair p (packed row by row) on one bank.
// With shared atomic units, bit 120+p marks two atomics on the two banks of one pair.
wire [15:0]  lane_active;
wire [15:0]  lane_atomic;
wire [79:0]  lane_bank;
wire [127:0] lane_row;
wire [PAIR_BITS-1:0] pairs;

genvar lane;
genvar other;
generate
    for (lane = 0; lane < 16; lane = lane + 1) begin : g_lane
        wire [3:0] op = port_op[4*lane+3:4*lane];

        assign lane_active[lane] = (op != `LDS_OP_NOP) && (port_range[3*lane +: 3] == 3'd0);
        assign lane_atomic[lane] = lane_active[lane] && (op >= `LDS_OP_ADD);
        assign lane_bank[5*lane+4:5*lane] = port_bank[5*lane +: 5];
        assign lane_row[8*lane+7:8*lane] = req_addr[16*lane+12:16*lane+5];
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
// A beat in the port register moves into the head or second registers at the next
// edge, or waits there while both are full and the head does not start. Ready
// counts only beats taken at earlier edges, so it never depends on req_valid, and
// the port register is the third place that keeps a full stream going.
reg        second_valid;
reg        port_held;
reg [3:0]  instruction_number;

wire       port_new = port_valid && port_ready;
wire       port_waiting = port_new || port_held;
wire       head_free = !head_valid || take;
wire       port_to_head = port_waiting && head_free && !second_valid;
wire       port_to_second = port_waiting && (head_free ? second_valid : !second_valid);
wire       port_moves = port_to_head || port_to_second;
wire [1:0] waiting = {1'b0, head_valid} + {1'b0, second_valid} + {1'b0, port_waiting} - {1'b0, take};

always @(posedge clk) begin
    if (!rst_n) begin
        head_valid <= 1'b0;
        second_valid <= 1'b0;
        port_held <= 1'b0;
        instruction_number <= 4'd0;
        req_ready <= 1'b0;
    end else begin
        if (discard) begin
            head_valid <= 1'b0;
            second_valid <= 1'b0;
            port_held <= 1'b0;
        end else begin
            if (head_free) begin
                head_valid <= second_valid || port_waiting;
                second_valid <= second_valid && port_waiting;
            end else begin
                second_valid <= second_valid || port_waiting;
            end
            port_held <= port_waiting && !port_moves;
        end

        if (port_waiting && (port_moves || discard)) begin
            instruction_number <= instruction_number + 4'd1;
        end

        req_ready <= !discard && (waiting < 2'd2);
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
    if (port_to_second) begin
        second_queue <= port_queue;
        second_return <= port_return;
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
    end else if (port_to_head) begin
        head_queue <= port_queue;
        head_return <= port_return;
        head_active <= lane_active;
        head_atomic <= lane_atomic;
        head_bank <= lane_bank;
        head_start_lane <= instruction_number;
        head_pairs <= pairs;
    end
end

// LANE FIELDS
// The wide fields go from the ports straight into one of three slots and stay
// there until the issue register takes them. Slot pointers are one-hot. The slot
// written at an edge is the one after the last beat known to be taken, and it is
// written whenever req_ready is high. A slot written without a beat is still free,
// because at most two instructions wait while req_ready is high.
reg  [2:0] write_pointer;
reg  [2:0] read_pointer;

wire [2:0] write_slot = port_new ? {write_pointer[1:0], write_pointer[2]} : write_pointer;

always @(posedge clk) begin
    if (!rst_n) begin
        write_pointer <= 3'b001;
        read_pointer <= 3'b001;
    end else begin
        write_pointer <= write_slot;
        if (discard) begin
            read_pointer <= write_slot;
        end else if (take) begin
            read_pointer <= {read_pointer[1:0], read_pointer[2]};
        end
    end
end

wire slot0_clk;
wire slot1_clk;
wire slot2_clk;

lds_clock_gate u_slot0_gate (
    .clk         (clk),
    .enable      (req_ready && write_slot[0]),
    .test_enable (scan_en),
    .gated_clk   (slot0_clk)
);

lds_clock_gate u_slot1_gate (
    .clk         (clk),
    .enable      (req_ready && write_slot[1]),
    .test_enable (scan_en),
    .gated_clk   (slot1_clk)
);

lds_clock_gate u_slot2_gate (
    .clk         (clk),
    .enable      (req_ready && write_slot[2]),
    .test_enable (scan_en),
    .gated_clk   (slot2_clk)
);

reg [127:0] slot0_row;
reg [63:0]  slot0_op;
reg [511:0] slot0_data0;
reg [511:0] slot0_data1;
reg [127:0] slot1_row;
reg [63:0]  slot1_op;
reg [511:0] slot1_data0;
reg [511:0] slot1_data1;
reg [127:0] slot2_row;
reg [63:0]  slot2_op;
reg [511:0] slot2_data0;
reg [511:0] slot2_data1;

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

always @(posedge slot2_clk) begin
    slot2_row <= lane_row;
    slot2_op <= req_op;
    slot2_data0 <= req_data0;
    slot2_data1 <= req_data1;
end

assign head_row = ({128{read_pointer[0]}} & slot0_row) | ({128{read_pointer[1]}} & slot1_row) | ({128{read_pointer[2]}} & slot2_row);
assign head_op = ({64{read_pointer[0]}} & slot0_op) | ({64{read_pointer[1]}} & slot1_op) | ({64{read_pointer[2]}} & slot2_op);
assign head_data0 = ({512{read_pointer[0]}} & slot0_data0) | ({512{read_pointer[1]}} & slot1_data0) | ({512{read_pointer[2]}} & slot2_data0);
assign head_data1 = ({512{read_pointer[0]}} & slot0_data1) | ({512{read_pointer[1]}} & slot1_data1) | ({512{read_pointer[2]}} & slot2_data1);

endmodule
