# ============================================================================
# test_repack_model.py : unit tests of the reference model
# ============================================================================

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from repack_model import POSITIONS, RefillWarp, RepackModel, check_refills

FULL = (1 << POSITIONS) - 1


def keys_of(buckets):
    return list(buckets) + [0] * (POSITIONS - len(buckets))


def mask_of(count):
    return (1 << count) - 1


class AllocationTest(unittest.TestCase):

    def test_full_warp_completes_one_slot(self):
        model = RepackModel()
        passes = model.spill([7] * POSITIONS, FULL, 8)
        self.assertEqual(passes, 1)
        model.wait()
        self.assertEqual(len(model.refills), 1)
        warp = model.refills[0]
        self.assertEqual((warp.bucket, warp.count, warp.regs), (7, 32, 8))
        self.assertEqual([thread.serial for thread in warp.threads], list(range(32)))

    def test_rank_and_slot_switch(self):
        model = RepackModel()
        model.spill(keys_of([1] * 20), mask_of(20), 2)
        model.spill([1, 2] * 16, FULL, 3)
        model.wait()
        self.assertEqual(len(model.refills), 1)
        self.assertEqual(model.slots[model.open_slot[1]].fill, 4)
        self.assertEqual(model.slots[model.open_slot[2]].fill, 16)
        self.assertEqual(check_refills(model.spilled, model.refills), 32)

    def test_two_completions_keep_third_bucket_fill(self):
        model = RepackModel(num_buckets=16)
        model.spill(keys_of([1] * 31), mask_of(31), 3)
        model.spill(keys_of([2] * 31), mask_of(31), 2)
        model.spill(keys_of([3] * 5), mask_of(5), 4)
        model.spill(keys_of([1, 2, 3, 3]), mask_of(4), 5)
        model.wait()
        self.assertEqual(len(model.refills), 2)
        self.assertEqual(model.slots[model.open_slot[3]].fill, 7)

    def test_key_modulo_bucket_count(self):
        model = RepackModel()
        model.spill(keys_of([3, 35, 3 + 32]), mask_of(3), 1)
        self.assertEqual(model.slots[model.open_slot[3]].fill, 3)

    def test_key_modulo_sixteen_buckets(self):
        model = RepackModel(num_buckets=16)
        model.spill(keys_of([3, 19, 35, 51]), mask_of(4), 1)
        self.assertEqual(model.slots[model.open_slot[3]].fill, 4)

    def test_pass_count_of_conflict_warp(self):
        model = RepackModel()
        self.assertEqual(model.spill(list(range(32)), FULL, 8), 32)
        model.spill([0] * 31 + [1], FULL, 1)
        self.assertEqual(model.spill(list(range(32)), FULL, 1), 30)


class OverflowTest(unittest.TestCase):

    def fill_slots(self, model, complete, partial_buckets, partial_fill):
        for warp in range(complete):
            model.spill([warp % 32] * POSITIONS, FULL, 1)
        for bucket in partial_buckets:
            model.spill(keys_of([bucket] * partial_fill), mask_of(partial_fill), 2)

    def test_evict_then_reload_across_wrap(self):
        model = RepackModel(page_limit=1)
        self.fill_slots(model, 33, [5], 20)
        model.spill([b for b in range(32) if b not in (5, 31)] + [0, 0], mask_of(30), 1)
        model.spill(keys_of([31]), 1, 1)
        self.assertEqual(model.evictions, 1)
        self.assertEqual(len(model.chain[5][0].threads), 20)
        model.wait()

        model.spill(keys_of([5] * 10), mask_of(10), 4)
        model.spill(keys_of([5] * 5), mask_of(5), 2)
        self.assertEqual(model.reloads, 1)
        self.assertEqual(model.slots[model.open_slot[5]].fill, 3)
        model.wait()
        reloaded = model.refills[-1]
        self.assertEqual((reloaded.bucket, reloaded.count, reloaded.regs), (5, 32, 4))
        self.assertEqual([thread.regs for thread in reloaded.threads],
                         [2] * 20 + [4] * 10 + [2] * 2)
        check_refills(model.spilled, model.refills)

    def test_partial_refill_without_pages(self):
        model = RepackModel(page_limit=0)
        self.fill_slots(model, 63, [9], 4)
        model.spill(keys_of([10]), 1, 1)
        self.assertEqual(model.evictions, 0)
        model.wait()
        partial = [warp for warp in model.refills if warp.count < POSITIONS]
        self.assertEqual([warp.count for warp in partial], [4])

    def test_drain_reloads_pages(self):
        model = RepackModel()
        self.fill_slots(model, 63, [4], 6)
        model.spill(keys_of([8]), 1, 1)
        self.assertEqual(model.evictions, 1)
        model.wait()
        model.drain()
        model.wait()
        self.assertEqual(model.reloads, 1)
        self.assertEqual(check_refills(model.spilled, model.refills), len(model.spilled))
        self.assertEqual(len(model.free_slots), 64)


class ConflictBoundTest(unittest.TestCase):

    def test_conflict_never_exceeds_bucket_count(self):
        # A bucket holds a page only while it has no open slot, so its lanes
        # in one warp never share a position and the buckets bound the passes.
        generator = random.Random(16)
        model = RepackModel(num_buckets=16, page_limit=4)
        largest = 0
        for warp in range(3000):
            keys = [generator.randrange(64) for _ in range(POSITIONS)]
            mask = generator.getrandbits(POSITIONS) | 1
            largest = max(largest, model.spill(keys, mask, generator.randint(1, 8)))
            for bucket in range(16):
                self.assertLessEqual(len(model.chain[bucket]), 1)
                if model.chain[bucket]:
                    self.assertIsNone(model.open_slot[bucket])
            # Rare waits, so complete slots pile up and pages form
            if generator.random() < 0.01:
                model.wait()
        model.drain()
        model.wait()
        self.assertLessEqual(largest, 16)
        self.assertGreaterEqual(largest, 12)
        self.assertGreater(model.reloads, 100)
        self.assertEqual(check_refills(model.spilled, model.refills), len(model.spilled))


class CheckTest(unittest.TestCase):

    def spilled_and_refilled(self):
        model = RepackModel()
        model.spill([2] * POSITIONS, FULL, 2)
        model.wait()
        return model.spilled, model.refills

    def test_check_passes_on_model_output(self):
        spilled, refills = self.spilled_and_refilled()
        self.assertEqual(check_refills(spilled, refills), 32)

    def test_check_fails_on_swapped_threads(self):
        spilled, refills = self.spilled_and_refilled()
        threads = list(refills[0].threads)
        threads[0], threads[1] = threads[1], threads[0]
        with self.assertRaises(AssertionError):
            check_refills(spilled, [RefillWarp(2, threads)])

    def test_check_fails_on_stale_register(self):
        spilled, refills = self.spilled_and_refilled()
        refills[0].threads[31].data[1] ^= 1
        with self.assertRaises(AssertionError):
            check_refills(spilled, refills)


if __name__ == "__main__":
    unittest.main()
