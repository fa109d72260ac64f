#!/usr/bin/env python3
"""Crewkerne reference model"""

import argparse
import os
import sys

import crew_asm

FULL = 0xFFFF_FFFF
HARTS = 3

IMEM_BASE = crew_asm.IMEM_BASE
DMEM_BASE = crew_asm.DMEM_BASE
MEMORY_BYTES = crew_asm.MEMORY_BYTES
LOCAL_BASE = 0x4000_0000
LOCAL_BYTES = 0x100
AHB_BASE = 0x8000_0000

# testbench slave
AHB_ERROR_ADDRESS = 0x8000_0F00
AHB_DOORBELL_ADDRESS = 0x8000_0F04

# local registers
STIM_CMD = 0x00
STIM_FREE = 0x04
TIME = 0x08
TIMECMP = 0x0C
IRQ_PENDING = 0x10
IRQ_ENABLE = 0x14
IRQ_CLEAR = 0x18
HART = 0x1C
BUS_ERR = 0x20
BUS_ERR_ADDR = 0x24

# CSR numbers
MSTATUS = 0x300
MIE = 0x304
MTVEC = 0x305
MSCRATCH = 0x340
MEPC = 0x341
MCAUSE = 0x342
MIP = 0x344
MCYCLE = 0xB00
CYCLE = 0xC00
MHARTID = 0xF14

MSTATUS_MIE = 1 << 3
MSTATUS_MPIE = 1 << 7
MSTATUS_MPP = 3 << 11
IRQ_TIMER_BIT = 1 << 7
IRQ_EXTERNAL_BIT = 1 << 11

# trap causes
CAUSE_FETCH_MISALIGNED = 0
CAUSE_FETCH_FAULT = 1
CAUSE_ILLEGAL = 2
CAUSE_BREAKPOINT = 3
CAUSE_LOAD_MISALIGNED = 4
CAUSE_LOAD_FAULT = 5
CAUSE_STORE_MISALIGNED = 6
CAUSE_STORE_FAULT = 7
CAUSE_ECALL = 11
CAUSE_TIMER = 0x8000_0007
CAUSE_EXTERNAL = 0x8000_000B

STEP_LIMIT = 2_000_000

# stall cycles before a dependent instruction, and stores per undo log
LOAD_USE_PENALTY = 2
MULTIPLY_USE_PENALTY = 1
CSR_USE_PENALTY = 1
UNDO_LOG_STORES = 88

# labels on the mcycle reads that bound the throughput kernel and a sleep window
KERNEL_START = "kernel_start"
KERNEL_END = "kernel_end"
SLEEP_START = "sleep_start"
SLEEP_END = "sleep_end"
MARKERS = (KERNEL_START, KERNEL_END, SLEEP_START, SLEEP_END)


class ModelError(Exception):
    pass


class Trap(Exception):
    def __init__(self, cause):
        super().__init__(cause)
        self.cause = cause


def signed(value):
    return value - (1 << 32) if value & 0x8000_0000 else value


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def hex_digits(value, known, width=8):
    # A nibble is x when any of its bits is unknown.
    digits = []
    for index in reversed(range(width)):
        nibble_mask = 0xF << (4 * index)
        if (known & nibble_mask) != nibble_mask:
            digits.append("x")
        else:
            digits.append(f"{(value >> (4 * index)) & 0xF:x}")
    return "".join(digits)


class Hart:
    """One core running the program alone, with its view of the uncore and the AHB-Lite memory.

    A value that the architecture leaves to timing (cycle, TIME, STIM_FREE, a pending bit that
    another hart can change) is carried as unknown bits, reported as x and refused as an address,
    a branch operand or an interrupt decision.
    """

    def __init__(self, hart_id, program, foreign=frozenset()):
        self.hart_id = hart_id
        self.words = program.words()
        self.markers = {program.symbols[name]: name for name in MARKERS if name in program.symbols}
        self.foreign = foreign
        self.touched = set()
        self.events = []

        # registers and CSRs read 0 after reset, and MPP reads 3
        self.pc = IMEM_BASE
        self.values = [0] * 32
        self.known = [FULL] * 32

        # CSRs, (value, known) pairs
        self.csr = {
            MSTATUS: (MSTATUS_MPP, FULL),
            MIE: (0, FULL),
            MTVEC: (0, FULL),
            MSCRATCH: (0, FULL),
            MEPC: (0, FULL),
            MCAUSE: (0, FULL),
        }

        # data memory after the initial clear and the image load
        self.dmem = bytearray(MEMORY_BYTES)
        self.dmem_known = bytearray(b"\xff" * MEMORY_BYTES)
        for address, word in self.words.items():
            if DMEM_BASE <= address < DMEM_BASE + MEMORY_BYTES:
                self.dmem[address - DMEM_BASE:address - DMEM_BASE + 4] = word.to_bytes(4, "little")

        # AHB-Lite slave memory seen by this hart, byte address to (value, known)
        self.ahb = {}

        # uncore local registers
        self.timecmp = (FULL, FULL)
        self.timer_pending = (0, 1)
        self.timer_armed = False
        self.irq_enable = (0, FULL)
        self.irq_pending = (0, FULL)
        self.irq_requested = 0
        self.bus_error = (0, FULL)
        self.bus_error_address = (0, FULL)

        # progress and throughput kernel
        self.retired = 0
        self.logged_stores = 0
        self.sleeping = False
        self.kernel = None
        self.sleep_window = None

    # register access
    def read(self, index):
        return self.values[index], self.known[index]

    def write(self, index, value, known=FULL):
        if index:
            self.values[index] = value & known & FULL
            self.known[index] = known & FULL

    def exact(self, index, use):
        value, known = self.read(index)
        if known != FULL:
            raise ModelError(f"{use} depends on a value that is not modelled (x{index})")
        return value

    # interrupt sources
    def foreign_bits(self):
        mask = 0
        for line in range(8):
            if ("irq", line) in self.foreign:
                mask |= 1 << line
        if ("bus_error",) in self.foreign:
            mask |= 1 << 8
        return mask

    def pending_view(self, for_read):
        # An irq_src edge that was asked for but not yet delivered reads as unknown.
        value, known = self.irq_pending
        known &= ~self.foreign_bits()
        if for_read:
            known &= ~self.irq_requested
        return value & known, known | ~0x1FF & FULL

    def irq_external(self, for_read):
        pending, pending_known = self.pending_view(for_read)
        enable, enable_known = self.irq_enable
        if pending & enable & enable_known:
            return 1, 1
        decided = (pending_known & ~pending) | (enable_known & ~enable)
        return (0, 1) if decided & 0x1FF == 0x1FF else (0, 0)

    def mip(self, for_read):
        external, external_known = self.irq_external(for_read)
        timer, timer_known = self.timer_pending
        if for_read and self.timer_armed:
            timer_known = 0
        known = FULL
        if not external_known:
            known &= ~IRQ_EXTERNAL_BIT
        if not timer_known:
            known &= ~IRQ_TIMER_BIT
        return ((external << 11) | (timer << 7)) & known, known

    def enabled_interrupts(self):
        pending, pending_known = self.mip(for_read=False)
        enable, enable_known = self.csr[MIE]
        active = pending & enable & pending_known & enable_known
        decided = (pending_known & ~pending) | (enable_known & ~enable) | active
        relevant = IRQ_EXTERNAL_BIT | IRQ_TIMER_BIT
        return active & relevant, decided & relevant == relevant

    def deliver_waiting_events(self):
        # Requested irq_src edges and an armed compare arrive at the latest while the hart sleeps.
        if self.irq_requested:
            value, known = self.irq_pending
            self.irq_pending = (value | self.irq_requested, known | self.irq_requested)
            self.irq_requested = 0
        if self.timer_armed:
            self.timer_pending = (1, 1)
            self.timer_armed = False

    def take_interrupt(self):
        status, status_known = self.csr[MSTATUS]
        if not status_known & MSTATUS_MIE:
            raise ModelError("mstatus.MIE is not modelled")
        if not status & MSTATUS_MIE:
            return False
        active, decided = self.enabled_interrupts()
        if active & IRQ_EXTERNAL_BIT:
            cause = CAUSE_EXTERNAL
        elif not decided:
            raise ModelError("interrupt decision depends on a value that is not modelled")
        elif active & IRQ_TIMER_BIT:
            cause = CAUSE_TIMER
        else:
            return False
        self.kernel_refuse("interrupt inside the kernel")
        self.enter_trap(cause, self.pc)
        return True

    def enter_trap(self, cause, pc):
        status, status_known = self.csr[MSTATUS]
        mie = (status >> 3) & 1
        status = (status & ~(MSTATUS_MIE | MSTATUS_MPIE)) | (mie << 7)
        status_known = (status_known & ~MSTATUS_MPIE) | ((status_known & MSTATUS_MIE) << 4) | MSTATUS_MIE
        self.csr[MSTATUS] = (status & status_known, status_known)
        self.csr[MEPC] = (pc & ~3, FULL)
        self.csr[MCAUSE] = (cause, FULL)
        vector, vector_known = self.csr[MTVEC]
        if vector_known != FULL:
            raise ModelError("mtvec is not modelled")
        self.pc = vector & ~3

    # throughput kernel
    def kernel_refuse(self, message):
        if self.kernel is not None:
            raise ModelError(f"throughput kernel at {self.pc:#x}: {message}")

    def kernel_step(self, sources, destination, penalty, store):
        # A result may be used once more instructions than its penalty lie between.
        if self.kernel is None:
            return
        for distance, (register, waiting) in enumerate(self.kernel["recent"], 1):
            if register and register in sources and distance <= waiting:
                self.kernel_refuse(f"x{register} used {distance} instruction(s) after it is loaded, "
                                   f"multiplied or read from a CSR")
        self.kernel["recent"] = [(destination, penalty)] + self.kernel["recent"][:1]
        self.kernel["stores"] += store

    def cycle_read(self):
        marker = self.markers.get(self.pc)
        if marker == KERNEL_START:
            self.kernel_refuse("a second kernel start")
            self.kernel = {"start": self.retired, "stores": 0, "recent": []}
        elif marker == KERNEL_END:
            if self.kernel is None:
                raise ModelError("kernel end without its start")
            budget = self.retired - self.kernel["start"] + self.kernel["stores"]
            self.kernel = None
            self.events.append(f"kernel_budget {budget}")
        elif marker == SLEEP_START:
            self.kernel_refuse("sleep window")
            self.sleep_window = {"slept": False}
        elif marker == SLEEP_END:
            if self.sleep_window is None or not self.sleep_window["slept"]:
                raise ModelError("sleep window end without its start and a WFI that waits")
            self.sleep_window = None
            self.events.append("sleep_window")
        else:
            self.kernel_refuse("CSR access")

    # memory system
    def load(self, address, size, signed_load):
        if address % size:
            raise Trap(CAUSE_LOAD_MISALIGNED)
        if DMEM_BASE <= address < DMEM_BASE + MEMORY_BYTES:
            offset = address - DMEM_BASE
            value = int.from_bytes(self.dmem[offset:offset + size], "little")
            known = int.from_bytes(self.dmem_known[offset:offset + size], "little")
        elif LOCAL_BASE <= address < LOCAL_BASE + LOCAL_BYTES:
            self.kernel_refuse("bus access")
            value, known = self.local_read(address - LOCAL_BASE, size)
        elif address >= AHB_BASE:
            self.kernel_refuse("bus access")
            value, known = self.ahb_read(address, size)
        else:
            raise Trap(CAUSE_LOAD_FAULT)
        # extend, unknown above an unknown sign bit
        bits = 8 * size
        upper = FULL & ~((1 << bits) - 1)
        if not signed_load:
            known |= upper
        elif known >> (bits - 1) & 1:
            value = sign_extend(value, bits) & FULL
            known |= upper
        return value & known, known

    def store(self, address, size, value, known):
        if address % size:
            raise Trap(CAUSE_STORE_MISALIGNED)
        mask = (1 << (8 * size)) - 1
        known &= mask
        value &= known
        if DMEM_BASE <= address < DMEM_BASE + MEMORY_BYTES:
            if self.logged_stores == UNDO_LOG_STORES:
                self.kernel_refuse("the undo log fills, so a checkpoint falls inside")
                self.logged_stores = 0
            self.logged_stores += 1
            offset = address - DMEM_BASE
            self.dmem[offset:offset + size] = value.to_bytes(size, "little")
            self.dmem_known[offset:offset + size] = known.to_bytes(size, "little")
        elif LOCAL_BASE <= address < LOCAL_BASE + LOCAL_BYTES:
            self.kernel_refuse("bus access")
            self.local_write(address, size, value, known)
            self.logged_stores = 0
        elif address >= AHB_BASE:
            self.kernel_refuse("bus access")
            self.ahb_write(address, size, value, known)
            self.logged_stores = 0
        else:
            raise Trap(CAUSE_STORE_FAULT)

    def ahb_read(self, address, size):
        if address == AHB_DOORBELL_ADDRESS:
            raise ModelError(f"a read of the doorbell {address:#x} is not defined")
        self.events.append(f"ahb_read {address:08x}")
        if address == AHB_ERROR_ADDRESS:
            raise Trap(CAUSE_LOAD_FAULT)
        value = 0
        known = 0
        for index in range(size):
            byte_address = address + index
            byte, byte_known = self.ahb.get(byte_address, (0, 0xFF))
            if ("ahb", byte_address) in self.foreign:
                byte_known = 0
            value |= byte << (8 * index)
            known |= byte_known << (8 * index)
        return value, known

    def ahb_write(self, address, size, value, known):
        # HWDATA repeats a byte or halfword on every lane
        lanes_value = value
        lanes_known = known
        for _ in range(4 // size - 1):
            lanes_value = (lanes_value << 8 * size) | value
            lanes_known = (lanes_known << 8 * size) | known
        self.events.append(f"ahb_write {address:08x} {hex_digits(lanes_value, lanes_known)} "
                           f"{size.bit_length() - 1}")
        if address == AHB_ERROR_ADDRESS:
            self.record_bus_error(address)
            return
        if address == AHB_DOORBELL_ADDRESS:
            if known & 0xFF != 0xFF:
                raise ModelError("doorbell data is not modelled")
            lines = value & 0xFF
            for line in range(8):
                if lines >> line & 1:
                    self.touched.add(("irq", line))
            self.irq_requested |= lines
            return
        for index in range(size):
            self.touched.add(("ahb", address + index))
            self.ahb[address + index] = ((value >> 8 * index) & 0xFF, (known >> 8 * index) & 0xFF)

    def record_bus_error(self, address):
        # BUS_ERR keeps the first failure until it is cleared.
        self.touched.add(("bus_error",))
        status, status_known = self.bus_error
        if not status_known & 1:
            return
        if not status & 1:
            self.bus_error = (1 | (self.hart_id << 4), FULL)
            self.bus_error_address = (address, FULL)
        pending, pending_known = self.irq_pending
        self.irq_pending = (pending | 0x100, pending_known | 0x100)

    def local_read(self, offset, size):
        if size != 4:
            raise Trap(CAUSE_LOAD_FAULT)
        if offset in (STIM_FREE, TIME):
            return 0, 0
        if offset == TIMECMP:
            return self.timecmp
        if offset == IRQ_PENDING:
            return self.pending_view(for_read=True)
        if offset == IRQ_ENABLE:
            return self.irq_enable
        if offset == HART:
            return self.hart_id, FULL
        if offset == BUS_ERR:
            value, known = self.bus_error
            return (value, 0) if ("bus_error",) in self.foreign else (value, known)
        if offset == BUS_ERR_ADDR:
            value, known = self.bus_error_address
            return (value, 0) if ("bus_error",) in self.foreign else (value, known)
        raise Trap(CAUSE_LOAD_FAULT)

    def local_write(self, address, size, value, known):
        offset = address - LOCAL_BASE
        if size != 4:
            self.record_bus_error(address)
        elif offset == STIM_CMD:
            self.events.append(f"stim {hex_digits(value, known)}")
        elif offset == TIMECMP:
            # A compare computed from TIME arms the timer, and a constant from 0x8000_0000 up parks it.
            if known == FULL and value < 0x8000_0000:
                raise ModelError("a constant compare below 0x8000_0000 can be reached by TIME")
            self.timecmp = (value, known)
            self.timer_pending = (0, 1)
            self.timer_armed = known != FULL
        elif offset == IRQ_ENABLE:
            self.irq_enable = (value & 0x1FF, known | ~0x1FF & FULL)
        elif offset == IRQ_CLEAR:
            if known & 0xFF != 0xFF:
                raise ModelError("IRQ_CLEAR data is not modelled")
            for line in range(8):
                if value >> line & 1:
                    self.touched.add(("irq", line))
            pending, pending_known = self.irq_pending
            self.irq_pending = (pending & ~(value & 0xFF), pending_known)
        elif offset == BUS_ERR:
            if not known & 1:
                raise ModelError("BUS_ERR data is not modelled")
            if value & 1:
                self.touched.add(("bus_error",))
                self.bus_error = (0, FULL)
                pending, pending_known = self.irq_pending
                self.irq_pending = (pending & ~0x100, pending_known)
        else:
            self.record_bus_error(address)

    # CSRs
    def csr_read(self, number):
        if number in (CYCLE, MCYCLE):
            self.cycle_read()
            return 0, 0
        if number == MHARTID:
            return self.hart_id, FULL
        if number == MIP:
            return self.mip(for_read=True)
        if number == MSTATUS:
            value, known = self.csr[MSTATUS]
            return value & known, known
        return self.csr[number]

    def csr_write(self, number, value, known):
        if number == MSTATUS:
            keep = MSTATUS_MIE | MSTATUS_MPIE
            old_value, old_known = self.csr[MSTATUS]
            self.csr[MSTATUS] = ((old_value & ~keep) | (value & keep),
                                 (old_known & ~keep) | (known & keep))
        elif number == MIE:
            keep = IRQ_EXTERNAL_BIT | IRQ_TIMER_BIT
            self.csr[MIE] = (value & keep, known | ~keep & FULL)
        elif number in (MTVEC, MEPC):
            self.csr[number] = (value & known & ~3, known | 3)
        elif number in (MSCRATCH, MCAUSE):
            self.csr[number] = (value & known, known)
        elif number in (MIP, MCYCLE):
            pass
        else:
            raise ModelError(f"a write of CSR {number:#x} is not specified")

    def csr_instruction(self, funct3, rd, rs1, number):
        implemented = {MSTATUS, MIE, MTVEC, MSCRATCH, MEPC, MCAUSE, MIP, CYCLE, MCYCLE, MHARTID}
        if number not in implemented:
            raise Trap(CAUSE_ILLEGAL)
        immediate_form = funct3 >= 5
        operation = funct3 & 3
        if immediate_form:
            source, source_known = rs1, FULL
        else:
            source, source_known = self.read(rs1)
        writes = operation == 1 or rs1 != 0
        if writes and (number >> 10) == 3:
            raise Trap(CAUSE_ILLEGAL)
        if number not in (CYCLE, MCYCLE):
            self.kernel_refuse("CSR access")
        old, old_known = self.csr_read(number) if rd or operation != 1 else (0, FULL)
        self.kernel_step(() if immediate_form else (rs1,), rd, CSR_USE_PENALTY, 0)
        if writes:
            if operation == 1:
                new, new_known = source, source_known
            elif operation == 2:
                new = old | source
                new_known = (old_known & source_known) | (old_known & old) | (source_known & source)
            else:
                new = old & ~source
                new_known = (old_known & source_known) | (old_known & ~old) | (source_known & source)
            self.csr_write(number, new & FULL, new_known & FULL)
        self.write(rd, old, old_known)

    # execution
    @staticmethod
    def check_target(target):
        if target & 3:
            raise Trap(CAUSE_FETCH_MISALIGNED)

    def fetch(self):
        if not IMEM_BASE <= self.pc < IMEM_BASE + MEMORY_BYTES:
            raise Trap(CAUSE_FETCH_FAULT)
        return self.words.get(self.pc, 0)

    def run(self):
        for _ in range(STEP_LIMIT):
            pc = self.pc
            try:
                if self.sleeping:
                    self.kernel_refuse("final wfi reached inside the kernel")
                    self.events.append("end")
                    return self.events
                if self.take_interrupt():
                    continue
                try:
                    self.execute(self.fetch())
                except Trap as trap:
                    self.kernel_refuse(f"trap {trap.cause}")
                    self.enter_trap(trap.cause, pc)
            except ModelError as error:
                raise ModelError(f"hart {self.hart_id} at {pc:#x}: {error}") from None
        raise ModelError(f"hart {self.hart_id} did not reach its final wfi in {STEP_LIMIT} steps")

    def execute(self, instruction):
        opcode = instruction & 0x7F
        rd = (instruction >> 7) & 0x1F
        funct3 = (instruction >> 12) & 7
        rs1 = (instruction >> 15) & 0x1F
        rs2 = (instruction >> 20) & 0x1F
        funct7 = instruction >> 25
        immediate_i = sign_extend(instruction >> 20, 12)
        next_pc = (self.pc + 4) & FULL

        if opcode == 0x37:
            self.kernel_step((), rd, 0, 0)
            self.write(rd, instruction & 0xFFFF_F000)
        elif opcode == 0x17:
            self.kernel_step((), rd, 0, 0)
            self.write(rd, (self.pc + (instruction & 0xFFFF_F000)) & FULL)
        elif opcode == 0x6F:
            offset = sign_extend(((instruction >> 31) << 20) | (((instruction >> 12) & 0xFF) << 12)
                                 | (((instruction >> 20) & 1) << 11)
                                 | (((instruction >> 21) & 0x3FF) << 1), 21)
            self.kernel_refuse("jump")
            target = (self.pc + offset) & FULL
            self.check_target(target)
            self.write(rd, next_pc)
            next_pc = target
        elif opcode == 0x67 and funct3 == 0:
            self.kernel_refuse("jump")
            target = (self.exact(rs1, "jump target") + immediate_i) & FULL & ~1
            self.check_target(target)
            self.write(rd, next_pc)
            next_pc = target
        elif opcode == 0x63 and funct3 not in (2, 3):
            offset = sign_extend(((instruction >> 31) << 12) | (((instruction >> 7) & 1) << 11)
                                 | (((instruction >> 25) & 0x3F) << 5)
                                 | (((instruction >> 8) & 0xF) << 1), 13)
            left = self.exact(rs1, "branch")
            right = self.exact(rs2, "branch")
            taken = {
                0: left == right, 1: left != right,
                4: signed(left) < signed(right), 5: signed(left) >= signed(right),
                6: left < right, 7: left >= right,
            }[funct3]
            self.kernel_refuse("branch")
            if taken:
                next_pc = (self.pc + offset) & FULL
                self.check_target(next_pc)
        elif opcode == 0x03 and funct3 in (0, 1, 2, 4, 5):
            address = (self.exact(rs1, "load address") + immediate_i) & FULL
            self.kernel_step((rs1,), rd, LOAD_USE_PENALTY, 0)
            size = 1 << (funct3 & 3)
            value, known = self.load(address, size, funct3 < 4)
            self.write(rd, value, known)
        elif opcode == 0x23 and funct3 in (0, 1, 2):
            offset = sign_extend(((instruction >> 25) << 5) | ((instruction >> 7) & 0x1F), 12)
            address = (self.exact(rs1, "store address") + offset) & FULL
            self.kernel_step((rs1, rs2), 0, 0, 1)
            value, known = self.read(rs2)
            self.store(address, 1 << funct3, value, known)
        elif opcode == 0x13:
            self.operation_immediate(instruction, rd, funct3, rs1, funct7, immediate_i)
        elif opcode == 0x33:
            self.operation_register(rd, funct3, rs1, rs2, funct7)
        elif opcode == 0x0F and funct3 == 0:
            self.kernel_step((), 0, 0, 0)
        elif opcode == 0x73:
            next_pc = self.system(instruction, rd, funct3, rs1, next_pc)
        else:
            raise Trap(CAUSE_ILLEGAL)
        self.pc = next_pc
        self.retired += 1

    def operation_immediate(self, instruction, rd, funct3, rs1, funct7, immediate):
        value, known = self.read(rs1)
        constant = immediate & FULL
        amount = (instruction >> 20) & 0x1F
        if funct3 == 1 and funct7 != 0 or funct3 == 5 and funct7 not in (0, 0x20):
            raise Trap(CAUSE_ILLEGAL)
        self.kernel_step((rs1,), rd, 0, 0)
        if funct3 == 7:
            self.write(rd, value & constant, known | ~constant & FULL)
        elif funct3 == 6:
            self.write(rd, value | constant, known | constant)
        elif funct3 == 4:
            self.write(rd, value ^ constant, known)
        elif funct3 == 1:
            self.write(rd, value << amount, (known << amount) | ((1 << amount) - 1))
        elif funct3 == 5 and funct7 == 0:
            self.write(rd, value >> amount, (known >> amount) | (FULL & ~(FULL >> amount)))
        elif funct3 == 5:
            self.write(rd, signed(value) >> amount, signed(known) >> amount)
        elif known != FULL:
            self.write(rd, 0, 0)
        elif funct3 == 0:
            self.write(rd, (value + immediate) & FULL)
        elif funct3 == 2:
            self.write(rd, int(signed(value) < immediate))
        else:
            self.write(rd, int(value < constant))

    def operation_register(self, rd, funct3, rs1, rs2, funct7):
        left, left_known = self.read(rs1)
        right, right_known = self.read(rs2)
        if funct7 not in (0, 0x20, 0x01) or funct7 == 0x20 and funct3 not in (0, 5):
            raise Trap(CAUSE_ILLEGAL)
        if funct7 == 0x01:
            if funct3 >= 4:
                self.kernel_refuse("divide")
            self.kernel_step((rs1, rs2), rd, MULTIPLY_USE_PENALTY, 0)
        else:
            self.kernel_step((rs1, rs2), rd, 0, 0)

        # bitwise operations keep known bits
        if funct7 == 0 and funct3 == 7:
            known = (left_known & right_known) | (left_known & ~left) | (right_known & ~right)
            self.write(rd, left & right, known)
            return
        if funct7 == 0 and funct3 == 6:
            known = (left_known & right_known) | (left_known & left) | (right_known & right)
            self.write(rd, left | right, known)
            return
        if funct7 == 0 and funct3 == 4:
            self.write(rd, left ^ right, left_known & right_known)
            return
        if left_known != FULL or right_known != FULL:
            self.write(rd, 0, 0)
            return

        amount = right & 0x1F
        if funct7 == 0x01:
            result = multiply_divide(funct3, left, right)
        elif funct3 == 0:
            result = left - right if funct7 else left + right
        elif funct3 == 1:
            result = left << amount
        elif funct3 == 2:
            result = int(signed(left) < signed(right))
        elif funct3 == 3:
            result = int(left < right)
        elif funct7:
            result = signed(left) >> amount
        else:
            result = left >> amount
        self.write(rd, result & FULL)

    def system(self, instruction, rd, funct3, rs1, next_pc):
        if funct3 == 0:
            if instruction == crew_asm.FIXED["ecall"]:
                raise Trap(CAUSE_ECALL)
            if instruction == crew_asm.FIXED["ebreak"]:
                raise Trap(CAUSE_BREAKPOINT)
            if instruction == crew_asm.FIXED["mret"]:
                self.kernel_refuse("mret")
                status, status_known = self.csr[MSTATUS]
                mpie = (status >> 7) & 1
                status = (status & ~MSTATUS_MIE) | (mpie << 3) | MSTATUS_MPIE
                known = status_known | MSTATUS_MPIE
                known = known | MSTATUS_MIE if status_known & MSTATUS_MPIE else known & ~MSTATUS_MIE
                self.csr[MSTATUS] = (status & known, known)
                target, target_known = self.csr[MEPC]
                if target_known != FULL:
                    raise ModelError("mepc is not modelled")
                return target
            if instruction == crew_asm.FIXED["wfi"]:
                self.kernel_refuse("wfi")
                self.wait_for_interrupt()
                return next_pc
            raise Trap(CAUSE_ILLEGAL)
        if funct3 == 4:
            raise Trap(CAUSE_ILLEGAL)
        self.csr_instruction(funct3, rd, rs1, instruction >> 20)
        return next_pc

    def wait_for_interrupt(self):
        active, decided = self.enabled_interrupts()
        if active:
            return
        if not decided:
            raise ModelError("wfi wake-up depends on a value that is not modelled")
        if self.sleep_window is not None:
            self.sleep_window["slept"] = True
        self.deliver_waiting_events()
        active, decided = self.enabled_interrupts()
        if not decided:
            raise ModelError("wfi wake-up depends on a value that is not modelled")
        if not active:
            self.sleeping = True


def multiply_divide(funct3, left, right):
    if funct3 == 0:
        return left * right
    if funct3 == 1:
        return (signed(left) * signed(right)) >> 32
    if funct3 == 2:
        return (signed(left) * right) >> 32
    if funct3 == 3:
        return (left * right) >> 32
    if funct3 == 4:
        if right == 0:
            return FULL
        if left == 0x8000_0000 and right == FULL:
            return left
        quotient = abs(signed(left)) // abs(signed(right))
        return -quotient if (signed(left) < 0) != (signed(right) < 0) else quotient
    if funct3 == 5:
        return FULL if right == 0 else left // right
    if funct3 == 6:
        if right == 0:
            return left
        if left == 0x8000_0000 and right == FULL:
            return 0
        remainder = abs(signed(left)) % abs(signed(right))
        return -remainder if signed(left) < 0 else remainder
    return left if right == 0 else left % right


def run_program(program, harts=HARTS):
    """Return each hart's list of events, as "kind operands" strings.

    Injected faults (replays, corrected errors, rollbacks) leave the architectural result
    unchanged, so one trace serves runs with and without them.
    """

    # Each hart first runs alone, and then again with the shared state that others touch unknown.
    solo = [Hart(hart_id, program) for hart_id in range(harts)]
    for hart in solo:
        hart.run()
    traces = []
    for hart_id in range(harts):
        foreign = frozenset().union(*(other.touched for other in solo if other.hart_id != hart_id))
        traces.append(Hart(hart_id, program, foreign).run())
    return traces


def format_trace(traces):
    return [f"hart {hart_id} {event}" for hart_id, events in enumerate(traces) for event in events]


def main():
    parser = argparse.ArgumentParser(description="Run a test program on the reference model.")
    parser.add_argument("source")
    parser.add_argument("--harts", type=int, default=HARTS)
    arguments = parser.parse_args()
    with open(arguments.source) as handle:
        source = handle.read()
    try:
        program = crew_asm.assemble(source, arguments.source, os.path.dirname(arguments.source))
        traces = run_program(program, arguments.harts)
    except (crew_asm.AsmError, ModelError) as error:
        sys.exit(f"{arguments.source}: {error}")
    print("\n".join(format_trace(traces)))


if __name__ == "__main__":
    main()
