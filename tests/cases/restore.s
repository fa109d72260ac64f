# A full undo log, and mie as a rollback restores it

        .equ    BUFFER, 0x00010200

start:
        jal     hart_window
        mv      s3, a0
        li      s1, BUFFER
        li      t2, 0x5A5A0000
        add     t2, t2, s3

        # 88 stores after a bus write's checkpoint fill the undo log to its last entry without a stall
        sw      t2, 0(s3)
kernel_start:
        csrr    t0, cycle
        sw      t2, 0(s1)
        sw      t2, 4(s1)
        sw      t2, 8(s1)
        sw      t2, 12(s1)
        sw      t2, 16(s1)
        sw      t2, 20(s1)
        sw      t2, 24(s1)
        sw      t2, 28(s1)
        sw      t2, 32(s1)
        sw      t2, 36(s1)
        sw      t2, 40(s1)
        sw      t2, 44(s1)
        sw      t2, 48(s1)
        sw      t2, 52(s1)
        sw      t2, 56(s1)
        sw      t2, 60(s1)
        sw      t2, 64(s1)
        sw      t2, 68(s1)
        sw      t2, 72(s1)
        sw      t2, 76(s1)
        sw      t2, 80(s1)
        sw      t2, 84(s1)
        sw      t2, 88(s1)
        sw      t2, 92(s1)
        sw      t2, 96(s1)
        sw      t2, 100(s1)
        sw      t2, 104(s1)
        sw      t2, 108(s1)
        sw      t2, 112(s1)
        sw      t2, 116(s1)
        sw      t2, 120(s1)
        sw      t2, 124(s1)
        sw      t2, 128(s1)
        sw      t2, 132(s1)
        sw      t2, 136(s1)
        sw      t2, 140(s1)
        sw      t2, 144(s1)
        sw      t2, 148(s1)
        sw      t2, 152(s1)
        sw      t2, 156(s1)
        sw      t2, 160(s1)
        sw      t2, 164(s1)
        sw      t2, 168(s1)
        sw      t2, 172(s1)
        sw      t2, 176(s1)
        sw      t2, 180(s1)
        sw      t2, 184(s1)
        sw      t2, 188(s1)
        sw      t2, 192(s1)
        sw      t2, 196(s1)
        sw      t2, 200(s1)
        sw      t2, 204(s1)
        sw      t2, 208(s1)
        sw      t2, 212(s1)
        sw      t2, 216(s1)
        sw      t2, 220(s1)
        sw      t2, 224(s1)
        sw      t2, 228(s1)
        sw      t2, 232(s1)
        sw      t2, 236(s1)
        sw      t2, 240(s1)
        sw      t2, 244(s1)
        sw      t2, 248(s1)
        sw      t2, 252(s1)
        sw      t2, 256(s1)
        sw      t2, 260(s1)
        sw      t2, 264(s1)
        sw      t2, 268(s1)
        sw      t2, 272(s1)
        sw      t2, 276(s1)
        sw      t2, 280(s1)
        sw      t2, 284(s1)
        sw      t2, 288(s1)
        sw      t2, 292(s1)
        sw      t2, 296(s1)
        sw      t2, 300(s1)
        sw      t2, 304(s1)
        sw      t2, 308(s1)
        sw      t2, 312(s1)
        sw      t2, 316(s1)
        sw      t2, 320(s1)
        sw      t2, 324(s1)
        sw      t2, 328(s1)
        sw      t2, 332(s1)
        sw      t2, 336(s1)
        sw      t2, 340(s1)
        sw      t2, 344(s1)
        sw      t2, 348(s1)
kernel_end:
        csrr    t1, cycle
        sub     t1, t1, t0
        sw      t1, 4(s3)

        # t0 is written first after the bus write and read back from the register file, so that a
        # parity flip armed during the write rolls the core back to it, where mie is 0 again
        li      t1, 0x080
        sw      t1, 8(s3)
        csrr    t0, mie
        csrw    mie, t1
        nop
        nop
        nop
        nop
        sw      t0, 12(s3)
        j       finish

        .include "common.s"
