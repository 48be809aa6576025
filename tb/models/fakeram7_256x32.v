module fakeram7_256x32 (
    input  wire        clk,
    input  wire        ce_in,
    input  wire        we_in,
    input  wire [7:0]  addr_in,
    input  wire [31:0] wd_in,
    output reg  [31:0] rd_out
);

reg [31:0]      mem [0:255];
reg [31:0]      stuck_ones;
reg [8*256-1:0] path;
reg [8*64-1:0]  scope_text;
reg [8*64-1:0]  ram_text;
integer         stuck_bit;
integer         word;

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
// A missing +stuck_scope or +stuck_ram string is empty and matches every instance.
initial begin
    stuck_ones = 32'd0;
    scope_text = 0;
    ram_text = 0;
    $sformat(path, "%m");
    if ($value$plusargs("stuck_bit=%d", stuck_bit)) begin
        if (!$value$plusargs("stuck_scope=%s", scope_text)) begin
            scope_text = 0;
        end
        if (!$value$plusargs("stuck_ram=%s", ram_text)) begin
            ram_text = 0;
        end
        if (contains(path, scope_text) && contains(path, ram_text)) begin
            stuck_ones[stuck_bit] = 1'b1;
            $display("%m: data bit %0d stuck at 1", stuck_bit);
        end
    end
end

// ACCESS
// Unknown control while enabled makes the whole array unknown.
always @(posedge clk) begin
    if (ce_in === 1'b1) begin
        if (^{we_in, addr_in} === 1'bx) begin
            for (word = 0; word < 256; word = word + 1) begin
                mem[word] <= {32{1'bx}};
            end
            rd_out <= {32{1'bx}};
            $display("%m: unknown write enable or address while enabled at %0t", $time);
        end else begin
            if (we_in) begin
                mem[addr_in] <= wd_in | stuck_ones;
            end
            rd_out <= mem[addr_in];
        end
    end else if (ce_in === 1'b0) begin
        rd_out <= {32{1'bx}};
    end else begin
        for (word = 0; word < 256; word = word + 1) begin
            mem[word] <= {32{1'bx}};
        end
        rd_out <= {32{1'bx}};
        $display("%m: unknown chip enable at %0t", $time);
    end
end

endmodule
