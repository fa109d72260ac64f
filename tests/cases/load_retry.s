# A constant from word 200, whose load the testbench cuts with a control reset and sends again

start:
        jal     hart_window
        mv      s3, a0
        j       word_200
reported:
        sw      t2, 0(s3)
        j       finish

        .include "common.s"

        # word 201 runs after word 200, so a word sent again to the next address breaks the program
        .org    0x640
word_200:
        li      t2, 0x111
        nop
        j       reported
