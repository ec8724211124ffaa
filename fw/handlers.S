# ============================================================================
# handlers.S : coherence protocol handlers of the engine
# ============================================================================

        .option norelax
        .text
        .globl  start

# ----------------------------------------------------------------------------
# Engine registers, offsets from gp
# ----------------------------------------------------------------------------

        .equ EVENT,        0x000
        .equ EVENT_ADDR,   0x004
        .equ NODE,         0x008
        .equ TX_CMD,       0x010
        .equ MEM_CMD,      0x014
        .equ QUERY_REPLY,  0x018
        .equ HALT,         0x01C
        .equ ROW_ALLOC,    0x020
        .equ ROW_FREE,     0x024
        .equ QUEUE_ROOM,   0x028
        .equ TXN_ALLOC,    0x040
        .equ TXN_CLOSE,    0x044
        .equ TXN_MATCH,    0x048
        .equ TXN_RESULT,   0x04C
        .equ DIR_ADDR,     0x060
        .equ DIR_LOOKUP,   0x064
        .equ DIR_WRITE,    0x068
        .equ DIR_RESULT,   0x06C
        .equ DIR_TAG,      0x070
        .equ DIR_WAY,      0x080
        .equ TXN_OPEN,     0x200

# ----------------------------------------------------------------------------
# Message types and command bits
# ----------------------------------------------------------------------------

        .equ T_GETS,       0x01
        .equ T_GETM,       0x02
        .equ T_UPGRADE,    0x03
        .equ T_PUTM,       0x04
        .equ T_INV,        0x08
        .equ T_FWD_GETS,   0x09
        .equ T_FWD_GETM,   0x0A
        .equ T_RECALL,     0x0B
        .equ T_DATA_S,     0x10
        .equ T_DATA_E,     0x11
        .equ T_ACK,        0x12
        .equ T_WB_ACK,     0x13
        .equ T_OWNER_DATA, 0x14

        .equ H_DATA,       0x20
        .equ H_MULTICAST,  0x40

        .equ CMD_DATA,     0x4000
        .equ CMD_FREE,     0x8000
        .equ CMD_ARM,      0x10000
        .equ CMD_CH1,      0x20000
        .equ CMD_CH2,      0x40000

        .equ MEM_READ,     1
        .equ MEM_WRITE,    2

# ----------------------------------------------------------------------------
# Data memory, offsets from s11
# ----------------------------------------------------------------------------

# Free answer reservations start at 16, the data packets that fit in the
# 32 rows of pool 2. A forward is sent only with one reserved.
        .equ ANSWERS,      0x000
        .equ VICTIM_NEXT,  0x004
        .equ NODE_FREE,    0x008
        .equ RETRYING,     0x00C
        .equ CONTEXTS,     0x100

# Offsets from s8 (data memory + 0x1000)
        .equ ROW_INFO,     0x000
        .equ LIST_HEAD,    0x200
        .equ LIST_TAIL,    0x300
        .equ NODES,        0x400
        .equ NODE_COUNT,   128

# Queue 63 holds events that found no free entry, row or reservation.
# Queue 62 holds released events that wait for room in the send queues.
        .equ WAIT_LIST,    63
        .equ RETRY_LIST,   62
        .equ RETRY_HEAD,   LIST_HEAD + 4 * RETRY_LIST
        .equ RETRY_TAIL,   LIST_TAIL + 4 * RETRY_LIST

# Context of a transaction entry, 64 bytes
        .equ C_KIND,       0
        .equ C_ADDR,       4
        .equ C_REQ,        8
        .equ C_HDR,        12
        .equ C_FLAGS,      16
        .equ C_WAY,        20
        .equ C_DIR,        24
        .equ C_DATA,       28
        .equ C_OWNHDR,     32
        .equ C_SPARE,      36
        .equ C_WAITING,    40
        .equ C_QID,        44

        .equ K_GETS,       1
        .equ K_GETM,       2
        .equ K_LREAD,      3
        .equ K_LWRITE,     4
        .equ K_VICTIM,     5
        .equ K_WAIT,       6

        .equ F_ACKS,       1
        .equ F_DATA,       2
        .equ F_FWD,        4

        .equ INFO_READ,    0x100
        .equ INFO_ANSWER,  0x200

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

start:
        li      gp, 0x30000000
        li      tp, 0x20000000
        li      s11, 0x10000000
        li      s8, 0x10001000
        li      sp, 0x10004000

        lw      t0, NODE(gp)
        andi    s10, t0, 63
        srli    s9, t0, 8
        andi    s9, s9, 15

        # The data memory holds whatever it held at power-up, and a word that
        # was never written can read as an uncorrectable error, which stops
        # the engine. Every table that a handler reads before it writes is
        # cleared first.
        addi    t1, s11, CONTEXTS
        li      t2, 48
3:      sw      zero, 0(t1)
        sw      zero, 4(t1)
        sw      zero, 8(t1)
        sw      zero, 12(t1)
        sw      zero, 16(t1)
        sw      zero, 20(t1)
        sw      zero, 24(t1)
        sw      zero, 28(t1)
        sw      zero, 32(t1)
        sw      zero, 36(t1)
        sw      zero, 40(t1)
        sw      zero, 44(t1)
        addi    t1, t1, 64
        addi    t2, t2, -1
        bnez    t2, 3b
        mv      t1, s8
        li      t2, 32
4:      sw      zero, 0(t1)
        sw      zero, 4(t1)
        sw      zero, 8(t1)
        sw      zero, 12(t1)
        addi    t1, t1, 16
        addi    t2, t2, -1
        bnez    t2, 4b

        li      t0, 16
        sw      t0, ANSWERS(s11)
        sw      zero, VICTIM_NEXT(s11)
        sw      zero, NODE_FREE(s11)
        sw      zero, RETRYING(s11)

        # empty lists
        li      t0, -1
        mv      t1, s8
        li      t2, 64
1:      sw      t0, LIST_HEAD(t1)
        sw      t0, LIST_TAIL(t1)
        addi    t1, t1, 4
        addi    t2, t2, -1
        bnez    t2, 1b

        # free list of queue nodes
        addi    t1, s8, NODES
        li      t2, 1
        li      t3, NODE_COUNT
2:      sw      t2, 8(t1)
        addi    t1, t1, 16
        addi    t2, t2, 1
        blt     t2, t3, 2b
        li      t0, -1
        sw      t0, 8(t1)

# ----------------------------------------------------------------------------
# Event loop
# ----------------------------------------------------------------------------

loop:
        lw      t0, RETRY_HEAD(s8)
        bltz    t0, 1f
        jal     ra, retry
1:      lw      a0, EVENT(gp)
        bgez    a0, loop
        srli    t0, a0, 28
        andi    t0, t0, 7
        beqz    t0, event_rx
        li      t1, 1
        beq     t0, t1, event_memory
        li      t1, 2
        beq     t0, t1, event_ack
        li      t1, 3
        beq     t0, t1, event_query
        j       loop

event_rx:
        jal     ra, on_rx
        j       loop

event_memory:
        jal     ra, on_memory_data
        j       loop

event_ack:
        andi    a0, a0, 63
        slli    t0, a0, 6
        add     t0, t0, s11
        lw      t1, CONTEXTS+C_FLAGS(t0)
        andi    t1, t1, ~F_ACKS
        sw      t1, CONTEXTS+C_FLAGS(t0)
        jal     ra, try_complete
        j       loop

event_query:
        lw      a1, EVENT_ADDR(gp)
        jal     ra, on_query
        j       loop

# ----------------------------------------------------------------------------
# Received packets
# ----------------------------------------------------------------------------

# a0 event
on_rx:
        srli    t0, a0, 19
        andi    t0, t0, 127
        slli    t1, t0, 6
        add     t1, t1, tp
        lbu     t2, 0(t1)
        andi    t2, t2, 31
        srli    t3, a0, 26
        andi    t3, t3, 3
        bnez    t3, 1f

        lw      t4, 8(t1)
        lw      t5, 12(t1)
        srli    t4, t4, 8
        slli    t5, t5, 24
        or      a1, t4, t5
        j       on_request

1:      li      t4, 1
        bne     t3, t4, 2f
        li      t4, T_INV
        beq     t2, t4, on_inv
        li      t4, T_FWD_GETS
        blt     t2, t4, drop_packet
        li      t4, T_RECALL
        bgt     t2, t4, drop_packet
        lw      t4, 8(t1)
        lw      t5, 12(t1)
        srli    t4, t4, 8
        slli    t5, t5, 24
        or      a1, t4, t5
        j       on_forward

2:      li      t4, T_OWNER_DATA
        beq     t2, t4, on_owner_data

# Answers to this node's own requests are not handled here, so their rows
# are returned at once.
drop_packet:
        srli    t0, a0, 19
        andi    t0, t0, 127
        sw      t0, ROW_FREE(gp)
        srli    t1, a0, 11
        andi    t1, t1, 1
        beqz    t1, 1f
        srli    t0, a0, 12
        andi    t0, t0, 127
        sw      t0, ROW_FREE(gp)
1:      ret

# ----------------------------------------------------------------------------
# Requests at the home
# ----------------------------------------------------------------------------

# a0 event, a1 line address bits 39:8
on_request:
        addi    sp, sp, -40
        sw      ra, 0(sp)
        sw      s0, 4(sp)
        sw      s1, 8(sp)
        sw      s2, 12(sp)
        sw      s3, 16(sp)
        sw      s4, 20(sp)
        sw      s5, 24(sp)
        sw      s6, 28(sp)
        sw      s7, 32(sp)
        mv      s0, a0
        mv      s1, a1

        # busy line
        sw      s1, TXN_MATCH(gp)
        lw      t0, TXN_RESULT(gp)
        bgez    t0, 1f
        andi    a0, t0, 63
        mv      a1, s0
        mv      a2, s1
        jal     ra, enqueue
        j       request_done

        # header fields
1:      srli    s2, s0, 19
        andi    s2, s2, 127
        slli    s3, s2, 6
        add     s3, s3, tp
        lw      t0, 0(s3)
        andi    s4, t0, 31
        srli    s5, t0, 14
        andi    s5, s5, 63

        # entry, opened before the lookup so that queries on the line defer
        lw      t0, TXN_ALLOC(gp)
        bltz    t0, 2f
        li      a0, WAIT_LIST
        mv      a1, s0
        mv      a2, s1
        jal     ra, enqueue
        j       request_done
2:      andi    s6, t0, 63
        slli    t0, s6, 2
        add     t0, t0, gp
        sw      s1, TXN_OPEN(t0)
        slli    s7, s6, 6
        add     s7, s7, s11
        addi    s7, s7, CONTEXTS
        sw      s1, C_ADDR(s7)
        sw      s5, C_REQ(s7)
        sw      s2, C_HDR(s7)
        sw      zero, C_FLAGS(s7)

        # lookup
        mv      a0, s1
        jal     ra, dir_lookup
        mv      t1, a0
        slli    t0, t1, 1
        bltz    t0, 3f
        jal     ra, find_way
        bltz    a0, request_victim
        sw      a0, C_WAY(s7)
        sw      zero, C_DIR(s7)
        j       4f
3:      srli    t0, t1, 28
        andi    t0, t0, 3
        sw      t0, C_WAY(s7)
        sw      t1, C_DIR(s7)

        # by type
4:      lw      t1, C_DIR(s7)
        srli    t2, t1, 24
        andi    t2, t2, 7
        li      t0, T_PUTM
        beq     s4, t0, request_putm
        li      t0, T_GETS
        beq     s4, t0, request_gets
        li      t0, T_GETM
        beq     s4, t0, request_getm
        li      t0, T_UPGRADE
        beq     s4, t0, request_getm

        # unknown request
        sw      s6, TXN_CLOSE(gp)
        mv      a0, s0
        jal     ra, drop_packet
        j       request_done

# t1 directory word, t2 state
request_gets:
        li      t0, K_GETS
        sw      t0, C_KIND(s7)
        li      t0, 2
        beq     t2, t0, 1f
        jal     ra, alloc_row
        bltz    a0, request_wait
        mv      s4, a0
        lw      t0, C_DIR(s7)
        bnez    t0, 3f
        mv      a0, s5
        jal     ra, sharer_bit
        slli    a1, a0, 16
        ori     a1, a1, 1 << 2
        jal     ra, take_way
3:      mv      a1, s4
        mv      a0, s6
        jal     ra, memory_read
        li      t0, F_DATA
        sw      t0, C_FLAGS(s7)
        j       request_done

        # owned remotely, the owner's data also goes to memory through a copy
1:      jal     ra, reserve_answer
        beqz    a0, request_wait
        jal     ra, alloc_row
        bltz    a0, request_release
        sw      a0, C_SPARE(s7)
        jal     ra, alloc_row
        bgez    a0, 2f
        lw      a0, C_SPARE(s7)
        sw      a0, ROW_FREE(gp)
        j       request_release
2:      mv      a3, a0
        mv      a0, s6
        li      a1, T_FWD_GETS
        lw      a2, C_DIR(s7)
        srli    a2, a2, 18
        andi    a2, a2, 63
        mv      a4, s5
        jal     ra, send_forward
        li      t0, F_DATA | F_FWD
        sw      t0, C_FLAGS(s7)
        j       request_done

request_getm:
        li      t0, K_GETM
        sw      t0, C_KIND(s7)
        li      t0, 2
        beq     t2, t0, 2f
        li      t0, 1
        beq     t2, t0, 1f

        # invalid
        jal     ra, alloc_row
        bltz    a0, request_wait
        mv      s4, a0
        slli    a1, s5, 5
        ori     a1, a1, 2 << 2
        jal     ra, take_way
        mv      a1, s4
        mv      a0, s6
        jal     ra, memory_read
        li      t0, F_DATA
        sw      t0, C_FLAGS(s7)
        j       request_done

        # shared, multicast and read; an upgrade is answered with data as well
1:      jal     ra, alloc_row
        bltz    a0, request_wait
        mv      s4, a0
        jal     ra, alloc_row
        bgez    a0, 3f
        sw      s4, ROW_FREE(gp)
        j       request_wait
3:      mv      a1, a0
        mv      a0, s6
        jal     ra, memory_read
        mv      a0, s6
        lw      a1, C_DIR(s7)
        mv      a2, s5
        mv      a3, s4
        jal     ra, send_multicast
        li      t0, F_ACKS | F_DATA
        sw      t0, C_FLAGS(s7)
        j       request_done

        # owned remotely
2:      jal     ra, reserve_answer
        beqz    a0, request_wait
        jal     ra, alloc_row
        bltz    a0, request_release
        mv      a3, a0
        mv      a0, s6
        li      a1, T_FWD_GETM
        lw      a2, C_DIR(s7)
        srli    a2, a2, 18
        andi    a2, a2, 63
        mv      a4, s5
        jal     ra, send_forward
        li      t0, F_DATA | F_FWD
        sw      t0, C_FLAGS(s7)
        j       request_done

# A writeback from the owner goes to memory. Any other writeback crossed a
# forward that the owner already answered, so its data is dropped.
request_putm:
        srli    t3, t1, 18
        andi    t3, t3, 63
        li      t0, 2
        bne     t2, t0, 1f
        bne     t3, s5, 1f
        jal     ra, alloc_row
        bltz    a0, request_wait
        mv      s4, a0
        li      a1, MEM_WRITE
        li      a2, 0
        mv      a3, s1
        jal     ra, put_header
        srli    t0, s0, 12
        andi    t0, t0, 127
        slli    t0, t0, 7
        or      t0, t0, s4
        li      t1, CMD_DATA | CMD_FREE
        or      t0, t0, t1
        sw      t0, MEM_CMD(gp)
        lw      a1, C_WAY(s7)
        mv      a0, s1
        jal     ra, dir_write
        j       2f
1:      srli    t0, s0, 12
        andi    t0, t0, 127
        sw      t0, ROW_FREE(gp)

        # WB_ACK in the request's own row
2:      lw      t0, 0(s3)
        li      t1, 0xFFF00000
        and     t0, t0, t1
        ori     t0, t0, T_WB_ACK
        slli    t1, s5, 8
        or      t0, t0, t1
        slli    t1, s10, 14
        or      t0, t0, t1
        sw      t0, 0(s3)
        sw      s9, 4(s3)
        li      t0, CMD_FREE | CMD_CH2
        or      t0, t0, s2
        sw      t0, TX_CMD(gp)
        mv      a0, s6
        jal     ra, close_entry
        j       request_done

# Allocating into a full set recalls a victim way first. The request waits on
# its own open entry, so queries and requests for its line queue behind it.
request_victim:
        lw      t0, VICTIM_NEXT(s11)
        addi    t1, t0, 1
        andi    t1, t1, 3
        sw      t1, VICTIM_NEXT(s11)
        slli    t0, t0, 2
        add     t0, t0, gp
        lw      t1, DIR_TAG(t0)
        lw      s4, DIR_WAY(t0)
        li      t2, 0xFFFFFF
        and     t1, t1, t2
        slli    t1, t1, 8
        andi    t2, s1, 255
        or      s5, t1, t2

        # victim busy: wait behind it
        sw      s5, TXN_MATCH(gp)
        lw      t1, TXN_RESULT(gp)
        bgez    t1, 1f
        sw      s6, TXN_CLOSE(gp)
        andi    a0, t1, 63
        mv      a1, s0
        mv      a2, s1
        jal     ra, enqueue
        j       request_done

1:      lw      t1, TXN_ALLOC(gp)
        bgez    t1, request_wait
        andi    s2, t1, 63
        srli    t2, s4, 24
        andi    t2, t2, 7
        li      t0, 2
        bne     t2, t0, 2f
        jal     ra, reserve_answer
        bnez    a0, 2f
        sw      s2, TXN_CLOSE(gp)
        j       request_wait
2:      jal     ra, alloc_row
        bgez    a0, 3f
        sw      s2, TXN_CLOSE(gp)
        srli    t2, s4, 24
        andi    t2, t2, 7
        li      t0, 2
        bne     t2, t0, request_wait
        j       request_release

3:      mv      a3, a0
        slli    t0, s2, 2
        add     t0, t0, gp
        sw      s5, TXN_OPEN(t0)
        slli    t3, s2, 6
        add     t3, t3, s11
        addi    t3, t3, CONTEXTS
        li      t0, K_VICTIM
        sw      t0, C_KIND(t3)
        sw      s5, C_ADDR(t3)
        sw      s10, C_REQ(t3)
        lw      t0, VICTIM_NEXT(s11)
        addi    t0, t0, -1
        andi    t0, t0, 3
        sw      t0, C_WAY(t3)
        sw      s4, C_DIR(t3)
        sw      s6, C_WAITING(t3)
        li      t0, K_WAIT
        sw      t0, C_KIND(s7)
        sw      zero, C_FLAGS(s7)

        srli    t2, s4, 24
        andi    t2, t2, 7
        li      t0, 2
        beq     t2, t0, 4f
        li      t0, F_ACKS
        sw      t0, C_FLAGS(t3)
        mv      a0, s2
        mv      a1, s4
        mv      a2, s10
        jal     ra, send_multicast
        j       5f
4:      li      t0, F_DATA | F_FWD
        sw      t0, C_FLAGS(t3)
        mv      a0, s2
        li      a1, T_RECALL
        srli    a2, s4, 18
        andi    a2, a2, 63
        mv      a4, s10
        jal     ra, send_forward
5:      mv      a0, s6
        mv      a1, s0
        mv      a2, s1
        jal     ra, enqueue
        j       request_done

# Out of rows or reservations before anything was sent: close and wait.
request_release:
        jal     ra, release_answer
request_wait:
        sw      s6, TXN_CLOSE(gp)
        li      a0, WAIT_LIST
        mv      a1, s0
        mv      a2, s1
        jal     ra, enqueue

request_done:
        lw      ra, 0(sp)
        lw      s0, 4(sp)
        lw      s1, 8(sp)
        lw      s2, 12(sp)
        lw      s3, 16(sp)
        lw      s4, 20(sp)
        lw      s5, 24(sp)
        lw      s6, 28(sp)
        lw      s7, 32(sp)
        addi    sp, sp, 40
        ret

# ----------------------------------------------------------------------------
# Deferred local queries
# ----------------------------------------------------------------------------

# a0 event (qid, local write, tag), a1 line address bits 39:8
# The reply repeats the qid and tag of the event.
on_query:
        addi    sp, sp, -40
        sw      ra, 0(sp)
        sw      s0, 4(sp)
        sw      s1, 8(sp)
        sw      s2, 12(sp)
        sw      s3, 16(sp)
        sw      s4, 20(sp)
        sw      s5, 24(sp)
        sw      s6, 28(sp)
        sw      s7, 32(sp)
        mv      s0, a0
        mv      s1, a1

        sw      s1, TXN_MATCH(gp)
        lw      t0, TXN_RESULT(gp)
        bgez    t0, 1f
        andi    a0, t0, 63
        mv      a1, s0
        mv      a2, s1
        jal     ra, enqueue
        j       request_done

1:      lw      t0, TXN_ALLOC(gp)
        bltz    t0, 2f
        li      a0, WAIT_LIST
        mv      a1, s0
        mv      a2, s1
        jal     ra, enqueue
        j       request_done
2:      andi    s6, t0, 63
        slli    t0, s6, 2
        add     t0, t0, gp
        sw      s1, TXN_OPEN(t0)
        slli    s7, s6, 6
        add     s7, s7, s11
        addi    s7, s7, CONTEXTS
        sw      s1, C_ADDR(s7)
        sw      s10, C_REQ(s7)
        sw      zero, C_FLAGS(s7)
        andi    t0, s0, 0x17
        sw      t0, C_QID(s7)

        mv      a0, s1
        jal     ra, dir_lookup
        mv      t1, a0
        srli    t0, t1, 28
        andi    t0, t0, 3
        sw      t0, C_WAY(s7)
        sw      t1, C_DIR(s7)
        srli    t2, t1, 24
        andi    t2, t2, 7
        andi    s4, s0, 8

        # miss, or a read of a shared line: grant now
        slli    t0, t1, 1
        bgez    t0, 3f
        li      t0, 2
        beq     t2, t0, 4f
        bnez    s4, 5f
3:      andi    t0, s0, 0x17
        sw      t0, QUERY_REPLY(gp)
        sw      s6, TXN_CLOSE(gp)
        j       request_done

        # write of a shared line
5:      jal     ra, alloc_row
        bltz    a0, request_wait
        mv      a3, a0
        li      t0, K_LWRITE
        sw      t0, C_KIND(s7)
        li      t0, F_ACKS
        sw      t0, C_FLAGS(s7)
        mv      a0, s6
        lw      a1, C_DIR(s7)
        mv      a2, s10
        jal     ra, send_multicast
        j       request_done

        # owned remotely: FWD_GETS for a read, RECALL for a write
4:      jal     ra, reserve_answer
        beqz    a0, request_wait
        jal     ra, alloc_row
        bltz    a0, request_release
        mv      a3, a0
        li      t0, K_LREAD
        li      a1, T_FWD_GETS
        beqz    s4, 6f
        li      t0, K_LWRITE
        li      a1, T_RECALL
6:      sw      t0, C_KIND(s7)
        li      t0, F_DATA | F_FWD
        sw      t0, C_FLAGS(s7)
        mv      a0, s6
        lw      a2, C_DIR(s7)
        srli    a2, a2, 18
        andi    a2, a2, 63
        mv      a4, s10
        jal     ra, send_forward
        j       request_done

# ----------------------------------------------------------------------------
# Answers at the home
# ----------------------------------------------------------------------------

# a0 event, header row carries the entry in its tag
on_owner_data:
        addi    sp, sp, -8
        sw      ra, 0(sp)
        srli    t0, a0, 19
        andi    t0, t0, 127
        srli    t1, a0, 12
        andi    t1, t1, 127
        slli    t2, t0, 6
        add     t2, t2, tp
        lw      t3, 0(t2)
        lw      t4, 4(t2)
        srli    t3, t3, 26
        slli    t5, t3, 6
        add     t5, t5, s11
        addi    t5, t5, CONTEXTS

        # must be this epoch, and expected by the entry
        andi    t4, t4, 15
        bne     t4, s9, 1f
        lw      t6, C_FLAGS(t5)
        andi    t4, t6, F_FWD | F_DATA
        li      a1, F_FWD | F_DATA
        bne     t4, a1, 1f

        sw      t1, C_DATA(t5)
        sw      t0, C_OWNHDR(t5)
        andi    t6, t6, ~F_DATA
        sw      t6, C_FLAGS(t5)
        mv      a0, t3
        jal     ra, try_complete
        j       2f
1:      jal     ra, drop_packet
2:      lw      ra, 0(sp)
        addi    sp, sp, 8
        ret

# a0 event; the row says whether the read was the home's or an owner's
on_memory_data:
        srli    t0, a0, 19
        andi    t0, t0, 127
        slli    t1, t0, 2
        add     t1, t1, s8
        lw      t2, ROW_INFO(t1)
        srli    t3, t2, 8
        li      t4, 2
        beq     t3, t4, owner_answer
        li      t4, 1
        beq     t3, t4, 1f
        sw      t0, ROW_FREE(gp)
        ret
1:      andi    a0, t2, 63
        slli    t1, a0, 6
        add     t1, t1, s11
        addi    t1, t1, CONTEXTS
        sw      t0, C_DATA(t1)
        lw      t3, C_FLAGS(t1)
        andi    t3, t3, ~F_DATA
        sw      t3, C_FLAGS(t1)
        j       try_complete

# OWNER_DATA to the home in the forward's own row, with the data just read
owner_answer:
        andi    t2, t2, 127
        slli    t1, t2, 6
        add     t1, t1, tp
        lw      t3, 0(t1)
        srli    t4, t3, 14
        andi    t4, t4, 63
        li      t5, 0xFFF00000
        and     t3, t3, t5
        ori     t3, t3, T_OWNER_DATA | H_DATA
        slli    t4, t4, 8
        or      t3, t3, t4
        slli    t4, s10, 14
        or      t3, t3, t4
        sw      t3, 0(t1)
        lw      t3, 4(t1)
        andi    t3, t3, 15
        sw      t3, 4(t1)
        slli    t3, t0, 7
        or      t3, t3, t2
        li      t4, CMD_DATA | CMD_FREE | CMD_CH2
        or      t3, t3, t4
        sw      t3, TX_CMD(gp)
        ret

# a0 entry. Finishes the transaction once no ack or data is outstanding.
try_complete:
        addi    sp, sp, -24
        sw      ra, 0(sp)
        sw      s0, 4(sp)
        sw      s1, 8(sp)
        sw      s2, 12(sp)
        sw      s3, 16(sp)
        sw      s4, 20(sp)
        mv      s0, a0
        slli    s1, a0, 6
        add     s1, s1, s11
        addi    s1, s1, CONTEXTS
        lw      s2, C_FLAGS(s1)
        andi    t0, s2, F_ACKS | F_DATA
        bnez    t0, complete_done

        lw      t0, C_KIND(s1)
        li      t1, K_GETS
        beq     t0, t1, complete_gets
        li      t1, K_GETM
        beq     t0, t1, complete_getm
        li      t1, K_LREAD
        beq     t0, t1, complete_local_read
        li      t1, K_LWRITE
        beq     t0, t1, complete_local_write
        li      t1, K_VICTIM
        beq     t0, t1, complete_victim
        j       complete_done

complete_gets:
        lw      a0, C_REQ(s1)
        jal     ra, sharer_bit
        mv      s3, a0
        andi    t0, s2, F_FWD
        beqz    t0, 1f

        # from the owner: memory gets a copy, both become sharers
        lw      a0, C_DATA(s1)
        lw      a1, C_SPARE(s1)
        jal     ra, copy_row
        lw      a0, C_SPARE(s1)
        jal     ra, memory_write
        jal     ra, release_answer
        lw      a0, C_DIR(s1)
        srli    a0, a0, 18
        andi    a0, a0, 63
        jal     ra, sharer_bit
        or      s3, s3, a0
        j       2f

        # from memory: add to the sharers already there
1:      lw      t0, C_DIR(s1)
        srli    t1, t0, 24
        andi    t1, t1, 7
        li      t2, 1
        bne     t1, t2, 2f
        li      t2, 0xFFFF
        and     t0, t0, t2
        or      s3, s3, t0

2:      li      a1, T_DATA_S | H_DATA
        jal     ra, send_answer
        slli    a1, s3, 16
        ori     a1, a1, 1 << 2
        j       complete_write

complete_getm:
        andi    t0, s2, F_FWD
        beqz    t0, 1f
        lw      t0, C_OWNHDR(s1)
        sw      t0, ROW_FREE(gp)
        jal     ra, release_answer
1:      li      a1, T_DATA_E | H_DATA
        jal     ra, send_answer
        lw      t0, C_REQ(s1)
        slli    a1, t0, 5
        ori     a1, a1, 2 << 2
        j       complete_write

# The query reply goes after the memory write, through the same queue.
complete_local_read:
        lw      a0, C_DATA(s1)
        jal     ra, memory_write
        jal     ra, release_answer
        lw      t0, C_QID(s1)
        sw      t0, QUERY_REPLY(gp)
        lw      a0, C_DIR(s1)
        srli    a0, a0, 18
        andi    a0, a0, 63
        jal     ra, sharer_bit
        slli    a1, a0, 16
        ori     a1, a1, 1 << 2
        j       complete_write

complete_local_write:
        andi    t0, s2, F_FWD
        beqz    t0, 1f
        lw      a0, C_DATA(s1)
        jal     ra, memory_write
        jal     ra, release_answer
1:      lw      t0, C_QID(s1)
        sw      t0, QUERY_REPLY(gp)
        li      a1, 0
        j       complete_write

complete_victim:
        andi    t0, s2, F_FWD
        beqz    t0, 1f
        lw      a0, C_DATA(s1)
        jal     ra, memory_write
        jal     ra, release_answer
1:      li      a1, 0

# a1 new way word without the way; the close waits for this write in hardware
complete_write:
        lw      t0, C_WAY(s1)
        or      a1, a1, t0
        lw      a0, C_ADDR(s1)
        jal     ra, dir_write
        lw      s3, C_KIND(s1)
        lw      s4, C_WAITING(s1)
        mv      a0, s0
        jal     ra, close_entry
        li      t0, K_VICTIM
        bne     s3, t0, complete_done
        mv      a0, s4
        jal     ra, close_entry

complete_done:
        lw      ra, 0(sp)
        lw      s0, 4(sp)
        lw      s1, 8(sp)
        lw      s2, 12(sp)
        lw      s3, 16(sp)
        lw      s4, 20(sp)
        addi    sp, sp, 24
        ret

# a1 type and data bit; s1 context. The answer is built in the request's row.
send_answer:
        lw      t0, C_HDR(s1)
        slli    t1, t0, 6
        add     t1, t1, tp
        lw      t2, 0(t1)
        srli    t3, t2, 26
        slli    t3, t3, 26
        lw      t4, C_REQ(s1)
        slli    t5, t4, 8
        or      t3, t3, t5
        slli    t5, t4, 20
        or      t3, t3, t5
        slli    t5, s10, 14
        or      t3, t3, t5
        or      t3, t3, a1
        sw      t3, 0(t1)
        sw      s9, 4(t1)
        lw      t2, C_DATA(s1)
        slli    t2, t2, 7
        or      t0, t0, t2
        li      t2, CMD_DATA | CMD_FREE | CMD_CH2
        or      t0, t0, t2
        sw      t0, TX_CMD(gp)
        ret

# ----------------------------------------------------------------------------
# Packets seen as a caching node
# ----------------------------------------------------------------------------

# INV is acked at once in its own row, with tag and epoch kept.
on_inv:
        srli    t0, a0, 19
        andi    t0, t0, 127
        slli    t1, t0, 6
        add     t1, t1, tp
        lw      t2, 0(t1)
        srli    t3, t2, 14
        andi    t3, t3, 63
        li      t4, 0xFFF00000
        and     t2, t2, t4
        ori     t2, t2, T_ACK
        slli    t3, t3, 8
        or      t2, t2, t3
        slli    t3, s10, 14
        or      t2, t2, t3
        sw      t2, 0(t1)
        lw      t2, 4(t1)
        andi    t2, t2, 15
        sw      t2, 4(t1)
        li      t2, CMD_FREE | CMD_CH2
        or      t0, t0, t2
        sw      t0, TX_CMD(gp)
        ret

# The node's copy of a remote line is in its memory. Read it into a row of
# pool 3; OWNER_DATA leaves when the read data arrives.
# a0 event, a1 line address bits 39:8
on_forward:
        addi    sp, sp, -16
        sw      ra, 0(sp)
        sw      s0, 4(sp)
        sw      s1, 8(sp)
        mv      s0, a0
        mv      s1, a1
        jal     ra, alloc_row
        bgez    a0, 1f
        li      a0, WAIT_LIST
        mv      a1, s0
        mv      a2, s1
        jal     ra, enqueue
        j       2f
1:      srli    t0, s0, 19
        andi    t0, t0, 127
        ori     t0, t0, INFO_ANSWER
        slli    t1, a0, 2
        add     t1, t1, s8
        sw      t0, ROW_INFO(t1)
        slli    a1, a0, 8
        ori     a1, a1, MEM_READ
        slli    t0, s9, 15
        or      a1, a1, t0
        li      a2, 0
        mv      a3, s1
        mv      s0, a0
        jal     ra, put_header
        sw      s0, MEM_CMD(gp)
2:      lw      ra, 0(sp)
        lw      s0, 4(sp)
        lw      s1, 8(sp)
        addi    sp, sp, 16
        ret

# ----------------------------------------------------------------------------
# Directory, rows and packets
# ----------------------------------------------------------------------------

# a0 line address; returns DIR_RESULT. An uncorrectable set stops the engine.
dir_lookup:
        sw      a0, DIR_ADDR(gp)
        sw      zero, DIR_LOOKUP(gp)
1:      lw      a0, DIR_RESULT(gp)
        bgez    a0, 1b
        slli    t0, a0, 4
        bltz    t0, fatal
        ret

fatal:
        sw      zero, HALT(gp)
1:      j       1b

# a0 line address, a1 way word
dir_write:
        sw      a0, DIR_ADDR(gp)
        sw      a1, DIR_WRITE(gp)
        ret

# a1 way word without the way; s1 line, s7 context. A miss writes its final
# entry into the free way before its handler returns, because a later lookup
# in the set must find the way taken. Nothing acts on the entry early, as the
# line is busy until the close.
take_way:
        lw      t0, C_WAY(s7)
        or      a1, a1, t0
        mv      a0, s1
        j       dir_write

# returns a free way of the last lookup's set, or -1
find_way:
        li      a0, 0
        li      t2, 4
1:      slli    t0, a0, 2
        add     t0, t0, gp
        lw      t1, DIR_TAG(t0)
        bgez    t1, 2f
        addi    a0, a0, 1
        blt     a0, t2, 1b
        li      a0, -1
2:      ret

# returns a row of pool 3, or -1
alloc_row:
        lw      a0, ROW_ALLOC(gp)
        bltz    a0, 1f
        li      a0, -1
        ret
1:      andi    a0, a0, 127
        ret

reserve_answer:
        lw      t0, ANSWERS(s11)
        beqz    t0, 1f
        addi    t0, t0, -1
        sw      t0, ANSWERS(s11)
        li      a0, 1
        ret
1:      li      a0, 0
        ret

release_answer:
        lw      t0, ANSWERS(s11)
        addi    t0, t0, 1
        sw      t0, ANSWERS(s11)
        ret

# a0 node; returns its group and member bits in the 16-bit bitmap
sharer_bit:
        srli    t0, a0, 3
        li      t1, 1
        sll     t0, t1, t0
        andi    t2, a0, 7
        addi    t2, t2, 8
        sll     t2, t1, t2
        or      a0, t0, t2
        ret

# a0 row, a1 word 0, a2 word 1, a3 line address bits 39:8
put_header:
        slli    t0, a0, 6
        add     t0, t0, tp
        sw      a1, 0(t0)
        sw      a2, 4(t0)
        slli    t1, a3, 8
        sw      t1, 8(t0)
        srli    t1, a3, 24
        sw      t1, 12(t0)
        ret

# a0 entry, a1 row for the read; read data returns into that row
memory_read:
        addi    sp, sp, -8
        sw      ra, 0(sp)
        slli    t0, a1, 2
        add     t0, t0, s8
        ori     t1, a0, INFO_READ
        sw      t1, ROW_INFO(t0)
        slli    t0, a0, 6
        add     t0, t0, s11
        lw      a3, CONTEXTS+C_ADDR(t0)
        mv      a0, a1
        slli    a1, a0, 8
        ori     a1, a1, MEM_READ
        slli    t0, s9, 15
        or      a1, a1, t0
        li      a2, 0
        sw      a0, 4(sp)
        jal     ra, put_header
        lw      a0, 4(sp)
        sw      a0, MEM_CMD(gp)
        lw      ra, 0(sp)
        addi    sp, sp, 8
        ret

# a0 data row; s1 context. The owner's header row becomes the write header,
# and both rows are freed once the write has left.
memory_write:
        addi    sp, sp, -8
        sw      ra, 0(sp)
        sw      a0, 4(sp)
        lw      a0, C_OWNHDR(s1)
        li      a1, MEM_WRITE
        li      a2, 0
        lw      a3, C_ADDR(s1)
        jal     ra, put_header
        lw      t0, 4(sp)
        slli    t0, t0, 7
        lw      t1, C_OWNHDR(s1)
        or      t0, t0, t1
        li      t1, CMD_DATA | CMD_FREE
        or      t0, t0, t1
        sw      t0, MEM_CMD(gp)
        lw      ra, 0(sp)
        addi    sp, sp, 8
        ret

# a0 source row, a1 destination row
copy_row:
        slli    t0, a0, 6
        add     t0, t0, tp
        slli    t1, a1, 6
        add     t1, t1, tp
        addi    t2, t0, 64
1:      lw      t3, 0(t0)
        lw      t4, 4(t0)
        sw      t3, 0(t1)
        sw      t4, 4(t1)
        addi    t0, t0, 8
        addi    t1, t1, 8
        bltu    t0, t2, 1b
        ret

# a0 entry, a1 way word with the sharers, a2 requester, a3 header row
send_multicast:
        addi    sp, sp, -8
        sw      ra, 0(sp)
        sw      a3, 4(sp)
        li      t0, 0xFFFF
        and     t0, a1, t0
        slli    t0, t0, 4
        or      t1, t0, s9
        slli    t0, a0, 26
        ori     t0, t0, T_INV | H_MULTICAST
        slli    t2, a2, 20
        or      t0, t0, t2
        slli    t2, s10, 14
        or      t0, t0, t2
        slli    t2, a0, 6
        add     t2, t2, s11
        lw      a3, CONTEXTS+C_ADDR(t2)
        mv      a2, t1
        mv      a1, t0
        lw      a0, 4(sp)
        jal     ra, put_header
        lw      t0, 4(sp)
        li      t1, CMD_FREE | CMD_ARM | CMD_CH1
        or      t0, t0, t1
        sw      t0, TX_CMD(gp)
        lw      ra, 0(sp)
        addi    sp, sp, 8
        ret

# a0 entry, a1 type, a2 owner, a3 header row, a4 requester
send_forward:
        addi    sp, sp, -8
        sw      ra, 0(sp)
        sw      a3, 4(sp)
        slli    t0, a0, 26
        or      t0, t0, a1
        slli    t1, a2, 8
        or      t0, t0, t1
        slli    t1, s10, 14
        or      t0, t0, t1
        slli    t1, a4, 20
        or      t0, t0, t1
        slli    t2, a0, 6
        add     t2, t2, s11
        lw      a3, CONTEXTS+C_ADDR(t2)
        mv      a1, t0
        mv      a2, s9
        lw      a0, 4(sp)
        jal     ra, put_header
        lw      t0, 4(sp)
        li      t1, CMD_FREE | CMD_CH1
        or      t0, t0, t1
        sw      t0, TX_CMD(gp)
        lw      ra, 0(sp)
        addi    sp, sp, 8
        ret

# ----------------------------------------------------------------------------
# Software queues
# ----------------------------------------------------------------------------

# a0 list, a1 event, a2 line address
enqueue:
        lw      t0, NODE_FREE(s11)
        bltz    t0, fatal
        slli    t1, t0, 4
        add     t1, t1, s8
        addi    t1, t1, NODES
        lw      t2, 8(t1)
        sw      t2, NODE_FREE(s11)
        sw      a1, 0(t1)
        sw      a2, 4(t1)
        li      t2, -1
        sw      t2, 8(t1)
        slli    t3, a0, 2
        add     t3, t3, s8
        lw      t4, LIST_TAIL(t3)
        sw      t0, LIST_TAIL(t3)
        bgez    t4, 1f
        sw      t0, LIST_HEAD(t3)
        ret
1:      slli    t4, t4, 4
        add     t4, t4, s8
        sw      t0, NODES+8(t4)
        ret

# a0 entry. Closes it, then moves its queue and the wait list, in that
# order, to the retry list and runs that list.
close_entry:
        addi    sp, sp, -8
        sw      ra, 0(sp)
        sw      a0, TXN_CLOSE(gp)
        slli    t0, a0, 6
        add     t0, t0, s11
        sw      zero, CONTEXTS+C_KIND(t0)
        jal     ra, splice
        li      a0, WAIT_LIST
        jal     ra, splice
        jal     ra, retry
        lw      ra, 0(sp)
        addi    sp, sp, 8
        ret

# a0 list; its events join the tail of the retry list in order
splice:
        slli    t0, a0, 2
        add     t0, t0, s8
        lw      t1, LIST_HEAD(t0)
        bltz    t1, 2f
        lw      t2, LIST_TAIL(t0)
        li      t3, -1
        sw      t3, LIST_HEAD(t0)
        sw      t3, LIST_TAIL(t0)
        lw      t4, RETRY_TAIL(s8)
        sw      t2, RETRY_TAIL(s8)
        bgez    t4, 1f
        sw      t1, RETRY_HEAD(s8)
        ret
1:      slli    t4, t4, 4
        add     t4, t4, s8
        sw      t1, NODES+8(t4)
2:      ret

# Handles the retry list in order while the send queues have room for the
# head event. A close inside one of these handlers only extends the list,
# so the loop does not nest. An event that must wait again joins another
# list, never this one.
retry:
        lw      t0, RETRYING(s11)
        bnez    t0, 4f
        addi    sp, sp, -8
        sw      ra, 0(sp)
        sw      s0, 4(sp)
        li      t0, 1
        sw      t0, RETRYING(s11)
1:      lw      s0, RETRY_HEAD(s8)
        bltz    s0, 3f
        slli    t1, s0, 4
        add     t1, t1, s8
        lw      a0, NODES(t1)
        jal     ra, has_room
        beqz    a0, 3f

        # unlink the head and free its node
        slli    t1, s0, 4
        add     t1, t1, s8
        addi    t1, t1, NODES
        lw      a0, 0(t1)
        lw      a1, 4(t1)
        lw      t3, 8(t1)
        sw      t3, RETRY_HEAD(s8)
        bgez    t3, 2f
        sw      t3, RETRY_TAIL(s8)
2:      lw      t2, NODE_FREE(s11)
        sw      t2, 8(t1)
        sw      s0, NODE_FREE(s11)
        jal     ra, dispatch
        j       1b
3:      sw      zero, RETRYING(s11)
        lw      ra, 0(sp)
        lw      s0, 4(sp)
        addi    sp, sp, 8
4:      ret

# a0 event. Returns nonzero when the send queues have the room that the
# event gate asks for its class: two free entries in the channel-1 and
# channel-2 queues and one in the memory queue, and for requests and
# queries two in the channel-0 queue as well.
has_room:
        lw      t0, QUEUE_ROOM(gp)
        li      t2, 2
        srli    t1, t0, 12
        andi    t1, t1, 7
        beqz    t1, 2f
        srli    t1, t0, 4
        andi    t1, t1, 7
        blt     t1, t2, 2f
        srli    t1, t0, 8
        andi    t1, t1, 7
        blt     t1, t2, 2f
        srli    t3, a0, 28
        andi    t3, t3, 7
        bnez    t3, 1f
        srli    t3, a0, 26
        andi    t3, t3, 3
        bnez    t3, 3f
1:      andi    t1, t0, 7
        blt     t1, t2, 2f
3:      li      a0, 1
        ret
2:      li      a0, 0
        ret

# a0 event, a1 line address
dispatch:
        srli    t0, a0, 28
        andi    t0, t0, 7
        li      t1, 3
        beq     t0, t1, on_query
        bnez    t0, 1f
        srli    t0, a0, 26
        andi    t0, t0, 3
        beqz    t0, on_request
        li      t1, 1
        beq     t0, t1, on_forward
1:      ret
