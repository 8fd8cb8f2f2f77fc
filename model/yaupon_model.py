# Reference model of the Yaupon-CPA array at the level of its ports

PE_COUNT = 32
RF_ENTRIES = 8
MEM_BYTES = 512
LINE_SLOTS = 20
LINE_COUNT = 25
LINE_WORDS = 160
RX_LINE_MAX = 23
COEF_COUNT = 8
QUEUE_DEPTH = 2

KIND_INSTR = 0
KIND_HEADER = 1
KIND_DATA = 2
KIND_CRC = 3

ENTRY_OP = 0
ENTRY_WAIT_LOAD = 1
ENTRY_WAIT_READ = 2
ENTRY_WAIT_PENDING = 3
END_ENTRY = (1 << 48) - 1

OPCODES = {
    'NOP': 0x00, 'ADD': 0x01, 'SUB': 0x02, 'AND': 0x03, 'OR': 0x04,
    'XOR': 0x05, 'SHL': 0x06, 'SHR': 0x07, 'SRA': 0x08, 'MIN': 0x09,
    'MAX': 0x0A, 'ABSD': 0x0B, 'MOV': 0x0C, 'CMPEQ': 0x0D, 'CMPLT': 0x0E,
    'CMPLTU': 0x0F, 'MUL': 0x10, 'MAC': 0x11, 'RDACC': 0x12, 'PEID': 0x13,
    'LD': 0x14, 'ST': 0x15, 'SEND': 0x16, 'LDLINE': 0x20, 'RDLINE': 0x21,
    'SYNC': 0x22, 'CLRERR': 0x23,
}
OPCODE_NAMES = {code: name for name, code in OPCODES.items()}
TOP_LEVEL = ('LDLINE', 'RDLINE', 'SYNC', 'CLRERR')

BSEL_REG = 0
BSEL_IMM = 1
BSEL_COEF = 2
BSEL_ILLEGAL = 3

COND_ALWAYS = 0
COND_FLAG = 1
COND_NOT_FLAG = 2
COND_PENDING = 3

ERROR_PACKET = 0x1
ERROR_SLOT = 0x2
ERROR_ILLEGAL = 0x4

# A cond-11 op right after a SEND sees pending high only when a message of
# that SEND travels this far, so pending outlasts any hold of the next op.
PENDING_MIN_HOPS = 8


class ModelError(Exception):
    """The program asks for something whose outcome the interface leaves open."""


# Word encoding

def instr(name, rd=0, ra=0, rb=0, bsel=BSEL_REG, cond=COND_ALWAYS, imm=0, opcode=None):
    code = OPCODES[name] if opcode is None else opcode
    for value, limit in ((rd, 16), (ra, 16), (rb, 16), (bsel, 4), (cond, 4), (imm, 1 << 16), (code, 64)):
        if not 0 <= value < limit:
            raise ValueError('field out of range in %s' % name)
    return (code << 32) | (rd << 28) | (ra << 24) | (rb << 20) | (bsel << 18) | (cond << 16) | imm


def header_word(count, free=0):
    return (KIND_HEADER << 38) | ((free & ((1 << 34) - 1)) << 4) | (count & 0xF)


def data_word(address, value, free=0):
    return (KIND_DATA << 38) | ((free & ((1 << 18) - 1)) << 20) | ((address & 0xF) << 16) | (value & 0xFFFF)


def crc_word(crc, free=0):
    return (KIND_CRC << 38) | ((free & ((1 << 22) - 1)) << 16) | (crc & 0xFFFF)


def crc16_update(crc, data):
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else (crc << 1)
            crc &= 0xFFFF
    return crc


def word_bytes(word):
    return [(word >> shift) & 0xFF for shift in (32, 24, 16, 8, 0)]


def packet_crc(words):
    crc = 0xFFFF
    for word in words:
        crc = crc16_update(crc, word_bytes(word))
    return crc


def op_entry(op_data, idle=0):
    if not 0 <= idle < 64:
        raise ValueError('idle count out of range')
    return (ENTRY_OP << 46) | (idle << 40) | (op_data & ((1 << 40) - 1))


def wait_entry(kind, count=0):
    return (kind << 46) | (count & 0xFF)


def describe(op_data):
    fields = decode(op_data)
    kind = fields['kind']
    if kind == KIND_HEADER:
        return 'header N=%d' % (op_data & 0xF)
    if kind == KIND_DATA:
        return 'data reg %d = 0x%04x' % ((op_data >> 16) & 0xF, op_data & 0xFFFF)
    if kind == KIND_CRC:
        return 'crc 0x%04x' % (op_data & 0xFFFF)
    name = OPCODE_NAMES.get(fields['opcode'])
    if name is None:
        return 'illegal opcode 0x%02x' % fields['opcode']
    if name in TOP_LEVEL:
        if name in ('LDLINE', 'RDLINE'):
            text = '%s %d' % (name, fields['imm'] & 0x1F)
        elif name == 'CLRERR':
            text = 'CLRERR 0x%04x' % fields['imm']
        else:
            text = name
        return text + (' bsel 11' if fields['bsel'] == BSEL_ILLEGAL else '')
    if name == 'NOP':
        return name
    operand = ('r%d' % fields['rb'], '#%d' % fields['imm'], 'coef%d' % (fields['imm'] & 7), 'bsel 11')[fields['bsel']]
    if name in ('LD', 'ST'):
        operand = '[%s]' % operand
    if name == 'PEID':
        text = 'PEID r%d' % fields['rd']
    elif name in ('MOV', 'RDACC', 'LD'):
        text = '%s r%d, %s' % (name, fields['rd'], operand)
    elif name in ('ST', 'SEND', 'MUL', 'MAC', 'CMPEQ', 'CMPLT', 'CMPLTU'):
        text = '%s r%d, %s' % (name, fields['ra'], operand)
    else:
        text = '%s r%d, r%d, %s' % (name, fields['rd'], fields['ra'], operand)
    return text + ('', ' if F', ' if !F', ' if pending')[fields['cond']]


def decode(op_data):
    return {
        'kind': (op_data >> 38) & 3,
        'opcode': (op_data >> 32) & 0x3F,
        'rd': (op_data >> 28) & 0xF,
        'ra': (op_data >> 24) & 0xF,
        'rb': (op_data >> 20) & 0xF,
        'bsel': (op_data >> 18) & 3,
        'cond': (op_data >> 16) & 3,
        'imm': op_data & 0xFFFF,
    }


# Arithmetic

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate16(value):
    return max(-0x8000, min(0x7FFF, value)) & 0xFFFF


def line_of(address):
    return address // LINE_SLOTS if address < LINE_COUNT * LINE_SLOTS else None


class OrderFree:
    """A line-memory byte that any of several messages may have written last."""

    def __init__(self, value, candidates):
        self.value = value
        self.candidates = frozenset(candidates)


class Message:
    def __init__(self, send_index, source, dest, slot, payload):
        self.send_index = send_index
        self.source = source
        self.dest = dest
        self.slot = slot
        self.payload = payload


class YauponModel:
    def __init__(self, rf_entries=RF_ENTRIES):
        self.rf_entries = rf_entries
        self.regs = [[None] * rf_entries for _ in range(PE_COUNT)]
        self.flag = [None] * PE_COUNT
        self.acc = [None] * PE_COUNT
        self.mem = [[None] * MEM_BYTES for _ in range(PE_COUNT)]

        self.rx_line = 0
        self.coef = [0] * COEF_COUNT
        self.mode = 0
        self.packet = None

        self.error = 0
        self.loads_issued = 0
        self.reads_issued = 0
        self.loading = set()
        self.reading = set()

        self.phase_messages = []
        self.send_count = 0
        self.hint = None

        self.pixel_queue = []
        self.pixels = []
        self.results = []
        self.cycle_bound = 0

    # Entry stream

    def step(self, entry):
        kind = (entry >> 46) & 3
        hint, self.hint = self.hint, None
        if kind == ENTRY_OP:
            self.cycle_bound += 1 + ((entry >> 40) & 0x3F)
            self.link_word(entry & ((1 << 40) - 1), (entry >> 40) & 0x3F, hint)
        elif kind == ENTRY_WAIT_LOAD:
            self.wait_load(entry & 0xFF)
        elif kind == ENTRY_WAIT_READ:
            self.wait_read(entry & 0xFF)
        else:
            self.wait_pending()

    def feed_pixels(self, words):
        self.pixel_queue.extend(words)

    def wait_load(self, count):
        # The bench waits for equality, so a later line must not be able to
        # complete first and step over the count.
        if count != self.loads_issued & 0xFF:
            raise ModelError('load wait for %d with %d lines queued' % (count, self.loads_issued))
        self.loading.clear()
        self.cycle_bound += 4

    def wait_read(self, count):
        if count != self.reads_issued & 0xFF:
            raise ModelError('read wait for %d with %d lines queued' % (count, self.reads_issued))
        self.reading.clear()
        self.cycle_bound += 4

    def wait_pending(self):
        self.settle_messages()

    def finish(self):
        if self.loading or self.reading:
            raise ModelError('lines still loading or reading at the end')
        if self.phase_messages:
            raise ModelError('messages still in flight at the end')
        if self.packet is not None:
            raise ModelError('packet still open at the end')
        if self.pixel_queue:
            raise ModelError('%d pixel words never loaded' % len(self.pixel_queue))
        return {
            'error': self.error,
            'load_count': self.loads_issued & 0xFF,
            'read_count': self.reads_issued & 0xFF,
        }

    # Link words

    def link_word(self, word, idle, hint):
        kind = (word >> 38) & 3
        if kind == KIND_HEADER:
            if self.packet is not None:
                self.error |= ERROR_PACKET
            count = word & 0xF
            if count == 0:
                self.error |= ERROR_PACKET
                self.packet = None
            else:
                self.packet = {'count': count, 'writes': [], 'bad': False,
                               'crc': crc16_update(0xFFFF, word_bytes(word))}
        elif kind == KIND_DATA:
            self.packet_data(word)
        elif kind == KIND_CRC:
            self.packet_crc(word)
        else:
            if self.packet is not None:
                self.error |= ERROR_PACKET
                self.packet = None
            self.instruction(word, idle, hint)

    def packet_data(self, word):
        packet = self.packet
        if packet is None:
            self.error |= ERROR_PACKET
            return
        if len(packet['writes']) == packet['count']:
            self.error |= ERROR_PACKET
            self.packet = None
            return
        address = (word >> 16) & 0xF
        value = word & 0xFFFF
        legal = (address == 0 and value <= RX_LINE_MAX) or 1 <= address <= 8 or (address == 9 and value < 4)
        if not legal:
            packet['bad'] = True
        packet['writes'].append((address, value))
        packet['crc'] = crc16_update(packet['crc'], word_bytes(word))

    def packet_crc(self, word):
        packet, self.packet = self.packet, None
        if packet is None:
            self.error |= ERROR_PACKET
            return
        if len(packet['writes']) != packet['count'] or packet['bad'] or packet['crc'] != word & 0xFFFF:
            self.error |= ERROR_PACKET
            return
        for address, value in packet['writes']:
            if address == 0:
                # The commit waits for pending low, so every message in
                # flight lands in the old line pair.
                self.settle_messages()
                self.rx_line = value
            elif address <= 8:
                self.coef[address - 1] = value
            else:
                self.mode = value

    # Instructions

    def instruction(self, word, idle, hint):
        fields = decode(word)
        name = OPCODE_NAMES.get(fields['opcode'])
        bsel = fields['bsel']
        illegal = (name is None or bsel == BSEL_ILLEGAL
                   or (name in ('LD', 'ST') and bsel == BSEL_REG)
                   or (name in ('LDLINE', 'RDLINE') and (fields['imm'] & 0x1F) >= LINE_COUNT))
        if illegal:
            self.error |= ERROR_ILLEGAL
            return
        if name == 'LDLINE':
            self.load_line(fields['imm'] & 0x1F)
        elif name == 'RDLINE':
            self.read_line(fields['imm'] & 0x1F)
        elif name == 'SYNC':
            self.settle_messages()
            self.hint = 'low'
        elif name == 'CLRERR':
            self.clear_errors(fields['imm'] & 7)
        elif name != 'NOP':
            self.pe_instruction(name, fields, idle, hint)

    def clear_errors(self, selected):
        # Packet and illegal-instruction errors are set by the word at issue,
        # so they are settled here. A dropped message may set bit 1 before or
        # after this CLRERR acts, which matters only when the CLRERR clears it.
        if selected & ERROR_SLOT and any(message.slot >= LINE_SLOTS for message in self.phase_messages):
            raise ModelError('CLRERR of status_error[1] while a dropped message may still be in flight')
        self.error &= ~selected

    def operand_b(self, pe, fields):
        if fields['bsel'] == BSEL_REG:
            return self.read_reg(pe, fields['rb'])
        if fields['bsel'] == BSEL_IMM:
            return fields['imm']
        return self.coef[fields['imm'] & 7]

    def read_reg(self, pe, index):
        if index >= self.rf_entries:
            return 0
        value = self.regs[pe][index]
        if value is None:
            raise ModelError('PE %d reads r%d before it is written' % (pe, index))
        return value

    def write_reg(self, pe, index, value):
        if index < self.rf_entries:
            self.regs[pe][index] = value & 0xFFFF

    def condition(self, pe, cond, pending):
        if cond == COND_ALWAYS:
            return True
        if cond == COND_PENDING:
            return pending
        if self.flag[pe] is None:
            raise ModelError('PE %d tests F before it is written' % pe)
        return self.flag[pe] if cond == COND_FLAG else not self.flag[pe]

    def pending_for(self, name, fields, idle, hint):
        if fields['cond'] != COND_PENDING:
            return None
        if name == 'SEND':
            # A SEND is judged after it is taken, and pending is high from
            # the cycle after that, so it always sees its own record
            return True
        if hint == 'low':
            return False
        if hint == 'high' and idle == 0:
            return True
        raise ModelError('cond 11 is predictable only right after a SEND or a SYNC')

    def pe_instruction(self, name, fields, idle, hint):
        pending = self.pending_for(name, fields, idle, hint)
        sat = self.mode & 1
        accsat = self.mode & 2
        rd, ra = fields['rd'], fields['ra']

        # Memory and message ops
        if name in ('LD', 'ST'):
            address = self.operand_b(0, fields) & 0x1FF
            self.check_memory_access(name, address)
            self.cycle_bound += 1
        messages = []

        for pe in range(PE_COUNT):
            if not self.condition(pe, fields['cond'], pending):
                continue
            if name == 'PEID':
                self.write_reg(pe, rd, pe)
                continue
            b = self.operand_b(pe, fields)
            if name == 'MOV':
                self.write_reg(pe, rd, b)
                continue
            if name == 'LD':
                byte = self.mem[pe][address]
                if byte is None or isinstance(byte, OrderFree):
                    raise ModelError('LD of an unwritten or order-free byte at %d in PE %d' % (address, pe))
                self.write_reg(pe, rd, byte)
                continue
            if name == 'RDACC':
                if self.acc[pe] is None:
                    raise ModelError('PE %d reads ACC before it is written' % pe)
                value = signed(self.acc[pe], 24) >> (b & 15)
                self.write_reg(pe, rd, saturate16(value) if accsat else value & 0xFFFF)
                continue

            a = self.read_reg(pe, ra)
            if name == 'ST':
                self.mem[pe][address] = a & 0xFF
            elif name == 'SEND':
                messages.append(Message(self.send_count, pe, b & 0x1F, (b >> 5) & 0x1F, a))
            elif name in ('MUL', 'MAC'):
                product = (a & 0xFF) * signed(b, 8)
                if name == 'MAC':
                    if self.acc[pe] is None:
                        raise ModelError('PE %d accumulates into an unwritten ACC' % pe)
                    product += self.acc[pe]
                self.acc[pe] = product & 0xFFFFFF
            elif name in ('CMPEQ', 'CMPLT', 'CMPLTU'):
                if name == 'CMPEQ':
                    self.flag[pe] = a == b
                elif name == 'CMPLT':
                    self.flag[pe] = signed(a, 16) < signed(b, 16)
                else:
                    self.flag[pe] = a < b
            else:
                self.write_reg(pe, rd, self.alu(name, a, b, sat))

        if name == 'SEND':
            self.send(messages)

    @staticmethod
    def alu(name, a, b, sat):
        sa, sb = signed(a, 16), signed(b, 16)
        if name == 'ADD':
            return saturate16(sa + sb) if sat else a + b
        if name == 'SUB':
            return saturate16(sa - sb) if sat else a - b
        if name == 'AND':
            return a & b
        if name == 'OR':
            return a | b
        if name == 'XOR':
            return a ^ b
        if name == 'SHL':
            return a << (b & 15)
        if name == 'SHR':
            return a >> (b & 15)
        if name == 'SRA':
            return sa >> (b & 15)
        if name == 'MIN':
            return min(sa, sb)
        if name == 'MAX':
            return max(sa, sb)
        if name == 'ABSD':
            return abs(sa - sb)
        raise AssertionError(name)

    # Line memory hazards

    def rx_lines(self):
        return (self.rx_line, self.rx_line + 1)

    def check_memory_access(self, name, address):
        line = line_of(address)
        if line is None:
            return
        if line in self.loading:
            raise ModelError('%s to line %d before its load is waited for' % (name, line))
        if name == 'ST' and line in self.reading:
            raise ModelError('ST to line %d before its read is waited for' % line)
        if self.phase_messages and line in self.rx_lines():
            raise ModelError('%s to receive line %d while messages are in flight' % (name, line))

    # Loader and reader

    def load_line(self, line):
        if line in self.reading:
            raise ModelError('LDLINE %d while that line is still being read' % line)
        if self.phase_messages and line in self.rx_lines():
            raise ModelError('LDLINE %d of a receive line while messages are in flight' % line)
        if len(self.pixel_queue) < LINE_WORDS:
            raise ModelError('LDLINE %d without pixel words' % line)
        words, self.pixel_queue = self.pixel_queue[:LINE_WORDS], self.pixel_queue[LINE_WORDS:]
        self.pixels.extend(words)
        for index, word in enumerate(words):
            for byte in range(4):
                column = 4 * index + byte
                self.mem[column % PE_COUNT][LINE_SLOTS * line + column // PE_COUNT] = (word >> (8 * byte)) & 0xFF
        self.loads_issued += 1
        self.loading.add(line)
        self.cycle_bound += LINE_WORDS

    def read_line(self, line):
        if line in self.loading:
            raise ModelError('RDLINE %d before its load is waited for' % line)
        if self.phase_messages and line in self.rx_lines():
            raise ModelError('RDLINE %d of a receive line while messages are in flight' % line)
        for index in range(LINE_WORDS):
            word = 0
            mask = 0
            for byte in range(4):
                column = 4 * index + byte
                value = self.mem[column % PE_COUNT][LINE_SLOTS * line + column // PE_COUNT]
                if value is None:
                    raise ModelError('RDLINE %d of an unwritten byte (column %d)' % (line, column))
                if isinstance(value, OrderFree):
                    mask |= 0xFF << (8 * byte)
                    value = value.value
                word |= value << (8 * byte)
            self.results.append((word, mask))
        self.reads_issued += 1
        self.reading.add(line)
        self.cycle_bound += LINE_WORDS

    # Messages

    def send(self, messages):
        self.send_count += 1
        if not messages:
            return
        for line in self.rx_lines():
            if line in self.loading or line in self.reading:
                raise ModelError('SEND while receive line %d is still loading or reading' % line)
        if any(message.slot >= LINE_SLOTS for message in messages):
            self.error |= ERROR_SLOT
        hops = max(abs(message.dest - message.source) for message in messages)
        per_dest = {}
        for message in messages:
            per_dest[message.dest] = per_dest.get(message.dest, 0) + 1
        self.cycle_bound += 8 + hops + 2 * max(per_dest.values())
        if hops >= PENDING_MIN_HOPS:
            self.hint = 'high'
        self.phase_messages.extend(messages)

    def settle_messages(self):
        # Pending is low here, so every message of the phase is written.
        messages, self.phase_messages = self.phase_messages, []
        self.cycle_bound += 8
        if not messages:
            return
        first_send = messages[0].send_index
        groups = {}
        for message in messages:
            if message.slot < LINE_SLOTS:
                groups.setdefault((message.dest, message.slot), []).append(message)
        low_line, high_line = self.rx_lines()
        for (dest, slot), group in sorted(groups.items()):
            low = LINE_SLOTS * low_line + slot
            high = LINE_SLOTS * high_line + slot
            if len(group) == 1:
                payloads = [group[0].payload]
            elif self.same_cycle_pair(group, first_send):
                # Same cycle from both lanes: the westbound one is written last.
                westbound = group[0] if group[0].source > dest else group[1]
                payloads = [westbound.payload]
            else:
                payloads = [message.payload for message in group]
            self.mem[dest][low] = self.merge_bytes([payload & 0xFF for payload in payloads])
            self.mem[dest][high] = self.merge_bytes([payload >> 8 for payload in payloads])

    @staticmethod
    def same_cycle_pair(group, first_send):
        # Only the first SEND after pending was low starts on an empty bus,
        # where arrival time is exactly the hop count.
        if len(group) != 2:
            return False
        one, two = group
        if one.send_index != first_send or two.send_index != first_send:
            return False
        dest = one.dest
        return (one.source - dest) == -(two.source - dest) != 0

    @staticmethod
    def merge_bytes(values):
        if len(set(values)) == 1:
            return values[0]
        return OrderFree(values[-1], values)


def run(entries, pixels, rf_entries=RF_ENTRIES):
    model = YauponModel(rf_entries)
    model.feed_pixels(pixels)
    for entry in entries:
        if entry == END_ENTRY:
            break
        model.step(entry)
    return model, model.finish()
