# A rollback over 87 stores, then a store that fills the undo log before a bus write

        .equ    BUFFER, 0x00010400

start:
        jal     hart_window
        mv      s3, a0
        li      s1, BUFFER
        li      t2, 0x4C4F0000
        add     t2, t2, s3
        sw      t2, 0(s3)

        # 87 stores to different words; the testbench damages the first while the write above waits
        sw      t2, 0(s1)
        sw      t2, 8(s1)
        sw      t2, 16(s1)
        sw      t2, 24(s1)
        sw      t2, 32(s1)
        sw      t2, 40(s1)
        sw      t2, 48(s1)
        sw      t2, 56(s1)
        sw      t2, 64(s1)
        sw      t2, 72(s1)
        sw      t2, 80(s1)
        sw      t2, 88(s1)
        sw      t2, 96(s1)
        sw      t2, 104(s1)
        sw      t2, 112(s1)
        sw      t2, 120(s1)
        sw      t2, 128(s1)
        sw      t2, 136(s1)
        sw      t2, 144(s1)
        sw      t2, 152(s1)
        sw      t2, 160(s1)
        sw      t2, 168(s1)
        sw      t2, 176(s1)
        sw      t2, 184(s1)
        sw      t2, 192(s1)
        sw      t2, 200(s1)
        sw      t2, 208(s1)
        sw      t2, 216(s1)
        sw      t2, 224(s1)
        sw      t2, 232(s1)
        sw      t2, 240(s1)
        sw      t2, 248(s1)
        sw      t2, 256(s1)
        sw      t2, 264(s1)
        sw      t2, 272(s1)
        sw      t2, 280(s1)
        sw      t2, 288(s1)
        sw      t2, 296(s1)
        sw      t2, 304(s1)
        sw      t2, 312(s1)
        sw      t2, 320(s1)
        sw      t2, 328(s1)
        sw      t2, 336(s1)
        sw      t2, 344(s1)
        sw      t2, 352(s1)
        sw      t2, 360(s1)
        sw      t2, 368(s1)
        sw      t2, 376(s1)
        sw      t2, 384(s1)
        sw      t2, 392(s1)
        sw      t2, 400(s1)
        sw      t2, 408(s1)
        sw      t2, 416(s1)
        sw      t2, 424(s1)
        sw      t2, 432(s1)
        sw      t2, 440(s1)
        sw      t2, 448(s1)
        sw      t2, 456(s1)
        sw      t2, 464(s1)
        sw      t2, 472(s1)
        sw      t2, 480(s1)
        sw      t2, 488(s1)
        sw      t2, 496(s1)
        sw      t2, 504(s1)
        sw      t2, 512(s1)
        sw      t2, 520(s1)
        sw      t2, 528(s1)
        sw      t2, 536(s1)
        sw      t2, 544(s1)
        sw      t2, 552(s1)
        sw      t2, 560(s1)
        sw      t2, 568(s1)
        sw      t2, 576(s1)
        sw      t2, 584(s1)
        sw      t2, 592(s1)
        sw      t2, 600(s1)
        sw      t2, 608(s1)
        sw      t2, 616(s1)
        sw      t2, 624(s1)
        sw      t2, 632(s1)
        sw      t2, 640(s1)
        sw      t2, 648(s1)
        sw      t2, 656(s1)
        sw      t2, 664(s1)
        sw      t2, 672(s1)
        sw      t2, 680(s1)
        sw      t2, 688(s1)

        # drain the log words, then read the damaged word back and fill the log
        nop
        nop
        nop
        nop
        nop
        nop
        lw      t3, 0(s1)
        sw      t2, 696(s1)
        sw      t3, 4(s3)
        j       finish

        .include "common.s"
