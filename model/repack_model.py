# ============================================================================
# repack_model.py : reference model of slots, pages and refill order
# ============================================================================

from dataclasses import dataclass, field

POSITIONS   = 32
NUM_SLOTS   = 64
NUM_BUCKETS = 32
NUM_PAGES   = 256
MAX_REGS    = 8


def register_word(serial, register):
    # Multiplying by an odd constant is a bijection modulo 2**32, so every
    # thread and register gets its own word.
    return ((serial * MAX_REGS + register) * 0x9E3779B1 + 0x5A5A5A5A) & 0xFFFFFFFF


@dataclass
class Thread:
    serial: int
    bucket: int
    regs:   int
    data:   list


@dataclass
class Slot:
    index:     int
    bucket:    int
    fill:      int
    order:     int
    threads:   list = field(default_factory=lambda: [None] * POSITIONS)
    reloading: bool = False


@dataclass
class Page:
    bucket:  int
    threads: list


@dataclass
class RefillWarp:
    bucket:  int
    threads: list

    @property
    def count(self):
        return len(self.threads)

    @property
    def regs(self):
        return max(thread.regs for thread in self.threads)

    @property
    def mask(self):
        return (1 << self.count) - 1


class RepackModel:

    def __init__(self, num_buckets=NUM_BUCKETS, num_slots=NUM_SLOTS, page_limit=NUM_PAGES):
        self.num_buckets = num_buckets
        self.page_limit = page_limit
        self.free_slots = list(range(num_slots))
        self.slots = {}
        self.open_slot = [None] * num_buckets
        self.chain = [[] for _ in range(num_buckets)]
        self.ready = []
        self.refills = []
        self.spilled = []
        self.serial = 0
        self.open_order = 0
        self.evictions = 0
        self.reloads = 0

    # ------------------------------------------------------------------------
    # Spill
    # ------------------------------------------------------------------------

    def spill(self, keys, mask, regs):
        """Allocate one warp and return its pass count."""
        lanes = [lane for lane in range(POSITIONS) if mask >> lane & 1]
        buckets = [keys[lane] % self.num_buckets for lane in lanes]
        threads = []
        for bucket in buckets:
            data = [register_word(self.serial, r) for r in range(regs)]
            threads.append(Thread(self.serial, bucket, regs, data))
            self.serial += 1

        while self.slots_needed(buckets) > len(self.free_slots):
            self.make_room(set(buckets))

        pending_reloads = []
        position_use = [0] * POSITIONS
        for thread in threads:
            bucket = thread.bucket
            if self.open_slot[bucket] is None:
                reload = self.open(bucket)
                if reload is not None:
                    pending_reloads.append(reload)
            slot = self.slots[self.open_slot[bucket]]
            slot.threads[slot.fill] = thread
            position_use[slot.fill] += 1
            slot.fill += 1
            self.spilled.append(thread)
            if slot.fill == POSITIONS:
                self.open_slot[bucket] = None
                if not slot.reloading:
                    self.ready.append(slot.index)

        # Reloads run behind the opening warp
        for slot_index, page in pending_reloads:
            self.reload(slot_index, page)

        return max(position_use)

    def slots_needed(self, buckets):
        fill = {}
        needed = 0
        claimed = set()
        for bucket in buckets:
            if bucket not in fill:
                if self.open_slot[bucket] is not None:
                    fill[bucket] = self.slots[self.open_slot[bucket]].fill
                else:
                    fill[bucket] = None
            if fill[bucket] is None:
                needed += 1
                if self.chain[bucket] and bucket not in claimed:
                    fill[bucket] = len(self.chain[bucket][0].threads)
                    claimed.add(bucket)
                else:
                    fill[bucket] = 0
            fill[bucket] += 1
            if fill[bucket] == POSITIONS:
                fill[bucket] = None
        return needed

    def open(self, bucket):
        index = self.free_slots.pop(0)
        slot = Slot(index, bucket, 0, self.open_order)
        self.open_order += 1
        self.slots[index] = slot
        self.open_slot[bucket] = index
        if self.chain[bucket]:
            # The head page is claimed at the open, so a wrap in the same warp
            # starts its next slot at position 0.
            page = self.chain[bucket].pop(0)
            slot.fill = len(page.threads)
            slot.reloading = True
            return (index, page)
        return None

    def reload(self, slot_index, page):
        slot = self.slots[slot_index]
        for position, thread in enumerate(page.threads):
            assert slot.threads[position] is None, "reload over a live thread"
            slot.threads[position] = thread
        slot.reloading = False
        self.reloads += 1
        if slot.fill == POSITIONS or self.open_slot[slot.bucket] != slot_index:
            self.ready.append(slot_index)

    # ------------------------------------------------------------------------
    # Eviction
    # ------------------------------------------------------------------------

    def pages_in_use(self):
        return sum(len(chain) for chain in self.chain)

    def make_room(self, held_buckets):
        candidates = [slot for slot in self.slots.values()
                      if self.open_slot[slot.bucket] == slot.index
                      and not slot.reloading
                      and slot.bucket not in held_buckets]
        if not candidates:
            assert self.ready, "no slot can be freed"
            self.refill_one()
            return
        victim = min(candidates, key=lambda slot: slot.order)
        self.open_slot[victim.bucket] = None
        if self.pages_in_use() < self.page_limit:
            threads = victim.threads[:victim.fill]
            self.chain[victim.bucket].append(Page(victim.bucket, threads))
            self.evictions += 1
            self.free(victim.index)
        else:
            self.ready.append(victim.index)

    # ------------------------------------------------------------------------
    # Refill
    # ------------------------------------------------------------------------

    def free(self, index):
        del self.slots[index]
        self.free_slots.append(index)

    def refill_one(self):
        index = self.ready.pop(0)
        slot = self.slots[index]
        threads = slot.threads[:slot.fill]
        assert all(thread is not None for thread in threads), "refill of an empty position"
        self.refills.append(RefillWarp(slot.bucket, threads))
        self.free(index)

    def wait(self):
        while self.ready:
            self.refill_one()

    def drain(self):
        for bucket in range(self.num_buckets):
            index = self.open_slot[bucket]
            if index is not None:
                assert not self.chain[bucket], "open slot beside a page"
                self.open_slot[bucket] = None
                self.ready.append(index)
        for bucket in range(self.num_buckets):
            while self.chain[bucket]:
                if not self.free_slots:
                    self.refill_one()
                reload = self.open(bucket)
                self.open_slot[bucket] = None
                self.reload(*reload)


# ============================================================================
# Checks
# ============================================================================

def check_refills(spilled, refills):
    """Raise AssertionError unless each bucket returns its threads in spill order."""
    expected = {}
    for thread in spilled:
        expected.setdefault(thread.bucket, []).append(thread.serial)
    returned = {}
    for warp in refills:
        assert 1 <= warp.count <= POSITIONS, "refill warp size"
        for thread in warp.threads:
            assert thread.bucket == warp.bucket, "thread in another bucket's warp"
            assert thread.data == [register_word(thread.serial, r) for r in range(thread.regs)], \
                "thread data changed"
            returned.setdefault(warp.bucket, []).append(thread.serial)
    for bucket, serials in returned.items():
        assert serials == expected.get(bucket, [])[:len(serials)], \
            f"bucket {bucket} out of order"
    return sum(len(serials) for serials in returned.values())
