// Atomic units of banks 2j and 2j+1, one each or one shared.
`include "lds_params.vh"
module lds_atomic_pair (
    input  wire [3:0]  even_op,
    input  wire [31:0] even_old_word,
    input  wire [31:0] even_operand0,
    input  wire [31:0] even_operand1,
    output wire [31:0] even_result,
    input  wire        odd_pending,
    input  wire [3:0]  odd_op,
    input  wire [31:0] odd_old_word,
    input  wire [31:0] odd_operand0,
    input  wire [31:0] odd_operand1,
    output wire [31:0] odd_result
);

generate
    if (`LDS_ATOMIC_UNITS == 4) begin : g_shared
        // The odd bank's pending write steers the shared unit. The scheduler never grants atomics to both banks of a pair in one pass.
        wire [3:0]  op = odd_pending ? odd_op : even_op;
        wire [31:0] old_word = odd_pending ? odd_old_word : even_old_word;
        wire [31:0] operand0 = odd_pending ? odd_operand0 : even_operand0;
        wire [31:0] operand1 = odd_pending ? odd_operand1 : even_operand1;
        wire [31:0] result;

        lds_atomic_unit u_unit (
            .op       (op),
            .old_word (old_word),
            .operand0 (operand0),
            .operand1 (operand1),
            .result   (result)
        );

        assign even_result = result;
        assign odd_result = result;
    end else begin : g_private
        lds_atomic_unit u_unit_even (
            .op       (even_op),
            .old_word (even_old_word),
            .operand0 (even_operand0),
            .operand1 (even_operand1),
            .result   (even_result)
        );

        lds_atomic_unit u_unit_odd (
            .op       (odd_op),
            .old_word (odd_old_word),
            .operand0 (odd_operand0),
            .operand1 (odd_operand1),
            .result   (odd_result)
        );
    end
endgenerate

endmodule
