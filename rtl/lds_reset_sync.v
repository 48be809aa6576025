// Reset synchronizer giving the local reset and a later copy for the partitions.
module lds_reset_sync (
    input  wire clk,
    input  wire async_rst_n,
    output wire rst_n,
    output reg  partition_rst_n
);

lds_sync u_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (async_rst_n),
    .data_out (rst_n)
);

always @(posedge clk) begin
    partition_rst_n <= rst_n;
end

endmodule
