# Cost of a corrected instruction word, and words with errors that never commit

start:
        jal     hart_window
        mv      s3, a0
        la      t0, trap
        csrw    mtvec, t0
        li      s4, 0

        # time the straight block twice, the first time with its corrected word
        jal     timed
        mv      s0, a0
        jal     timed
        mv      s1, a0
        sw      s0, 0(s3)
        sw      s1, 4(s3)

        # pass the word behind a taken branch three times
        li      t4, 3
        jal     skip_loop
        sw      t4, 8(s3)

        # take both traps of the word of environment calls
        jal     calls
        sw      s4, 12(s3)
        j       finish

        # words 32 to 43 run straight through between two reads of mcycle
        .org    0x100
timed:
        csrr    t0, mcycle
        addi    t2, t2, 1
        addi    t3, t3, 2
        addi    t2, t2, 3
        addi    t3, t3, 4
        addi    t2, t2, 5
        addi    t3, t3, 6
        addi    t2, t2, 7
        addi    t3, t3, 8
        addi    t2, t2, 9
        addi    t3, t3, 10
        addi    t2, t2, 11
        addi    t3, t3, 12
        addi    t2, t2, 13
        addi    t3, t3, 14
        addi    t2, t2, 15
        addi    t3, t3, 16
        addi    t2, t2, 17
        addi    t3, t3, 18
        addi    t2, t2, 19
        addi    t3, t3, 20
        csrr    t1, mcycle
        sub     a0, t1, t0
        ret

        # word 49 follows the taken branch that ends word 48, so it is fetched on a wrong path alone
        .org    0x180
skip_loop:
        addi    t4, t4, -1
        beq     zero, zero, skip_target
        addi    t5, t5, 1
        addi    t5, t5, 1
        .org    0x1A0
skip_target:
        bnez    t4, skip_loop
        ret

        # word 56 holds two environment calls, each of which traps
        .org    0x1C0
calls:
        ecall
        ecall
        ret

# count the traps and step over the instruction
trap:
        addi    s4, s4, 1
        csrr    t0, mepc
        addi    t0, t0, 4
        csrw    mepc, t0
        mret

        .include "common.s"
