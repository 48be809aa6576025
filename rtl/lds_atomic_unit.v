// Read-modify-write arithmetic for one atomic access.
`include "lds_params.vh"
module lds_atomic_unit (
    input  wire [3:0]  op,
    input  wire [31:0] old_word,
    input  wire [31:0] operand0,
    input  wire [31:0] operand1,
    output reg  [31:0] result
);

// ADDER
// The high half is carry-select, and the low carry only steers its final mux.
wire [16:0] low_sum = {1'b0, old_word[15:0]} + {1'b0, operand0[15:0]};
wire [15:0] high_sum = old_word[31:16] + operand0[31:16];
wire [15:0] high_sum_carry = old_word[31:16] + operand0[31:16] + 16'd1;
wire        carry_into_high = low_sum[16] & (op != `LDS_OP_ADD_2X16);
wire [31:0] sum = {carry_into_high ? high_sum_carry : high_sum, low_sum[15:0]};

// COMPARE
// With equal sign bits the signed order equals the unsigned order.
wire low_below = old_word[15:0] < operand0[15:0];
wire high_below = old_word[31:16] < operand0[31:16];
wire low_equal = old_word[15:0] == operand0[15:0];
wire high_equal = old_word[31:16] == operand0[31:16];
wire low_signs_differ = old_word[15] ^ operand0[15];
wire high_signs_differ = old_word[31] ^ operand0[31];
wire low_below_signed = low_signs_differ ? old_word[15] : low_below;
wire high_below_signed = high_signs_differ ? old_word[31] : high_below;
wire below_unsigned = high_below | (high_equal & low_below);
wire below_signed = high_below_signed | (high_equal & low_below);

// MIN AND MAX SELECT
reg take_low;
reg take_high;

always @(*) begin
    case (op)
        `LDS_OP_MIN_I32: begin
            take_low = ~below_signed;
            take_high = ~below_signed;
        end
        `LDS_OP_MAX_I32: begin
            take_low = below_signed;
            take_high = below_signed;
        end
        `LDS_OP_MIN_U32: begin
            take_low = ~below_unsigned;
            take_high = ~below_unsigned;
        end
        `LDS_OP_MAX_U32: begin
            take_low = below_unsigned;
            take_high = below_unsigned;
        end
        `LDS_OP_MIN_2X16: begin
            take_low = ~low_below_signed;
            take_high = ~high_below_signed;
        end
        `LDS_OP_MAX_2X16: begin
            take_low = low_below_signed;
            take_high = high_below_signed;
        end
        default: begin
            take_low = 1'b0;
            take_high = 1'b0;
        end
    endcase
end

wire [31:0] selected = {take_high ? operand0[31:16] : old_word[31:16], take_low ? operand0[15:0] : old_word[15:0]};

// RESULT
// Opcodes without a write (NOP, LOAD, STORE) never reach the memory from here.
always @(*) begin
    case (op)
        `LDS_OP_ADD: result = sum;
        `LDS_OP_ADD_2X16: result = sum;
        `LDS_OP_MIN_I32: result = selected;
        `LDS_OP_MAX_I32: result = selected;
        `LDS_OP_MIN_U32: result = selected;
        `LDS_OP_MAX_U32: result = selected;
        `LDS_OP_MIN_2X16: result = selected;
        `LDS_OP_MAX_2X16: result = selected;
        `LDS_OP_AND: result = old_word & operand0;
        `LDS_OP_OR: result = old_word | operand0;
        `LDS_OP_XOR: result = old_word ^ operand0;
        `LDS_OP_XCHG: result = operand0;
        `LDS_OP_CMPSWAP: result = (low_equal & high_equal) ? operand1 : old_word;
        default: result = old_word;
    endcase
end

endmodule
