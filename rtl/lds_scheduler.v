// Replay scheduler granting every bank one pending lane a cycle in priority order.
`include "lds_params.vh"
module lds_scheduler #(
    parameter PAIR_BITS = (`LDS_ATOMIC_UNITS == 4) ? 240 : 120
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    // oldest instruction in the input buffer
    input  wire         head_valid,
    input  wire         head_queue,
    input  wire         head_return,
    input  wire [15:0]  head_active,
    input  wire [15:0]  head_atomic,
    input  wire [79:0]  head_bank,
    input  wire [3:0]   head_start_lane,
    input  wire [PAIR_BITS-1:0] head_pairs,

    // start conditions
    input  wire [1:0]   priority_mode,
    input  wire         config_loaded,
    input  wire         hold,
    input  wire         block_a,
    input  wire         block_b,
    input  wire [5:0]   entry_a,
    input  wire [5:0]   entry_b,

    output wire         start,
    output wire         reserve_a,
    output wire         reserve_b,
    output wire         busy,

    // pass
    output wire [31:0]  grant_bank,
    output wire [127:0] grant_lane,
    output wire         pass,
    output wire         pass_return,
    output wire         pass_queue,
    output wire [5:0]   pass_entry,
    output wire         pass_first,
    output wire         pass_last
);

localparam PAIRED_UNITS = (`LDS_ATOMIC_UNITS == 4);
localparam AHEAD_BITS = 2 * PAIR_BITS;

// LOOP STATE
reg        current_valid;
reg [15:0] pending;
reg [31:0] bank_busy;

// CURRENT INSTRUCTION
// Loaded at every start and used from the second pass on.
reg [15:0]  current_atomic;
reg [79:0]  current_bank;
reg [AHEAD_BITS-1:0] current_ahead;
reg         current_return;
reg         current_queue;
reg [5:0]   current_entry;

wire [AHEAD_BITS-1:0] head_ahead;
wire start_clk;

lds_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
);

always @(posedge start_clk) begin
    current_atomic <= head_atomic;
    current_bank <= head_bank;
    current_ahead <= head_ahead;
    current_return <= head_return;
    current_queue <= head_queue;
    current_entry <= head_queue ? entry_b : entry_a;
end

// PRIORITY ORDER
// The mode applies at the start, so the order of the head is worked out here and
// held with the instruction for its later passes. Bit 15v+u of ahead (u counted
// without v) is set when lane u comes before lane v and shares its bank, and bit
// 240+15v+u when both are atomics on the two banks of one pair.
wire        descending = (priority_mode == 2'd1);
wire        rotating = (priority_mode == 2'd2);
wire [15:0] upper_part;

genvar lane;
genvar other;
genvar bank;
generate
    for (lane = 0; lane < 16; lane = lane + 1) begin : g_order
        assign upper_part[lane] = (head_start_lane <= lane);

        for (other = 0; other < 16; other = other + 1) begin : g_other
            if (other != lane) begin : g_ahead
                localparam integer BIT = 15 * lane + other - (other > lane);
                localparam integer LOW = (other < lane) ? other : lane;
                localparam integer HIGH = (other < lane) ? lane : other;
                localparam integer PAIR = LOW * (31 - LOW) / 2 + HIGH - LOW - 1;

                wire rotated_first = (upper_part[other] == upper_part[lane]) ? (other < lane) : upper_part[other];
                wire first = rotating ? rotated_first : (descending ? (other > lane) : (other < lane));

                assign head_ahead[BIT] = head_pairs[PAIR] && first;

                if (PAIR_BITS > 120) begin : g_units
                    assign head_ahead[240+BIT] = head_pairs[120+PAIR] && first;
                end
            end
        end
    end
endgenerate

// START
wire queue_full = head_queue ? block_b : block_a;

assign start = !current_valid && head_valid && config_loaded && !hold && !(head_return && queue_full);
assign reserve_a = start && head_return && !head_queue;
assign reserve_b = start && head_return && head_queue;
assign pass = current_valid || start;
assign busy = current_valid;

// SELECTED INSTRUCTION
// The head is granted directly in its first pass, the held instruction in later
// passes. The pick runs on both and the result is selected, which keeps the wide
// select off the loop.
wire [15:0]  pending_now = current_valid ? pending : head_active;
wire [15:0]  atomic_now = current_valid ? current_atomic : head_atomic;
wire [79:0]  bank_now = current_valid ? current_bank : head_bank;

// BANK PICK
// A lane wins its bank when no pending lane ahead of it shares the bank. The
// winner is granted unless the bank is busy with an atomic's write.
wire [15:0]  current_winner;
wire [15:0]  head_winner;
wire [15:0]  winner = current_valid ? current_winner : head_winner;
wire [15:0]  lane_busy;
wire [511:0] match;         // 32 times lane plus bank

generate
    for (lane = 0; lane < 16; lane = lane + 1) begin : g_pick
        wire [14:0] current_blockers;
        wire [14:0] head_blockers;
        wire [3:0]  low = 4'd1 << bank_now[5*lane +: 2];
        wire [7:0]  high = 8'd1 << bank_now[5*lane+2 +: 3];

        for (other = 0; other < 16; other = other + 1) begin : g_other
            if (other != lane) begin : g_blocker
                localparam integer BIT = other - (other > lane);

                assign current_blockers[BIT] = pending[other] && current_ahead[15*lane+BIT];
                assign head_blockers[BIT] = head_active[other] && head_ahead[15*lane+BIT];
            end
        end

        assign current_winner[lane] = pending[lane] && !(|current_blockers);
        assign head_winner[lane] = head_active[lane] && !(|head_blockers);
        assign lane_busy[lane] = bank_busy[bank_now[5*lane +: 5]];

        for (bank = 0; bank < 32; bank = bank + 1) begin : g_match
            assign match[32*lane+bank] = high[bank/4] && low[bank%4];
        end
    end
endgenerate

// ATOMIC PAIRS
// With shared units a winner is dropped when the other bank of its pair also
// has an atomic winner that comes first.
wire [15:0] granted;

generate
    if (PAIRED_UNITS) begin : g_paired
        wire [15:0] suppressed;

        for (lane = 0; lane < 16; lane = lane + 1) begin : g_lane
            wire [14:0] partners;

            for (other = 0; other < 16; other = other + 1) begin : g_other
                if (other != lane) begin : g_partner
                    localparam integer BIT = other - (other > lane);

                    assign partners[BIT] = winner[other] && !lane_busy[other] && (current_valid ? current_ahead[240+15*lane+BIT] : head_ahead[240+15*lane+BIT]);
                end
            end

            assign suppressed[lane] = |partners;
        end

        assign granted = {16{pass}} & winner & ~lane_busy & ~suppressed;
    end else begin : g_own_units
        assign granted = {16{pass}} & winner & ~lane_busy;
    end
endgenerate

// BANK GRANTS
// A bank with a pending lane grants unless it is busy, so the grant does not wait
// for the pick. The lane index only matters where the bank grants.
wire [31:0] bank_busy_next;

generate
    for (bank = 0; bank < 32; bank = bank + 1) begin : g_bank
        wire [15:0] pending_column;
        wire [15:0] winner_column;
        wire [15:0] atomic_column;

        for (lane = 0; lane < 16; lane = lane + 1) begin : g_lane
            assign pending_column[lane] = pending_now[lane] && match[32*lane+bank];
            assign winner_column[lane] = winner[lane] && match[32*lane+bank];
            assign atomic_column[lane] = granted[lane] && atomic_now[lane] && match[32*lane+bank];
        end

        if (PAIRED_UNITS) begin : g_paired_grant
            assign grant_bank[bank] = |(granted & pending_column);
        end else begin : g_own_grant
            assign grant_bank[bank] = pass && !bank_busy[bank] && (|pending_column);
        end

        assign grant_lane[4*bank] = |(winner_column & 16'haaaa);
        assign grant_lane[4*bank+1] = |(winner_column & 16'hcccc);
        assign grant_lane[4*bank+2] = |(winner_column & 16'hf0f0);
        assign grant_lane[4*bank+3] = |(winner_column & 16'hff00);
        assign bank_busy_next[bank] = |atomic_column;
    end
endgenerate

// LOOP UPDATE
wire [15:0] pending_next = pending_now & ~granted;
wire        last = (pending_next == 16'd0);

always @(posedge clk) begin
    if (!rst_n) begin
        current_valid <= 1'b0;
        pending <= 16'd0;
        bank_busy <= 32'd0;
    end else begin
        current_valid <= pass && !last;
        pending <= pending_next;
        bank_busy <= bank_busy_next;
    end
end

// PASS TAG
assign pass_return = pass && (current_valid ? current_return : head_return);
assign pass_queue = current_valid ? current_queue : head_queue;
assign pass_entry = current_valid ? current_entry : (head_queue ? entry_b : entry_a);
assign pass_first = !current_valid;
assign pass_last = last;

endmodule
