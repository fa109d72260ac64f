#!/usr/bin/env python3
"""RV32IM assembler for the test programs"""

import argparse
import os
import re
import sys

IMEM_BASE = 0x0000_0000
DMEM_BASE = 0x0001_0000
MEMORY_BYTES = 0x1000
IMAGE_WORDS = 512

REGISTER_ALIASES = {
    "zero": 0, "ra": 1, "sp": 2, "gp": 3, "tp": 4,
    "t0": 5, "t1": 6, "t2": 7, "s0": 8, "fp": 8, "s1": 9,
    "a0": 10, "a1": 11, "a2": 12, "a3": 13, "a4": 14, "a5": 15, "a6": 16, "a7": 17,
    "s2": 18, "s3": 19, "s4": 20, "s5": 21, "s6": 22, "s7": 23, "s8": 24, "s9": 25,
    "s10": 26, "s11": 27, "t3": 28, "t4": 29, "t5": 30, "t6": 31,
}

CSR_NAMES = {
    "mstatus": 0x300, "misa": 0x301, "mie": 0x304, "mtvec": 0x305,
    "mscratch": 0x340, "mepc": 0x341, "mcause": 0x342, "mtval": 0x343, "mip": 0x344,
    "mcycle": 0xB00, "minstret": 0xB02, "mcycleh": 0xB80,
    "cycle": 0xC00, "instret": 0xC02, "cycleh": 0xC80,
    "mvendorid": 0xF11, "marchid": 0xF12, "mimpid": 0xF13, "mhartid": 0xF14,
}

# opcode, funct3, funct7 of the register-register group
R_TYPE = {
    "add": (0x33, 0, 0x00), "sub": (0x33, 0, 0x20), "sll": (0x33, 1, 0x00),
    "slt": (0x33, 2, 0x00), "sltu": (0x33, 3, 0x00), "xor": (0x33, 4, 0x00),
    "srl": (0x33, 5, 0x00), "sra": (0x33, 5, 0x20), "or": (0x33, 6, 0x00),
    "and": (0x33, 7, 0x00),
    "mul": (0x33, 0, 0x01), "mulh": (0x33, 1, 0x01), "mulhsu": (0x33, 2, 0x01),
    "mulhu": (0x33, 3, 0x01), "div": (0x33, 4, 0x01), "divu": (0x33, 5, 0x01),
    "rem": (0x33, 6, 0x01), "remu": (0x33, 7, 0x01),
}
I_ARITH = {"addi": 0, "slti": 2, "sltiu": 3, "xori": 4, "ori": 6, "andi": 7}
I_SHIFT = {"slli": (1, 0x00), "srli": (5, 0x00), "srai": (5, 0x20)}
LOADS = {"lb": 0, "lh": 1, "lw": 2, "lbu": 4, "lhu": 5}
STORES = {"sb": 0, "sh": 1, "sw": 2}
BRANCHES = {"beq": 0, "bne": 1, "blt": 4, "bge": 5, "bltu": 6, "bgeu": 7}
CSR_OPS = {"csrrw": 1, "csrrs": 2, "csrrc": 3, "csrrwi": 5, "csrrsi": 6, "csrrci": 7}
FIXED = {"ecall": 0x0000_0073, "ebreak": 0x0010_0073, "mret": 0x3020_0073,
         "wfi": 0x1050_0073, "nop": 0x0000_0013}


class AsmError(Exception):
    pass


def sign_fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def encode_r(opcode, funct3, funct7, rd, rs1, rs2):
    return (funct7 << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def encode_i(opcode, funct3, rd, rs1, immediate):
    if not sign_fits(immediate, 12):
        raise AsmError(f"immediate {immediate} does not fit 12 bits")
    return ((immediate & 0xFFF) << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def encode_s(funct3, rs1, rs2, immediate):
    if not sign_fits(immediate, 12):
        raise AsmError(f"offset {immediate} does not fit 12 bits")
    immediate &= 0xFFF
    return (((immediate >> 5) << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12)
            | ((immediate & 0x1F) << 7) | 0x23)


def encode_b(funct3, rs1, rs2, offset):
    if offset % 4 or not sign_fits(offset, 13):
        raise AsmError(f"branch offset {offset} out of range or misaligned")
    offset &= 0x1FFF
    return ((((offset >> 12) & 1) << 31) | (((offset >> 5) & 0x3F) << 25) | (rs2 << 20)
            | (rs1 << 15) | (funct3 << 12) | (((offset >> 1) & 0xF) << 8)
            | (((offset >> 11) & 1) << 7) | 0x63)


def encode_u(opcode, rd, upper):
    return ((upper & 0xFFFFF) << 12) | (rd << 7) | opcode


def encode_j(rd, offset):
    if offset % 4 or not sign_fits(offset, 21):
        raise AsmError(f"jump offset {offset} out of range or misaligned")
    offset &= 0x1FFFFF
    return ((((offset >> 20) & 1) << 31) | (((offset >> 1) & 0x3FF) << 21)
            | (((offset >> 11) & 1) << 20) | (((offset >> 12) & 0xFF) << 12) | (rd << 7) | 0x6F)


def split_upper_lower(value):
    value &= 0xFFFF_FFFF
    lower = value & 0xFFF
    if lower >= 0x800:
        lower -= 0x1000
    upper = ((value - lower) >> 12) & 0xFFFFF
    return upper, lower


class Assembler:
    def __init__(self):
        self.symbols = {}
        self.imem = {}
        self.dmem = {}

    # operands
    def register(self, text):
        text = text.strip().lower()
        if text in REGISTER_ALIASES:
            return REGISTER_ALIASES[text]
        match = re.fullmatch(r"x(\d+)", text)
        if match and int(match.group(1)) < 32:
            return int(match.group(1))
        raise AsmError(f"bad register '{text}'")

    def value(self, text):
        tokens = re.findall(r"[+-]|[^+\-\s]+", text.strip())
        if not tokens or tokens[-1] in "+-":
            raise AsmError(f"bad expression '{text}'")
        total = 0
        sign = 1
        for token in tokens:
            if token in "+-":
                sign = -sign if token == "-" else sign
                continue
            total += sign * self.term(token)
            sign = 1
        return total

    def term(self, token):
        if re.fullmatch(r"0[xX][0-9a-fA-F_]+", token):
            return int(token.replace("_", ""), 16)
        if re.fullmatch(r"0[bB][01_]+", token):
            return int(token.replace("_", ""), 2)
        if re.fullmatch(r"[0-9][0-9_]*", token):
            return int(token.replace("_", ""))
        if token in self.symbols:
            return self.symbols[token]
        raise AsmError(f"undefined symbol '{token}'")

    def csr(self, text):
        text = text.strip().lower()
        if text in CSR_NAMES:
            return CSR_NAMES[text]
        number = self.value(text)
        if not 0 <= number < 0x1000:
            raise AsmError(f"bad CSR number {number}")
        return number

    def memory_operand(self, text):
        match = re.fullmatch(r"\s*(.*?)\s*\(\s*(\w+)\s*\)\s*", text)
        if not match:
            raise AsmError(f"bad memory operand '{text}'")
        offset = self.value(match.group(1)) if match.group(1) else 0
        return offset, self.register(match.group(2))

    # sizes and encodings
    def instruction_size(self, mnemonic, operands):
        if mnemonic == "li":
            immediate = self.value(operands[1]) & 0xFFFF_FFFF
            signed = immediate - (1 << 32) if immediate & 0x8000_0000 else immediate
            return 4 if sign_fits(signed, 12) else 8
        if mnemonic == "la":
            return 8
        return 4

    def encode(self, mnemonic, ops, address):
        count = len(ops)

        def need(number):
            if count != number:
                raise AsmError(f"'{mnemonic}' takes {number} operands, got {count}")

        def target(text):
            return self.value(text) - address

        # real instructions
        if mnemonic in FIXED:
            need(0)
            return [FIXED[mnemonic]]
        if mnemonic in R_TYPE:
            need(3)
            opcode, funct3, funct7 = R_TYPE[mnemonic]
            return [encode_r(opcode, funct3, funct7, self.register(ops[0]),
                             self.register(ops[1]), self.register(ops[2]))]
        if mnemonic in I_ARITH:
            need(3)
            return [encode_i(0x13, I_ARITH[mnemonic], self.register(ops[0]),
                             self.register(ops[1]), self.value(ops[2]))]
        if mnemonic in I_SHIFT:
            need(3)
            funct3, funct7 = I_SHIFT[mnemonic]
            amount = self.value(ops[2])
            if not 0 <= amount < 32:
                raise AsmError(f"shift amount {amount} out of range")
            return [encode_r(0x13, funct3, funct7, self.register(ops[0]),
                             self.register(ops[1]), amount)]
        if mnemonic in LOADS:
            need(2)
            offset, base = self.memory_operand(ops[1])
            return [encode_i(0x03, LOADS[mnemonic], self.register(ops[0]), base, offset)]
        if mnemonic in STORES:
            need(2)
            offset, base = self.memory_operand(ops[1])
            return [encode_s(STORES[mnemonic], base, self.register(ops[0]), offset)]
        if mnemonic in BRANCHES:
            need(3)
            return [encode_b(BRANCHES[mnemonic], self.register(ops[0]),
                             self.register(ops[1]), target(ops[2]))]
        if mnemonic in ("lui", "auipc"):
            need(2)
            upper = self.value(ops[1])
            if not 0 <= upper < (1 << 20):
                raise AsmError(f"upper immediate {upper} out of range")
            return [encode_u(0x37 if mnemonic == "lui" else 0x17, self.register(ops[0]), upper)]
        if mnemonic == "jal":
            if count == 1:
                return [encode_j(1, target(ops[0]))]
            need(2)
            return [encode_j(self.register(ops[0]), target(ops[1]))]
        if mnemonic == "jalr":
            if count == 1:
                return [encode_i(0x67, 0, 1, self.register(ops[0]), 0)]
            if count == 2:
                offset, base = self.memory_operand(ops[1])
                return [encode_i(0x67, 0, self.register(ops[0]), base, offset)]
            need(3)
            return [encode_i(0x67, 0, self.register(ops[0]), self.register(ops[1]),
                             self.value(ops[2]))]
        if mnemonic in CSR_OPS:
            need(3)
            funct3 = CSR_OPS[mnemonic]
            if funct3 >= 5:
                source = self.value(ops[2])
                if not 0 <= source < 32:
                    raise AsmError(f"CSR immediate {source} out of range")
            else:
                source = self.register(ops[2])
            return [(self.csr(ops[1]) << 20) | (source << 15) | (funct3 << 12)
                    | (self.register(ops[0]) << 7) | 0x73]
        if mnemonic == "fence":
            if count == 0:
                return [0x0FF0_000F]
            need(2)
            sets = [sum(bit for letter, bit in zip("iorw", (8, 4, 2, 1)) if letter in text.lower())
                    for text in ops]
            return [(sets[0] << 24) | (sets[1] << 20) | 0x0F]

        # pseudo-instructions
        if mnemonic == "li":
            need(2)
            rd = self.register(ops[0])
            upper, lower = split_upper_lower(self.value(ops[1]))
            if self.instruction_size("li", ops) == 4:
                return [encode_i(0x13, 0, rd, 0, lower)]
            return [encode_u(0x37, rd, upper), encode_i(0x13, 0, rd, rd, lower)]
        if mnemonic == "la":
            need(2)
            rd = self.register(ops[0])
            upper, lower = split_upper_lower(self.value(ops[1]))
            return [encode_u(0x37, rd, upper), encode_i(0x13, 0, rd, rd, lower)]
        if mnemonic == "mv":
            need(2)
            return [encode_i(0x13, 0, self.register(ops[0]), self.register(ops[1]), 0)]
        if mnemonic == "not":
            need(2)
            return [encode_i(0x13, 4, self.register(ops[0]), self.register(ops[1]), -1)]
        if mnemonic == "neg":
            need(2)
            return [encode_r(0x33, 0, 0x20, self.register(ops[0]), 0, self.register(ops[1]))]
        if mnemonic == "j":
            need(1)
            return [encode_j(0, target(ops[0]))]
        if mnemonic == "jr":
            need(1)
            return [encode_i(0x67, 0, 0, self.register(ops[0]), 0)]
        if mnemonic == "ret":
            need(0)
            return [encode_i(0x67, 0, 0, 1, 0)]
        if mnemonic in ("beqz", "bnez"):
            need(2)
            return [encode_b(0 if mnemonic == "beqz" else 1, self.register(ops[0]), 0,
                             target(ops[1]))]
        if mnemonic == "csrr":
            need(2)
            return [(self.csr(ops[1]) << 20) | (2 << 12) | (self.register(ops[0]) << 7) | 0x73]
        if mnemonic in ("csrw", "csrs", "csrc"):
            need(2)
            funct3 = {"csrw": 1, "csrs": 2, "csrc": 3}[mnemonic]
            return [(self.csr(ops[0]) << 20) | (self.register(ops[1]) << 15) | (funct3 << 12)
                    | 0x73]
        if mnemonic in ("csrwi", "csrsi", "csrci"):
            need(2)
            funct3 = {"csrwi": 5, "csrsi": 6, "csrci": 7}[mnemonic]
            source = self.value(ops[1])
            if not 0 <= source < 32:
                raise AsmError(f"CSR immediate {source} out of range")
            return [(self.csr(ops[0]) << 20) | (source << 15) | (funct3 << 12) | 0x73]
        raise AsmError(f"unknown instruction '{mnemonic}'")

    # source parsing
    @staticmethod
    def source_lines(source, name, directory, depth=0):
        if depth > 4:
            raise AsmError(f"{name}: includes nested too deeply")
        for number, line in enumerate(source.splitlines(), 1):
            match = re.fullmatch(r'\s*\.include\s+"([^"]+)"\s*(?:#.*)?', line)
            if not match:
                yield f"{name}:{number}", line
                continue
            path = os.path.join(directory, match.group(1))
            try:
                with open(path) as handle:
                    included = handle.read()
            except OSError as error:
                raise AsmError(f"{name}:{number}: cannot include {path}: {error.strerror}") from None
            yield from Assembler.source_lines(included, match.group(1), os.path.dirname(path), depth + 1)

    @staticmethod
    def statements(lines):
        for location, line in lines:
            line = re.split(r"#|//", line, maxsplit=1)[0].strip()
            while True:
                match = re.match(r"([A-Za-z_.][\w.]*)\s*:\s*(.*)", line)
                if not match:
                    break
                yield location, "label", match.group(1), []
                line = match.group(2)
            if not line:
                continue
            parts = line.split(None, 1)
            mnemonic = parts[0].lower()
            operands = [text.strip() for text in split_operands(parts[1])] if len(parts) > 1 else []
            yield location, "statement", mnemonic, operands

    def place(self, address, word, location):
        if address % 4:
            raise AsmError(f"address {address:#x} not word aligned")
        if IMEM_BASE <= address < IMEM_BASE + MEMORY_BYTES:
            memory = self.imem
        elif DMEM_BASE <= address < DMEM_BASE + MEMORY_BYTES:
            memory = self.dmem
        else:
            raise AsmError(f"address {address:#x} outside both memories")
        if address in memory:
            raise AsmError(f"address {address:#x} written twice")
        memory[address] = (word & 0xFFFF_FFFF, location)

    def assemble(self, source, name="source", directory="."):
        statements = list(self.statements(self.source_lines(source, name, directory)))

        # collect labels and constants
        address = IMEM_BASE
        for location, kind, name, operands in statements:
            try:
                if kind == "label":
                    if name in self.symbols:
                        raise AsmError(f"symbol '{name}' defined twice")
                    self.symbols[name] = address
                elif name == ".org":
                    address = self.value(operands[0])
                elif name == ".equ":
                    self.symbols[operands[0]] = self.value(operands[1])
                elif name == ".word":
                    address += 4 * len(operands)
                else:
                    address += self.instruction_size(name, operands)
            except AsmError as error:
                raise AsmError(f"{location}: {error}") from None

        # encode
        address = IMEM_BASE
        for location, kind, name, operands in statements:
            try:
                if kind == "label" or name == ".equ":
                    continue
                if name == ".org":
                    address = self.value(operands[0])
                    continue
                if name == ".word":
                    words = [self.value(text) for text in operands]
                else:
                    words = self.encode(name, operands, address)
                for word in words:
                    self.place(address, word, location)
                    address += 4
            except AsmError as error:
                raise AsmError(f"{location}: {error}") from None
        return self

    def image(self, base, comment=None):
        memory = self.imem if base == IMEM_BASE else self.dmem
        lines = [f"// {comment}"] if comment else []
        for index in range(IMAGE_WORDS):
            low = memory.get(base + 8 * index, (0, 0))[0]
            high = memory.get(base + 8 * index + 4, (0, 0))[0]
            lines.append(f"{(high << 32) | low:016x}")
        return "\n".join(lines) + "\n"

    def words(self):
        merged = {}
        merged.update({address: word for address, (word, _) in self.imem.items()})
        merged.update({address: word for address, (word, _) in self.dmem.items()})
        return merged


def split_operands(text):
    operands = []
    depth = 0
    current = ""
    for character in text:
        if character == "," and depth == 0:
            operands.append(current)
            current = ""
            continue
        depth += character == "("
        depth -= character == ")"
        current += character
    operands.append(current)
    return operands


def assemble(source, name="source", directory="."):
    return Assembler().assemble(source, name, directory)


def main():
    parser = argparse.ArgumentParser(description="Assemble an RV32IM test program into memory images.")
    parser.add_argument("source")
    parser.add_argument("--imem", required=True, help="instruction-memory image to write")
    parser.add_argument("--dmem", required=True, help="data-memory image to write")
    arguments = parser.parse_args()
    with open(arguments.source) as handle:
        source = handle.read()
    try:
        program = assemble(source, arguments.source, os.path.dirname(arguments.source))
    except AsmError as error:
        sys.exit(str(error))
    note = f"Generated by model/crew_asm.py from {arguments.source}"
    with open(arguments.imem, "w") as handle:
        handle.write(program.image(IMEM_BASE, note))
    with open(arguments.dmem, "w") as handle:
        handle.write(program.image(DMEM_BASE, note))
    print(f"assembled {arguments.source}: {len(program.imem)} instruction words, "
          f"{len(program.dmem)} data words")


if __name__ == "__main__":
    main()
