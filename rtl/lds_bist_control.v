// Entry into and exit from memory self-test for the core domain.
module lds_bist_control (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       bist_request,     // synchronized bist_run
    input  wire       drained,
    input  wire       queue_done,
    input  wire [3:0] partition_done,

    output wire       hold,
    output wire       pop_ignore,
    output wire       flush,
    output reg        bist_run,
    output reg        bist_done
);

// ENTRY
// The previous level follows the request in reset too, so a bist_run that is
// still set when core reset ends does not start a new run.
reg request_seen;
reg draining;

wire entry = bist_request && !request_seen && !draining && !bist_run;

always @(posedge clk) begin
    request_seen <= bist_request;
end

// STATE
assign hold = draining || bist_run;
assign pop_ignore = entry || hold;
assign flush = (draining && drained) || (bist_run && !bist_request);

always @(posedge clk) begin
    if (!rst_n) begin
        draining <= 1'b0;
        bist_run <= 1'b0;
        bist_done <= 1'b0;
    end else begin
        if (entry) begin
            draining <= 1'b1;
        end else if (draining && drained) begin
            draining <= 1'b0;
            bist_run <= bist_request;
        end else if (!bist_request) begin
            bist_run <= 1'b0;
        end

        bist_done <= bist_run && queue_done && (&partition_done);
    end
end

endmodule
