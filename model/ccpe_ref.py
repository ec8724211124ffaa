#!/usr/bin/env python3
# ============================================================================
# ccpe_ref.py : reference model of the protocol engine
# ============================================================================
"""Reference model of ccpe. Time is counted in instructions, not cycles."""

import collections
import sys

MASK32 = 0xFFFF_FFFF

# ----------------------------------------------------------------------------
# Packet formats
# ----------------------------------------------------------------------------
TYPES = {
    "GETS": 0x01, "GETM": 0x02, "UPGRADE": 0x03, "PUTM": 0x04,
    "INV": 0x08, "FWD_GETS": 0x09, "FWD_GETM": 0x0A, "RECALL": 0x0B,
    "DATA_S": 0x10, "DATA_E": 0x11, "ACK": 0x12, "WB_ACK": 0x13,
    "OWNER_DATA": 0x14, "CFG_RSP": 0x1D, "CFG_WR": 0x1E, "CFG_RD": 0x1F,
}

HEADER_FIELDS = [
    # name, low bit, width
    ("type", 0, 5), ("data", 5, 1), ("multicast", 6, 1),
    ("dest", 8, 6), ("src", 14, 6), ("requester", 20, 6), ("tag", 26, 6),
    ("epoch", 32, 4), ("groups", 36, 8), ("members", 44, 8),
    ("address", 64, 40), ("sw", 104, 24),
]

MEM_FIELDS = [
    ("kind", 0, 4), ("qid", 5, 3), ("row", 8, 7), ("epoch", 15, 4),
    ("local_write", 20, 1), ("address", 64, 40),
]

POOLS = [(0, 40), (40, 32), (72, 32), (104, 24)]


def pack(fields, **values):
    flit = 0
    for name, low, width in fields:
        value = values.get(name, 0)
        assert 0 <= value < (1 << width), name
        flit |= value << low
    return flit


def unpack(fields, flit):
    return {name: (flit >> low) & ((1 << width) - 1) for name, low, width in fields}


def header(**values):
    return pack(HEADER_FIELDS, **values)


def cfg_packet(kind, cfg_addr, cfg_data=0, src=0, tag=0):
    return TYPES[kind] | (src << 14) | (tag << 26) | (cfg_addr << 32) | (cfg_data << 64)


def channel_of(kind):
    if kind in (TYPES["CFG_WR"], TYPES["CFG_RD"]):
        return 0
    if kind >= 0x10:
        return 2
    if kind >= 0x08:
        return 1
    return 0


def credits_of(flit):
    return 2 if (flit >> 5) & 1 else 1


def pool_of_row(row):
    for index, (first, size) in enumerate(POOLS):
        if first <= row < first + size:
            return index
    raise ValueError(row)


# ----------------------------------------------------------------------------
# Packet buffer mapping
# ----------------------------------------------------------------------------
def flit_macros(row, flit):
    """Macros holding bits 63:0 and 127:64 of flit f of row r."""
    pair = (flit + row) % 4
    return 2 * pair, 2 * pair + 1


def byte_location(row, byte):
    """Macro, word and bit of byte b of row r."""
    flit = byte // 16
    low, high = flit_macros(row, flit)
    offset = byte % 16
    macro = low if offset < 8 else high
    return macro, row, 8 * (offset % 8)


# ----------------------------------------------------------------------------
# Multicast and ack collection
# ----------------------------------------------------------------------------
def in_product(groups, members, node):
    return bool((groups >> (node >> 3)) & 1 and (members >> (node & 7)) & 1)


def ack_count(groups, members, node):
    count = bin(groups).count("1") * bin(members).count("1")
    if in_product(groups, members, node):
        count -= 1
    return count


class TransactionTable:
    def __init__(self, entries=32):
        self.entries = entries
        self.open = {}
        self.armed = {}
        self.free = list(range(entries))
        self.dropped = 0

    def alloc(self):
        if not self.free:
            return None
        return self.free.pop(0)

    def open_entry(self, entry, key):
        self.open[entry] = key

    def close(self, entry):
        self.open.pop(entry, None)
        self.armed.pop(entry, None)
        if entry not in self.free:
            self.free.append(entry)

    def match(self, key):
        for entry, open_key in self.open.items():
            if open_key == key:
                return entry
        return None

    def arm(self, entry, groups, members, node):
        """Arm an entry; returns True when it completes at once."""
        count = ack_count(groups, members, node)
        if count == 0:
            return True
        self.armed[entry] = count
        return False

    def ack(self, entry, epoch, current_epoch):
        """Count an ack; returns True on completion, None when dropped."""
        if entry not in self.armed or epoch != current_epoch:
            self.dropped += 1
            return None
        self.armed[entry] -= 1
        if self.armed[entry] == 0:
            del self.armed[entry]
            return True
        return False


# ----------------------------------------------------------------------------
# Directory fast path
# ----------------------------------------------------------------------------
STATE_INVALID, STATE_SHARED, STATE_EXCLUSIVE = 0, 1, 2


def fast_path(ways, key, local_write, open_keys):
    """Decide a query: 'answer' or 'defer'.

    ways holds four (state, tag, uncorrectable) tuples of the set of key.
    """
    if any(way[2] for way in ways):
        return "defer"
    if key in open_keys:
        return "defer"
    tag = key >> 8
    hits = [way for way in ways if way[0] != STATE_INVALID and way[1] == tag]
    if not hits:
        return "answer"
    state = hits[0][0]
    if state == STATE_SHARED and not local_write:
        return "answer"
    return "defer"


# ----------------------------------------------------------------------------
# Receive row pools and credits
# ----------------------------------------------------------------------------
class Receive:
    """Receive unit of pools 0 to 2. One call to step is one cycle."""

    def __init__(self):
        self.free = [set(range(first, first + size)) for first, size in POOLS[:3]]
        self.free_count = [size for _, size in POOLS[:3]]
        self.freed = [0, 0, 0]
        self.link_ok = False
        self.link_was_ok = False
        self.owed = [0, 0, 0]
        self.in_packet = False
        self.packet_drop = False
        self.packet_vc = 0
        self.packet_count = 0
        self.packet_hrow = 0
        self.packet_drow = 0
        self.events = []
        self.acks = []
        self.configs = []
        self.writes = []
        self.returned = [0, 0, 0]
        self.at_link_up = [0, 0, 0]
        self.released = [0, 0, 0]
        self.messages = [0, 0, 0]

    def set_link(self, up):
        self.link_ok = up
        return self.step()

    def _take(self, pool):
        if pool == 3 or not self.free[pool]:
            return None
        row = min(self.free[pool])
        self.free[pool].discard(row)
        self.free_count[pool] -= 1
        return row

    def _flit(self, vc, flit, releases, instant):
        kind = flit & 0x1F
        if not self.in_packet:
            if kind in (TYPES["CFG_WR"], TYPES["CFG_RD"]):
                self.configs.append((vc, flit))
                if vc != 3:
                    instant[vc] += 1
                return
            if kind == TYPES["ACK"]:
                self.acks.append(((flit >> 26) & 0x3F, (flit >> 32) & 0xF))
                if vc != 3:
                    instant[vc] += 1
                return
            row = self._take(vc)
            data = bool((flit >> 5) & 1)
            self.in_packet = data
            self.packet_drop = row is None
            self.packet_vc = vc
            self.packet_count = 0
            self.packet_hrow = row
            if row is None:
                return
            self.writes.append((row, 0, flit))
            if not data:
                self.events.append((vc, row, 0, False))
            return

        count = self.packet_count
        self.packet_count += 1
        self.in_packet = self.packet_count < 4
        if self.packet_drop:
            return
        if count == 0:
            row = self._take(self.packet_vc)
            # The header row of a packet refused its data row goes back at
            # once. Release 1.3 kept it until reset.
            if row is None:
                self.packet_drop = True
                releases.append(self.packet_hrow)
                return
            self.packet_drow = row
        self.writes.append((self.packet_drow, count, flit))
        if count == 3:
            self.events.append((self.packet_vc, self.packet_hrow, self.packet_drow, True))

    def step(self, vc=0, flit=None, releases=()):
        """Run one cycle with an optional flit and engine releases, and return the credit pulses."""
        releases = list(releases)
        instant = [0, 0, 0]
        rise = self.link_ok and not self.link_was_ok
        fall = self.link_was_ok and not self.link_ok
        self.link_was_ok = self.link_ok

        # link drop
        if fall and self.in_packet and not self.packet_drop:
            releases.append(self.packet_hrow)
            if self.packet_count:
                releases.append(self.packet_drow)
        if not self.link_ok:
            self.in_packet = False

        # flit
        if flit is not None and self.link_ok and not rise:
            self._flit(vc, flit, releases, instant)
        elif flit is not None:
            raise ValueError("flit offered while the link is not up")

        # credits
        pulses = [0, 0, 0]
        for c in range(3):
            if not self.link_ok:
                self.owed[c] = 0
            elif rise:
                self.owed[c] = self.free_count[c] + self.freed[c]
                self.at_link_up[c] = self.owed[c]
                self.returned[c] = 0
                self.released[c] = 0
                self.messages[c] = 0
            else:
                pulses[c] = int(self.owed[c] > 0)
                self.owed[c] += self.freed[c] + instant[c] - pulses[c]
                self.returned[c] += pulses[c]
                self.messages[c] += instant[c]

        # Releases reach the bitmap at once but the counts a cycle later.
        for c in range(3):
            self.free_count[c] += self.freed[c]
        self.freed = [0, 0, 0]
        for row in releases:
            pool = pool_of_row(row)
            if pool < 3 and row not in self.free[pool]:
                self.free[pool].add(row)
                self.freed[pool] += 1
                self.released[pool] += 1
        return pulses

    def drain(self, limit=1000):
        for _ in range(limit):
            if not any(self.owed) and not any(self.freed):
                return
            self.step()
        raise TimeoutError("credits did not drain")


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------
def sext(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Halted(Exception):
    pass


class Engine:
    """RV32I engine with its data space and register block."""

    DMEM, PBUF, REGS = 0x1000_0000, 0x2000_0000, 0x3000_0000

    def __init__(self, program, node=0, epoch=0):
        self.imem = list(program) + [0] * (2048 - len(program))
        self.dmem = bytearray(16384)
        self.pbuf = bytearray(128 * 64)
        self.x = [0] * 32
        self.pc = 0
        self.node = node
        self.epoch = epoch
        self.cycle = 0
        self.events = [collections.deque() for _ in range(3)]
        self.event_addr = 0
        self.tx = []
        self.mem = []
        self.query_replies = []
        self.row_pool = collections.deque(range(104, 128))
        self.freed = []
        self.txn = TransactionTable()
        self.halted = False

    # data space
    def _region(self, address, size):
        if self.DMEM <= address < self.DMEM + len(self.dmem):
            return self.dmem, address - self.DMEM
        if self.PBUF <= address < self.PBUF + len(self.pbuf):
            return self.pbuf, address - self.PBUF
        return None, address - self.REGS

    def load(self, address, size):
        memory, offset = self._region(address, size)
        if memory is None:
            return self.read_register(offset)
        return int.from_bytes(memory[offset:offset + size], "little")

    def store(self, address, size, value):
        memory, offset = self._region(address, size)
        if memory is None:
            self.write_register(offset, value & MASK32)
            return
        memory[offset:offset + size] = (value & ((1 << (8 * size)) - 1)).to_bytes(size, "little")

    # register block
    def read_register(self, offset):
        if offset == 0x000:
            for queue in reversed(self.events):
                if queue:
                    event, address = queue.popleft()
                    if address is not None:
                        self.event_addr = address
                    return event
            return 0
        if offset == 0x004:
            return self.event_addr
        if offset == 0x008:
            return self.node | (self.epoch << 8)
        if offset == 0x00C:
            return self.cycle & MASK32
        if offset == 0x020:
            return (1 << 31) | self.row_pool.popleft() if self.row_pool else 0
        if offset == 0x040:
            entry = self.txn.alloc()
            return 0 if entry is None else (1 << 31) | entry
        return 0

    def write_register(self, offset, value):
        if offset == 0x010:
            self.tx.append(value)
            if (value >> 15) & 1:
                self.free_row(value & 0x7F)
                if (value >> 14) & 1:
                    self.free_row((value >> 7) & 0x7F)
        elif offset == 0x014:
            self.mem.append(value)
        elif offset == 0x018:
            self.query_replies.append(value & 7)
        elif offset == 0x01C:
            self.halted = True
        elif offset == 0x024:
            self.free_row(value & 0x7F)

    def free_row(self, row):
        self.freed.append(row)
        if pool_of_row(row) == 3:
            self.row_pool.append(row)

    # events
    def rx_event(self, channel, header_row, data_row=0, data=False):
        event = (1 << 31) | (channel << 26) | (header_row << 19) | (data_row << 12) | (int(data) << 11)
        self.events[channel].append((event, None))

    def write_flit(self, row, flit_index, flit):
        base = 64 * row + 16 * flit_index
        self.pbuf[base:base + 16] = flit.to_bytes(16, "little")

    def read_flit(self, row, flit_index):
        base = 64 * row + 16 * flit_index
        return int.from_bytes(self.pbuf[base:base + 16], "little")

    # execution
    def step(self):
        word = self.imem[self.pc >> 2]
        opcode = word & 0x7F
        rd = (word >> 7) & 31
        funct3 = (word >> 12) & 7
        rs1 = self.x[(word >> 15) & 31]
        rs2 = self.x[(word >> 20) & 31]
        funct7 = word >> 25
        next_pc = self.pc + 4
        result = None
        if opcode == 0x37:
            result = word & 0xFFFFF000
        elif opcode == 0x17:
            result = (self.pc + (word & 0xFFFFF000)) & MASK32
        elif opcode == 0x6F:
            offset = sext(((word >> 31) << 20) | (((word >> 12) & 0xFF) << 12)
                          | (((word >> 20) & 1) << 11) | (((word >> 21) & 0x3FF) << 1), 21)
            result = next_pc
            next_pc = (self.pc + offset) & MASK32
        elif opcode == 0x67:
            result = next_pc
            next_pc = (rs1 + sext(word >> 20, 12)) & ~1 & MASK32
        elif opcode == 0x63:
            offset = sext(((word >> 31) << 12) | (((word >> 7) & 1) << 11)
                          | (((word >> 25) & 0x3F) << 5) | (((word >> 8) & 0xF) << 1), 13)
            a, b = sext(rs1, 32), sext(rs2, 32)
            taken = {0: rs1 == rs2, 1: rs1 != rs2, 4: a < b, 5: a >= b,
                     6: rs1 < rs2, 7: rs1 >= rs2}[funct3]
            if taken:
                next_pc = (self.pc + offset) & MASK32
        elif opcode == 0x03:
            address = (rs1 + sext(word >> 20, 12)) & MASK32
            size = {0: 1, 1: 2, 2: 4, 4: 1, 5: 2}[funct3]
            result = self.load(address, size)
            if funct3 in (0, 1):
                result = sext(result, 8 * size) & MASK32
        elif opcode == 0x23:
            address = (rs1 + sext(((word >> 25) << 5) | ((word >> 7) & 31), 12)) & MASK32
            self.store(address, {0: 1, 1: 2, 2: 4}[funct3], rs2)
        elif opcode in (0x13, 0x33):
            b = sext(word >> 20, 12) & MASK32 if opcode == 0x13 else rs2
            shamt = b & 31
            alt = funct7 == 0x20
            if funct3 == 0:
                result = rs1 - b if (opcode == 0x33 and alt) else rs1 + b
            elif funct3 == 1:
                result = rs1 << shamt
            elif funct3 == 2:
                result = int(sext(rs1, 32) < sext(b, 32))
            elif funct3 == 3:
                result = int(rs1 < b)
            elif funct3 == 4:
                result = rs1 ^ b
            elif funct3 == 5:
                result = (sext(rs1, 32) >> shamt) if alt else (rs1 >> shamt)
            elif funct3 == 6:
                result = rs1 | b
            else:
                result = rs1 & b
            result &= MASK32
        else:
            raise ValueError(f"illegal instruction {word:08x} at {self.pc:x}")
        if result is not None and rd:
            self.x[rd] = result & MASK32
        self.pc = next_pc
        self.cycle += 1

    def run(self, until, limit=100000):
        for _ in range(limit):
            if self.halted or until(self):
                return
            self.step()
        raise TimeoutError("engine did not reach its condition")


# ----------------------------------------------------------------------------
# Monitor commands
# ----------------------------------------------------------------------------
COMMAND_MARK = 0xC0FFEE
REPLY_MARK = 0x5E5E5E


def monitor_command(engine, opcode, args=(), seq=1, header_row=72, data_row=73):
    """Hand the monitor one command packet and return its 16 reply words."""
    head = header(type=TYPES["OWNER_DATA"], data=1, sw=COMMAND_MARK)
    engine.write_flit(header_row, 0, head)
    words = [opcode | (seq << 8)] + list(args) + [0] * (15 - len(args))
    for flit_index in range(4):
        flit = 0
        for index in range(4):
            flit |= (words[4 * flit_index + index] & MASK32) << (32 * index)
        engine.write_flit(data_row, flit_index, flit)
    engine.rx_event(2, header_row, data_row, True)
    sent = len(engine.tx)
    engine.run(lambda e: len(e.tx) > sent)
    command = engine.tx[-1]
    reply_row = (command >> 7) & 0x7F
    return [int.from_bytes(engine.pbuf[64 * reply_row + 4 * i:64 * reply_row + 4 * i + 4], "little")
            for i in range(16)]


def read_program(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def receive_check():
    """Overrun each channel and check that every row and credit comes back."""
    data_kinds = {0: "PUTM", 1: "FWD_GETM", 2: "DATA_E"}
    plain_kinds = {0: "GETS", 1: "INV", 2: "WB_ACK"}
    failures = []
    for channel in range(3):
        size = POOLS[channel][1]
        unit = Receive()
        unit.set_link(True)
        unit.drain()
        if unit.returned[channel] != size:
            failures.append(f"channel {channel}: {unit.returned[channel]} credits at link-up, not {size}")

        # fill all but one row
        for _ in range(size - 1):
            unit.step(channel, header(type=TYPES[plain_kinds[channel]]))

        # Two refused packets back to back, then a refusal just before a
        # link drop. The second header gets the row that the first returned.
        data_head = header(type=TYPES[data_kinds[channel]], data=1)
        for _ in range(2):
            unit.step(channel, data_head)
            for index in range(4):
                unit.step(channel, index)
        unit.step(channel, data_head)
        unit.step(channel, 0)
        unit.set_link(False)
        unit.set_link(True)

        # messages and one more row
        if channel == 0:
            unit.step(0, cfg_packet("CFG_WR", 0x10, 1))
        if channel == 2:
            unit.step(2, header(type=TYPES["ACK"], tag=3))
        unit.step(channel, header(type=TYPES[plain_kinds[channel]]))

        # engine returns every announced row
        held = [event[1] for event in unit.events]
        for first in range(0, len(held), 3):
            unit.step(releases=held[first:first + 3])
        unit.drain()

        for pool, (_, pool_size) in enumerate(POOLS[:3]):
            if len(unit.free[pool]) != pool_size or unit.free_count[pool] != pool_size:
                failures.append(f"channel {channel}: pool {pool} holds {len(unit.free[pool])} of {pool_size} rows"
                                f" (count {unit.free_count[pool]})")
        for c in range(3):
            expected = unit.at_link_up[c] + unit.released[c] + unit.messages[c]
            if unit.returned[c] != expected:
                failures.append(f"channel {channel}: {unit.returned[c]} credits returned on channel {c},"
                                f" expected {expected}")
        if len(unit.events) != size or any(event[3] for event in unit.events):
            failures.append(f"channel {channel}: {len(unit.events)} events, expected {size} without data")

    for line in failures:
        print("FAIL", line)
    if failures:
        return 1
    print("receive check: pools 0 to 2 overrun, every row and credit returned")
    return 0


def main(argv):
    if argv[1:] == ["--receive-check"]:
        return receive_check()
    if len(argv) != 2:
        print("usage: ccpe_ref.py MONITOR.hex", file=sys.stderr)
        return 2
    engine = Engine(read_program(argv[1]))
    words = monitor_command(engine, 6)
    print(f"isa signature {words[1]:08x} branches {words[2]:08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
