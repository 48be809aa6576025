// Partition segment of the register ring, holding BIST status.
module lds_ring_segment (
    input  wire       ring_clk,
    input  wire       ring_rst_n,
    input  wire       ring_shift,
    input  wire       ring_capture,
    input  wire       ring_sdi,
    output wire       ring_sdo,
    input  wire       bist_done,
    input  wire [7:0] bank_fail
);

// STATUS SYNCHRONIZERS
wire [8:0] status_core = {bank_fail, bist_done};
wire [8:0] status;

genvar bit_index;
generate
    for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1) begin : g_status
        lds_sync u_sync (
            .clk      (ring_clk),
            .rst_n    (ring_rst_n),
            .data_in  (status_core[bit_index]),
            .data_out (status[bit_index])
        );
    end
endgenerate

// CHAIN
// Bit 0 is BIST done and bits 8:1 are the fail bits of local banks 0 to 7.
reg [8:0] chain;

always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
        chain <= 9'd0;
    end else if (ring_capture) begin
        chain <= status;
    end else if (ring_shift) begin
        chain <= {chain[7:0], ring_sdi};
    end
end

assign ring_sdo = chain[8];

endmodule
