# Passes over a word B and the word A right behind it, entered at A, whose branch goes back into B

start:
        jal     hart_window
        mv      s3, a0

        # time the pair whose branch goes back to the first instruction of word 16
        li      t2, 0
        li      t3, 2
        csrr    t0, mcycle
        jal     lower_entry
        sw      a0, 0(s3)
        sw      t2, 4(s3)
        sw      t3, 8(s3)

        # time the pair whose branch goes back to the second instruction of word 32
        li      t2, 0
        li      t3, 2
        csrr    t0, mcycle
        jal     upper_entry
        sw      a0, 12(s3)
        sw      t2, 16(s3)
        sw      t3, 20(s3)

        # time the pair of words 48 and 49 over two taken branches into the second instruction of word 48
        li      t2, 0
        li      t3, 3
        csrr    t0, mcycle
        jal     repeat_entry
        sw      a0, 24(s3)
        sw      t2, 28(s3)
        sw      t3, 32(s3)
        j       finish

        # word 16 is B and word 17 is A, entered at its first instruction, so the code runs A, B, A
        .org    0x80
lower_target:
        addi    t2, t2, 1
        addi    t2, t2, 2
lower_entry:
        addi    t3, t3, -1
        bnez    t3, lower_target
        csrr    t1, mcycle
        sub     a0, t1, t0
        ret

        # word 32 is B and word 33 is A, whose branch skips the first instruction of B
        .org    0x100
        addi    t2, t2, 1
upper_target:
        addi    t2, t2, 2
upper_entry:
        addi    t3, t3, -1
        bnez    t3, upper_target
        csrr    t1, mcycle
        sub     a0, t1, t0
        ret

        # word 48 is B and word 49 is A, run A, B, A, B, A, so the second A takes its taken branch
        .org    0x180
        addi    t2, t2, 1
repeat_target:
        addi    t2, t2, 2
repeat_entry:
        addi    t3, t3, -1
        bnez    t3, repeat_target
        csrr    t1, mcycle
        sub     a0, t1, t0
        ret

        .include "common.s"
