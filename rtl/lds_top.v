// Top level of the local data share.
`include "lds_params.vh"
module lds_top (
    input  wire         core_clk,
    input  wire         ring_clk,
    input  wire         core_rst_n,
    input  wire         ring_rst_n,

    // request link
    input  wire         req_valid,
    output wire         req_ready,
    input  wire         req_queue,
    input  wire         req_return,
    input  wire [255:0] req_addr,
    input  wire [63:0]  req_op,
    input  wire [511:0] req_data0,
    input  wire [511:0] req_data1,

    // operand ports
    input  wire         pop_a,
    input  wire         pop_b,
    output wire         opa_valid,
    output wire         opb_valid,
    output wire [511:0] opa_data,
    output wire [511:0] opb_data,
    output wire [6:0]   opa_count,
    output wire [6:0]   opb_count,

    // register ring
    input  wire         ring_shift,
    input  wire         ring_capture,
    input  wire         ring_update,
    input  wire         ring_sdi,
    output wire         ring_sdo,

    // scan
    input  wire         scan_en,
    input  wire [`LDS_SCAN_PORTS-1:0] scan_in,
    output wire [`LDS_SCAN_PORTS-1:0] scan_out
);

// RESETS
wire core_reset_n;
wire ring_reset_n;
wire partition_core_rst_n;
wire partition_ring_rst_n;

lds_reset_sync u_core_reset (
    .clk             (core_clk),
    .async_rst_n     (core_rst_n),
    .rst_n           (core_reset_n),
    .partition_rst_n (partition_core_rst_n)
);

lds_reset_sync u_ring_reset (
    .clk             (ring_clk),
    .async_rst_n     (ring_rst_n),
    .rst_n           (ring_reset_n),
    .partition_rst_n (partition_ring_rst_n)
);

// RING HEAD
wire        segment_sdo;
wire [1:0]  priority_mode;
wire [6:0]  limit_a;
wire [6:0]  limit_b;
wire        config_loaded;
wire        bist_request;
wire        underflow_a;
wire        underflow_b;
wire        bist_done;
wire [15:0] bist_fail;

lds_ring_head u_ring_head (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .ring_late_rst_n (partition_ring_rst_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .ring_shift      (ring_shift),
    .ring_capture    (ring_capture),
    .ring_update     (ring_update),
    .ring_sdi        (ring_sdi),
    .segment_sdo     (segment_sdo),
    .priority_mode   (priority_mode),
    .limit_a         (limit_a),
    .limit_b         (limit_b),
    .config_loaded   (config_loaded),
    .bist_request    (bist_request),
    .underflow_set_a (underflow_a),
    .underflow_set_b (underflow_b),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail)
);

// SELF-TEST CONTROL
wire       drained;
wire       queue_done;
wire [3:0] partition_done;
wire       hold;
wire       pop_ignore;
wire       flush;
wire       bist_run;

lds_bist_control u_bist_control (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .bist_request   (bist_request),
    .drained        (drained),
    .queue_done     (queue_done),
    .partition_done (partition_done),
    .hold           (hold),
    .pop_ignore     (pop_ignore),
    .flush          (flush),
    .bist_run       (bist_run),
    .bist_done      (bist_done)
);

// REQUEST BUFFER
localparam PAIR_BITS = (`LDS_ATOMIC_UNITS == 4) ? 240 : 120;

wire         start;
wire         head_valid;
wire         head_queue;
wire         head_return;
wire [15:0]  head_active;
wire [15:0]  head_atomic;
wire [79:0]  head_bank;
wire [3:0]   head_start_lane;
wire [PAIR_BITS-1:0] head_pairs;
wire [127:0] head_row;
wire [63:0]  head_op;
wire [511:0] head_data0;
wire [511:0] head_data1;

lds_req_buffer u_req_buffer (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_ready       (req_ready),
    .req_queue       (req_queue),
    .req_return      (req_return),
    .req_addr        (req_addr),
    .req_op          (req_op),
    .req_data0       (req_data0),
    .req_data1       (req_data1),
    .take            (start),
    .discard         (hold),
    .head_valid      (head_valid),
    .head_queue      (head_queue),
    .head_return     (head_return),
    .head_active     (head_active),
    .head_atomic     (head_atomic),
    .head_bank       (head_bank),
    .head_start_lane (head_start_lane),
    .head_pairs      (head_pairs),
    .head_row        (head_row),
    .head_op         (head_op),
    .head_data0      (head_data0),
    .head_data1      (head_data1)
);

// SCHEDULER
wire         block_a;
wire         block_b;
wire [5:0]   entry_a;
wire [5:0]   entry_b;
wire         reserve_a;
wire         reserve_b;
wire         scheduler_busy;
wire [31:0]  grant_bank;
wire [127:0] grant_lane;
wire         pass;
wire         pass_return;
wire         pass_queue;
wire [5:0]   pass_entry;
wire         pass_first;
wire         pass_last;

lds_scheduler u_scheduler (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_queue      (head_queue),
    .head_return     (head_return),
    .head_active     (head_active),
    .head_atomic     (head_atomic),
    .head_bank       (head_bank),
    .head_start_lane (head_start_lane),
    .head_pairs      (head_pairs),
    .priority_mode   (priority_mode),
    .config_loaded   (config_loaded),
    .hold            (hold),
    .block_a         (block_a),
    .block_b         (block_b),
    .entry_a         (entry_a),
    .entry_b         (entry_b),
    .start           (start),
    .reserve_a       (reserve_a),
    .reserve_b       (reserve_b),
    .busy            (scheduler_busy),
    .grant_bank      (grant_bank),
    .grant_lane      (grant_lane),
    .pass            (pass),
    .pass_return     (pass_return),
    .pass_queue      (pass_queue),
    .pass_entry      (pass_entry),
    .pass_first      (pass_first),
    .pass_last       (pass_last)
);

// ISSUE
wire         issue_load;
wire [127:0] issue_row;
wire [63:0]  issue_op;
wire [511:0] issue_data0;
wire [511:0] issue_data1;
wire [31:0]  issue_grant;
wire [127:0] issue_lane;
wire         tag_return;
wire         tag_queue;
wire [5:0]   tag_entry;
wire         tag_first;
wire         tag_last;
wire         issue_busy;

lds_issue u_issue (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .start       (start),
    .head_row    (head_row),
    .head_op     (head_op),
    .head_data0  (head_data0),
    .head_data1  (head_data1),
    .grant_bank  (grant_bank),
    .grant_lane  (grant_lane),
    .pass        (pass),
    .pass_return (pass_return),
    .pass_queue  (pass_queue),
    .pass_entry  (pass_entry),
    .pass_first  (pass_first),
    .pass_last   (pass_last),
    .issue_load  (issue_load),
    .issue_row   (issue_row),
    .issue_op    (issue_op),
    .issue_data0 (issue_data0),
    .issue_data1 (issue_data1),
    .issue_grant (issue_grant),
    .issue_lane  (issue_lane),
    .tag_return  (tag_return),
    .tag_queue   (tag_queue),
    .tag_entry   (tag_entry),
    .tag_first   (tag_first),
    .tag_last    (tag_last),
    .busy        (issue_busy)
);

// PARTITIONS
wire [511:0] ret_data0;
wire [511:0] ret_data1;
wire [511:0] ret_data2;
wire [511:0] ret_data3;
wire [15:0]  ret_mask0;
wire [15:0]  ret_mask1;
wire [15:0]  ret_mask2;
wire [15:0]  ret_mask3;
wire [3:0]   partition_sdo;

lds_partition u_partition0 (
    .core_clk     (core_clk),
    .ring_clk     (ring_clk),
    .core_rst_n   (partition_core_rst_n),
    .ring_rst_n   (partition_ring_rst_n),
    .issue_load   (issue_load),
    .issue_row    (issue_row),
    .issue_op     (issue_op),
    .issue_data0  (issue_data0),
    .issue_data1  (issue_data1),
    .issue_grant  (issue_grant[7:0]),
    .issue_lane   (issue_lane[31:0]),
    .ret_data     (ret_data0),
    .ret_mask     (ret_mask0),
    .bist_run     (bist_run),
    .bist_done    (partition_done[0]),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_sdi     (segment_sdo),
    .ring_sdo     (partition_sdo[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[30:21]),
    .scan_out     (scan_out[30:21])
);

lds_partition u_partition1 (
    .core_clk     (core_clk),
    .ring_clk     (ring_clk),
    .core_rst_n   (partition_core_rst_n),
    .ring_rst_n   (partition_ring_rst_n),
    .issue_load   (issue_load),
    .issue_row    (issue_row),
    .issue_op     (issue_op),
    .issue_data0  (issue_data0),
    .issue_data1  (issue_data1),
    .issue_grant  (issue_grant[15:8]),
    .issue_lane   (issue_lane[63:32]),
    .ret_data     (ret_data1),
    .ret_mask     (ret_mask1),
    .bist_run     (bist_run),
    .bist_done    (partition_done[1]),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_sdi     (partition_sdo[0]),
    .ring_sdo     (partition_sdo[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[40:31]),
    .scan_out     (scan_out[40:31])
);

lds_partition u_partition2 (
    .core_clk     (core_clk),
    .ring_clk     (ring_clk),
    .core_rst_n   (partition_core_rst_n),
    .ring_rst_n   (partition_ring_rst_n),
    .issue_load   (issue_load),
    .issue_row    (issue_row),
    .issue_op     (issue_op),
    .issue_data0  (issue_data0),
    .issue_data1  (issue_data1),
    .issue_grant  (issue_grant[23:16]),
    .issue_lane   (issue_lane[95:64]),
    .ret_data     (ret_data2),
    .ret_mask     (ret_mask2),
    .bist_run     (bist_run),
    .bist_done    (partition_done[2]),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_sdi     (partition_sdo[1]),
    .ring_sdo     (partition_sdo[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[50:41]),
    .scan_out     (scan_out[50:41])
);

lds_partition u_partition3 (
    .core_clk     (core_clk),
    .ring_clk     (ring_clk),
    .core_rst_n   (partition_core_rst_n),
    .ring_rst_n   (partition_ring_rst_n),
    .issue_load   (issue_load),
    .issue_row    (issue_row),
    .issue_op     (issue_op),
    .issue_data0  (issue_data0),
    .issue_data1  (issue_data1),
    .issue_grant  (issue_grant[31:24]),
    .issue_lane   (issue_lane[127:96]),
    .ret_data     (ret_data3),
    .ret_mask     (ret_mask3),
    .bist_run     (bist_run),
    .bist_done    (partition_done[3]),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_sdi     (partition_sdo[2]),
    .ring_sdo     (partition_sdo[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[60:51]),
    .scan_out     (scan_out[60:51])
);

assign ring_sdo = partition_sdo[3];
assign scan_out[20:0] = 21'd0;

// RETURN MERGE
wire         bist_write;
wire [5:0]   bist_addr;
wire [7:0]   bist_on;
wire [7:0]   bist_data;
wire [15:0]  bist_mask;
wire         write_enable_a;
wire         write_enable_b;
wire [5:0]   write_addr;
wire [511:0] write_data;
wire [15:0]  write_lane;
wire         commit_a;
wire         commit_b;
wire         merge_busy;

lds_return_merge u_return_merge (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .ret_data0      (ret_data0),
    .ret_data1      (ret_data1),
    .ret_data2      (ret_data2),
    .ret_data3      (ret_data3),
    .ret_mask0      (ret_mask0),
    .ret_mask1      (ret_mask1),
    .ret_mask2      (ret_mask2),
    .ret_mask3      (ret_mask3),
    .tag_return     (tag_return),
    .tag_queue      (tag_queue),
    .tag_entry      (tag_entry),
    .tag_first      (tag_first),
    .tag_last       (tag_last),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_on        (bist_on),
    .bist_data      (bist_data),
    .bist_mask      (bist_mask),
    .write_enable_a (write_enable_a),
    .write_enable_b (write_enable_b),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .write_lane     (write_lane),
    .commit_a       (commit_a),
    .commit_b       (commit_b),
    .busy           (merge_busy)
);

assign drained = !scheduler_busy && !issue_busy && !merge_busy;

// RESULT QUEUES
wire       bist_read;
wire [5:0] bist_read_addr;
wire       bist_capture;

lds_result_queue u_queue_a (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .flush          (flush),
    .limit          (limit_a),
    .reserve        (reserve_a),
    .entry          (entry_a),
    .block          (block_a),
    .write_enable   (write_enable_a),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .write_lane     (write_lane),
    .commit         (commit_a),
    .pop            (pop_a),
    .pop_ignore     (pop_ignore),
    .op_valid       (opa_valid),
    .op_data        (opa_data),
    .op_count       (opa_count),
    .underflow      (underflow_a),
    .bist_active    (bist_run),
    .bist_read      (bist_read),
    .bist_read_addr (bist_read_addr),
    .bist_capture   (bist_capture)
);

lds_result_queue u_queue_b (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .flush          (flush),
    .limit          (limit_b),
    .reserve        (reserve_b),
    .entry          (entry_b),
    .block          (block_b),
    .write_enable   (write_enable_b),
    .write_addr     (write_addr),
    .write_data     (write_data),
    .write_lane     (write_lane),
    .commit         (commit_b),
    .pop            (pop_b),
    .pop_ignore     (pop_ignore),
    .op_valid       (opb_valid),
    .op_data        (opb_data),
    .op_count       (opb_count),
    .underflow      (underflow_b),
    .bist_active    (bist_run),
    .bist_read      (bist_read),
    .bist_read_addr (bist_read_addr),
    .bist_capture   (bist_capture)
);

// QUEUE SELF-TEST
lds_queue_bist u_queue_bist (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .run          (bist_run),
    .write        (bist_write),
    .addr         (bist_addr),
    .pattern_on   (bist_on),
    .pattern_data (bist_data),
    .pattern_mask (bist_mask),
    .read         (bist_read),
    .read_addr    (bist_read_addr),
    .capture      (bist_capture),
    .data_a       (opa_data),
    .data_b       (opb_data),
    .done         (queue_done),
    .fail         (bist_fail)
);

endmodule
