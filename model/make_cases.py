#!/usr/bin/env python3
# ============================================================================
# make_cases.py : directed command and expected refill files
# ============================================================================

import argparse
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from repack_model import NUM_SLOTS, POSITIONS, RepackModel, check_refills

PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "repack_pkg.sv")

SEED = 20261224

OP_END    = 0
OP_SPILL  = 1
OP_WAIT   = 2
OP_RING   = 3
OP_HOLD   = 5
OP_IDLE   = 6
OP_SIZE   = 7

REG_CONTROL    = 0
REG_PAGE_LIMIT = 2

WAIT_TIMEOUT = 20000
SETTLE       = 64
HOLD         = 4000

COMMAND_DIGITS  = 1288 // 4
EXPECTED_DIGITS = 2112 // 4


class Case:

    def __init__(self, name, seed, buckets):
        self.name = name
        self.buckets = buckets
        self.random = random.Random(seed)
        self.model = RepackModel(num_buckets=buckets)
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
                # Keys above the bucket count must map back with key mod buckets
                keys[lane] = bucket + self.buckets * self.random.randint(0, 64 // self.buckets - 1)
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

        # First line: bucket count and pages written by the model
        self.command(OP_SIZE, self.model.evictions << 16 | self.buckets)
        self.commands.insert(0, self.commands.pop())
        for suffix, lines in ((".cmd.hex", self.commands), (".exp.hex", self.expected_lines())):
            with open(os.path.join(directory, self.name + suffix), "w") as handle:
                handle.write(f"// {header}\n")
                handle.write("\n".join(lines) + "\n")
        return len(self.model.spilled), len(self.model.refills)


# ============================================================================
# Cases
# ============================================================================

def hold_complete_slots(case, count, skip=()):
    """Fill count slots completely while the refill port is held."""
    # The first refill is granted at once and may be read ahead into the
    # refill pipeline while the port is held. Eight registers keep its slot
    # occupied until the port takes the warp.
    buckets = [bucket for bucket in range(case.buckets) if bucket not in skip]
    for warp in range(count):
        case.spill([buckets[warp % len(buckets)]] * POSITIONS, regs=8 if warp == 0 else 1)


def reload_wrap(case):
    # One page, 63 held complete slots and bucket 5 open at fill 20. A thread
    # of another bucket then needs a slot, so bucket 5 becomes the page.
    last = case.buckets - 1
    case.ring_write(REG_PAGE_LIMIT, 1)
    case.hold_refill(HOLD)
    hold_complete_slots(case, NUM_SLOTS - 1)
    case.spill([5] * 20 + [None] * 12, regs=3)
    case.spill([last] + [None] * 31, regs=1)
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
    # A limit of one page. Bucket 0 at fill 31 takes the page, and bucket 1
    # at fill 3 then finds none, so it is refilled as a partial warp and the
    # held warp waits for the first release.
    case.ring_write(REG_PAGE_LIMIT, 1)
    case.hold_refill(HOLD)
    case.spill([0] * 31 + [None], regs=2)
    case.spill([1] * 3 + [None] * 29, regs=5)
    hold_complete_slots(case, NUM_SLOTS - 2, skip=(0, 1))
    case.spill([2] * POSITIONS, regs=1)
    assert case.model.evictions == 1 and case.model.chain[0]
    case.spill([3, None, 3], regs=2)
    assert case.model.evictions == 1 and case.model.open_slot[1] is None
    case.wait()

    # Bucket 0 reopens at the page's count, bucket 1 at position 0
    case.spill([1, 1, 0, 3, 0], regs=4)
    case.wait()
    assert case.model.reloads == 1
    case.drain()
    case.wait()


def largest_conflict(case):
    # Every bucket in one warp at a common fill. A warp of 32 lanes in at
    # most 32 buckets puts one thread of each bucket on a position, so the
    # pass count is min(buckets, 32).
    largest = min(case.buckets, POSITIONS)
    order = [lane % case.buckets for lane in range(POSITIONS)]
    case.random.shuffle(order)
    assert case.spill(order, regs=8) == largest
    case.wait()
    assert case.spill([lane % case.buckets for lane in range(POSITIONS)], regs=7) == largest
    case.wait()
    case.drain()
    case.wait()

    # Bucket 0 goes to a page at the common fill, so the same conflict
    # includes a slot that starts at the page's count.
    fill = max(1, POSITIONS // case.buckets)
    others = list(range(1, case.buckets))
    case.hold_refill(HOLD)
    case.spill([0] * fill, regs=3)
    for first in range(0, len(others), POSITIONS // fill):
        group = others[first:first + POSITIONS // fill]
        case.spill([bucket for bucket in group for _ in range(fill)], regs=2)
    complete = NUM_SLOTS - len(case.model.slots)
    for warp in range(complete + 1):
        case.spill([others[warp % len(others)]] * POSITIONS, regs=8 if warp == 0 else 1)
    assert case.model.evictions == 1 and case.model.chain[0]
    case.wait()
    case.random.shuffle(order)
    assert case.spill(order, regs=2) == largest
    case.wait()
    assert case.model.reloads == 1
    case.drain()
    case.wait()


def slot_reuse(case):
    # Two rounds that each occupy all 64 slots with new data. Each group of
    # warps opens one slot per bucket and the drain closes them.
    for round_index in range(2):
        case.hold_refill(2 * HOLD)
        while case.model.free_slots:
            buckets = list(range(min(case.buckets, len(case.model.free_slots))))
            order = [buckets[lane % len(buckets)] for lane in range(POSITIONS)]
            case.random.shuffle(order)
            case.spill(order, regs=8)
            case.drain()
        assert len(case.model.free_slots) == 0
        case.wait()


def drain_pages(case):
    # Buckets 0 and 1 are the oldest partial slots and go to pages when
    # buckets 2 and 3 open their slots. The drain reloads both pages.
    case.hold_refill(HOLD)
    case.spill([0] * 31 + [None], regs=6)
    case.spill([1] * 17 + [None] * 15, regs=1)
    hold_complete_slots(case, NUM_SLOTS - 2, skip=(0, 1, 2, 3))
    case.spill([2] * POSITIONS, regs=3)
    case.spill([3] * POSITIONS, regs=2)
    assert case.model.evictions == 2
    case.wait()
    case.drain()
    case.wait()
    assert case.model.reloads == 2


def held_back_to_back(case):
    # Buckets 1 and 2 stand at fill 31. A one-register warp is followed at
    # once by a two-register warp that completes both slots, so it is held at
    # A2 for a second event, and by a third warp right behind it. The first
    # round has one pass per pair ahead of the held warp, the second two.
    for round_index in range(2):
        case.spill([1] * 31 + [None], regs=2)
        case.spill([2] * 31 + [None], regs=4)
        case.wait()
        if round_index == 0:
            case.spill([4] * 4 + [None] * 28, regs=1)
        else:
            case.spill([6] * 3 + [7] * 3 + [None] * 26, regs=1)
        case.spill([1, 2] + [None] * 30, regs=2)
        case.spill([5] * 6 + [None] * 26, regs=3)
        case.wait()
    case.drain()
    case.wait()


def two_completions(case):
    # Buckets 1 and 2 at fill 31 and bucket 3 at fill 5. One warp completes
    # both slots and brings two lanes of bucket 3, which take positions 5 and
    # 6 in the first A2 cycle and must not be counted again in the second.
    case.spill([1] * 31 + [None], regs=3)
    case.spill([2] * 31 + [None], regs=2)
    case.spill([3] * 5 + [None] * 27, regs=4)
    case.wait()
    case.spill([1, 2, 3, 3] + [None] * 28, regs=5)
    case.spill([3] * 25 + [None] * 7, regs=2)
    case.wait()
    case.drain()
    case.wait()


def odd_complete_refill(case):
    # A one-register warp completes a slot with the refill port idle, so the
    # slot is granted as soon as it is ready. The same follows for a
    # two-register warp. The bench times both refills from the last beat.
    case.spill([0] * 31 + [None], regs=4)
    case.wait()
    case.spill([0] + [None] * 31, regs=1)
    case.wait()
    case.spill([1] * 31 + [None], regs=4)
    case.wait()
    case.spill([1] + [None] * 31, regs=2)
    case.wait()


CASES = {
    "reload_wrap":         reload_wrap,
    "pages_exhausted":     pages_exhausted,
    "largest_conflict":    largest_conflict,
    "slot_reuse":          slot_reuse,
    "drain_pages":         drain_pages,
    "held_back_to_back":   held_back_to_back,
    "two_completions":     two_completions,
    "odd_complete_refill": odd_complete_refill,
}


def package_buckets():
    with open(PACKAGE) as handle:
        match = re.search(r"NUM_BUCKETS\s*=\s*(\d+)", handle.read())
    return int(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--seed", type=int, default=SEED)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    buckets = package_buckets()
    header = (f"generated by python3 model/make_cases.py --out {arguments.out} --seed {arguments.seed}"
              f" from NUM_BUCKETS = {buckets}")
    for index, (name, build) in enumerate(CASES.items()):
        case = Case(name, arguments.seed + index, buckets)
        build(case)
        threads, warps = case.write(arguments.out, header)
        print(f"{name:19s} {threads:5d} threads {warps:4d} refill warps {len(case.commands):5d} commands")


if __name__ == "__main__":
    main()
