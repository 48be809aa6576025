// Shared sizes of the local data share.
`ifndef LDS_PARAMS_VH
`define LDS_PARAMS_VH

// LANES AND BANKS
`define LDS_LANES            16
`define LDS_BANKS            32
`define LDS_PARTITIONS       4
`define LDS_PART_BANKS       8
`define LDS_ADDR_BITS        16
`define LDS_ROW_BITS         8
`define LDS_OP_BITS          4
`define LDS_WORD_BITS        32

// ATOMIC UNITS PER PARTITION (4 or 8)
`define LDS_ATOMIC_UNITS     4

// RESULT QUEUES
`define LDS_QUEUE_DEPTH      64
`define LDS_QUEUE_PTR_BITS   6
`define LDS_QUEUE_COUNT_BITS 7
`define LDS_QUEUE_MACROS     8

// SCAN CHAINS (core chains, then one ring chain)
`define LDS_PART_SCAN_CHAINS 10
`define LDS_TOP_SCAN_CHAINS  21
`define LDS_SCAN_PORTS       61

// OPCODES
`define LDS_OP_NOP           4'd0
`define LDS_OP_LOAD          4'd1
`define LDS_OP_STORE         4'd2
`define LDS_OP_ADD           4'd3
`define LDS_OP_ADD_2X16      4'd4
`define LDS_OP_MIN_I32       4'd5
`define LDS_OP_MAX_I32       4'd6
`define LDS_OP_MIN_U32       4'd7
`define LDS_OP_MAX_U32       4'd8
`define LDS_OP_MIN_2X16      4'd9
`define LDS_OP_MAX_2X16      4'd10
`define LDS_OP_AND           4'd11
`define LDS_OP_OR            4'd12
`define LDS_OP_XOR           4'd13
`define LDS_OP_XCHG          4'd14
`define LDS_OP_CMPSWAP       4'd15

`endif
