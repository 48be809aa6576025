// Top segment of the register ring and the core's working configuration.
module lds_ring_head (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_late_rst_n,      // ring_rst_n one ring edge later
    input  wire        core_clk,
    input  wire        core_rst_n,

    // ring
    input  wire        ring_shift,
    input  wire        ring_capture,
    input  wire        ring_update,
    input  wire        ring_sdi,
    output wire        segment_sdo,

    // working configuration
    output reg  [1:0]  priority_mode,
    output reg  [6:0]  limit_a,
    output reg  [6:0]  limit_b,
    output reg         config_loaded,
    output wire        bist_request,

    // core status
    input  wire        underflow_set_a,
    input  wire        underflow_set_b,
    input  wire        bist_done,
    input  wire [15:0] bist_fail
);

// RING CONTROL REGISTERS
reg [35:0] chain;
reg [1:0]  mode_held;
reg [6:0]  watermark_a_held;
reg [6:0]  watermark_b_held;
reg        bist_run_held;
reg [1:0]  clear_held;      // underflow B, A
reg        update_toggle;

wire [1:0]  underflow_flags;
wire [18:0] status_core = {bist_fail, bist_done, underflow_flags};
wire [18:0] status;

always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
        mode_held <= 2'd0;
        watermark_a_held <= 7'd64;
        watermark_b_held <= 7'd64;
        bist_run_held <= 1'b0;
        clear_held <= 2'b00;
        update_toggle <= 1'b0;
    end else if (ring_update) begin
        mode_held <= chain[1:0];
        watermark_a_held <= chain[8:2];
        watermark_b_held <= chain[15:9];
        bist_run_held <= chain[16];
        clear_held <= chain[18:17];
        update_toggle <= !update_toggle;
    end
end

// CHAIN
always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
        chain <= {19'd0, 1'b0, 7'd64, 7'd64, 2'd0};
    end else if (ring_capture) begin
        chain <= {status, bist_run_held, watermark_b_held, watermark_a_held, mode_held};
    end else if (ring_shift) begin
        chain <= {chain[34:0], ring_sdi};
    end
end

assign segment_sdo = chain[35];

// STATUS SYNCHRONIZERS
genvar bit_index;
generate
    for (bit_index = 0; bit_index < 19; bit_index = bit_index + 1) begin : g_status
        lds_sync u_sync (
            .clk      (ring_clk),
            .rst_n    (ring_rst_n),
            .data_in  (status_core[bit_index]),
            .data_out (status[bit_index])
        );
    end
endgenerate

// CORE SIDE SYNCHRONIZERS
// These are not reset by core reset, so they keep following the ring while the
// core is in reset and the edge detectors below come out of reset armed.
wire toggle_sync;
wire ring_live_sync;

lds_sync u_toggle_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .data_in  (update_toggle),
    .data_out (toggle_sync)
);

// The late copy of the ring reset falls at the ring edge that resets the held
// words, so its synchronized fall follows that change as the toggle follows an
// update.
lds_sync u_ring_live_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .data_in  (ring_late_rst_n),
    .data_out (ring_live_sync)
);

lds_sync u_bist_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .data_in  (bist_run_held),
    .data_out (bist_request)
);

reg toggle_seen;
reg ring_live_seen;

always @(posedge core_clk) begin
    toggle_seen <= toggle_sync;
    ring_live_seen <= ring_live_sync;
end

wire update = (toggle_sync != toggle_seen);
wire ring_reset_change = (ring_live_sync != ring_live_seen);
wire reload = !core_rst_n || update || ring_reset_change;

// WORKING CONFIGURATION
// Loads in core reset end at edge H+1 and are not qualified, so one of them may
// take a held word as it changes. That change comes with a flip of the toggle or a
// fall of the late ring reset, whose reload follows by edge H+4, before the first
// start at H+5.
always @(posedge core_clk) begin
    if (!core_rst_n) begin
        config_loaded <= 1'b0;
    end else begin
        config_loaded <= 1'b1;
    end
end

always @(posedge core_clk) begin
    if (reload) begin
        priority_mode <= mode_held;
        limit_a <= (watermark_a_held == 7'd0) ? 7'd1 : (watermark_a_held > 7'd64) ? 7'd64 : watermark_a_held;
        limit_b <= (watermark_b_held == 7'd0) ? 7'd1 : (watermark_b_held > 7'd64) ? 7'd64 : watermark_b_held;
    end
end

// UNDERFLOW FLAGS
// An update clears a flag only where a 1 was shifted into its position, and a
// new underflow in the same cycle wins.
reg underflow_a;
reg underflow_b;

always @(posedge core_clk) begin
    if (!core_rst_n) begin
        underflow_a <= 1'b0;
        underflow_b <= 1'b0;
    end else begin
        underflow_a <= underflow_set_a || (underflow_a && !(update && clear_held[0]));
        underflow_b <= underflow_set_b || (underflow_b && !(update && clear_held[1]));
    end
end

assign underflow_flags = {underflow_b, underflow_a};

endmodule
