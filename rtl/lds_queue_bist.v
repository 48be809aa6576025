// March C- self-test of the sixteen queue macros, with extra write-mask steps.
module lds_queue_bist (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         run,

    // write into every macro through the queue write register
    output wire         write,
    output wire [5:0]   addr,
    output reg  [1:0]   write_data,     // odd lane, even lane
    output reg  [1:0]   write_mask,     // odd lane, even lane

    // read through the queue read ports and operand registers
    output reg          read,
    output reg  [5:0]   read_addr,
    output reg          capture,
    input  wire [511:0] data_a,
    input  wire [511:0] data_b,

    output reg          done,
    output reg  [15:0]  fail            // queue B macros 15:8, queue A macros 7:0
);

// ELEMENTS
// Elements 0 to 5 are March C-. Element 6 writes ones into the odd lanes only and
// element 7 zeros into the even lanes only, so a stuck-enabled mask bit shows up
// in the reads of elements 7 and 8.
reg [3:0] element;
reg       has_read;
reg       has_write;
reg       down;
reg [1:0] pattern;

always @* begin
    has_read = 1'b1;
    has_write = 1'b1;
    down = 1'b0;
    pattern = 2'b00;
    write_data = 2'b00;
    write_mask = 2'b11;
    case (element)
        4'd0: begin
            has_read = 1'b0;
        end
        4'd1: begin
            write_data = 2'b11;
        end
        4'd2: begin
            pattern = 2'b11;
        end
        4'd3: begin
            down = 1'b1;
            write_data = 2'b11;
        end
        4'd4: begin
            down = 1'b1;
            pattern = 2'b11;
        end
        4'd5: begin
            down = 1'b1;
            has_write = 1'b0;
        end
        4'd6: begin
            write_data = 2'b11;
            write_mask = 2'b10;
        end
        4'd7: begin
            pattern = 2'b10;
            write_mask = 2'b01;
        end
        default: begin
            pattern = 2'b10;
            has_write = 1'b0;
        end
    endcase
end

// SEQUENCE
// One access a cycle. Reads and writes both reach the macros one edge later, so
// their order at the macros is the order issued here.
reg       started;
reg       active;
reg       phase;            // 1 for the write after a read of the same word
reg [5:0] word;
reg [1:0] pattern_read;
reg [1:0] pattern_capture;
reg [1:0] pattern_check;
reg       check;

wire both = has_read && has_write;
wire reading = active && has_read && !phase;
wire step = active && (phase || !both);
wire last_word = down ? (word == 6'd0) : (word == 6'd63);

assign write = active && run && has_write && (phase || !has_read);
assign addr = word;

wire engine_clk;

lds_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (run || started || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
);

always @(posedge engine_clk) begin
    if (!rst_n || !run) begin
        started <= 1'b0;
        active <= 1'b0;
        done <= 1'b0;
    end else if (!started) begin
        started <= 1'b1;
        active <= 1'b1;
        element <= 4'd0;
        word <= 6'd0;
        phase <= 1'b0;
    end else begin
        if (step) begin
            phase <= 1'b0;
            if (!last_word) begin
                word <= down ? word - 6'd1 : word + 6'd1;
            end else if (element == 4'd8) begin
                active <= 1'b0;
            end else begin
                element <= element + 4'd1;
                word <= (element == 4'd2 || element == 4'd3 || element == 4'd4) ? 6'd63 : 6'd0;
            end
        end else if (active) begin
            phase <= 1'b1;
        end

        done <= !active && !read && !capture && !check;
    end
end

// READ PIPE
always @(posedge clk) begin
    if (!rst_n) begin
        read <= 1'b0;
        capture <= 1'b0;
        check <= 1'b0;
    end else begin
        read <= reading && run;
        capture <= read;
        check <= capture;
    end
end

always @(posedge engine_clk) begin
    read_addr <= word;
    pattern_read <= pattern;
    pattern_capture <= pattern_read;
    pattern_check <= pattern_capture;
end

// COMPARE
wire [63:0] expected = {{32{pattern_check[1]}}, {32{pattern_check[0]}}};
reg  [15:0] mismatch;

always @* begin : compare
    integer macro;

    for (macro = 0; macro < 8; macro = macro + 1) begin
        mismatch[macro] = (data_a[64*macro +: 64] != expected);
        mismatch[8+macro] = (data_b[64*macro +: 64] != expected);
    end
end

always @(posedge engine_clk) begin
    if (!rst_n || (run && !started)) begin
        fail <= 16'd0;
    end else if (check) begin
        fail <= fail | mismatch;
    end
end

endmodule
