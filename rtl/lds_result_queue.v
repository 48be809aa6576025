// One result queue: reservation, commit, pops and eight queue macros.
module lds_result_queue (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         flush,

    // reservation at instruction start
    input  wire [6:0]   limit,
    input  wire         reserve,
    output reg  [5:0]   entry,
    output wire         block,

    // write and commit
    input  wire         write_enable,
    input  wire [5:0]   write_addr,
    input  wire [511:0] write_data,
    input  wire [15:0]  write_lane,
    input  wire         commit,

    // pops
    input  wire         pop,
    input  wire         pop_ignore,
    output reg          op_valid,
    output reg  [511:0] op_data,
    output reg  [6:0]   op_count,
    output wire         underflow,

    // self-test read port
    input  wire         bist_active,
    input  wire         bist_read,
    input  wire [5:0]   bist_read_addr,
    input  wire         bist_capture
);

// POINTERS AND COUNTS
// Used counts committed and reserved entries and is held against the watermark.
reg  [5:0] head;
reg  [6:0] used;
reg        read_valid;

wire       pop_valid = pop && !pop_ignore && (op_count != 7'd0);

assign underflow = pop && !pop_ignore && (op_count == 7'd0);
assign block = (used >= limit);

always @(posedge clk) begin
    if (!rst_n || flush) begin
        entry <= 6'd0;
        head <= 6'd0;
        op_count <= 7'd0;
        used <= 7'd0;
    end else begin
        if (reserve) begin
            entry <= entry + 6'd1;
        end

        if (pop_valid) begin
            head <= head + 6'd1;
        end

        if (commit && !pop_valid) begin
            op_count <= op_count + 7'd1;
        end else if (!commit && pop_valid) begin
            op_count <= op_count - 7'd1;
        end

        if (reserve && !pop_valid) begin
            used <= used + 7'd1;
        end else if (!reserve && pop_valid) begin
            used <= used - 7'd1;
        end
    end
end

// MACROS
// The pop port drives the read enable directly, so the head entry is read at the
// pop edge and reaches the operand register one edge later.
wire         read_enable = bist_active ? bist_read : pop;
wire [5:0]   read_addr = bist_active ? bist_read_addr : head;
wire [511:0] read_data;
reg  [511:0] write_mask;

always @* begin : lane_mask
    integer lane;

    for (lane = 0; lane < 16; lane = lane + 1) begin
        write_mask[32*lane +: 32] = {32{write_lane[lane]}};
    end
end

lds_queue_ram u_ram0 (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data[63:0]),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[63:0]),
    .write_mask   (write_mask[63:0])
);

lds_queue_ram u_ram1 (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data[127:64]),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[127:64]),
    .write_mask   (write_mask[127:64])
);

lds_queue_ram u_ram2 (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data[191:128]),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[191:128]),
    .write_mask   (write_mask[191:128])
);

lds_queue_ram u_ram3 (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data[255:192]),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[255:192]),
    .write_mask   (write_mask[255:192])
);

lds_queue_ram u_ram4 (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data[319:256]),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[319:256]),
    .write_mask   (write_mask[319:256])
);

lds_queue_ram u_ram5 (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data[383:320]),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[383:320]),
    .write_mask   (write_mask[383:320])
);

lds_queue_ram u_ram6 (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data[447:384]),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[447:384]),
    .write_mask   (write_mask[447:384])
);

lds_queue_ram u_ram7 (
    .clk          (clk),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data[511:448]),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_data[511:448]),
    .write_mask   (write_mask[511:448])
);

// OPERAND REGISTER
// The register also captures the self-test reads for the compare.
wire out_clk;

lds_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (read_valid || bist_capture),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
);

always @(posedge out_clk) begin
    op_data <= read_data;
end

always @(posedge clk) begin
    if (!rst_n) begin
        read_valid <= 1'b0;
        op_valid <= 1'b0;
    end else begin
        read_valid <= pop_valid;
        op_valid <= read_valid;
    end
end

endmodule
