# Three passes of a loop over words 8 and 9, the first of which the testbench loads with an error

start:
        jal     hart_window
        mv      s3, a0
        li      a0, 0
        li      a1, 0
        li      t3, 3
        j       loop

        # word 8 holds the body, word 9 the count and the branch back
        .org    0x40
loop:
        addi    a0, a0, 0
        addi    a1, a1, 0
        addi    t3, t3, -1
        bnez    t3, loop

        # report both sums as the testbench sees them, since a flip in an immediate bit changes them
        csrr    t0, cycle
        sub     t0, t0, t0
        add     a0, a0, t0
        add     a1, a1, t0
        sw      a0, 0(s3)
        sw      a1, 4(s3)
        sw      t3, 8(s3)
        j       finish

        .include "common.s"
