#!/usr/bin/env python3

import os
import random
import sys

# MEMORY MAP

DSRAM = 0x0001_0000
IO = 0x0002_0000
GPIO_OUT, GPIO_OE, GPIO_IN, IRQ_IN = 0x0, 0x4, 0x8, 0xC
BUS0 = 0x1000_0000
BUS1 = 0x2000_0000
BOARD = 0x2FFF_F000
BOARD_IRQ, BOARD_DRIVE_EN, BOARD_DRIVE_VALUE = 0x0, 0x4, 0x8
BOARD_MARKER, BOARD_END = 0x10, 0x14
END_PASS = 0x600D

CSR = {"mstatus": 0x300, "misa": 0x301, "mie": 0x304, "mtvec": 0x305,
       "mscratch": 0x340, "mepc": 0x341, "mcause": 0x342, "mtval": 0x343,
       "mip": 0x344, "mhartid": 0xF14}


def signed12(value):
    return -2048 <= value < 2048


def split_hi_lo(value):
    value &= 0xFFFF_FFFF
    low = value & 0xFFF
    if low >= 0x800:
        low -= 0x1000
    high = ((value - low) >> 12) & 0xFFFFF
    return high, low


class Assembler:
    def __init__(self):
        self.items = []
        self.labels = {}
        self.data = {}
        self.symbols = []

    # LAYOUT

    @property
    def here(self):
        return 4 * len(self.items)

    def label(self, name):
        if name in self.labels:
            raise ValueError("label defined twice: " + name)
        self.labels[name] = self.here

    def align(self, address):
        while self.here < address:
            self.nop()

    def word(self, value):
        self.items.append(lambda pc, v=value: v & 0xFFFF_FFFF)

    def resolve(self, target, pc):
        if isinstance(target, str):
            return self.labels[target]
        return target

    # FORMATS

    def r_type(self, funct7, rs2, rs1, funct3, rd, opcode):
        self.items.append(lambda pc: (funct7 << 25) | (rs2 << 20) | (rs1 << 15)
                          | (funct3 << 12) | (rd << 7) | opcode)

    def i_type(self, imm, rs1, funct3, rd, opcode):
        def encode(pc):
            value = self.resolve(imm, pc) if isinstance(imm, str) else imm
            if not signed12(value) and not (0 <= value < 4096 and opcode == 0x73):
                raise ValueError("immediate out of range: %d" % value)
            return ((value & 0xFFF) << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode
        self.items.append(encode)

    def s_type(self, imm, rs2, rs1, funct3):
        if not signed12(imm):
            raise ValueError("store offset out of range: %d" % imm)
        value = imm & 0xFFF
        self.items.append(lambda pc: ((value >> 5) << 25) | (rs2 << 20) | (rs1 << 15)
                          | (funct3 << 12) | ((value & 0x1F) << 7) | 0x23)

    def b_type(self, target, rs2, rs1, funct3):
        def encode(pc):
            offset = self.resolve(target, pc) - pc
            if not -4096 <= offset < 4096:
                raise ValueError("branch out of range")
            value = offset & 0x1FFF
            return (((value >> 12) & 1) << 31) | (((value >> 5) & 0x3F) << 25) | (rs2 << 20) \
                | (rs1 << 15) | (funct3 << 12) | (((value >> 1) & 0xF) << 8) \
                | (((value >> 11) & 1) << 7) | 0x63
        self.items.append(encode)

    def u_type(self, imm20, rd, opcode):
        self.items.append(lambda pc: ((imm20 & 0xFFFFF) << 12) | (rd << 7) | opcode)

    def j_type(self, target, rd):
        def encode(pc):
            offset = self.resolve(target, pc) - pc
            value = offset & 0x1FFFFF
            return (((value >> 20) & 1) << 31) | (((value >> 1) & 0x3FF) << 21) \
                | (((value >> 11) & 1) << 20) | (((value >> 12) & 0xFF) << 12) | (rd << 7) | 0x6F
        self.items.append(encode)

    # INSTRUCTIONS

    def lui(self, rd, imm20): self.u_type(imm20, rd, 0x37)
    def auipc(self, rd, imm20): self.u_type(imm20, rd, 0x17)
    def jal(self, rd, target): self.j_type(target, rd)
    def jalr(self, rd, rs1, imm=0): self.i_type(imm, rs1, 0, rd, 0x67)
    def beq(self, rs1, rs2, target): self.b_type(target, rs2, rs1, 0)
    def bne(self, rs1, rs2, target): self.b_type(target, rs2, rs1, 1)
    def blt(self, rs1, rs2, target): self.b_type(target, rs2, rs1, 4)
    def bge(self, rs1, rs2, target): self.b_type(target, rs2, rs1, 5)
    def bltu(self, rs1, rs2, target): self.b_type(target, rs2, rs1, 6)
    def bgeu(self, rs1, rs2, target): self.b_type(target, rs2, rs1, 7)
    def lb(self, rd, imm, rs1): self.i_type(imm, rs1, 0, rd, 0x03)
    def lh(self, rd, imm, rs1): self.i_type(imm, rs1, 1, rd, 0x03)
    def lw(self, rd, imm, rs1): self.i_type(imm, rs1, 2, rd, 0x03)
    def lbu(self, rd, imm, rs1): self.i_type(imm, rs1, 4, rd, 0x03)
    def lhu(self, rd, imm, rs1): self.i_type(imm, rs1, 5, rd, 0x03)
    def sb(self, rs2, imm, rs1): self.s_type(imm, rs2, rs1, 0)
    def sh(self, rs2, imm, rs1): self.s_type(imm, rs2, rs1, 1)
    def sw(self, rs2, imm, rs1): self.s_type(imm, rs2, rs1, 2)
    def addi(self, rd, rs1, imm): self.i_type(imm, rs1, 0, rd, 0x13)
    def slti(self, rd, rs1, imm): self.i_type(imm, rs1, 2, rd, 0x13)
    def sltiu(self, rd, rs1, imm): self.i_type(imm, rs1, 3, rd, 0x13)
    def xori(self, rd, rs1, imm): self.i_type(imm, rs1, 4, rd, 0x13)
    def ori(self, rd, rs1, imm): self.i_type(imm, rs1, 6, rd, 0x13)
    def andi(self, rd, rs1, imm): self.i_type(imm, rs1, 7, rd, 0x13)
    def slli(self, rd, rs1, shamt): self.r_type(0x00, shamt, rs1, 1, rd, 0x13)
    def srli(self, rd, rs1, shamt): self.r_type(0x00, shamt, rs1, 5, rd, 0x13)
    def srai(self, rd, rs1, shamt): self.r_type(0x20, shamt, rs1, 5, rd, 0x13)
    def add(self, rd, rs1, rs2): self.r_type(0x00, rs2, rs1, 0, rd, 0x33)
    def sub(self, rd, rs1, rs2): self.r_type(0x20, rs2, rs1, 0, rd, 0x33)
    def sll(self, rd, rs1, rs2): self.r_type(0x00, rs2, rs1, 1, rd, 0x33)
    def slt(self, rd, rs1, rs2): self.r_type(0x00, rs2, rs1, 2, rd, 0x33)
    def sltu(self, rd, rs1, rs2): self.r_type(0x00, rs2, rs1, 3, rd, 0x33)
    def xor(self, rd, rs1, rs2): self.r_type(0x00, rs2, rs1, 4, rd, 0x33)
    def srl(self, rd, rs1, rs2): self.r_type(0x00, rs2, rs1, 5, rd, 0x33)
    def sra(self, rd, rs1, rs2): self.r_type(0x20, rs2, rs1, 5, rd, 0x33)
    def or_(self, rd, rs1, rs2): self.r_type(0x00, rs2, rs1, 6, rd, 0x33)
    def and_(self, rd, rs1, rs2): self.r_type(0x00, rs2, rs1, 7, rd, 0x33)
    def fence(self): self.word(0x0FF0000F)
    def fence_i(self): self.word(0x0000100F)
    def ecall(self): self.word(0x00000073)
    def ebreak(self): self.word(0x00100073)
    def mret(self): self.word(0x30200073)
    def wfi(self): self.word(0x10500073)

    def csr(self, funct3, rd, name, rs1):
        number = CSR[name] if isinstance(name, str) else name
        self.items.append(lambda pc: (number << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | 0x73)

    def csrrw(self, rd, name, rs1): self.csr(1, rd, name, rs1)
    def csrrs(self, rd, name, rs1): self.csr(2, rd, name, rs1)
    def csrrc(self, rd, name, rs1): self.csr(3, rd, name, rs1)
    def csrrwi(self, rd, name, uimm): self.csr(5, rd, name, uimm)
    def csrrsi(self, rd, name, uimm): self.csr(6, rd, name, uimm)
    def csrrci(self, rd, name, uimm): self.csr(7, rd, name, uimm)

    # PSEUDO-INSTRUCTIONS

    def nop(self): self.addi(0, 0, 0)
    def mv(self, rd, rs): self.addi(rd, rs, 0)
    def j(self, target): self.jal(0, target)
    def csrr(self, rd, name): self.csrrs(rd, name, 0)
    def csrw(self, name, rs): self.csrrw(0, name, rs)

    def li(self, rd, value):
        value &= 0xFFFF_FFFF
        signed = value - (1 << 32) if value & 0x8000_0000 else value
        if signed12(signed):
            self.addi(rd, 0, signed)
            return
        high, low = split_hi_lo(value)
        self.lui(rd, high)
        if low:
            self.addi(rd, rd, low)

    def la(self, rd, target):
        def high(pc):
            return (split_hi_lo(self.resolve(target, pc))[0] << 12) | (rd << 7) | 0x37
        def low(pc):
            return ((split_hi_lo(self.resolve(target, pc))[1] & 0xFFF) << 20) | (rd << 15) | (rd << 7) | 0x13
        self.items.append(high)
        self.items.append(low)

    # OUTPUT

    def assemble(self):
        return [encode(4 * index) & 0xFFFF_FFFF for index, encode in enumerate(self.items)]


# COMMON PARTS

# Every program but the register probe of the isa program keeps to x1 to
# x15, so that it runs alike with 32 and with 16 registers.
RESULT = 15     # result pointer into bus_cs_n[0] space
GO = 14         # expected level of the go bit
SCRATCH = (11, 12, 13)


def emit_result(a, register):
    a.sw(register, 0, RESULT)
    a.addi(RESULT, RESULT, 4)


def emit_prologue(a):
    a.j("start")
    emit_handler(a)
    a.label("start")
    a.li(RESULT, BUS0)
    a.la(1, "handler")
    a.csrw("mtvec", 1)
    a.li(GO, 0)
    a.csrw("mstatus", 0)
    a.csrw("mie", 0)
    a.csrw("mscratch", 0)


def emit_handler(a):
    """Dump mcause, mepc, mtval and mstatus; return past the trap.

    An exception resumes at mscratch when that is set (fetch faults), else at
    mepc + 4.  An interrupt lowers its board line, waits until IRQ_IN shows it
    low and resumes at mepc + 4, which the programs place after a self-loop.
    """
    t0, t1, t2 = SCRATCH
    a.label("handler")
    a.csrr(t0, "mcause")
    emit_result(a, t0)
    a.csrr(t1, "mepc")
    emit_result(a, t1)
    a.csrr(t2, "mtval")
    emit_result(a, t2)
    a.csrr(t2, "mstatus")
    emit_result(a, t2)
    a.blt(t0, 0, "handler_interrupt")
    a.csrr(t2, "mscratch")
    a.bne(t2, 0, "handler_resume")
    a.addi(t1, t1, 4)
    a.csrw("mepc", t1)
    a.mret()
    a.label("handler_resume")
    a.csrw("mepc", t2)
    a.csrw("mscratch", 0)
    a.mret()
    a.label("handler_interrupt")
    a.andi(t0, t0, 3)
    a.addi(t1, 0, 1)
    a.sll(t1, t1, t0)
    a.lui(t2, BOARD >> 12)
    a.lw(t0, BOARD_IRQ, t2)
    a.xori(t1, t1, -1)
    a.and_(t0, t0, t1)
    a.sw(t0, BOARD_IRQ, t2)
    a.xori(t1, t1, -1)
    a.lui(t2, IO >> 12)
    a.label("handler_irq_wait")
    a.lw(t0, IRQ_IN, t2)
    a.and_(t0, t0, t1)
    a.bne(t0, 0, "handler_irq_wait")
    a.csrr(t1, "mepc")
    a.addi(t1, t1, 4)
    a.csrw("mepc", t1)
    a.mret()


def emit_checkpoint(a, number):
    """Write a marker, wait for the bench to toggle gpio[15], leave its command
    (gpio[14:12]) in x28."""
    t0, t1, t2 = SCRATCH
    a.li(t0, number)
    a.lui(t1, BOARD >> 12)
    a.sw(t0, BOARD_MARKER, t1)
    a.lui(t0, 0x8)
    a.xor(GO, GO, t0)
    a.lui(t1, IO >> 12)
    label = "checkpoint_wait_%d_%d" % (number, a.here)
    a.label(label)
    a.lw(t0, GPIO_IN, t1)
    a.lui(t2, 0x8)
    a.and_(t2, t0, t2)
    a.bne(t2, GO, label)
    a.srli(t0, t0, 12)
    a.andi(t0, t0, 7)


def emit_end(a):
    t0, t1, _ = SCRATCH
    a.li(t0, END_PASS)
    a.lui(t1, BOARD >> 12)
    a.sw(t0, BOARD_END, t1)
    a.label("halt")
    a.j("halt")


def emit_marker(a, number):
    t0, t1, _ = SCRATCH
    a.li(t0, number)
    a.lui(t1, BOARD >> 12)
    a.sw(t0, BOARD_MARKER, t1)


def emit_dump(a, first=1, last=14):
    for register in range(first, last + 1):
        a.sw(register, 4 * (register - first), RESULT)
    a.addi(RESULT, RESULT, 4 * (last - first + 1))


# PROGRAMS

EDGE_VALUES = [0x0000_0000, 0x0000_0001, 0xFFFF_FFFF, 0x7FFF_FFFF, 0x8000_0000,
               0x0000_001F, 0x1234_5678, 0xFFFF_F800, 0x0000_07FF, 0x8000_0001]


# Targets with every address bit above the instruction SRAM set or clear
# somewhere, and an mtvec bit above it for the last trap.
FAR_TARGETS = (0xFFFF_FFFC, 0xAAAA_AAA8, 0x5555_5554)
FAR_VECTOR = 0x0020_0000


def program_isa():
    a = Assembler()
    emit_prologue(a)

    # register probe: x16 exists only with 32 registers
    a.addi(16, 0, 0x16)
    a.sw(16, 0, RESULT)
    a.addi(RESULT, RESULT, 4)

    # alu, shifts and branches over a table of operand pairs
    rng = random.Random(11)
    pairs = [(x, y) for x in EDGE_VALUES[:6] for y in (EDGE_VALUES[1], EDGE_VALUES[4], EDGE_VALUES[5])]
    pairs += [(x, x) for x in (0x8000_0000, 0x1234_5678)]
    pairs += [(rng.getrandbits(32), rng.getrandbits(32)) for _ in range(10)]
    table = DSRAM
    for index, (x, y) in enumerate(pairs):
        a.data[(table - DSRAM) // 4 + 2 * index] = x
        a.data[(table - DSRAM) // 4 + 2 * index + 1] = y
    a.li(7, table)
    a.li(8, table + 8 * len(pairs))
    a.label("alu_loop")
    a.lw(9, 0, 7)
    a.lw(10, 4, 7)
    results = []
    for op in (a.add, a.sub, a.sll, a.slt, a.sltu, a.xor, a.srl, a.sra, a.or_, a.and_):
        results.append(lambda rd, op=op: op(rd, 9, 10))
    for op, immediate in ((a.addi, -1), (a.slti, 5), (a.sltiu, -1), (a.xori, 0x555), (a.ori, -0x7F0),
                          (a.andi, 0x0F0), (a.slli, 7), (a.srli, 13), (a.srai, 31)):
        results.append(lambda rd, op=op, immediate=immediate: op(rd, 9, immediate))
    for index, result in enumerate(results):
        register = 1 + index % 5
        result(register)
        a.sw(register, 4 * index, RESULT)
    a.addi(6, 0, 0)
    for bit, branch in enumerate([a.beq, a.bne, a.blt, a.bge, a.bltu, a.bgeu]):
        skip = "branch_%d_%d" % (bit, a.here)
        branch(9, 10, skip)
        a.ori(6, 6, 1 << bit)
        a.label(skip)
    a.sw(6, 4 * len(results), RESULT)
    a.addi(RESULT, RESULT, 4 * len(results) + 4)
    a.addi(7, 7, 8)
    a.bne(7, 8, "alu_loop")

    # x0 stays zero, lui and auipc
    a.addi(0, 0, 123)
    a.lui(0, 0x12345)
    emit_result(a, 0)
    a.lui(5, 0xFEDCB)
    emit_result(a, 5)
    a.auipc(6, 0x00001)
    emit_result(a, 6)
    a.auipc(7, 0xFFFFF)
    emit_result(a, 7)

    # loads and stores of every size in the data SRAM
    a.li(8, DSRAM + 0x400)
    a.li(9, 0x8192_A3F4)
    a.sw(9, 0, 8)
    for offset in range(4):
        a.lb(10, offset, 8)
        emit_result(a, 10)
        a.lbu(10, offset, 8)
        emit_result(a, 10)
    for offset in (0, 2):
        a.lh(10, offset, 8)
        emit_result(a, 10)
        a.lhu(10, offset, 8)
        emit_result(a, 10)
    a.li(9, 0x0000_00C5)
    a.sb(9, 1, 8)
    a.sb(9, 2, 8)
    a.li(9, 0x0000_7E8D)
    a.sh(9, 4, 8)
    a.sh(9, 10, 8)
    a.lw(10, 0, 8)
    emit_result(a, 10)
    a.lw(10, 4, 8)
    emit_result(a, 10)
    a.lw(10, 8, 8)
    emit_result(a, 10)
    a.lw(10, -4, 8)
    emit_result(a, 10)

    # jumps and links
    a.jal(1, "jal_target")
    a.label("jal_return")
    emit_result(a, 1)
    a.la(2, "jalr_target")
    a.jalr(3, 2, 1)
    emit_result(a, 3)
    a.j("after_jumps")
    a.label("jal_target")
    emit_result(a, 1)
    a.jalr(0, 1, 0)
    a.label("jalr_target")
    a.auipc(4, 0)
    emit_result(a, 4)
    a.jalr(0, 3, 0)
    a.label("after_jumps")

    # no-operations
    a.fence()
    a.fence_i()
    a.wfi()

    # csrs
    a.li(5, 0xA5A5_5A5A)
    a.csrrw(6, "mscratch", 5)
    emit_result(a, 6)
    a.li(5, 0x0F0F_0000)
    a.csrrs(6, "mscratch", 5)
    emit_result(a, 6)
    a.csrrc(6, "mscratch", 5)
    emit_result(a, 6)
    a.csrrwi(6, "mscratch", 0x15)
    emit_result(a, 6)
    a.csrrsi(6, "mscratch", 0x0A)
    emit_result(a, 6)
    a.csrrci(6, "mscratch", 0x03)
    emit_result(a, 6)
    a.csrrw(6, "mscratch", 0)
    emit_result(a, 6)
    for name in ("misa", "mhartid", "mtval", "mip", "mstatus", "mie", "mtvec"):
        a.csrr(6, name)
        emit_result(a, 6)
    a.li(5, -1)
    a.csrrw(6, "mie", 5)
    a.csrr(6, "mie")
    emit_result(a, 6)
    a.csrw("mie", 0)
    a.csrrsi(6, "mstatus", 0x8)
    a.csrr(6, "mstatus")
    emit_result(a, 6)
    a.csrrci(6, "mstatus", 0x8)
    a.csrr(6, "mstatus")
    emit_result(a, 6)
    a.li(5, 0x80)
    a.csrrs(6, "mstatus", 5)
    a.csrr(6, "mstatus")
    emit_result(a, 6)
    a.csrrc(6, "mstatus", 5)

    # writable bits of mcause, and the registers that ignore writes
    a.li(5, -1)
    a.csrrw(6, "mcause", 5)
    a.csrr(6, "mcause")
    emit_result(a, 6)
    a.csrw("mcause", 0)
    for name in ("misa", "mtval", "mip"):
        a.csrrw(6, name, 5)
        emit_result(a, 6)
        a.csrr(6, name)
        emit_result(a, 6)
    a.csrrs(6, "mhartid", 0)
    emit_result(a, 6)

    # traps
    a.ecall()
    a.ebreak()

    # An exception waits in execute behind a bus access, with another
    # instruction of a different cause already decoded behind it.
    a.sw(10, 0, RESULT)
    a.ecall()
    a.ebreak()
    a.lw(10, 0, RESULT)
    a.ebreak()
    a.ecall()
    a.lw(10, 0, RESULT)
    a.word(0x0000_0000)
    a.nop()

    a.word(0x0000_0000)
    a.word(0xFFFF_FFFF)
    a.word(0x4000_1033)             # sll with a wrong funct7
    a.word(0x4000_5013 | (1 << 25)) # srai with a wrong funct7
    a.word(0x0020_0073)             # unknown system function
    a.word(0x0000_4073)             # system function 4
    a.csrrw(6, "mhartid", 5)        # mhartid is read only
    a.csrrsi(6, "mhartid", 1)
    a.csr(2, 6, 0xC00, 0)           # cycle is not implemented
    a.csr(2, 6, 0x7C0, 0)
    a.csr(2, 6, 0x305, 0)           # mtvec read, legal
    emit_result(a, 6)
    a.li(8, DSRAM + 0x480)
    a.lw(10, 2, 8)
    a.lh(10, 1, 8)
    a.lhu(10, 3, 8)
    a.sw(10, 1, 8)
    a.sh(10, 3, 8)
    a.lw(10, 0, 0)
    a.li(9, 0x3000_0000)
    a.lw(10, 0, 9)
    a.li(9, IO + 0x10)
    a.lw(10, 0, 9)
    a.li(9, DSRAM + 0x800)
    a.lw(10, 0, 9)
    a.sw(10, 0, 0)
    a.li(9, 0x3000_0000)
    a.sw(10, 0, 9)
    a.li(9, IO)
    a.sb(10, 0, 9)
    a.sh(10, 2, 9)
    a.li(9, BUS0 + 0x800)
    a.sb(10, 1, 9)
    a.sh(10, 2, 9)
    a.la(5, "misaligned_return")
    a.csrw("mscratch", 5)
    a.la(5, "misaligned_return")
    a.jalr(1, 5, 2)
    a.label("misaligned_return")
    emit_result(a, 1)
    a.la(5, "fetch_return")
    a.csrw("mscratch", 5)
    a.li(5, 0x1000)
    a.jalr(1, 5, 0)
    a.label("fetch_return")
    emit_result(a, 1)
    a.la(5, "fetch_return_2")
    a.csrw("mscratch", 5)
    a.li(5, DSRAM)
    a.jalr(1, 5, 0)
    a.label("fetch_return_2")
    emit_result(a, 1)
    a.la(5, "branch_return")
    a.csrw("mscratch", 5)
    a.beq(0, 0, a.here + 2)
    a.label("branch_return")
    a.csrr(6, "mstatus")
    emit_result(a, 6)

    # A JAL to a target at 2 modulo 4 traps at the JAL and writes no link,
    # also when it waits in execute behind a bus store
    for offset in (6, -2):
        for behind_store in (False, True):
            label = "misaligned_jal_return_%d_%d" % (offset % 4096, behind_store)
            a.la(5, label)
            a.csrw("mscratch", 5)
            a.li(1, 0x5A5A_0000 + 2 * (offset % 4096) + behind_store)
            if behind_store:
                a.sw(1, 0, RESULT)
            a.jal(1, a.here + offset)
            a.label(label)
            emit_result(a, 1)

    # fetch faults far outside the instruction SRAM, by a jump and by MRET
    for target in FAR_TARGETS:
        label = "far_jump_return_%08x" % target
        a.la(5, label)
        a.csrw("mscratch", 5)
        a.li(5, target)
        a.jalr(1, 5, 0)
        a.label(label)
        emit_result(a, 1)

    # Jumps and backward branches are taken in decode. These wrap below
    # address 0.
    a.la(5, "far_jal_return")
    a.csrw("mscratch", 5)
    a.jal(1, a.here - 0x10_0000)
    a.label("far_jal_return")
    emit_result(a, 1)
    a.la(5, "far_branch_return")
    a.csrw("mscratch", 5)
    a.beq(0, 0, a.here - 0x1000)
    a.label("far_branch_return")
    for target in FAR_TARGETS:
        label = "far_mret_return_%08x" % target
        a.la(5, label)
        a.csrw("mscratch", 5)
        a.li(5, target)
        a.csrw("mepc", 5)
        a.mret()
        a.label(label)

    # every writable bit of mtvec and mepc
    for name in ("mtvec", "mepc"):
        for value in FAR_TARGETS + (0xFFFF_FFFF,):
            a.li(5, value)
            a.csrrw(6, name, 5)
            a.csrr(6, name)
            emit_result(a, 6)
    a.la(5, "handler")
    a.csrw("mtvec", 5)

    # registers x1 to x31, where they exist
    for register in list(range(1, 11)) + list(range(16, 32)):
        a.li(register, 0x0101_0101 * register)
    a.li(RESULT, BUS0 + 0x8000)
    for register in list(range(1, 11)) + list(range(16, 32)):
        a.sw(register, 4 * register, RESULT)

    # A trap to an mtvec outside the instruction SRAM faults on its own fetch
    # and traps there again, so the processor loops with no bus traffic after
    # the end marker. The low half of that mtvec is the handler, which would
    # dump to the bus if the upper bits were lost.
    t0, t1, _ = SCRATCH
    a.li(t0, END_PASS)
    a.lui(t1, BOARD >> 12)
    a.sw(t0, BOARD_END, t1)
    a.la(5, "handler")
    a.li(6, FAR_VECTOR)
    a.or_(5, 5, 6)
    a.csrw("mtvec", 5)
    a.ecall()
    a.label("halt")
    a.j("halt")
    return finish(a)


def program_workload():
    a = Assembler()
    emit_prologue(a)
    samples = 128
    buffer = DSRAM
    state = DSRAM + 0x400

    # fill the sample buffer
    a.li(1, buffer)
    a.li(2, buffer + 4 * samples)
    a.li(3, 0x1357_9BDF)
    a.label("fill")
    a.slli(4, 3, 13)
    a.xor(3, 3, 4)
    a.srli(4, 3, 17)
    a.xor(3, 3, 4)
    a.slli(4, 3, 5)
    a.xor(3, 3, 4)
    a.sw(3, 0, 1)
    a.addi(1, 1, 4)
    a.bne(1, 2, "fill")
    emit_marker(a, 1)

    # filter, checksum and scale the buffer, unrolled by four
    a.li(3, 12)
    a.li(5, 0)
    a.li(6, 0xFFFF_FFFF)
    a.li(7, 0)
    a.label("pass")
    a.li(1, buffer)
    a.li(2, buffer + 4 * samples)
    a.label("block")
    a.lw(8, 0, 1)
    a.lw(9, 4, 1)
    a.lw(10, 8, 1)
    a.lw(11, 12, 1)
    for register in range(8, 12):
        a.add(5, 5, register)
        a.srai(12, register, 3)
        a.sub(13, register, 12)
        a.xor(6, 6, 13)
        a.slli(12, 6, 1)
        a.srli(4, 6, 31)
        a.or_(6, 12, 4)
        a.add(7, 7, 13)
    a.sw(13, 0, 1)
    a.sw(6, 4, 1)
    a.sw(5, 8, 1)
    a.sw(7, 12, 1)
    a.addi(1, 1, 16)
    a.bne(1, 2, "block")
    a.li(4, state)
    a.sw(5, 0, 4)
    a.sw(6, 4, 4)
    a.addi(3, 3, -1)
    a.bne(3, 0, "pass")
    emit_marker(a, 2)
    emit_result(a, 5)
    emit_result(a, 6)
    emit_result(a, 7)
    emit_end(a)
    return finish(a)


def program_bus():
    a = Assembler()
    emit_prologue(a)
    rng = random.Random(7)

    # words to both chip selects, then read back
    for base in (BUS0 + 0x1000, BUS1 + 0x0002_0000):
        a.li(8, base)
        for index in range(6):
            a.li(9, rng.getrandbits(32))
            a.sw(9, 4 * index, 8)
        for index in range(6):
            a.lw(10, 4 * index, 8)
            emit_result(a, 10)
        a.li(8, base + 0x0FFF_0000 - (base & 0x0FFF_0000) - 0x100)
        a.li(9, 0xC3A5_5A3C ^ base)
        a.sw(9, 0xFC, 8)
        a.lw(10, 0xFC, 8)
        emit_result(a, 10)

    # sub-word loads from the board, each lane
    a.li(8, BUS1 + 0x400)
    for offset in range(4):
        a.lb(10, offset, 8)
        emit_result(a, 10)
        a.lbu(10, offset, 8)
        emit_result(a, 10)
    for offset in (0, 2):
        a.lh(10, offset, 8)
        emit_result(a, 10)
        a.lhu(10, offset, 8)
        emit_result(a, 10)

    # sub-word stores to the board fault and make no access
    a.li(8, BUS0 + 0x2000)
    a.li(9, 0x1122_3344)
    a.sb(9, 0, 8)
    a.sh(9, 2, 8)
    a.sb(9, 3, 8)
    a.lw(10, 0, 8)
    emit_result(a, 10)

    # back to back accesses from a loop
    a.li(8, BUS0 + 0x3000)
    a.li(7, BUS0 + 0x3000 + 4 * 12)
    a.li(9, 0x0F1E_2D3C)
    a.label("stream")
    a.sw(9, 0, 8)
    a.lw(10, 0, 8)
    a.add(9, 9, 10)
    a.addi(8, 8, 4)
    a.bne(8, 7, "stream")
    emit_result(a, 9)
    emit_end(a)
    return finish(a)


def program_irq():
    a = Assembler()
    emit_prologue(a)
    t0, t1, t2 = SCRATCH
    board, io = 8, 9
    a.li(board, BOARD)
    a.li(io, IO)

    def raise_lines(levels):
        a.li(5, levels)
        a.sw(5, BOARD_IRQ, board)
        label = "irq_seen_%d" % a.here
        a.label(label)
        a.lw(6, IRQ_IN, io)
        a.bne(6, 5, label)
        a.csrr(7, "mip")
        emit_result(a, 7)

    def wait_loop():
        label = "irq_loop_%d" % a.here
        a.label(label)
        a.j(label)

    # each line alone
    for line in range(4):
        raise_lines(1 << line)
        a.li(5, 1 << (16 + line))
        a.csrw("mie", 5)
        a.csrrsi(0, "mstatus", 0x8)
        wait_loop()
        a.csrrci(0, "mstatus", 0x8)
        a.csrr(7, "mstatus")
        emit_result(a, 7)

    # three lines at once are taken lowest first
    raise_lines(0b1110)
    a.li(5, 0xF << 16)
    a.csrw("mie", 5)
    a.csrrsi(0, "mstatus", 0x8)
    wait_loop()
    wait_loop()
    wait_loop()
    a.csrrci(0, "mstatus", 0x8)

    # a line that is not enabled, then one with MIE clear, is not taken
    raise_lines(0b0100)
    a.li(5, 0b1011 << 16)
    a.csrw("mie", 5)
    a.csrrsi(0, "mstatus", 0x8)
    for _ in range(8):
        a.nop()
    a.csrrci(0, "mstatus", 0x8)
    a.li(5, 0xF << 16)
    a.csrw("mie", 5)
    for _ in range(8):
        a.nop()
    emit_result(a, 5)
    a.li(5, 0)
    a.sw(5, BOARD_IRQ, board)
    a.label("irq_low")
    a.lw(6, IRQ_IN, io)
    a.bne(6, 0, "irq_low")
    a.csrw("mie", 0)

    # IRQ_IN polled from every offset after the bus write that moves a line,
    # so that a poll falls into each clk cycle around the input's capture
    for offset in range(8):
        a.li(5, 1 << (offset % 4))
        a.sw(5, BOARD_IRQ, board)
        for _ in range(offset):
            a.nop()
        label = "irq_rise_%d" % offset
        a.label(label)
        a.lw(6, IRQ_IN, io)
        a.bne(6, 5, label)
        a.sw(0, BOARD_IRQ, board)
        for _ in range(offset):
            a.nop()
        label = "irq_fall_%d" % offset
        a.label(label)
        a.lw(6, IRQ_IN, io)
        a.bne(6, 0, label)
    emit_result(a, 6)

    # gpio: the board lets go of the low byte, the chip drives it
    a.li(5, 0xFF00)
    a.sw(5, BOARD_DRIVE_EN, board)
    a.li(5, 0xA500)
    a.sw(5, BOARD_DRIVE_VALUE, board)
    a.lw(6, BOARD_DRIVE_EN, board)
    emit_result(a, 6)
    a.li(5, 0x0F)
    a.sw(5, GPIO_OE, io)
    a.li(5, 0x35)
    a.sw(5, GPIO_OUT, io)
    a.li(5, 0xFF)
    a.sw(5, GPIO_OE, io)
    for value in (0xC3, 0x5A, 0x3C, 0x81):
        a.li(5, value)
        a.sw(5, GPIO_OUT, io)
        emit_marker(a, value)
    a.lw(6, GPIO_OUT, io)
    emit_result(a, 6)
    a.lw(6, GPIO_OE, io)
    emit_result(a, 6)
    label = "gpio_in_wait"
    a.label(label)
    a.lw(6, GPIO_IN, io)
    a.li(7, 0xA581)
    a.bne(6, 7, label)
    emit_result(a, 6)
    a.lbu(6, GPIO_IN + 1, io)
    emit_result(a, 6)
    a.li(5, 0x7700)
    a.sw(5, BOARD_DRIVE_VALUE, board)
    label = "gpio_in_wait_2"
    a.label(label)
    a.lhu(6, GPIO_IN, io)
    a.li(7, 0x7781)
    a.bne(6, 7, label)
    emit_result(a, 6)
    a.sw(0, GPIO_OE, io)
    a.li(5, 0xFFFF)
    a.sw(5, BOARD_DRIVE_EN, board)
    emit_end(a)
    return finish(a)


def program_march():
    a = Assembler()
    a.lui(RESULT, BUS0 >> 12)
    a.lui(8, DSRAM >> 12)
    for index in range(4):
        a.lw(9, 4 * index, 8)
        a.sw(9, 4 * index, RESULT)
    emit_end(a)
    for index in range(4):
        a.data[index] = 0x1111_1111 * (3 * index + 1)
    return finish(a)


# The fault program serves the recovery, phase and repair runs.  Its table A
# holds a pointer and a data word for each of 16 bus writes, and a gpio word
# written right after each of them; table B is read only on command 2.

FAULT_TABLE_A = 0x00         # data SRAM word index
FAULT_TABLE_B = 0x30
FAULT_TABLE_ENTRIES = 16


def fault_pointer(index):
    # entries 12 to 15 carry address bit 19, where the board adds wait states
    return BUS0 + 0x4000 + 0x10 * index + (0x8_0000 if index >= 12 else 0)


def program_fault():
    a = Assembler()
    emit_prologue(a)
    t0, t1, t2 = SCRATCH
    rng = random.Random(5)
    for index in range(FAULT_TABLE_ENTRIES):
        base = FAULT_TABLE_A + 3 * index
        a.data[base] = fault_pointer(index)
        a.data[base + 1] = rng.getrandbits(32)
        a.data[base + 2] = rng.getrandbits(8)
        a.data[FAULT_TABLE_B + index] = rng.getrandbits(32)

    # live registers x1 to x6 for the dump
    for register in range(1, 7):
        a.li(register, rng.getrandbits(32))
    a.li(7, BOARD)
    a.li(8, 0xFF00)
    a.sw(8, BOARD_DRIVE_EN, 7)
    a.lw(8, BOARD_DRIVE_EN, 7)
    a.li(7, IO)
    a.li(8, 0xFF)
    a.sw(8, GPIO_OE, 7)

    a.label("cycle")
    emit_checkpoint(a, 1)
    a.beq(t0, 0, "finish")

    # traffic while the bench injects
    a.li(7, BUS1 + 0x8000)
    a.li(8, 32)
    a.label("traffic")
    a.sw(1, 0, 7)
    a.lw(9, 0, 7)
    for register in range(1, 6):
        a.add(register, register, register + 1)
    a.xor(6, 6, 9)
    a.addi(7, 7, 4)
    a.addi(8, 8, -1)
    a.bne(8, 0, "traffic")
    emit_checkpoint(a, 2)
    a.addi(t0, t0, -2)
    a.beq(t0, 0, "table_b")

    # table A: pointer, data and gpio word
    a.li(7, DSRAM + 4 * FAULT_TABLE_A)
    a.li(8, FAULT_TABLE_ENTRIES)
    a.lui(12, IO >> 12)
    a.label("table_a")
    a.lw(9, 0, 7)
    a.lw(10, 4, 7)
    a.lw(11, 8, 7)
    a.sw(10, 0, 9)
    a.sw(11, GPIO_OUT, 12)
    a.label("table_add")
    a.add(1, 1, 10)
    a.addi(7, 7, 12)
    a.addi(8, 8, -1)
    a.bne(8, 0, "table_a")
    a.j("dump")

    a.label("table_b")
    a.li(7, DSRAM + 4 * FAULT_TABLE_B)
    a.li(8, FAULT_TABLE_ENTRIES)
    a.label("table_b_loop")
    a.lw(10, 0, 7)
    a.label("table_b_store")
    a.sw(10, 0x100, RESULT)
    a.addi(7, 7, 4)
    a.addi(8, 8, -1)
    a.bne(8, 0, "table_b_loop")

    # registers and csrs reach the bus
    a.label("dump")
    emit_dump(a, 1, 14)
    for name in ("mscratch", "mtvec", "mie", "mstatus"):
        a.csrr(t0, name)
        emit_result(a, t0)
    a.li(t0, BUS0 + 0x0100_0000)
    a.bltu(RESULT, t0, "cycle")
    a.li(RESULT, BUS0)
    a.j("cycle")

    a.label("finish")
    emit_end(a)
    a.symbols = [a.labels["table_add"] // 4, FAULT_TABLE_A, FAULT_TABLE_B, a.labels["table_b_store"] // 4]
    return finish(a)


# Each pass of the loop makes three bus accesses, the last to BUS0 + 8, and
# then about 7.7 us of data SRAM accesses with no bus access and no stall, so
# that an SPI write started at that access ends inside the burst. The burst
# keeps above data word 15, which the bench reads back as zero.
RESETS_BURST = 96


def program_resets():
    a = Assembler()
    a.lui(1, BUS0 >> 12)
    a.sw(0, 0, 1)
    a.li(5, DSRAM + 0x100)
    a.label("loop")
    a.lw(2, 4, 1)
    a.addi(2, 2, 1)
    a.sw(2, 4, 1)
    a.addi(3, 3, 1)
    a.sw(3, 8, 1)
    a.li(4, RESETS_BURST)
    a.label("burst")
    a.lw(6, 0, 5)
    a.lw(7, 4, 5)
    a.sw(3, 8, 5)
    a.sw(4, 0, 5)
    a.sw(6, 4, 5)
    a.addi(4, 4, -1)
    a.bne(4, 0, "burst")
    a.j("loop")
    return finish(a)


# The scrub program runs a short burst of traffic on each command at
# checkpoint 1, so that the bench paces the bus while the scrub timer runs its
# millions of cycles. The counter in the data SRAM moves in steps of 64, which
# keeps bit 5 of that word at 0 for the run with a stuck data bit in replica B.
# x6 to x10, RESULT, mscratch and mtvec reach the bus only in the dump
# (command 2), so a flop upset among them stays latent until then.
SCRUB_BURST = 12
SCRUB_COUNTER = 0            # data SRAM word index
SCRUB_TRAFFIC = BUS1 + 0x1_0000


def program_scrub():
    a = Assembler()
    emit_prologue(a)
    t0, t1, t2 = SCRATCH
    rng = random.Random(9)
    for register in range(6, 11):
        a.li(register, rng.getrandbits(32))
    a.li(2, DSRAM + 4 * SCRUB_COUNTER)
    a.li(3, SCRUB_TRAFFIC)
    a.li(5, IO)
    a.li(4, BOARD)
    a.li(t0, 0xFF00)
    a.sw(t0, BOARD_DRIVE_EN, 4)
    a.li(t0, 0xFF)
    a.sw(t0, GPIO_OE, 5)
    a.data[SCRUB_COUNTER] = 0

    a.label("cycle")
    emit_checkpoint(a, 1)
    a.beq(t0, 0, "finish")
    a.addi(t1, t0, -2)
    a.beq(t1, 0, "dump")

    # burst: counter through the data SRAM, gpio and the bus
    a.li(4, SCRUB_BURST)
    a.label("burst")
    a.lw(1, 0, 2)
    a.addi(1, 1, 64)
    a.sw(1, 0, 2)
    a.srli(t0, 1, 6)
    a.sw(t0, GPIO_OUT, 5)
    a.andi(t1, t0, 0x3F)
    a.slli(t1, t1, 2)
    a.add(t1, t1, 3)
    a.sw(t0, 0, t1)
    a.lw(t2, 0, t1)
    a.addi(4, 4, -1)
    a.bne(4, 0, "burst")
    a.j("cycle")

    # dump of the registers that nothing else reads
    a.label("dump")
    emit_dump(a, 6, 10)
    for name in ("mscratch", "mtvec"):
        a.csrr(t0, name)
        emit_result(a, t0)
    a.li(t0, BUS0 + 0x0100_0000)
    a.bltu(RESULT, t0, "cycle")
    a.li(RESULT, BUS0)
    a.j("cycle")

    a.label("finish")
    emit_end(a)
    return finish(a)


# OUTPUT

def finish(a):
    words = a.assemble()
    if len(words) > 1024:
        raise ValueError("program too long")
    data_length = max(a.data) + 1 if a.data else 0
    return words, [a.data.get(index, 0) for index in range(data_length)], a.symbols


PROGRAMS = {
    "isa": program_isa,
    "workload": program_workload,
    "bus": program_bus,
    "irq": program_irq,
    "march": program_march,
    "fault": program_fault,
    "resets": program_resets,
    "scrub": program_scrub,
}


# An image holds the instruction SRAM words from @000 and the data SRAM words
# from @400. At @600 follow the data word count (bits 31:16) with the
# instruction word count (bits 15:0), then the symbols that the bench needs
# (fault program: word address of the table A add, word indexes of tables A
# and B, word address of the table B store).
def write_image(path, name, words, data, symbols):
    with open(path, "w") as out:
        out.write("// Made by tests/cases/make_programs.py (program %s); do not edit.\n" % name)
        out.write("@000\n")
        for word in words:
            out.write("%08x\n" % word)
        if data:
            out.write("@400\n")
            for word in data:
                out.write("%08x\n" % word)
        out.write("@600\n%04x%04x\n" % (len(data), len(words)))
        for value in symbols:
            out.write("%08x\n" % value)


def main():
    folder = os.path.dirname(os.path.abspath(__file__))
    for name, build in PROGRAMS.items():
        words, data, symbols = build()
        write_image(os.path.join(folder, name + ".hex"), name, words, data, symbols)
        print("%-9s %4d instruction words, %3d data words" % (name, len(words), len(data)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
