`timescale 1ns/1ps

module scan_shift_tb;

parameter TOP_LEVEL = 0;
parameter CHAINS = 10;
parameter PATTERN_CYCLES = 64;
parameter MAX_CYCLES = 2048;
parameter HALF_PERIOD = 5.0; // 100 MHz shift clock on both domains

reg                core_clk;
reg                ring_clk;
reg                scan_en;
reg  [CHAINS-1:0]  scan_in;
wire [CHAINS-1:0]  scan_out;

reg  [31:0]           expected [0:CHAINS-1]; // [17] ring chain, [16] inverted, [15:0] length
reg  [31:0]           pattern  [0:CHAINS-1];
reg  [MAX_CYCLES-1:0] sent     [0:CHAINS-1];
reg  [MAX_CYCLES-1:0] received [0:CHAINS-1];
reg  [MAX_CYCLES-1:0] known    [0:CHAINS-1];
reg  [8*256-1:0]      expected_file;

integer chain;
integer cycle;
integer failures;
integer cycles_run;

// DESIGN UNDER TEST
generate
    if (TOP_LEVEL) begin : level_top
        lds_top dut (
            .core_clk     (core_clk),
            .ring_clk     (ring_clk),
            .core_rst_n   (1'b1),
            .ring_rst_n   (1'b1),
            .req_valid    (1'b0),
            .req_ready    (),
            .req_queue    (1'b0),
            .req_return   (1'b0),
            .req_addr     (256'd0),
            .req_op       (64'd0),
            .req_data0    (512'd0),
            .req_data1    (512'd0),
            .pop_a        (1'b0),
            .pop_b        (1'b0),
            .opa_valid    (),
            .opa_data     (),
            .opa_count    (),
            .opb_valid    (),
            .opb_data     (),
            .opb_count    (),
            .ring_shift   (1'b0),
            .ring_capture (1'b0),
            .ring_update  (1'b0),
            .ring_sdi     (1'b0),
            .ring_sdo     (),
            .scan_en      (scan_en),
            .scan_in      (scan_in),
            .scan_out     (scan_out)
        );
    end else begin : level_partition
        lds_partition dut (
            .core_clk     (core_clk),
            .ring_clk     (ring_clk),
            .core_rst_n   (1'b1),
            .ring_rst_n   (1'b1),
            .issue_load   (1'b0),
            .issue_row    (128'd0),
            .issue_op     (64'd0),
            .issue_data0  (512'd0),
            .issue_data1  (512'd0),
            .issue_grant  (8'd0),
            .issue_lane   (32'd0),
            .ret_data     (),
            .ret_mask     (),
            .bist_run     (1'b0),
            .bist_done    (),
            .ring_shift   (1'b0),
            .ring_capture (1'b0),
            .ring_update  (1'b0),
            .ring_sdi     (1'b0),
            .ring_sdo     (),
            .scan_en      (scan_en),
            .scan_in      (scan_in),
            .scan_out     (scan_out)
        );
    end
endgenerate

// PATTERN SOURCE
function [31:0] next_pattern;
    input [31:0] value;
    reg   [31:0] mixed;
    begin
        mixed = value ^ (value << 13);
        mixed = mixed ^ (mixed >> 17);
        next_pattern = mixed ^ (mixed << 5);
    end
endfunction

function on_domain;
    input integer index;
    input         ring;
    begin
        on_domain = expected[index][17] == ring;
    end
endfunction

// SHIFT
// Every chain of one clock domain shifts its own pattern while the other clock is held low, so a chain that
// strays into the other domain stops shifting.
task shift_domain;
    input ring;
    integer longest;
    begin
        longest = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (on_domain(chain, ring) && expected[chain][15:0] > longest) begin
                longest = expected[chain][15:0];
            end
        end
        cycles_run = longest + PATTERN_CYCLES;
        if (cycles_run > MAX_CYCLES) begin
            $display("SCAN ERROR a chain of %0d flops is longer than the bench holds", longest);
            $finish;
        end

        for (cycle = 0; cycle < cycles_run; cycle = cycle + 1) begin
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (on_domain(chain, ring)) begin
                    scan_in[chain] = pattern[chain][0];
                    sent[chain][cycle] = pattern[chain][0];
                    pattern[chain] = next_pattern(pattern[chain]);
                end else begin
                    scan_in[chain] = 1'b0;
                end
            end
            #(HALF_PERIOD / 2);
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                received[chain][cycle] = scan_out[chain];
                known[chain][cycle] = scan_out[chain] === 1'b0 || scan_out[chain] === 1'b1;
            end
            #(HALF_PERIOD / 2);
            if (ring) begin
                ring_clk = 1'b1;
            end else begin
                core_clk = 1'b1;
            end
            #(HALF_PERIOD);
            ring_clk = 1'b0;
            core_clk = 1'b0;
        end
    end
endtask

// CHECK
// The flops start unknown, so a chain of L flops shows nothing known for L cycles and then the pattern sent L
// cycles earlier, or its inverse when the chain holds an odd number of inversions.
function pattern_at;
    input integer index;
    input integer lag;
    input         inverted;
    integer       at;
    begin
        pattern_at = 1;
        for (at = 0; at < cycles_run; at = at + 1) begin
            if (at < lag) begin
                if (known[index][at]) pattern_at = 0;
            end else if (!known[index][at] || received[index][at] !== (sent[index][at - lag] ^ inverted)) begin
                pattern_at = 0;
            end
        end
    end
endfunction

task judge_domain;
    input ring;
    integer length;
    integer lag;
    integer found;
    reg     inverted;
    begin
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (on_domain(chain, ring)) begin
                length = expected[chain][15:0];
                inverted = expected[chain][16];
                if (pattern_at(chain, length, inverted)) begin
                    $display("chain %0d %0s length %0d %0s PASS", chain, ring ? "ring_clk" : "core_clk", length,
                        inverted ? "inverted" : "true");
                end else begin
                    failures = failures + 1;
                    found = -1;
                    for (lag = 1; lag <= cycles_run - PATTERN_CYCLES && found < 0; lag = lag + 1) begin
                        if (pattern_at(chain, lag, 1'b0) || pattern_at(chain, lag, 1'b1)) found = lag;
                    end
                    if (found < 0) begin
                        $display("chain %0d %0s length %0d FAIL: the pattern does not come out", chain,
                            ring ? "ring_clk" : "core_clk", length);
                    end else begin
                        $display("chain %0d %0s length %0d FAIL: the pattern comes out after %0d cycles%0s", chain,
                            ring ? "ring_clk" : "core_clk", length, found,
                            pattern_at(chain, found, inverted) ? "" : " with the other polarity");
                    end
                end
            end
        end
    end
endtask

// SEQUENCE
initial begin
    if (!$value$plusargs("expected=%s", expected_file)) begin
        $display("SCAN ERROR no +expected= file");
        $finish;
    end
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        expected[chain] = 32'hffffffff;
        pattern[chain] = 32'h2545f491 ^ (chain * 32'h9e3779b9);
    end
    $readmemh(expected_file, expected);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (expected[chain] === 32'hffffffff || ^expected[chain] === 1'bx) begin
            $display("SCAN ERROR no expected length for chain %0d", chain);
            $finish;
        end
    end

    failures = 0;
    core_clk = 1'b0;
    ring_clk = 1'b0;
    scan_en = 1'b1;
    scan_in = {CHAINS{1'b0}};

    shift_domain(1'b0);
    judge_domain(1'b0);
    shift_domain(1'b1);
    judge_domain(1'b1);

    if (failures == 0) begin
        $display("SCAN PASS %0d chains", CHAINS);
    end else begin
        $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
end

endmodule
