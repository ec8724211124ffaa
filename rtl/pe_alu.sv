// ============================================================================
// pe_alu.sv : RV32I arithmetic and logic unit
// ============================================================================
module pe_alu (
    input  logic [31:0] operand_a,
    input  logic [31:0] operand_b,
    input  logic [3:0]  operation,
    output logic [31:0] result
);

    logic [31:0] sum;
    logic [31:0] difference;
    logic        less_signed;
    logic        less_unsigned;
    logic [31:0] shift_left;
    logic [31:0] shift_right;

    assign sum           = operand_a + operand_b;
    assign difference    = operand_a - operand_b;
    assign less_signed   = $signed(operand_a) < $signed(operand_b);
    assign less_unsigned = operand_a < operand_b;
    assign shift_left    = operand_a << operand_b[4:0];
    assign shift_right   = 32'($signed({operation[3] && operand_a[31], operand_a}) >>> operand_b[4:0]);

    always_comb begin
        case (operation[2:0])
            3'b000:  result = operation[3] ? difference : sum;
            3'b001:  result = shift_left;
            3'b010:  result = {31'b0, less_signed};
            3'b011:  result = {31'b0, less_unsigned};
            3'b100:  result = operand_a ^ operand_b;
            3'b101:  result = shift_right;
            3'b110:  result = operand_a | operand_b;
            default: result = operand_a & operand_b;
        endcase
    end

endmodule
