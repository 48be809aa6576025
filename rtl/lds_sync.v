// Two-flop synchronizer for one bit entering the clk domain.
module lds_sync #(
    parameter RESET_VALUE = 1'b0
) (
    input  wire clk,
    input  wire rst_n,
    input  wire data_in,
    output wire data_out
);

reg meta;
reg stable;

always @(posedge clk) begin
    if (!rst_n) begin
        meta <= RESET_VALUE;
        stable <= RESET_VALUE;
    end else begin
        meta <= data_in;
        stable <= meta;
    end
end

assign data_out = stable;

endmodule
