# ============================================================================
# monitor.S : engine test monitor driven by command packets
# ============================================================================

        .equ    EVENT,      0x000
        .equ    EVENT_ADDR, 0x004
        .equ    NODE,       0x008
        .equ    CYCLE,      0x00C
        .equ    TX_CMD,     0x010
        .equ    MEM_CMD,    0x014
        .equ    QREPLY,     0x018
        .equ    HALT,       0x01C
        .equ    ROW_ALLOC,  0x020
        .equ    ROW_FREE,   0x024
        .equ    DIR_ADDR,   0x060
        .equ    DIR_WRITE,  0x068
        .equ    TXN_CLOSE,  0x044

        # variables, from s1
        .equ    V_MODE,     0x00
        .equ    V_RX,       0x04
        .equ    V_MEM,      0x10
        .equ    V_ACK,      0x14
        .equ    V_QUERY,    0x18
        .equ    V_ERRORS,   0x1C
        .equ    V_ERRINFO,  0x20
        .equ    V_COMMANDS, 0x24
        .equ    V_RESULT,   0x40

        # mode bits
        .equ    M_NOTIFY,   0x01
        .equ    M_REPLY,    0x02
        .equ    M_HOLD0,    0x04
        .equ    M_FLOOD,    0x08
        .equ    M_ACK,      0x10

        # s0 registers, s1 variables, s2 packet buffer, s4 mode
        .section .text
        .globl  _start
_start:
        lui     s0, 0x30000
        lui     s1, 0x10000
        lui     s2, 0x20000
        mv      t0, s1
        addi    t1, s1, 0x80
clear:
        sw      zero, 0(t0)
        addi    t0, t0, 4
        bne     t0, t1, clear

# ----------------------------------------------------------------------------
# Event loop
# ----------------------------------------------------------------------------
main:
        lw      s4, V_MODE(s1)
        lw      a0, EVENT(s0)
        bgez    a0, main
        srli    t0, a0, 28
        andi    t0, t0, 7
        beqz    t0, ev_rx
        li      t1, 1
        beq     t0, t1, ev_mem
        li      t1, 2
        beq     t0, t1, ev_ack
        li      t1, 3
        beq     t0, t1, ev_query
        li      a1, 0xE1
        jal     fail
        j       main

# completed ack collection
ev_ack:
        lw      t0, V_ACK(s1)
        addi    t0, t0, 1
        sw      t0, V_ACK(s1)
        lw      a1, CYCLE(s0)
        mv      a5, zero
        jal     notify
        j       main

# deferred query
ev_query:
        lw      a1, EVENT_ADDR(s0)
        lw      t0, V_QUERY(s1)
        addi    t0, t0, 1
        sw      t0, V_QUERY(s1)
        andi    t0, s4, M_REPLY
        beqz    t0, 1f
        andi    t1, a0, 0x17
        sw      t1, QREPLY(s0)
1:
        lw      a5, CYCLE(s0)
        jal     notify
        j       main

# memory read data
ev_mem:
        lw      t0, V_MEM(s1)
        addi    t0, t0, 1
        sw      t0, V_MEM(s1)
        srli    a2, a0, 19
        andi    a2, a2, 0x7f
        slli    t0, a2, 6
        add     a6, s2, t0
        lw      a1, 0(a6)
        lw      a5, 60(a6)
        andi    t0, s4, M_FLOOD
        beqz    t0, 3f
        li      t2, 0x0f0f0f0f
        add     t3, a1, t2
        beq     a5, t3, 2f
        mv      s5, a1
        li      a1, 0x20
        jal     fail
        mv      a1, s5
2:
        sw      a2, ROW_FREE(s0)
3:
        jal     notify
        j       main

# received packet
ev_rx:
        srli    a2, a0, 19
        andi    a2, a2, 0x7f
        srli    a3, a0, 12
        andi    a3, a3, 0x7f
        srli    a4, a0, 11
        andi    a4, a4, 1
        srli    s5, a0, 26
        andi    s5, s5, 3
        slli    t1, s5, 2
        add     t1, t1, s1
        lw      t2, V_RX(t1)
        addi    t2, t2, 1
        sw      t2, V_RX(t1)
        slli    t1, a2, 6
        add     a6, s2, t1
        slli    t1, a3, 6
        add     a7, s2, t1
        lw      a5, 0(a6)
        lw      a1, 8(a6)
        andi    t1, a5, 0x3f
        li      t2, 0x34
        bne     t1, t2, 1f
        lw      t1, 12(a6)
        srli    t1, t1, 8
        li      t2, 0xC0FFEE
        beq     t1, t2, command
1:
        andi    t1, s4, M_ACK
        beqz    t1, 2f
        andi    t1, a5, 0x1f
        li      t2, 8
        bne     t1, t2, 2f
        jal     send_ack
2:
        andi    t1, s4, M_FLOOD
        beqz    t1, 3f
        jal     flood
        jal     notify
        j       main
3:
        jal     notify
        andi    t1, s4, M_HOLD0
        beqz    t1, 4f
        beqz    s5, main
4:
        sw      a2, ROW_FREE(s0)
        beqz    a4, main
        sw      a3, ROW_FREE(s0)
        j       main

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# count an error, a1 the code, a0 the event
fail:
        lw      t0, V_ERRORS(s1)
        addi    t0, t0, 1
        sw      t0, V_ERRORS(s1)
        sw      a1, V_ERRINFO(s1)
        ret

# report an event in a header-only packet on channel 2
notify:
        andi    t0, s4, M_NOTIFY
        beqz    t0, 2f
1:
        lw      t1, ROW_ALLOC(s0)
        bgez    t1, 1b
        andi    t1, t1, 0x7f
        slli    t2, t1, 6
        add     t2, t2, s2
        lw      t3, NODE(s0)
        andi    t3, t3, 63
        slli    t3, t3, 14
        ori     t3, t3, 0x13
        sw      t3, 0(t2)
        sw      a5, 4(t2)
        sw      a0, 8(t2)
        sw      a1, 12(t2)
        li      t4, 0x48000
        or      t4, t4, t1
        sw      t4, TX_CMD(s0)
2:
        ret

# acknowledge an invalidation to its sender, tag and epoch echoed
send_ack:
        lw      t1, ROW_ALLOC(s0)
        bgez    t1, send_ack
        andi    t1, t1, 0x7f
        slli    t2, t1, 6
        add     t2, t2, s2
        lw      t3, NODE(s0)
        andi    t3, t3, 63
        slli    t3, t3, 14
        li      t4, 0xFFF00000
        and     t4, a5, t4
        or      t3, t3, t4
        srli    t4, a5, 14
        andi    t4, t4, 63
        slli    t4, t4, 8
        or      t3, t3, t4
        ori     t3, t3, 0x12
        sw      t3, 0(t2)
        lw      t4, 4(a6)
        andi    t4, t4, 15
        sw      t4, 4(t2)
        lw      t4, 8(a6)
        sw      t4, 8(t2)
        lw      t4, 12(a6)
        sw      t4, 12(t2)
        li      t5, 0x48000
        or      t5, t5, t1
        sw      t5, TX_CMD(s0)
        ret

# Check a flood packet, rewrite its header and free its rows at once, then
# send an echo built with stores and transmitted at once. The stores right
# before each command are the point of the test.
flood:
        mv      s6, ra
        lw      t1, 12(a6)
        not     t2, a1
        beq     t1, t2, 1f
        mv      s5, a1
        li      a1, 0x10
        jal     fail
        mv      a1, s5
1:
        # data words 0, 7 and 15 of a data row
        beqz    a4, 3f
        lw      t6, 0(a7)
        bne     t6, a1, 2f
        li      t2, 0x07070707
        add     t3, a1, t2
        lw      t6, 28(a7)
        bne     t6, t3, 2f
        li      t2, 0x0f0f0f0f
        add     t3, a1, t2
        lw      t6, 60(a7)
        beq     t6, t3, 3f
2:
        mv      s5, a1
        li      a1, 0x11
        jal     fail
        mv      a1, s5
3:
        # forwarding from the store buffer
        xori    t1, a1, 0x5a5
        sw      t1, 4(a6)
        lw      t3, 4(a6)
        beq     t3, t1, 4f
        mv      s5, a1
        li      a1, 0x12
        jal     fail
        mv      a1, s5
4:
        sb      a1, 5(a6)
        lw      t3, 4(a6)
        li      t4, -0xff01
        and     t1, t1, t4
        andi    t4, a1, 0xff
        slli    t4, t4, 8
        or      t1, t1, t4
        beq     t3, t1, 5f
        mv      s5, a1
        li      a1, 0x13
        jal     fail
        mv      a1, s5
5:
        # stale-store bait right before the row is freed
        sw      zero, 8(a6)
        sw      zero, 12(a6)
        sw      a2, ROW_FREE(s0)
        beqz    a4, 7f
        sw      zero, 0(a7)
        sw      a3, ROW_FREE(s0)
7:
        # echo on channel 2, skipped when pool 3 is empty
        lw      t1, ROW_ALLOC(s0)
        bgez    t1, 8f
        andi    t1, t1, 0x7f
        slli    t2, t1, 6
        add     t2, t2, s2
        lw      t3, NODE(s0)
        andi    t3, t3, 63
        slli    t3, t3, 14
        ori     t3, t3, 0x14
        not     t4, a1
        sw      t3, 0(t2)
        sw      a1, 4(t2)
        sw      t4, 8(t2)
        sw      a1, 12(t2)
        li      t5, 0x48000
        or      t5, t5, t1
        sw      t5, TX_CMD(s0)
8:
        # memory read into a row of pool 3
        lw      t1, ROW_ALLOC(s0)
        bgez    t1, 9f
        andi    t1, t1, 0x7f
        slli    t2, t1, 6
        add     t2, t2, s2
        lw      t3, NODE(s0)
        srli    t3, t3, 8
        andi    t3, t3, 15
        slli    t3, t3, 15
        slli    t4, t1, 8
        or      t3, t3, t4
        ori     t3, t3, 1
        sw      t3, 0(t2)
        sw      zero, 4(t2)
        andi    t4, a1, -64
        sw      t4, 8(t2)
        sw      zero, 12(t2)
        slli    t4, t1, 7
        or      t4, t4, t1
        sw      t4, MEM_CMD(s0)
9:
        mv      ra, s6
        ret

# ----------------------------------------------------------------------------
# Commands: opcode in data word 0, arguments in words 1 to 15
# ----------------------------------------------------------------------------
command:
        lw      t0, V_COMMANDS(s1)
        addi    t0, t0, 1
        sw      t0, V_COMMANDS(s1)
        .irp    offset, 4, 8, 12, 16, 20, 24, 28
        sw      zero, V_RESULT + \offset(s1)
        .endr
        lw      t1, 0(a7)
        sw      t1, V_RESULT(s1)
        andi    t1, t1, 0xff
        li      t2, 1
        beq     t1, t2, cmd_script
        li      t2, 2
        beq     t1, t2, cmd_spin
        li      t2, 3
        beq     t1, t2, cmd_load_use
        li      t2, 4
        beq     t1, t2, cmd_correct
        li      t2, 5
        beq     t1, t2, cmd_dir_close
        li      t2, 6
        beq     t1, t2, cmd_isa
        li      t2, 7
        beq     t1, t2, cmd_fetch
        li      t2, 8
        beq     t1, t2, cmd_tx_burst
        li      t2, 9
        beq     t1, t2, cmd_halt
        li      a1, 0xE2
        jal     fail
        j       reply

# up to seven steps of kind and address, then value
cmd_script:
        addi    t3, a7, 4
        addi    t4, s1, V_RESULT + 4
        addi    t5, a7, 60
1:
        lw      t0, 0(t3)
        beqz    t0, reply
        lw      t1, 4(t3)
        srli    t2, t0, 24
        andi    t2, t2, 15
        li      t6, 0xF0FFFFFF
        and     t0, t0, t6
        li      t6, 1
        bne     t2, t6, 2f
        lw      t1, 0(t0)
        j       8f
2:
        li      t6, 2
        bne     t2, t6, 3f
        sw      t1, 0(t0)
        j       8f
3:
        li      t6, 3
        bne     t2, t6, 4f
        sb      t1, 0(t0)
        j       8f
4:
        li      t6, 4
        bne     t2, t6, 5f
        sh      t1, 0(t0)
        j       8f
5:
        li      t6, 5
        bne     t2, t6, 6f
        lbu     t1, 0(t0)
        j       8f
6:
        lh      t1, 0(t0)
8:
        sw      t1, 0(t4)
        addi    t3, t3, 8
        addi    t4, t4, 4
        bne     t3, t5, 1b
        j       reply

cmd_spin:
        lw      t0, 4(a7)
1:
        addi    t0, t0, -1
        bgtz    t0, 1b
        j       reply

# dependent loads timed with CYCLE: packet buffer at word 1, data memory at word 2
cmd_load_use:
        lw      a4, 4(a7)
        lw      a5, 8(a7)
        lw      t0, CYCLE(s0)
        .rept   16
        lw      t1, 0(a4)
        addi    t2, t1, 1
        .endr
        lw      t3, CYCLE(s0)
        .rept   16
        lw      t1, 0(a4)
        addi    t2, t4, 1
        .endr
        lw      t5, CYCLE(s0)
        .rept   16
        lw      t1, 0(a4)
        nop
        addi    t2, t1, 1
        .endr
        lw      t6, CYCLE(s0)
        sub     a1, t3, t0
        sw      a1, V_RESULT + 4(s1)
        sub     a1, t5, t3
        sw      a1, V_RESULT + 8(s1)
        sub     a1, t6, t5
        sw      a1, V_RESULT + 12(s1)
        sw      t2, V_RESULT + 28(s1)
        lw      t0, CYCLE(s0)
        .rept   16
        lw      t1, 0(a5)
        addi    t2, t1, 1
        .endr
        lw      t3, CYCLE(s0)
        .rept   16
        lw      t1, 0(a5)
        addi    t2, t4, 1
        .endr
        lw      t5, CYCLE(s0)
        .rept   16
        lw      t1, 0(a5)
        nop
        addi    t2, t1, 1
        .endr
        lw      t6, CYCLE(s0)
        sub     a1, t3, t0
        sw      a1, V_RESULT + 16(s1)
        sub     a1, t5, t3
        sw      a1, V_RESULT + 20(s1)
        sub     a1, t6, t5
        sw      a1, V_RESULT + 24(s1)
        j       reply

# Corrected loads followed at once by an access to the same bank. Arguments:
# X, Y, X2, Z, value, W, byte.
cmd_correct:
        lw      t0, 4(a7)
        lw      t1, 8(a7)
        lw      t2, 12(a7)
        lw      t3, 16(a7)
        lw      t4, 20(a7)
        lw      t5, 24(a7)
        lw      t6, 28(a7)
        lw      a1, 0(t0)
        lw      a4, 0(t1)
        lw      a5, 0(t2)
        sw      t4, 0(t3)
        lw      s6, 0(t3)
        sb      t6, 0(t5)
        lw      s7, 0(t5)
        lw      s8, 0(t0)
        sw      a1, V_RESULT + 4(s1)
        sw      a4, V_RESULT + 8(s1)
        sw      a5, V_RESULT + 12(s1)
        sw      s6, V_RESULT + 16(s1)
        sw      s7, V_RESULT + 20(s1)
        sw      s8, V_RESULT + 24(s1)
        j       reply

# directory write and transaction close back to back
cmd_dir_close:
        lw      t0, 4(a7)
        lw      t1, 8(a7)
        lw      t2, 12(a7)
        sw      t0, DIR_ADDR(s0)
        sw      t1, DIR_WRITE(s0)
        sw      t2, TXN_CLOSE(s0)
        lw      t3, CYCLE(s0)
        sw      t3, V_RESULT + 4(s1)
        j       reply

# the first instruction below is the target of fetch errors
cmd_fetch:
        li      t0, 0x1111
        .globl  fetch_target
fetch_target:
        addi    t0, t0, 0x222
        addi    t0, t0, 0x333
        sw      t0, V_RESULT + 4(s1)
        j       reply

# transmit commands back to back: command in word 1, count in word 2
cmd_tx_burst:
        lw      t0, 4(a7)
        lw      t1, 8(a7)
        lw      t3, CYCLE(s0)
        sw      t3, V_RESULT + 4(s1)
1:
        sw      t0, TX_CMD(s0)
        sw      t0, TX_CMD(s0)
        sw      t0, TX_CMD(s0)
        sw      t0, TX_CMD(s0)
        addi    t1, t1, -4
        bgtz    t1, 1b
        lw      t3, CYCLE(s0)
        sw      t3, V_RESULT + 8(s1)
        j       reply

cmd_halt:
        sw      a2, ROW_FREE(s0)
        sw      a3, ROW_FREE(s0)
        sw      zero, HALT(s0)
        j       main

# ----------------------------------------------------------------------------
# Instruction set check, folded into a signature in s6
# ----------------------------------------------------------------------------
        .macro  SIG reg
        xor     s6, s6, \reg
        slli    t6, s6, 1
        srli    s7, s6, 31
        or      s6, t6, s7
        .endm

cmd_isa:
        li      s6, 0x13579bdf
        li      t0, 0x7f3a5c12
        li      t1, -0x2468ace
        add     t2, t0, t1
        SIG     t2
        sub     t2, t0, t1
        SIG     t2
        and     t2, t0, t1
        SIG     t2
        or      t2, t0, t1
        SIG     t2
        xor     t2, t0, t1
        SIG     t2
        sll     t2, t0, t1
        SIG     t2
        srl     t2, t1, t0
        SIG     t2
        sra     t2, t1, t0
        SIG     t2
        slt     t2, t1, t0
        SIG     t2
        slt     t2, t0, t1
        SIG     t2
        sltu    t2, t1, t0
        SIG     t2
        sltu    t2, t0, t1
        SIG     t2
        sltu    t2, t1, t1
        SIG     t2
        slt     t2, t0, t0
        SIG     t2
        sltiu   t2, zero, 0
        SIG     t2
        slti    t2, zero, 0
        SIG     t2
        addi    t2, t0, -1234
        SIG     t2
        slti    t2, t1, 5
        SIG     t2
        slti    t2, t0, -5
        SIG     t2
        sltiu   t2, t1, 5
        SIG     t2
        sltiu   t2, t0, -5
        SIG     t2
        xori    t2, t1, 0x6a5
        SIG     t2
        ori     t2, t0, -0x555
        SIG     t2
        andi    t2, t1, 0x7f0
        SIG     t2
        slli    t2, t1, 7
        SIG     t2
        srli    t2, t1, 9
        SIG     t2
        srai    t2, t1, 9
        SIG     t2
        srai    t2, t0, 31
        SIG     t2
        lui     t2, 0xfedcb
        SIG     t2
        auipc   t2, 0x12
        SIG     t2
        addi    zero, t0, 5
        SIG     zero

        # branches, taken and not taken
        li      t3, 0
        beq     t0, t0, 1f
        ori     t3, t3, 1
1:
        bne     t0, t0, 2f
        ori     t3, t3, 2
2:
        blt     t1, t0, 3f
        ori     t3, t3, 4
3:
        bge     t1, t0, 4f
        ori     t3, t3, 8
4:
        bltu    t1, t0, 5f
        ori     t3, t3, 16
5:
        bgeu    t1, t0, 6f
        ori     t3, t3, 32
6:
        beq     t0, t1, 7f
        ori     t3, t3, 64
7:
        bne     t0, t1, 8f
        ori     t3, t3, 128
8:
        bge     t0, t0, 9f
        ori     t3, t3, 256
9:
        bltu    t1, t1, 12f
        addi    t3, t3, 1100
12:
        bgeu    t1, t1, 13f
        addi    t3, t3, 1300
13:
        blt     t0, t0, 14f
        addi    t3, t3, 1700
14:
        SIG     t3

        # jumps
        auipc   t5, 0
        jal     t4, 10f
        ori     t3, t3, 512
10:
        sub     t2, t4, t5
        SIG     t2
        la      t5, 11f
        jalr    t4, 0(t5)
        ori     t3, t3, 1024
11:
        sub     t2, t5, t4
        SIG     t2
        SIG     t3

        # forwarding chain
        addi    t2, t0, 1
        add     t2, t2, t2
        xor     t2, t2, t0
        sub     t2, t2, t1
        SIG     t2

        # loads and stores, data memory and packet buffer
        li      t5, 0x10000100
        mv      a4, a7
        .rept   2
        sw      t0, 0(t5)
        sw      t1, 4(t5)
        sb      t1, 1(t5)
        sh      t1, 6(t5)
        lw      t2, 0(t5)
        SIG     t2
        lb      t2, 1(t5)
        SIG     t2
        lbu     t2, 1(t5)
        SIG     t2
        lh      t2, 6(t5)
        SIG     t2
        lhu     t2, 6(t5)
        SIG     t2
        lb      t2, 3(t5)
        SIG     t2
        lhu     t2, 2(t5)
        SIG     t2
        lw      t2, 4(t5)
        SIG     t2
        addi    t2, t2, 3
        SIG     t2
        mv      t5, a4
        .endr

        sw      s6, V_RESULT + 4(s1)
        sw      t3, V_RESULT + 8(s1)
        j       reply

# ----------------------------------------------------------------------------
# Reply: results, cycle and counters in a data packet on the command's rows
# ----------------------------------------------------------------------------
reply:
        lw      t0, CYCLE(s0)
        lw      t1, V_RESULT(s1)
        lw      t2, V_RESULT + 4(s1)
        lw      t3, V_RESULT + 8(s1)
        sw      t0, 32(a7)
        sw      t1, 0(a7)
        sw      t2, 4(a7)
        sw      t3, 8(a7)
        .irp    offset, 12, 16, 20, 24, 28
        lw      t0, V_RESULT + \offset(s1)
        sw      t0, \offset(a7)
        .endr
        # counters: rx per channel, memory data, ack done, query, errors
        .irp    offset, 4, 8, 12, 16, 20, 24, 28
        lw      t0, \offset(s1)
        sw      t0, 32 + \offset(a7)
        .endr
        lw      t3, NODE(s0)
        andi    t3, t3, 63
        slli    t3, t3, 14
        ori     t3, t3, 0x30
        sw      t3, 0(a6)
        sw      zero, 4(a6)
        lw      t3, V_RESULT(s1)
        sw      t3, 8(a6)
        li      t3, 0x5E5E5E00
        sw      t3, 12(a6)
        slli    t4, a3, 7
        or      t4, t4, a2
        li      t5, 0x4C000
        or      t4, t4, t5
        sw      t4, TX_CMD(s0)
        j       main
