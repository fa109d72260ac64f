# A bus read, then a word write of a fixed pattern

start:
        jal     hart_window
        mv      s3, a0
        lw      t1, 0x10(s3)
        li      t2, 0xC3A55A3C
        sw      t2, 0(s3)
        j       finish

        .include "common.s"
