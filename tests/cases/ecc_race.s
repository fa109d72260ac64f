# Rounds of two stores between held bus writes, each stored word read back and reported

        .equ    BUFFER, 0x00010400
        .equ    ROUNDS, 8

start:
        jal     hart_window
        mv      s3, a0
        li      s1, BUFFER
        li      s4, 0
        li      s5, ROUNDS
        li      t2, 0x0F0F0000
round:
        # the testbench arms a flip while the first write waits and writes INJ_ECC again around the store
        sw      s4, 0x10(s3)
        sw      t2, 0(s1)
        sw      s4, 0x14(s3)
        sw      t2, 8(s1)

        # the damaged words read back corrected, reported as the testbench sees them
        lw      a0, 0(s1)
        lw      a1, 8(s1)
        csrr    t0, cycle
        sub     t0, t0, t0
        add     a0, a0, t0
        add     a1, a1, t0
        sw      a0, 0x18(s3)
        sw      a1, 0x1C(s3)
        addi    s1, s1, 16
        addi    s4, s4, 1
        bne     s4, s5, round
        j       finish

        .include "common.s"
