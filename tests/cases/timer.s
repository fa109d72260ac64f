# Timer compares across a wake reset and on consecutive counts

        .equ    LOCAL, 0x40000000
        .equ    COMPARES, 4

start:
        li      s2, LOCAL
        jal     hart_window
        mv      s3, a0
        li      t0, 0x080
        csrw    mie, t0

        # compare at 0, which TIME reaches again only after the wake counter restarts
        lw      t0, 0x08(s2)
        sub     s4, t0, t0
        sw      s4, 0x0C(s2)
        sw      t0, 0(s3)
        wfi

        # compares one count apart, each set just after the last one woke the core
        li      s5, COMPARES
compare_loop:
        addi    s4, s4, 1
        sw      s4, 0x0C(s2)
        wfi
        addi    s5, s5, -1
        bnez    s5, compare_loop

        # park the compare and report the loop count
        li      t0, -1
        sw      t0, 0x0C(s2)
        sw      s5, 4(s3)
        j       finish

        .include "common.s"
