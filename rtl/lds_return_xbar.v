// Return crossbar from bank order into lane order.
module lds_return_xbar (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [7:0]   bank_valid,
    input  wire [31:0]  bank_lane,
    input  wire [255:0] bank_word,
    output reg  [511:0] ret_data,
    output reg  [15:0]  ret_mask
);

// LANE MERGE
// No two banks serve one lane in a pass, and the words are ORed.
reg [511:0] data_next;
reg [15:0]  mask_next;
reg         hit;
integer     lane;
integer     bank;

always @(*) begin
    data_next = 512'd0;
    mask_next = 16'd0;
    for (lane = 0; lane < 16; lane = lane + 1) begin
        for (bank = 0; bank < 8; bank = bank + 1) begin
            hit = bank_valid[bank] & (bank_lane[4*bank +: 4] == lane[3:0]);
            data_next[32*lane +: 32] = data_next[32*lane +: 32] | ({32{hit}} & bank_word[32*bank +: 32]);
            mask_next[lane] = mask_next[lane] | hit;
        end
    end
end

// RETURN REGISTERS
always @(posedge clk) begin
    if (!rst_n) begin
        ret_mask <= 16'd0;
    end else begin
        ret_mask <= mask_next;
    end
end

always @(posedge clk) begin
    ret_data <= data_next;
end

endmodule
