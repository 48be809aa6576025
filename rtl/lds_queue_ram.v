// Two-port 64x64 queue memory with a bit-masked write port.
module lds_queue_ram (
    input  wire        clk,
    input  wire        read_enable,
    input  wire [5:0]  read_addr,
    output wire [63:0] read_data,
    input  wire        write_enable,
    input  wire [5:0]  write_addr,
    input  wire [63:0] write_data,
    input  wire [63:0] write_mask   // 1 writes the bit
);

fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
);

endmodule
