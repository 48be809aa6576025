// March C- self-test of the sixteen queue macros, with extra write-mask steps.
module lds_queue_bist (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         run,

    // write into every macro through the queue write register
    output wire         write,
    output wire [5:0]   addr,
    output wire [7:0]   pattern_on,     // macro pair m takes the pattern below
    output wire [7:0]   pattern_data,   // macro pair m, both lanes
    output wire [15:0]  pattern_mask,   // lane mask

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

always @* begin
    has_read = 1'b1;
    has_write = 1'b1;
    down = 1'b0;
    case (element)
        4'd0: has_read = 1'b0;
        4'd3: down = 1'b1;
        4'd4: down = 1'b1;
        4'd5: begin
            down = 1'b1;
            has_write = 1'b0;
        end
        4'd1, 4'd2, 4'd6, 4'd7: ;
        default: has_write = 1'b0;
    endcase
end

// PATTERNS
// Write data, write mask and read pattern of each element, the last two as odd
// lane, even lane. IDLE stands for no run.
localparam [3:0] IDLE = 4'd15;

function [4:0] element_pattern;
    input [3:0] number;
    begin
        case (number)
            4'd1, 4'd3: element_pattern = 5'b1_11_00;
            4'd2, 4'd4: element_pattern = 5'b0_11_11;
            4'd6: element_pattern = 5'b1_10_00;
            4'd7: element_pattern = 5'b0_01_10;
            4'd8: element_pattern = 5'b0_11_10;
            default: element_pattern = 5'b0_11_00;
        endcase
    end
endfunction

// SEQUENCE
// One access a cycle. Reads and writes both reach the macros one edge later, so
// their order at the macros is the order issued here.
reg       started;
reg       active;
reg       phase;            // 1 for the write after a read of the same word
reg [5:0] word;
reg       check;

wire both = has_read && has_write;
wire reading = active && has_read && !phase;
wire step = active && (phase || !both);
wire last_word = down ? (word == 6'd0) : (word == 6'd63);
wire restart = rst_n && run && !started;
wire advance = rst_n && run && started && step && last_word && (element != 4'd8);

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
    end else if (restart) begin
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
            end else if (advance) begin
                element <= element + 4'd1;
                word <= (element == 4'd2 || element == 4'd3 || element == 4'd4) ? 6'd63 : 6'd0;
            end else begin
                active <= 1'b0;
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
end

// PATTERNS AT THE MACRO PAIRS
// Each pair of queue macros (A m and B m, side by side) follows the element
// number in its own register and makes its write data, mask and expected read
// pattern from it, so no register drives the data bits of the whole row. Each
// copy counts from its own value, because copies loaded from one shared signal
// would be merged back into a single register by synthesis.
wire [15:0] mismatch;

genvar pair;
generate
    for (pair = 0; pair < 8; pair = pair + 1) begin : g_pair
        reg  [3:0]  pair_element;
        reg  [1:0]  pattern_read;
        reg  [1:0]  pattern_capture;
        reg  [1:0]  pattern_check;

        wire [4:0]  pattern = element_pattern(pair_element);
        wire [63:0] expected = {{32{pattern_check[1]}}, {32{pattern_check[0]}}};

        always @(posedge engine_clk) begin
            if (!rst_n || !run) begin
                pair_element <= IDLE;
            end else if (restart) begin
                pair_element <= 4'd0;
            end else if (advance) begin
                pair_element <= pair_element + 4'd1;
            end
        end

        always @(posedge engine_clk) begin
            pattern_read <= pattern[1:0];
            pattern_capture <= pattern_read;
            pattern_check <= pattern_capture;
        end

        assign pattern_on[pair] = (pair_element != IDLE);
        assign pattern_data[pair] = pattern[4];
        assign pattern_mask[2*pair+1:2*pair] = pattern[3:2];

        assign mismatch[pair] = (data_a[64*pair +: 64] != expected);
        assign mismatch[8+pair] = (data_b[64*pair +: 64] != expected);
    end
endgenerate

// COMPARE
always @(posedge engine_clk) begin
    if (!rst_n || (run && !started)) begin
        fail <= 16'd0;
    end else if (check) begin
        fail <= fail | mismatch;
    end
end

endmodule
