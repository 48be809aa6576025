// Bank partition: eight banks with their crossbars, atomic units, self-test and ring segment.
`include "lds_params.vh"
module lds_partition (
    input  wire         core_clk,
    input  wire         ring_clk,
    input  wire         core_rst_n,
    input  wire         ring_rst_n,
    input  wire         issue_load,
    input  wire [127:0] issue_row,
    input  wire [63:0]  issue_op,
    input  wire [511:0] issue_data0,
    input  wire [511:0] issue_data1,
    input  wire [7:0]   issue_grant,
    input  wire [31:0]  issue_lane,
    output wire [511:0] ret_data,
    output wire [15:0]  ret_mask,
    input  wire         bist_run,
    output wire         bist_done,
    input  wire         ring_shift,
    input  wire         ring_capture,
    input  wire         ring_update,
    input  wire         ring_sdi,
    output wire         ring_sdo,
    input  wire         scan_en,
    input  wire [`LDS_PART_SCAN_CHAINS-1:0] scan_in,
    output wire [`LDS_PART_SCAN_CHAINS-1:0] scan_out
);

// LANE REGISTERS
wire [127:0] lane_row;
wire [63:0]  lane_op;
wire [511:0] lane_data0;
wire [511:0] lane_data1;

lds_lane_regs u_lane_regs (
    .clk         (core_clk),
    .scan_en     (scan_en),
    .issue_load  (issue_load),
    .issue_row   (issue_row),
    .issue_op    (issue_op),
    .issue_data0 (issue_data0),
    .issue_data1 (issue_data1),
    .lane_row    (lane_row),
    .lane_op     (lane_op),
    .lane_data0  (lane_data0),
    .lane_data1  (lane_data1)
);

// BANKS
wire [255:0] old_word;
wire [7:0]   atomic_pending;
wire [31:0]  atomic_op;
wire [255:0] atomic_operand0;
wire [255:0] atomic_operand1;
wire [255:0] atomic_result;
wire         bist_active;
wire         bist_write;
wire         bist_pattern;
wire [7:0]   bist_addr;
wire         bist_capture;
wire [7:0]   bank_valid;
wire [31:0]  bank_lane;
wire [255:0] read_word;

lds_bank u_bank0 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .issue_grant     (issue_grant[0]),
    .issue_lane      (issue_lane[3:0]),
    .lane_row        (lane_row),
    .lane_op         (lane_op),
    .lane_data0      (lane_data0),
    .lane_data1      (lane_data1),
    .old_word        (old_word[31:0]),
    .atomic_pending  (atomic_pending[0]),
    .atomic_op       (atomic_op[3:0]),
    .atomic_operand0 (atomic_operand0[31:0]),
    .atomic_operand1 (atomic_operand1[31:0]),
    .atomic_result   (atomic_result[31:0]),
    .bist_active     (bist_active),
    .bist_write      (bist_write),
    .bist_pattern    (bist_pattern),
    .bist_addr       (bist_addr),
    .bist_capture    (bist_capture),
    .ret_valid       (bank_valid[0]),
    .ret_lane        (bank_lane[3:0]),
    .read_word       (read_word[31:0])
);

lds_bank u_bank1 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .issue_grant     (issue_grant[1]),
    .issue_lane      (issue_lane[7:4]),
    .lane_row        (lane_row),
    .lane_op         (lane_op),
    .lane_data0      (lane_data0),
    .lane_data1      (lane_data1),
    .old_word        (old_word[63:32]),
    .atomic_pending  (atomic_pending[1]),
    .atomic_op       (atomic_op[7:4]),
    .atomic_operand0 (atomic_operand0[63:32]),
    .atomic_operand1 (atomic_operand1[63:32]),
    .atomic_result   (atomic_result[63:32]),
    .bist_active     (bist_active),
    .bist_write      (bist_write),
    .bist_pattern    (bist_pattern),
    .bist_addr       (bist_addr),
    .bist_capture    (bist_capture),
    .ret_valid       (bank_valid[1]),
    .ret_lane        (bank_lane[7:4]),
    .read_word       (read_word[63:32])
);

lds_bank u_bank2 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .issue_grant     (issue_grant[2]),
    .issue_lane      (issue_lane[11:8]),
    .lane_row        (lane_row),
    .lane_op         (lane_op),
    .lane_data0      (lane_data0),
    .lane_data1      (lane_data1),
    .old_word        (old_word[95:64]),
    .atomic_pending  (atomic_pending[2]),
    .atomic_op       (atomic_op[11:8]),
    .atomic_operand0 (atomic_operand0[95:64]),
    .atomic_operand1 (atomic_operand1[95:64]),
    .atomic_result   (atomic_result[95:64]),
    .bist_active     (bist_active),
    .bist_write      (bist_write),
    .bist_pattern    (bist_pattern),
    .bist_addr       (bist_addr),
    .bist_capture    (bist_capture),
    .ret_valid       (bank_valid[2]),
    .ret_lane        (bank_lane[11:8]),
    .read_word       (read_word[95:64])
);

lds_bank u_bank3 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .issue_grant     (issue_grant[3]),
    .issue_lane      (issue_lane[15:12]),
    .lane_row        (lane_row),
    .lane_op         (lane_op),
    .lane_data0      (lane_data0),
    .lane_data1      (lane_data1),
    .old_word        (old_word[127:96]),
    .atomic_pending  (atomic_pending[3]),
    .atomic_op       (atomic_op[15:12]),
    .atomic_operand0 (atomic_operand0[127:96]),
    .atomic_operand1 (atomic_operand1[127:96]),
    .atomic_result   (atomic_result[127:96]),
    .bist_active     (bist_active),
    .bist_write      (bist_write),
    .bist_pattern    (bist_pattern),
    .bist_addr       (bist_addr),
    .bist_capture    (bist_capture),
    .ret_valid       (bank_valid[3]),
    .ret_lane        (bank_lane[15:12]),
    .read_word       (read_word[127:96])
);

lds_bank u_bank4 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .issue_grant     (issue_grant[4]),
    .issue_lane      (issue_lane[19:16]),
    .lane_row        (lane_row),
    .lane_op         (lane_op),
    .lane_data0      (lane_data0),
    .lane_data1      (lane_data1),
    .old_word        (old_word[159:128]),
    .atomic_pending  (atomic_pending[4]),
    .atomic_op       (atomic_op[19:16]),
    .atomic_operand0 (atomic_operand0[159:128]),
    .atomic_operand1 (atomic_operand1[159:128]),
    .atomic_result   (atomic_result[159:128]),
    .bist_active     (bist_active),
    .bist_write      (bist_write),
    .bist_pattern    (bist_pattern),
    .bist_addr       (bist_addr),
    .bist_capture    (bist_capture),
    .ret_valid       (bank_valid[4]),
    .ret_lane        (bank_lane[19:16]),
    .read_word       (read_word[159:128])
);

lds_bank u_bank5 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .issue_grant     (issue_grant[5]),
    .issue_lane      (issue_lane[23:20]),
    .lane_row        (lane_row),
    .lane_op         (lane_op),
    .lane_data0      (lane_data0),
    .lane_data1      (lane_data1),
    .old_word        (old_word[191:160]),
    .atomic_pending  (atomic_pending[5]),
    .atomic_op       (atomic_op[23:20]),
    .atomic_operand0 (atomic_operand0[191:160]),
    .atomic_operand1 (atomic_operand1[191:160]),
    .atomic_result   (atomic_result[191:160]),
    .bist_active     (bist_active),
    .bist_write      (bist_write),
    .bist_pattern    (bist_pattern),
    .bist_addr       (bist_addr),
    .bist_capture    (bist_capture),
    .ret_valid       (bank_valid[5]),
    .ret_lane        (bank_lane[23:20]),
    .read_word       (read_word[191:160])
);

lds_bank u_bank6 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .issue_grant     (issue_grant[6]),
    .issue_lane      (issue_lane[27:24]),
    .lane_row        (lane_row),
    .lane_op         (lane_op),
    .lane_data0      (lane_data0),
    .lane_data1      (lane_data1),
    .old_word        (old_word[223:192]),
    .atomic_pending  (atomic_pending[6]),
    .atomic_op       (atomic_op[27:24]),
    .atomic_operand0 (atomic_operand0[223:192]),
    .atomic_operand1 (atomic_operand1[223:192]),
    .atomic_result   (atomic_result[223:192]),
    .bist_active     (bist_active),
    .bist_write      (bist_write),
    .bist_pattern    (bist_pattern),
    .bist_addr       (bist_addr),
    .bist_capture    (bist_capture),
    .ret_valid       (bank_valid[6]),
    .ret_lane        (bank_lane[27:24]),
    .read_word       (read_word[223:192])
);

lds_bank u_bank7 (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .issue_grant     (issue_grant[7]),
    .issue_lane      (issue_lane[31:28]),
    .lane_row        (lane_row),
    .lane_op         (lane_op),
    .lane_data0      (lane_data0),
    .lane_data1      (lane_data1),
    .old_word        (old_word[255:224]),
    .atomic_pending  (atomic_pending[7]),
    .atomic_op       (atomic_op[31:28]),
    .atomic_operand0 (atomic_operand0[255:224]),
    .atomic_operand1 (atomic_operand1[255:224]),
    .atomic_result   (atomic_result[255:224]),
    .bist_active     (bist_active),
    .bist_write      (bist_write),
    .bist_pattern    (bist_pattern),
    .bist_addr       (bist_addr),
    .bist_capture    (bist_capture),
    .ret_valid       (bank_valid[7]),
    .ret_lane        (bank_lane[31:28]),
    .read_word       (read_word[255:224])
);

// ATOMIC UNITS
lds_atomic_pair u_atomic_pair0 (
    .even_op       (atomic_op[3:0]),
    .even_old_word (old_word[31:0]),
    .even_operand0 (atomic_operand0[31:0]),
    .even_operand1 (atomic_operand1[31:0]),
    .even_result   (atomic_result[31:0]),
    .odd_pending   (atomic_pending[1]),
    .odd_op        (atomic_op[7:4]),
    .odd_old_word  (old_word[63:32]),
    .odd_operand0  (atomic_operand0[63:32]),
    .odd_operand1  (atomic_operand1[63:32]),
    .odd_result    (atomic_result[63:32])
);

lds_atomic_pair u_atomic_pair1 (
    .even_op       (atomic_op[11:8]),
    .even_old_word (old_word[95:64]),
    .even_operand0 (atomic_operand0[95:64]),
    .even_operand1 (atomic_operand1[95:64]),
    .even_result   (atomic_result[95:64]),
    .odd_pending   (atomic_pending[3]),
    .odd_op        (atomic_op[15:12]),
    .odd_old_word  (old_word[127:96]),
    .odd_operand0  (atomic_operand0[127:96]),
    .odd_operand1  (atomic_operand1[127:96]),
    .odd_result    (atomic_result[127:96])
);

lds_atomic_pair u_atomic_pair2 (
    .even_op       (atomic_op[19:16]),
    .even_old_word (old_word[159:128]),
    .even_operand0 (atomic_operand0[159:128]),
    .even_operand1 (atomic_operand1[159:128]),
    .even_result   (atomic_result[159:128]),
    .odd_pending   (atomic_pending[5]),
    .odd_op        (atomic_op[23:20]),
    .odd_old_word  (old_word[191:160]),
    .odd_operand0  (atomic_operand0[191:160]),
    .odd_operand1  (atomic_operand1[191:160]),
    .odd_result    (atomic_result[191:160])
);

lds_atomic_pair u_atomic_pair3 (
    .even_op       (atomic_op[27:24]),
    .even_old_word (old_word[223:192]),
    .even_operand0 (atomic_operand0[223:192]),
    .even_operand1 (atomic_operand1[223:192]),
    .even_result   (atomic_result[223:192]),
    .odd_pending   (atomic_pending[7]),
    .odd_op        (atomic_op[31:28]),
    .odd_old_word  (old_word[255:224]),
    .odd_operand0  (atomic_operand0[255:224]),
    .odd_operand1  (atomic_operand1[255:224]),
    .odd_result    (atomic_result[255:224])
);

// RETURN
lds_return_xbar u_return_xbar (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .bank_valid (bank_valid),
    .bank_lane  (bank_lane),
    .bank_word  (read_word),
    .ret_data   (ret_data),
    .ret_mask   (ret_mask)
);

// SELF-TEST
wire [7:0] bank_fail;

lds_bank_bist u_bank_bist (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .bist_run       (bist_run),
    .bank_read_word (read_word),
    .bist_active    (bist_active),
    .bist_write     (bist_write),
    .bist_pattern   (bist_pattern),
    .bist_addr      (bist_addr),
    .bist_capture   (bist_capture),
    .bist_done      (bist_done),
    .bank_fail      (bank_fail)
);

// RING SEGMENT
// ring_update has no load, because the segment holds only status.
lds_ring_segment u_ring_segment (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_sdi     (ring_sdi),
    .ring_sdo     (ring_sdo),
    .bist_done    (bist_done),
    .bank_fail    (bank_fail)
);

// SCAN
// Chains are stitched after synthesis.
assign scan_out = {`LDS_PART_SCAN_CHAINS{1'b0}};

endmodule
