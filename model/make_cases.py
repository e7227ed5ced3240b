#!/usr/bin/env python3
# ============================================================================
# make_cases.py : directed command and expected refill files
# ============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from repack_model import POSITIONS, RepackModel, check_refills

SEED = 20261224

OP_END    = 0
OP_SPILL  = 1
OP_WAIT   = 2
OP_RING   = 3
OP_HOLD   = 5
OP_IDLE   = 6

REG_CONTROL    = 0
REG_PAGE_LIMIT = 2

WAIT_TIMEOUT = 20000
SETTLE       = 64
HOLD         = 4000

COMMAND_DIGITS  = 1288 // 4
EXPECTED_DIGITS = 2112 // 4


class Case:

    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.model = RepackModel()
        self.commands = []

    # Command lines

    def command(self, op, arg=0, regs=0, mask=0, keys=0, data=0):
        value = op << 1284 | arg << 1252 | regs << 1248 | mask << 1216 | keys << 1024 | data
        self.commands.append(f"{value:0{COMMAND_DIGITS}x}")

    def spill(self, buckets, regs=None):
        """Spill one warp whose lane L holds bucket buckets[L] (None for a dead lane)."""
        if regs is None:
            regs = self.random.randint(1, 8)
        mask = 0
        keys = [0] * POSITIONS
        for lane, bucket in enumerate(buckets):
            if bucket is not None:
                mask |= 1 << lane
                # Keys above the bucket count must map back with key mod 32
                keys[lane] = bucket + POSITIONS * self.random.randint(0, 1)
        first = len(self.model.spilled)
        passes = self.model.spill(keys, mask, regs)
        threads = self.model.spilled[first:]
        lanes = [lane for lane in range(POSITIONS) if mask >> lane & 1]
        key_field = 0
        for lane in range(POSITIONS):
            key_field |= keys[lane] << (6 * lane)
        for beat in range(regs):
            data = 0
            for lane, thread in zip(lanes, threads):
                data |= thread.data[beat] << (32 * lane)
            if beat == 0:
                self.command(OP_SPILL, 0, regs - 1, mask, key_field, data)
            else:
                self.command(OP_SPILL, 0, 0, 0, 0, data)
        return passes

    def wait(self):
        self.model.wait()
        self.command(OP_WAIT, WAIT_TIMEOUT)
        self.command(OP_IDLE, SETTLE)

    def ring_write(self, register, value):
        if register == REG_PAGE_LIMIT:
            self.model.page_limit = value
        self.command(OP_RING, register << 16 | value)
        self.command(OP_IDLE, SETTLE)

    def hold_refill(self, cycles):
        self.command(OP_HOLD, cycles)

    def drain(self):
        self.model.drain()
        self.ring_write(REG_CONTROL, 0x3)

    # Files

    def expected_lines(self):
        lines = []
        for warp in self.model.refills:
            for beat in range(warp.regs):
                compare = 0
                data = 0
                for position, thread in enumerate(warp.threads):
                    if beat < thread.regs:
                        compare |= 0xFFFFFFFF << (32 * position)
                        data |= thread.data[beat] << (32 * position)
                value = (compare << 1088 | data << 64 | warp.bucket << 56
                         | (warp.regs - 1) << 48 | warp.mask << 16 | beat << 8)
                lines.append(f"{value:0{EXPECTED_DIGITS}x}")
        lines.append(f"{0xFF << 8:0{EXPECTED_DIGITS}x}")
        return lines

    def write(self, directory, header):
        check_refills(self.model.spilled, self.model.refills)
        assert len(self.model.refills) > 0
        returned = sum(warp.count for warp in self.model.refills)
        assert returned == len(self.model.spilled), f"{self.name}: threads left in the block"
        self.command(OP_END)
        for suffix, lines in ((".cmd.hex", self.commands), (".exp.hex", self.expected_lines())):
            with open(os.path.join(directory, self.name + suffix), "w") as handle:
                handle.write(f"// {header}\n")
                handle.write("\n".join(lines) + "\n")
        return len(self.model.spilled), len(self.model.refills)


# ============================================================================
# Cases
# ============================================================================

def hold_complete_slots(case, count):
    """Fill count slots completely while the refill port is held."""
    for warp in range(count):
        case.spill([warp % POSITIONS] * POSITIONS, regs=1)


def reload_wrap(case):
    # One page, 32 held complete slots and 32 open slots. Bucket 5 at fill 20
    # is the oldest partial slot, so it becomes the page.
    case.ring_write(REG_PAGE_LIMIT, 1)
    case.hold_refill(HOLD)
    hold_complete_slots(case, 33)
    case.spill([5] * 20 + [None] * 12, regs=3)
    case.spill([bucket for bucket in range(32) if bucket not in (5, 31)] + [None] * 2, regs=2)
    case.spill([31] + [None] * 31, regs=1)
    assert case.model.evictions == 1 and case.model.chain[5]
    case.wait()

    # The new slot opens at 20 and the page reloads below it. The next warp
    # follows at once and wraps at fill 30 while the page may still be in L1,
    # so its last three lanes open a slot at position 0.
    case.spill([5] * 10 + [None] * 22, regs=4)
    case.spill([5] * 5 + [None] * 27, regs=2)
    case.wait()
    assert case.model.reloads == 1
    case.drain()
    case.wait()


def pages_exhausted(case):
    # No pages, so the only eligible victim is refilled as a partial warp
    # and the held warp waits for the first release.
    case.ring_write(REG_PAGE_LIMIT, 0)
    case.hold_refill(HOLD)
    hold_complete_slots(case, 32)
    case.spill([0] * 31 + [None], regs=2)
    case.spill([None] + list(range(1, 32)), regs=1)
    case.spill([0, 0] + list(range(2, 32)), regs=2)
    assert case.model.evictions == 0
    case.wait()
    case.spill([1, 1, 2, 3], regs=5)
    case.wait()
    case.drain()
    case.wait()


def conflict32(case):
    # Every lane in its own bucket at fill 0 needs 32 passes
    buckets = list(range(32))
    case.random.shuffle(buckets)
    assert case.spill(buckets, regs=8) == 32
    case.wait()
    assert case.spill(list(range(32)), regs=7) == 32
    case.wait()
    assert case.spill([bucket // 2 for bucket in range(32)], regs=1) == 16
    case.wait()
    case.drain()
    case.wait()


def slot_reuse(case):
    # Two rounds that each occupy all 64 slots with new data
    for round_index in range(2):
        case.hold_refill(2 * HOLD)
        for half in range(2):
            for _ in range(2):
                buckets = list(range(32))
                case.random.shuffle(buckets)
                case.spill(buckets, regs=8)
            case.drain()
        assert len(case.model.free_slots) == 0
        case.wait()


def drain_pages(case):
    case.hold_refill(HOLD)
    hold_complete_slots(case, 32)
    case.spill([0] * 31 + [None], regs=6)
    case.spill([1] * 31 + [None], regs=1)
    case.spill([None, None] + list(range(2, 32)), regs=3)

    # Only bucket 2 and then only bucket 3 may be evicted
    case.spill([0, 0, 1] + list(range(3, 32)), regs=2)
    case.spill([1, 0] + list(range(4, 32)) + [None, None], regs=4)
    assert case.model.evictions == 2
    case.wait()
    case.drain()
    case.wait()
    assert case.model.reloads == 2


CASES = {
    "reload_wrap":     reload_wrap,
    "pages_exhausted": pages_exhausted,
    "conflict32":      conflict32,
    "slot_reuse":      slot_reuse,
    "drain_pages":     drain_pages,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--seed", type=int, default=SEED)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    header = f"generated by python3 model/make_cases.py --out {arguments.out} --seed {arguments.seed}"
    for index, (name, build) in enumerate(CASES.items()):
        case = Case(name, arguments.seed + index)
        build(case)
        threads, warps = case.write(arguments.out, header)
        print(f"{name:16s} {threads:5d} threads {warps:4d} refill warps {len(case.commands):5d} commands")


if __name__ == "__main__":
    main()
