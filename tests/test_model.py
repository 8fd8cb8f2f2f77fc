#!/usr/bin/env python3
# Unit checks of the reference model against hand-computed values

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), 'model'))

import yaupon_model as ym  # noqa: E402

failures = []


def check(name, got, expected):
    if got != expected:
        failures.append('%s: got %r, expected %r' % (name, got, expected))


def raises(name, action):
    try:
        action()
    except ym.ModelError:
        return
    failures.append('%s: no ModelError' % name)


class Bench:
    def __init__(self):
        self.model = ym.YauponModel()

    def op(self, name, rd=0, ra=0, rb=0, imm=None, coef=None, cond=ym.COND_ALWAYS, idle=0):
        bsel = ym.BSEL_COEF if coef is not None else ym.BSEL_IMM if imm is not None else ym.BSEL_REG
        value = coef if coef is not None else imm if imm is not None else 0
        self.word(ym.instr(name, rd, ra, rb, bsel, cond, value & 0xFFFF), idle)

    def word(self, op_data, idle=0):
        self.model.step(ym.op_entry(op_data, idle))

    def packet(self, writes, crc_flip=0):
        words = [ym.header_word(len(writes))] + [ym.data_word(a, v) for a, v in writes]
        for word in words + [ym.crc_word(ym.packet_crc(words) ^ crc_flip)]:
            self.word(word)

    def reg(self, pe, index):
        return self.model.regs[pe][index]


# CRC
check('CRC-16/CCITT check value', ym.crc16_update(0xFFFF, b'123456789'), 0x29B1)

# ALU, flag and accumulator instructions
bench = Bench()
bench.op('PEID', rd=0)
bench.op('MOV', rd=1, imm=0x7FFF)
bench.op('MOV', rd=2, imm=0x8000)
bench.op('MOV', rd=3, imm=0x00F0)
alu = [
    ('ADD', 1, 0x8000), ('SUB', 2, 0x000F), ('AND', 3, 0x0000), ('OR', 3, 0x0FFF),
    ('XOR', 3, 0x0FFF), ('SHL', 3, 0x0F00), ('SHR', 2, 0x0800), ('SRA', 2, 0xF800),
    ('MIN', 2, 0x8000), ('MAX', 1, 0x7FFF), ('ABSD', 1, 0xFFFF),
]
immediates = {'ADD': 1, 'SUB': 0x7FF1, 'AND': 0x0F0F, 'OR': 0x0F0F, 'XOR': 0x0F0F, 'SHL': 4,
              'SHR': 0x0004, 'SRA': 4, 'MIN': 0x0001, 'MAX': 0xFFFF, 'ABSD': 0x8000}
for name, source, expected in alu:
    bench.op(name, rd=4, ra=source, imm=immediates[name])
    check(name, bench.reg(5, 4), expected)
before = [row[:] for row in bench.model.regs]
bench.op('NOP', rd=4, ra=1, imm=3)
check('NOP', bench.model.regs, before)
bench.op('MOV', rd=4, rb=0)
check('MOV', bench.reg(9, 4), 9)

# Registers above the file
above = ym.RF_ENTRIES
before = [row[:] for row in bench.model.regs]
bench.op('PEID', rd=above)
bench.op('MOV', rd=15, imm=0x1234)
check('writes above RF_ENTRIES', bench.model.regs, before)
bench.op('ADD', rd=5, ra=above, imm=7)
check('ra above RF_ENTRIES', bench.reg(9, 5), 7)
bench.op('ADD', rd=6, ra=1, rb=15)
check('rb above RF_ENTRIES', bench.reg(9, 6), 0x7FFF)

bench.op('CMPEQ', ra=0, imm=3)
check('CMPEQ', [bench.model.flag[pe] for pe in (2, 3)], [False, True])
bench.op('CMPLT', ra=2, imm=1)
check('CMPLT', bench.model.flag[0], True)
bench.op('CMPLTU', ra=2, imm=1)
check('CMPLTU', bench.model.flag[0], False)
bench.op('MOV', rd=6, imm=0xFF)
bench.op('MUL', ra=6, imm=0x80)
check('MUL', bench.model.acc[0], (-255 * 128) & 0xFFFFFF)
bench.op('MAC', ra=6, imm=0x7F)
check('MAC', bench.model.acc[0], (-255 * 128 + 255 * 127) & 0xFFFFFF)
bench.op('RDACC', rd=7, imm=0)
check('RDACC', bench.reg(0, 7), 0xFF01)
bench.op('CMPEQ', ra=0, imm=0)
bench.op('ADD', rd=7, ra=7, imm=1, cond=ym.COND_NOT_FLAG)
check('cond F clear', [bench.reg(0, 7), bench.reg(1, 7)], [0xFF01, 0xFF02])

# Packet into MODE, then the saturating forms
bench.packet([(9, 3)])
bench.op('ADD', rd=5, ra=1, imm=1)
check('ADD with MODE.SAT', bench.reg(0, 5), 0x7FFF)
bench.op('MUL', ra=6, imm=0x7F)
bench.op('MAC', ra=6, imm=0x7F)
bench.op('MAC', ra=6, imm=0x7F)
bench.op('RDACC', rd=5, imm=0)
check('RDACC with MODE.ACCSAT', bench.reg(0, 5), 0x7FFF)

# One packet error
bench.packet([(1, 0x1234)], crc_flip=1)
check('bad CRC sets status_error[0]', bench.model.error, ym.ERROR_PACKET)
bench.op('MOV', rd=5, coef=0)
check('bad CRC leaves COEF0', bench.reg(0, 5), 0)
bench.op('CLRERR', imm=7)
check('CLRERR of all bits', bench.model.error, 0)
bench.word(ym.instr('ADD', bsel=ym.BSEL_ILLEGAL))
check('bsel 11 is illegal', bench.model.error, ym.ERROR_ILLEGAL)

# Line memory, loader and reader
bench = Bench()
bench.model.feed_pixels([sum(((4 * j + b) & 0xFF) << (8 * b) for b in range(4)) for j in range(ym.LINE_WORDS)])
bench.op('LDLINE', imm=3)
raises('LD before the load wait', lambda: bench.op('LD', rd=0, imm=60))
bench.model.step(ym.wait_entry(ym.ENTRY_WAIT_LOAD, 1))
bench.op('LD', rd=0, imm=ym.LINE_SLOTS * 3 + 1)
check('LDLINE then LD', [bench.reg(0, 0), bench.reg(5, 0)], [32, 37])
bench.op('PEID', rd=1)
bench.op('ST', ra=1, imm=ym.LINE_SLOTS * 3 + 19)
bench.op('RDLINE', imm=3)
check('ST then RDLINE', bench.model.results[-1], (0x1F1E1D1C, 0))
check('RDLINE keeps the loaded word', bench.model.results[0], (0x03020100, 0))

# One message, then cond 11 right after SEND and after SYNC
bench.op('MOV', rd=2, imm=0)
bench.op('MOV', rd=3, imm=0)
bench.op('MOV', rd=4, imm=0xBEEF)
bench.op('CMPEQ', ra=1, imm=31)
bench.op('SEND', ra=4, imm=0 | (2 << 5), cond=ym.COND_FLAG)
bench.op('MOV', rd=2, imm=1, cond=ym.COND_PENDING)
raises('LD of a receive line in flight', lambda: bench.op('LD', rd=5, imm=2))
bench.op('SYNC')
bench.op('MOV', rd=3, imm=1, cond=ym.COND_PENDING)
check('cond 11 after SEND and after SYNC', [bench.reg(0, 2), bench.reg(0, 3)], [1, 0])
check('message bytes', [bench.model.mem[0][2], bench.model.mem[0][22]], [0xEF, 0xBE])
raises('cond 11 elsewhere', lambda: bench.op('MOV', rd=2, imm=1, cond=ym.COND_PENDING))

# A SEND with cond 11 sees its own record, even right after SYNC
bench.op('SYNC')
bench.op('SEND', ra=4, imm=1 | (3 << 5), cond=ym.COND_PENDING)
check('SEND with cond 11 after SYNC', len(bench.model.phase_messages), ym.PE_COUNT)
bench.op('SYNC')
bench.model.step(ym.wait_entry(ym.ENTRY_WAIT_READ, 1))
check('final status', bench.model.finish(), {'error': 0, 'load_count': 1, 'read_count': 1})

# CLRERR clears the bits that imm[2:0] selects
ALL_ERRORS = ym.ERROR_PACKET | ym.ERROR_SLOT | ym.ERROR_ILLEGAL


def error_bench():
    bench = Bench()
    bench.op('PEID', rd=0)
    bench.op('CMPEQ', ra=0, imm=3)
    return bench


def set_all_errors(bench):
    bench.packet([(1, 0x1234)], crc_flip=1)
    bench.word(ym.instr('NOP', opcode=0x30))
    bench.op('SEND', ra=0, imm=7 | (24 << 5), cond=ym.COND_FLAG)
    bench.op('SYNC')


bench = error_bench()
set_all_errors(bench)
check('three errors set', bench.model.error, ALL_ERRORS)
bench.op('CLRERR', imm=0)
check('CLRERR 0 clears nothing', bench.model.error, ALL_ERRORS)
bench.op('CLRERR', imm=0xFFF8)
check('CLRERR ignores imm[15:3]', bench.model.error, ALL_ERRORS)
for bit in range(3):
    set_all_errors(bench)
    bench.op('CLRERR', imm=1 << bit)
    check('CLRERR of bit %d alone' % bit, bench.model.error, ALL_ERRORS & ~(1 << bit))
set_all_errors(bench)
bench.op('CLRERR', imm=0xA5A5)
check('CLRERR 0xa5a5 clears bits 0 and 2', bench.model.error, ym.ERROR_SLOT)
bench.word(ym.instr('CLRERR', bsel=ym.BSEL_ILLEGAL, imm=7))
check('CLRERR with bsel 11 sets bit 2 and clears nothing', bench.model.error, ym.ERROR_SLOT | ym.ERROR_ILLEGAL)
bench.op('CLRERR', imm=0xFFFF)
check('CLRERR 0xffff clears all', bench.model.error, 0)

# A packet cut short by CLRERR sets bit 0 at the same edge
bench = error_bench()
bench.word(ym.instr('NOP', opcode=0x30))
bench.word(ym.header_word(2))
bench.word(ym.data_word(1, 0x1111))
bench.op('CLRERR', imm=4)
check('cut short by CLRERR with imm[0] = 0', bench.model.error, ym.ERROR_PACKET)
bench.word(ym.header_word(2))
bench.word(ym.data_word(1, 0x1111))
bench.op('CLRERR', imm=1)
check('cut short by CLRERR with imm[0] = 1', bench.model.error, 0)
check('cut-short packet not committed', bench.model.coef[0], 0)

# Dropped messages in flight: only a CLRERR of bit 1 depends on timing
bench = error_bench()
bench.word(ym.instr('NOP', opcode=0x30))
bench.packet([(1, 0x1234)], crc_flip=1)
bench.op('SEND', ra=0, imm=28 | (21 << 5), cond=ym.COND_FLAG)
bench.op('CLRERR', imm=5)
check('CLRERR with imm[1] = 0 and a drop in flight', bench.model.error, ym.ERROR_SLOT)
raises('CLRERR with imm[1] = 1 and a drop in flight', lambda: bench.op('CLRERR', imm=2))
raises('CLRERR 7 and a drop in flight', lambda: bench.op('CLRERR', imm=7))
bench.op('SYNC')
bench.op('CLRERR', imm=2)
check('CLRERR of bit 1 once pending is low', bench.model.error, 0)
bench.op('SEND', ra=0, imm=28 | (5 << 5), cond=ym.COND_FLAG)
bench.op('CLRERR', imm=7)
check('CLRERR 7 with only written messages in flight', bench.model.error, 0)
bench.op('SYNC')
check('no error after the written message', bench.model.finish()['error'], 0)

for failure in failures:
    print('FAIL ' + failure)
if failures:
    sys.exit(1)
print('PASS reference model unit checks')
