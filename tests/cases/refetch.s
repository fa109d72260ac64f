# Fetch of a word that the load port writes again while the core is halted

        .equ    PATCHED, 0x200

start:
        jal     hart_window
        mv      s2, a0
        li      t0, 0x5EED
        sw      t0, 0(s2)
        j       patched

        # The bench first loads this word with a jump to itself in the first slot, halts the core
        # while it spins there, and then loads the word as assembled here.
        .org    PATCHED
patched:
        li      t1, 0x5A5
        sw      t1, 4(s2)
        j       finish

        .include "common.s"
