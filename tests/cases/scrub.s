# Two consecutive instruction words, and a word whose jump leads to another, each run twice

start:
        j       main

        # words 16 and 17, run straight through
        .org    0x80
straight:
        addi    t2, t2, 7
        nop
        addi    t2, t2, 1
        addi    t2, t2, 9
        ret

        # word 20 ends with a jump to word 24
        .org    0xA0
chain:
        addi    t2, t2, 3
        j       chain_end
        .org    0xC0
chain_end:
        addi    t2, t2, 5
        ret

main:
        jal     hart_window
        mv      s3, a0
        li      t2, 0
        jal     straight
        sw      t2, 0(s3)
        jal     chain
        sw      t2, 4(s3)
        jal     straight
        sw      t2, 8(s3)
        jal     chain
        sw      t2, 12(s3)
        j       finish

        .include "common.s"
