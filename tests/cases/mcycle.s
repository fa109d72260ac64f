# Writes of mcycle, which it ignores, between two reads of it

start:
        jal     hart_window
        mv      s3, a0
        la      t0, trap
        csrw    mtvec, t0
        li      s4, 0

        # three writes of mcycle, none of which may trap or change the count
        li      t1, 0x1234
        csrr    s0, mcycle
        csrrw   x0, mcycle, t1
        csrrs   x0, mcycle, t1
        csrrwi  x0, mcycle, 3
        csrr    s1, mcycle
        sw      s0, 0(s3)
        sw      s1, 4(s3)
        sw      s4, 8(s3)
        csrr    t0, mcause
        sw      t0, 12(s3)
        j       finish

# count the traps and step over the instruction
trap:
        addi    s4, s4, 1
        csrr    t0, mepc
        addi    t0, t0, 4
        csrw    mepc, t0
        mret

        .include "common.s"
