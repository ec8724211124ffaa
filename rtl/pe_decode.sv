// ============================================================================
// pe_decode.sv : RV32I instruction decode
// ============================================================================
module pe_decode (
    input  logic [31:0] instruction,
    output logic [4:0]  rs1,
    output logic [4:0]  rs2,
    output logic [4:0]  rd,
    output logic        uses_rs1,
    output logic        uses_rs2,
    output logic        writes_rd,
    output logic [31:0] immediate,
    output logic [3:0]  alu_op,
    output logic        operand_a_pc,
    output logic        operand_a_zero,
    output logic        operand_b_immediate,
    output logic        jump,
    output logic        jump_register,
    output logic        branch,
    output logic [2:0]  branch_kind,
    output logic        load,
    output logic        store,
    output logic [1:0]  size,
    output logic        load_unsigned
);

    logic [6:0] opcode;
    logic [2:0] funct3;
    logic [6:0] funct7;

    assign opcode = instruction[6:0];
    assign funct3 = instruction[14:12];
    assign funct7 = instruction[31:25];
    assign rs1    = instruction[19:15];
    assign rs2    = instruction[24:20];
    assign rd     = instruction[11:7];

    // ------------------------------------------------------------------------
    // Opcode groups
    // ------------------------------------------------------------------------
    logic is_lui;
    logic is_auipc;
    logic is_jal;
    logic is_jalr;
    logic is_branch;
    logic is_load;
    logic is_store;
    logic is_immediate;
    logic is_register;

    assign is_lui       = opcode == 7'b0110111;
    assign is_auipc     = opcode == 7'b0010111;
    assign is_jal       = opcode == 7'b1101111;
    assign is_jalr      = opcode == 7'b1100111 && funct3 == 3'b000;
    assign is_branch    = opcode == 7'b1100011 && funct3[2:1] != 2'b01;
    assign is_load      = opcode == 7'b0000011 && funct3[1:0] != 2'b11 && funct3[2:1] != 2'b11;
    assign is_store     = opcode == 7'b0100011 && !funct3[2] && funct3[1:0] != 2'b11;

    // Shift immediates carry funct7; every other code point is a no-op.
    logic shift_funct7_legal;

    assign shift_funct7_legal = funct7 == 7'b0000000 || (funct7 == 7'b0100000 && funct3 == 3'b101);
    assign is_immediate       = opcode == 7'b0010011 && (funct3[1:0] != 2'b01 || shift_funct7_legal);
    assign is_register        = opcode == 7'b0110011
                             && (funct7 == 7'b0000000 || (funct7 == 7'b0100000 && (funct3 == 3'b000 || funct3 == 3'b101)));

    // ------------------------------------------------------------------------
    // Immediate formats
    // ------------------------------------------------------------------------
    logic [31:0] immediate_i;
    logic [31:0] immediate_s;
    logic [31:0] immediate_b;
    logic [31:0] immediate_u;
    logic [31:0] immediate_j;

    assign immediate_i = {{20{instruction[31]}}, instruction[31:20]};
    assign immediate_s = {{20{instruction[31]}}, instruction[31:25], instruction[11:7]};
    assign immediate_b = {{19{instruction[31]}}, instruction[31], instruction[7], instruction[30:25], instruction[11:8], 1'b0};
    assign immediate_u = {instruction[31:12], 12'b0};
    assign immediate_j = {{11{instruction[31]}}, instruction[31], instruction[19:12], instruction[20], instruction[30:21], 1'b0};

    always_comb begin
        immediate = immediate_i;
        if (is_store) begin
            immediate = immediate_s;
        end
        if (is_branch) begin
            immediate = immediate_b;
        end
        if (is_lui || is_auipc) begin
            immediate = immediate_u;
        end
        if (is_jal) begin
            immediate = immediate_j;
        end
    end

    // ------------------------------------------------------------------------
    // Controls
    // ------------------------------------------------------------------------
    always_comb begin
        alu_op = 4'b0000;
        if (is_register) begin
            alu_op = {funct7[5], funct3};
        end
        if (is_immediate) begin
            alu_op = {funct7[5] && funct3 == 3'b101, funct3};
        end
    end

    assign uses_rs1            = is_jalr || is_branch || is_load || is_store || is_immediate || is_register;
    assign uses_rs2            = is_branch || is_store || is_register;
    assign writes_rd           = (is_lui || is_auipc || is_jal || is_jalr || is_load || is_immediate || is_register) && rd != 5'd0;
    assign operand_a_pc        = is_auipc;
    assign operand_a_zero      = is_lui;
    assign operand_b_immediate = !is_register;
    assign jump                = is_jal;
    assign jump_register       = is_jalr;
    assign branch              = is_branch;
    assign branch_kind         = funct3;
    assign load                = is_load;
    assign store               = is_store;
    assign size                = funct3[1:0];
    assign load_unsigned       = funct3[2];

endmodule
