#!/usr/bin/env python3
import argparse
import sys
from collections import deque

LANES = 16
BANKS = 32
ROWS = 256
DEPTH = 64
MASK = 0xFFFFFFFF

# OPCODES
NOP, LOAD, STORE, ADD, ADD_2X16, MIN_I32, MAX_I32, MIN_U32, MAX_U32, \
    MIN_2X16, MAX_2X16, AND, OR, XOR, XCHG, CMPSWAP = range(16)

ATOMICS = set(range(ADD, CMPSWAP + 1))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def halves(value):
    return (value >> 16) & 0xFFFF, value & 0xFFFF


def join(high, low):
    return ((high & 0xFFFF) << 16) | (low & 0xFFFF)


def per_half(old, data, function):
    old_high, old_low = halves(old)
    data_high, data_low = halves(data)
    return join(function(old_high, data_high), function(old_low, data_low))


def min16(a, b):
    return a if signed(a, 16) <= signed(b, 16) else b


def max16(a, b):
    return a if signed(a, 16) >= signed(b, 16) else b


def operate(op, old, data0, data1):
    """New memory word and returned value of one lane."""
    if op == NOP:
        return old, 0
    if op == LOAD:
        return old, old
    if op == STORE:
        return data0, 0
    if op == ADD:
        new = (old + data0) & MASK
    elif op == ADD_2X16:
        # no carry from bit 15 into bit 16
        new = per_half(old, data0, lambda a, b: (a + b) & 0xFFFF)
    elif op == MIN_I32:
        new = old if signed(old, 32) <= signed(data0, 32) else data0
    elif op == MAX_I32:
        new = old if signed(old, 32) >= signed(data0, 32) else data0
    elif op == MIN_U32:
        new = min(old, data0)
    elif op == MAX_U32:
        new = max(old, data0)
    elif op == MIN_2X16:
        new = per_half(old, data0, min16)
    elif op == MAX_2X16:
        new = per_half(old, data0, max16)
    elif op == AND:
        new = old & data0
    elif op == OR:
        new = old | data0
    elif op == XOR:
        new = old ^ data0
    elif op == XCHG:
        new = data0
    else:
        new = data1 if old == data0 else old
    return new, old


def active(lane):
    return lane["op"] != NOP and (lane["addr"] >> 13) == 0


def bank_of(lane):
    return lane["addr"] & 0x1F


def row_of(lane):
    return (lane["addr"] >> 5) & 0xFF


def priority(mode, start):
    if mode == 1:
        return list(range(LANES - 1, -1, -1))
    if mode == 2:
        return [(start + n) % LANES for n in range(LANES)]
    return list(range(LANES))


def clamp(watermark):
    return min(max(watermark, 1), DEPTH)


class Lds:
    def __init__(self, mode=0, watermark=(64, 64), atomic_units=8):
        self.memory = [[0] * ROWS for _ in range(BANKS)]
        self.mode = mode
        self.watermark = list(watermark)
        self.atomic_units = atomic_units
        self.accepted = 0
        self.queues = (deque(), deque())
        self.busy = set()

    # SCHEDULE
    def passes(self, lanes, order):
        """Grant cycles of one instruction: a list of {bank: lane}, None for a stall."""
        pending = [n for n in order if active(lanes[n])]
        cycles = []
        if not pending:
            self.busy = set()
            return [{}]
        while pending:
            candidate = {}
            for n in pending:
                bank = bank_of(lanes[n])
                if bank not in candidate:
                    candidate[bank] = n
            grants = {}
            units = {}
            for n in pending:
                bank = bank_of(lanes[n])
                if candidate.get(bank) != n or bank in self.busy:
                    continue
                if lanes[n]["op"] in ATOMICS and self.atomic_units == 4:
                    # banks 2j and 2j+1 share a unit, the earlier lane wins
                    if bank // 2 in units:
                        continue
                    units[bank // 2] = n
                grants[bank] = n
            self.busy = {bank for bank, n in grants.items() if lanes[n]["op"] in ATOMICS}
            cycles.append(grants if grants else None)
            pending = [n for n in pending if n not in grants.values()]
        return cycles

    # INSTRUCTION
    def execute(self, lanes, queue=0, ret=False):
        """Run one accepted instruction; returns its entry (or None) and its grant cycles."""
        mode = 0 if self.mode == 3 else self.mode
        order = priority(mode, self.accepted % LANES)
        self.accepted += 1
        if ret and len(self.queues[queue]) >= clamp(self.watermark[queue]):
            raise RuntimeError("return instruction held by the watermark")

        entry = [0] * LANES
        for n in order:
            lane = lanes[n]
            if not active(lane):
                continue
            bank, row = bank_of(lane), row_of(lane)
            new, value = operate(lane["op"], self.memory[bank][row],
                                 lane.get("d0", 0), lane.get("d1", 0))
            self.memory[bank][row] = new
            entry[n] = value
        cycles = self.passes(lanes, order)

        if ret:
            self.queues[queue].append(entry)
            return entry, cycles
        return None, cycles

    def pop(self, queue):
        if not self.queues[queue]:
            return None
        return self.queues[queue].popleft()


def lanes_of(*fields):
    lanes = [{"op": NOP, "addr": 0} for _ in range(LANES)]
    for n, op, addr, d0, *d1 in fields:
        lanes[n] = {"op": op, "addr": addr, "d0": d0, "d1": d1[0] if d1 else 0}
    return lanes


# SELF-TEST
def self_test(wrong):
    cases = []

    def case(name, seen, expected):
        cases.append((name, seen, expected))

    case("add 2x16 has no carry across bit 15",
         operate(ADD_2X16, 0x0001FFFF, 0x00010001, 0), (0x00020000, 0x0001FFFF))
    case("signed and unsigned min",
         (operate(MIN_I32, 0xFFFFFFFF, 1, 0)[0], operate(MIN_U32, 0xFFFFFFFF, 1, 0)[0]),
         (0xFFFFFFFF, 1))
    case("packed signed max",
         operate(MAX_2X16, 0x7FFF8000, 0x80000001, 0)[0], 0x7FFF0001)
    case("packed signed min",
         operate(MIN_2X16, 0x7FFF8000, 0x80000001, 0)[0], 0x80008000)
    case("compare-swap hit and miss",
         (operate(CMPSWAP, 5, 5, 9), operate(CMPSWAP, 5, 6, 9)), ((9, 5), (5, 5)))
    case("store of zero over ones", operate(STORE, MASK, 0, 0), (0, 0))

    # same-address stores under each priority mode
    stores = lanes_of(*[(n, STORE, 0, n) for n in range(LANES)])
    for mode, last in ((0, 15), (1, 0 if not wrong else 15), (3, 15)):
        lds = Lds(mode=mode)
        lds.execute(stores)
        case("colliding stores, mode %d" % mode, lds.memory[0][0], last)

    # start lane advances with each accepted instruction
    adds = lanes_of(*[(n, ADD, 0, 1) for n in range(LANES)])
    lds = Lds(mode=2)
    for _ in range(3):
        lds.execute(lanes_of())
    entry, cycles = lds.execute(adds, ret=True)
    case("mode 2 starts at lane 3", entry, [(n - 3) % LANES for n in range(LANES)])
    case("16 atomics on one bank take 16 passes in 31 cycles",
         (len([c for c in cycles if c]), len(cycles)), (16, 31))

    # zero fill of lanes not served
    lds = Lds()
    lds.memory[1][0] = 7
    entry, cycles = lds.execute(lanes_of((0, LOAD, 1, 0), (1, STORE, 2, 3),
                                        (2, LOAD, 0x2001, 0), (3, NOP, 1, 0)), ret=True)
    case("load, store, out of range and NOP lanes", entry[:4], [7, 0, 0, 0])
    entry, cycles = lds.execute(lanes_of((0, LOAD, 0xE000, 0)), ret=True)
    case("all lanes out of range take one empty pass", (entry, cycles), ([0] * LANES, [{}]))

    # bank busy after an atomic
    halves_low = lanes_of(*[(n, ADD, n, 1) for n in range(LANES)])
    halves_high = lanes_of(*[(n, ADD, n + 16, 1) for n in range(LANES)])
    lds = Lds()
    first = lds.execute(halves_low)[1]
    second = lds.execute(halves_low)[1]
    case("back-to-back atomics on one half stall a cycle", (len(first), second[0]), (1, None))
    lds = Lds()
    lds.execute(halves_low)
    case("atomics on alternate halves go one a cycle", len(lds.execute(halves_high)[1]), 1)
    lds = Lds(atomic_units=4)
    case("shared unit serializes an atomic pair",
         len(lds.execute(lanes_of((0, ADD, 0, 1), (1, ADD, 1, 1)))[1]), 2)

    # watermark clamp
    case("watermark clamp", [clamp(w) for w in (0, 1, 64, 65, 127)], [1, 1, 64, 64, 64])
    lds = Lds(watermark=(0, 64))
    lds.execute(lanes_of(), queue=0, ret=True)
    try:
        lds.execute(lanes_of(), queue=0, ret=True)
        held = False
    except RuntimeError:
        held = True
    case("watermark 0 holds the second entry", held, True)

    failures = 0
    for name, seen, expected in cases:
        if seen != expected:
            failures += 1
            print("FAIL %s: expected %r, seen %r" % (name, expected, seen))
    print("%d cases, %d failed" % (len(cases), failures))
    return failures == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--wrong", action="store_true",
                        help="expect lane 15's value after colliding stores in mode 1")
    options = parser.parse_args()
    if options.self_test:
        sys.exit(0 if self_test(options.wrong) else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
