// March C- self-test of the partition's eight banks in parallel, at speed.
module lds_bank_bist (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         bist_run,
    input  wire [255:0] bank_read_word,
    output wire         bist_active,
    output wire         bist_write,
    output wire         bist_pattern,
    output wire [7:0]   bist_addr,
    output wire         bist_capture,
    output reg          bist_done,
    output reg  [7:0]   bank_fail
);

// RUN CONTROL
// A run starts only on a rising bist_run. The input register resets to 1, and a level held through core reset then starts nothing.
reg  run_q;
reg  armed_q;
reg  active_q;
wire start = run_q & armed_q;

// MARCH SEQUENCE
// Elements: 0 w0 up, 1 r0 w1 up, 2 r1 w0 up, 3 r0 w1 down, 4 r1 w0 down, 5 r0 up.
reg  [2:0] element_q;
reg  [7:0] addr_q;
reg        write_step_q;
wire       sequence_clk;
wire       read_write_element = (element_q != 3'd0) & (element_q != 3'd5);
wire       descending = (element_q == 3'd3) | (element_q == 3'd4);
wire       last_addr = descending ? (addr_q == 8'd0) : (addr_q == 8'd255);
wire       addr_done = ~read_write_element | write_step_q;
wire       element_done = addr_done & last_addr;
wire       march_done = element_done & (element_q == 3'd5);
wire       issue_read = (element_q != 3'd0) & ~write_step_q;

lds_clock_gate u_gate (
    .clk         (clk),
    .enable      (active_q | start),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
);

always @(posedge sequence_clk) begin
    if (start) begin
        element_q <= 3'd0;
        addr_q <= 8'd0;
        write_step_q <= 1'b0;
    end else if (element_done) begin
        element_q <= element_q + 3'd1;
        addr_q <= (element_q == 3'd2 || element_q == 3'd3) ? 8'd255 : 8'd0;
        write_step_q <= 1'b0;
    end else if (addr_done) begin
        addr_q <= descending ? addr_q - 8'd1 : addr_q + 8'd1;
        write_step_q <= 1'b0;
    end else begin
        write_step_q <= 1'b1;
    end
end

assign bist_active = active_q;
assign bist_write = ~issue_read;
assign bist_pattern = element_q[0];
assign bist_addr = addr_q;

// READ CHECK
// Read data reaches the bank read registers one edge after the read and is compared at the next.
reg        capture_q;
reg        check_q;
reg        capture_expect_q;
reg        check_expect_q;
reg        last_capture_q;
reg        last_check_q;
reg  [7:0] mismatch;
integer    bank;

always @(*) begin
    for (bank = 0; bank < 8; bank = bank + 1) begin
        mismatch[bank] = bank_read_word[32*bank +: 32] != {32{check_expect_q}};
    end
end

always @(posedge clk) begin
    capture_expect_q <= ~element_q[0];
    check_expect_q <= capture_expect_q;
end

assign bist_capture = capture_q;

// STATUS
always @(posedge clk) begin
    if (!rst_n) begin
        run_q <= 1'b1;
        armed_q <= 1'b0;
        active_q <= 1'b0;
        capture_q <= 1'b0;
        check_q <= 1'b0;
        last_capture_q <= 1'b0;
        last_check_q <= 1'b0;
        bist_done <= 1'b0;
        bank_fail <= 8'd0;
    end else begin
        run_q <= bist_run;
        armed_q <= ~run_q | (armed_q & ~start);
        active_q <= run_q & (start | (active_q & ~march_done));
        capture_q <= run_q & active_q & issue_read;
        check_q <= run_q & capture_q;
        last_capture_q <= run_q & active_q & march_done;
        last_check_q <= run_q & last_capture_q;
        if (start) begin
            bank_fail <= 8'd0;
        end else if (check_q) begin
            bank_fail <= bank_fail | mismatch;
        end
        if (start || !run_q) begin
            bist_done <= 1'b0;
        end else if (last_check_q) begin
            bist_done <= 1'b1;
        end
    end
end

endmodule
