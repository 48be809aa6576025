module fakeregfile_64x64 (
    input  wire        rclk,
    input  wire        ren_in,
    input  wire [5:0]  raddr_in,
    output reg  [63:0] rdata_out,
    input  wire        wclk,
    input  wire        wen_in,
    input  wire [5:0]  waddr_in,
    input  wire [63:0] wdata_in,
    input  wire [63:0] wmask_in
);

reg [63:0]      mem [0:63];
reg [63:0]      stuck_ones;
reg [63:0]      stuck_enables;
reg [63:0]      coupled;            // bits of word 1 whose rise sets the same bit of word 0
reg [63:0]      written;
reg [8*256-1:0] path;
reg [8*64-1:0]  scope_text;
reg [8*64-1:0]  ram_text;
integer         stuck_bit;
integer         word;

wire [63:0] write_enables = wmask_in | stuck_enables;
wire [63:0] write_bits = wdata_in | stuck_ones;

// Length of a right-aligned string in a vector
function integer text_length;
    input [8*256-1:0] text;
    integer k;
    begin
        text_length = 0;
        for (k = 0; k < 256; k = k + 1) begin
            if (text[8*k +: 8] != 8'd0) begin
                text_length = k + 1;
            end
        end
    end
endfunction

function contains;
    input [8*256-1:0] text;
    input [8*64-1:0]  pattern;
    integer text_len;
    integer pattern_len;
    integer start;
    integer k;
    reg     same;
    begin
        text_len = text_length(text);
        pattern_len = text_length({{(8*192){1'b0}}, pattern});
        contains = 1'b0;
        for (start = 0; start + pattern_len <= text_len; start = start + 1) begin
            same = 1'b1;
            for (k = 0; k < pattern_len; k = k + 1) begin
                if (text[8*(start+k) +: 8] != pattern[8*k +: 8]) begin
                    same = 1'b0;
                end
            end
            if (same) begin
                contains = 1'b1;
            end
        end
    end
endfunction

// FAULT SELECTION
// +stuck_scope and +stuck_ram pick the macro for every fault kind, the coupling
// fault too. A missing string is empty and matches every instance.
initial begin
    stuck_ones = 64'd0;
    stuck_enables = 64'd0;
    coupled = 64'd0;
    scope_text = 0;
    ram_text = 0;
    $sformat(path, "%m");
    if (!$value$plusargs("stuck_scope=%s", scope_text)) begin
        scope_text = 0;
    end
    if (!$value$plusargs("stuck_ram=%s", ram_text)) begin
        ram_text = 0;
    end
    if (contains(path, scope_text) && contains(path, ram_text)) begin
        if ($value$plusargs("stuck_bit=%d", stuck_bit)) begin
            stuck_ones[stuck_bit] = 1'b1;
            $display("%m: data bit %0d stuck at 1", stuck_bit);
        end
        if ($value$plusargs("stuck_mask_bit=%d", stuck_bit)) begin
            stuck_enables[stuck_bit] = 1'b1;
            $display("%m: write mask bit %0d stuck enabled", stuck_bit);
        end
        if ($value$plusargs("coupling_bit=%d", stuck_bit)) begin
            coupled[stuck_bit] = 1'b1;
            $display("%m: a rise of bit %0d in word 1 sets it in word 0", stuck_bit);
        end
    end
end

// WRITE PORT
// The stuck data bit is written only where the mask enables it. The coupling
// fault is idempotent: a write that takes a coupled bit of word 1 from 0 to 1
// forces that bit of word 0 to 1. March C- sees it only in its descending
// read-0, write-1 element, which writes word 1 just before it reads word 0.
always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
        written = (mem[waddr_in] & ~write_enables) | (write_bits & write_enables);
        mem[waddr_in] <= written;
        if (waddr_in == 6'd1) begin
            mem[0] <= mem[0] | (coupled & ~mem[1] & written);
        end
    end else if (wen_in !== 1'b0) begin
        for (word = 0; word < 64; word = word + 1) begin
            mem[word] <= {64{1'bx}};
        end
        $display("%m: unknown write enable or address at %0t", $time);
    end
end

// READ PORT
// A read in the cycle of a write to the same word returns the old word.
always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
        rdata_out <= mem[raddr_in];
    end else begin
        rdata_out <= {64{1'bx}};
    end
end

endmodule
