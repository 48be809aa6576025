`timescale 1ns/1ps

module lds_xcheck_tb;

reg          core_clk;
reg          ring_clk;
reg          core_rst_n;
reg          ring_rst_n;
reg          req_valid;
wire         req_ready;
reg          req_queue;
reg          req_return;
reg  [255:0] req_addr;
reg  [63:0]  req_op;
reg  [511:0] req_data0;
reg  [511:0] req_data1;
reg          pop_a;
reg          pop_b;
wire         opa_valid;
wire         opb_valid;
wire [511:0] opa_data;
wire [511:0] opb_data;
wire [6:0]   opa_count;
wire [6:0]   opb_count;
reg          ring_shift;
reg          ring_capture;
reg          ring_update;
reg          ring_sdi;
wire         ring_sdo;
reg          scan_en;
reg  [60:0]  scan_in;
wire [60:0]  scan_out;

integer      errors;
integer      cycle;
reg          judging;

lds_top dut (
    .core_clk     (core_clk),
    .ring_clk     (ring_clk),
    .core_rst_n   (core_rst_n),
    .ring_rst_n   (ring_rst_n),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_queue    (req_queue),
    .req_return   (req_return),
    .req_addr     (req_addr),
    .req_op       (req_op),
    .req_data0    (req_data0),
    .req_data1    (req_data1),
    .pop_a        (pop_a),
    .pop_b        (pop_b),
    .opa_valid    (opa_valid),
    .opb_valid    (opb_valid),
    .opa_data     (opa_data),
    .opb_data     (opb_data),
    .opa_count    (opa_count),
    .opb_count    (opb_count),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .ring_sdi     (ring_sdi),
    .ring_sdo     (ring_sdo),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
);

// CLOCKS
initial begin
    core_clk = 1'b0;
    forever #0.5 core_clk = ~core_clk;
end

initial begin
    ring_clk = 1'b0;
    #3.3;
    forever #5.0 ring_clk = ~ring_clk;
end

initial cycle = 0;
always @(posedge core_clk) cycle <= cycle + 1;

// CONTROL OUTPUTS
always @(negedge core_clk) begin
    if (judging && ^{req_ready, opa_valid, opb_valid, opa_count, opb_count} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10) begin
            $display("unknown control output at cycle %0d: req_ready %b opa_valid %b opb_valid %b opa_count %b opb_count %b",
                     cycle, req_ready, opa_valid, opb_valid, opa_count, opb_count);
        end
    end
end

always @(negedge ring_clk) begin
    if (judging && ring_sdo === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10) begin
            $display("unknown ring_sdo at %0.1f ns", $realtime);
        end
    end
end

// One request, driven after a falling edge and held until taken
task send;
    input        queue;
    input        ret;
    input [3:0]  op;
    input [15:0] addr;
    input [31:0] value;
    integer lane;
    integer waited;
    begin
        @(negedge core_clk);
        req_valid = 1'b1;
        req_queue = queue;
        req_return = ret;
        for (lane = 0; lane < 16; lane = lane + 1) begin
            req_op[4*lane +: 4] = op;
            req_addr[16*lane +: 16] = addr + lane;
            req_data0[32*lane +: 32] = value + lane;
        end
        waited = 0;
        while (req_ready !== 1'b1 && waited < 50) begin
            @(negedge core_clk);
            waited = waited + 1;
        end
        if (req_ready !== 1'b1) begin
            errors = errors + 1;
            $display("request not taken within 50 cycles");
        end
        @(negedge core_clk);
        req_valid = 1'b0;
    end
endtask

task ring_cycle;
    input capture;
    input shift;
    begin
        @(negedge ring_clk);
        ring_capture = capture;
        ring_shift = shift;
    end
endtask

integer i;

initial begin
    errors = 0;
    judging = 1'b0;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    req_valid = 1'b0;
    req_queue = 1'b0;
    req_return = 1'b0;
    req_addr = 256'd0;
    req_op = 64'd0;
    req_data0 = 512'd0;
    req_data1 = 512'd0;
    pop_a = 1'b0;
    pop_b = 1'b0;
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
    ring_sdi = 1'b0;
    scan_en = 1'b0;
    scan_in = 61'd0;

    // Resets of both domains. +skip_reset leaves them high to show that the check bites.
    if ($test$plusargs("skip_reset")) begin
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
    end
    repeat (12) @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Judged from the end of both synchronized resets
    repeat (4) @(negedge ring_clk);
    judging = 1'b1;

    // Stores, a return load to each queue, and pops of both
    send(1'b0, 1'b0, 4'd2, 16'h0040, 32'h1234_0000);
    send(1'b0, 1'b1, 4'd1, 16'h0040, 32'd0);
    send(1'b1, 1'b1, 4'd3, 16'h0040, 32'd1);
    repeat (12) @(negedge core_clk);
    pop_a = 1'b1;
    pop_b = 1'b1;
    repeat (3) @(negedge core_clk);
    pop_a = 1'b0;
    pop_b = 1'b0;

    // Ring capture and a full shift
    ring_cycle(1'b1, 1'b0);
    for (i = 0; i < 72; i = i + 1) begin
        ring_cycle(1'b0, 1'b1);
    end
    ring_cycle(1'b0, 1'b0);
    repeat (4) @(negedge ring_clk);

    if (errors == 0) begin
        $display("XCHECK PASS");
    end else begin
        $display("XCHECK FAIL %0d unknown control outputs", errors);
    end
    $finish;
end

endmodule
