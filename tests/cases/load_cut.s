# A constant from word 60, which the testbench loads again while the core is reset

start:
        jal     hart_window
        mv      s3, a0
        j       word_60
reported:
        sw      t2, 0(s3)
        j       finish

        .include "common.s"

        .org    0x1E0
word_60:
        li      t2, 0x111
        j       reported
