# =============================================================================
# test_model.py : reference model cases and transcript checker self-test
# =============================================================================

import random
import sys
import tempfile
import unittest
from collections import deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import check_transcript  # noqa: E402
import femc_ref as ref  # noqa: E402
from femc_ref import (ECC_CORRECTED, ECC_UNCORRECTABLE, ERROR, FETCH_ADD,  # noqa: E402
                      LOAD, LOAD_FE, NACK, OK, STORE, STORE_EF, STORE_EMPTY,
                      STORE_FULL)


def word_address(bank, line, word=0):
    return ref.address_of(bank, (line << 3) | word)


def answers(controller):
    return {(r.port, r.tag): r for r in controller.take_responses()}


# -----------------------------------------------------------------------------
# Code and hash
# -----------------------------------------------------------------------------

class CodeTest(unittest.TestCase):
    def test_columns(self):
        self.assertEqual(ref.COLUMNS[:3], [0x07, 0x0B, 0x0D])
        self.assertEqual(ref.COLUMNS[56:],
                         [0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57])
        self.assertEqual(len(set(ref.COLUMNS)), 64)

    def test_zero_is_codeword(self):
        self.assertEqual(ref.secded_decode(0), (0, OK))

    def test_single_and_double(self):
        data = 0x0123_4567_89AB_CDEF
        word = ref.secded_encode(data)
        for bit in range(72):
            self.assertEqual(ref.secded_decode(word ^ (1 << bit)),
                             (data, ECC_CORRECTED))
        _, status = ref.secded_decode(word ^ 0b11)
        self.assertEqual(status, ECC_UNCORRECTABLE)

    def test_hash_round_trip(self):
        for address in (0, 0x40, 0xC0, 0x12_3456_7898, 0xFF_FFFF_FFF8):
            bank = ref.bank_of(address)
            self.assertEqual(ref.address_of(bank, ref.key_of(address)), address)
        self.assertEqual([ref.bank_of(a) for a in (0, 0x40, 0x80, 0xC0)],
                         [0, 1, 2, 3])


# -----------------------------------------------------------------------------
# Ordering rules
# -----------------------------------------------------------------------------

class OrderingTest(unittest.TestCase):
    def test_plain_operations(self):
        model = ref.Controller()
        address = word_address(2, 5, 1)
        model.submit(0, 1, STORE, address, 77)
        model.submit(0, 2, LOAD, address)
        model.submit(0, 3, FETCH_ADD, address, 3)
        model.submit(0, 4, LOAD, address)
        model.submit(0, 5, 9, address)
        model.submit(0, 6, LOAD, address + 4)
        got = answers(model)
        self.assertEqual(got[(0, 2)].data, 77)
        self.assertEqual(got[(0, 3)].data, 77)
        self.assertEqual(got[(0, 4)].data, 80)
        self.assertEqual(got[(0, 5)].status, ERROR)
        self.assertEqual(got[(0, 6)].status, ERROR)
        counters = model.banks[2].counters
        self.assertEqual(counters[:4], [3, 0, 1, 2])

    def test_sixteen_loads_then_sixteen_stores(self):
        model = ref.Controller()
        address = word_address(1, 9, 3)
        for tag in range(16):
            model.submit(tag % 4, tag, LOAD_FE, address)
        self.assertEqual(len(model.take_responses()), 0)
        view = model.banks[1].parked()[(ref.FULL, ref.key_of(address))]
        self.assertEqual([t for _, t in view], list(range(16)))
        for index in range(16):
            model.submit(index % 4, 0x100 + index, STORE_EF, address,
                         0x5000 + index)
        got = answers(model)
        for index in range(16):
            self.assertEqual(got[(index % 4, index)].data, 0x5000 + index)
            self.assertEqual(got[(index % 4, 0x100 + index)].status, OK)
        self.assertEqual(model.banks[1].parked(), {})

    def test_hot_counter(self):
        model = ref.Controller()
        address = word_address(3, 2, 0)
        for thread in range(64):
            model.submit(thread % 4, thread, FETCH_ADD, address, 5)
        got = answers(model)
        old = sorted(r.data for r in got.values())
        self.assertEqual(old, [5 * i for i in range(64)])

    def test_store_full_wakes_head_only(self):
        model = ref.Controller()
        address = word_address(0, 4, 2)
        model.submit(0, 1, LOAD_FE, address)
        model.submit(0, 2, LOAD_FE, address)
        model.submit(1, 3, STORE_FULL, address, 11)
        got = answers(model)
        self.assertEqual(got[(0, 1)].data, 11)
        self.assertNotIn((0, 2), got)
        model.submit(1, 4, STORE_FULL, address, 12)
        self.assertEqual(answers(model)[(0, 2)].data, 12)


# -----------------------------------------------------------------------------
# Wait table capacity
# -----------------------------------------------------------------------------

class CapacityTest(unittest.TestCase):
    def test_nack_keeps_last_entry(self):
        model = ref.Controller(wait_entries=8)
        for tag in range(8):
            model.submit(0, tag, LOAD_FE, word_address(0, tag, 0))
        got = answers(model)
        self.assertEqual(list(got), [(0, 7)])
        self.assertEqual(got[(0, 7)].status, NACK)
        self.assertEqual(model.banks[0].counters[6], 1)
        self.assertEqual(model.banks[0].counters[10], 7)
        model.submit(0, 8, STORE_EF, word_address(0, 3, 0), 99)
        got = answers(model)
        self.assertEqual(got[(0, 3)].data, 99)
        model.submit(0, 7, LOAD_FE, word_address(0, 7, 0))
        self.assertEqual(answers(model), {})

    def test_nack_keeps_last_slot(self):
        model = ref.Controller(wait_entries=16, waiter_slots=4)
        address = word_address(2, 1, 1)
        for tag in range(5):
            model.submit(1, tag, STORE_EF, address, tag)
        got = answers(model)
        self.assertEqual(got[(1, 0)].status, OK)
        self.assertEqual(got[(1, 4)].status, NACK)
        self.assertEqual(len(got), 2)

    def test_fill_reservation(self):
        # every free entry but the reserved one holds FULL waiters of one set
        model = ref.Controller(wait_entries=8, explicit=True)
        bank = model.banks[0]
        lines = [0x80 * i for i in range(8)]
        for tag, line in enumerate(lines[:7]):
            model.submit(0, tag, LOAD_FE, word_address(0, line, 0))
            if line in bank.fills:
                bank.fill_return(line)
            bank.settle()
        self.assertEqual(len(bank.lists), 7)
        self.assertEqual(model.take_responses(), [])
        model.submit(0, 20, LOAD_FE, word_address(0, lines[7], 0))
        self.assertEqual(model.take_responses(), [])
        bank.fill_return(lines[7])
        bank.settle()
        self.assertEqual(model.take_responses()[0].status, NACK)
        self.assertFalse(bank.cached(lines[0]))
        model.submit(1, 21, STORE_EF, word_address(0, lines[0], 0), 0xAB)
        self.assertIn(lines[0], bank.fills)
        bank.fill_return(lines[0])
        bank.settle()
        got = answers(model)
        self.assertEqual(got[(1, 21)].status, OK)
        self.assertEqual(got[(0, 0)].data, 0xAB)


# -----------------------------------------------------------------------------
# Locks, fills and replays in explicit order
# -----------------------------------------------------------------------------

class ExplicitTest(unittest.TestCase):
    def test_combining(self):
        model = ref.Controller(explicit=True)
        bank = model.banks[1]
        address = word_address(1, 6, 4)
        key = ref.key_of(address)
        model.submit(0, 1, FETCH_ADD, address, 1)
        model.submit(1, 2, FETCH_ADD, address, 2)
        model.submit(2, 3, FETCH_ADD, address, 4)
        model.submit(3, 4, LOAD, address)
        model.submit(0, 5, FETCH_ADD, address, 8)
        self.assertEqual(model.take_responses(), [])
        bank.fetch_add_return(key)
        got = answers(model)
        self.assertEqual([got[(p, t)].data for p, t in
                          ((0, 1), (1, 2), (2, 3))], [0, 1, 3])
        bank.replay_one()
        self.assertEqual(answers(model)[(3, 4)].data, 7)
        bank.replay_one()
        bank.fetch_add_return(key)
        self.assertEqual(answers(model)[(0, 5)].data, 7)
        self.assertEqual(ref.secded_decode(bank.word(key)), (15, OK))

    def test_woken_waiter_meets_lock(self):
        model = ref.Controller(explicit=True)
        bank = model.banks[0]
        address = word_address(0, 3, 0)
        key = ref.key_of(address)
        model.submit(0, 1, STORE_EMPTY, address, 0)
        bank.fill_return(key >> 3)
        bank.settle()
        model.take_responses()
        model.submit(0, 2, LOAD_FE, address)
        model.submit(1, 3, LOAD_FE, address)
        model.submit(2, 4, STORE_FULL, address, 40)
        model.submit(3, 5, FETCH_ADD, address, 2)
        bank.replay_one()
        got = answers(model)
        self.assertEqual(set(got), {(2, 4)})
        self.assertEqual(bank.lists[(ref.FULL, key)].waiters[0].blocked,
                         ref.LOCK)
        bank.fetch_add_return(key)
        bank.settle()
        got = answers(model)
        self.assertEqual(got[(3, 5)].data, 40)
        self.assertEqual(got[(0, 2)].data, 42)
        self.assertNotIn((1, 3), got)

    def test_woken_waiter_meets_eviction(self):
        model = ref.Controller(explicit=True)
        bank = model.banks[0]
        address = word_address(0, 0x100, 1)
        key = ref.key_of(address)
        model.submit(0, 1, LOAD_FE, address)
        bank.fill_return(key >> 3)
        bank.settle()
        model.submit(1, 2, STORE_FULL, address, 7)
        for index in range(1, 5):
            other = word_address(0, 0x100 + 0x80 * index, 0)
            model.submit(2, 10 + index, STORE_EMPTY, other, 0)
            bank.fill_return((0x100 + 0x80 * index))
        self.assertFalse(bank.cached(key >> 3))
        while bank.flip_queue:
            bank.replay_one()
        self.assertIn(key >> 3, bank.fills)
        bank.fill_return(key >> 3)
        bank.settle()
        got = answers(model)
        self.assertEqual(got[(0, 1)].data, 7)

    def test_second_flip_answers_once(self):
        model = ref.Controller(explicit=True)
        bank = model.banks[3]
        address = word_address(3, 8, 5)
        model.submit(0, 9, STORE_EMPTY, address, 0)
        bank.fill_return(ref.key_of(address) >> 3)
        bank.settle()
        model.take_responses()
        model.submit(0, 1, LOAD_FE, address)
        model.submit(0, 2, LOAD_FE, address)
        model.submit(1, 3, STORE_FULL, address, 30)
        model.submit(1, 4, STORE_EMPTY, address, 0)
        model.submit(1, 5, STORE_FULL, address, 31)
        self.assertEqual(len(bank.flip_queue), 1)
        bank.settle()
        model.submit(1, 6, STORE_FULL, address, 32)
        bank.settle()
        got = model.take_responses()
        tags = [r.tag for r in got if r.port == 0]
        self.assertEqual(sorted(tags), [1, 2])
        by_tag = {r.tag: r for r in got if r.port == 0}
        self.assertEqual((by_tag[1].data, by_tag[2].data), (31, 32))


# -----------------------------------------------------------------------------
# Protocol model counterexamples (tests/cases/model_counterexamples.txt)
# -----------------------------------------------------------------------------

class CounterexampleTest(unittest.TestCase):
    """Lines A and B share the only way of one set; X0, X1 in A, Y in B."""

    def setUp(self):
        self.model = ref.Controller(explicit=True, ways=1, wait_entries=8)
        self.bank = self.model.banks[0]
        self.line_a = 0x100
        self.line_b = 0x180
        self.x0 = word_address(0, self.line_a, 0)
        self.x1 = word_address(0, self.line_a, 1)
        self.y = word_address(0, self.line_b, 0)

    def test_replay_blocked_head_eviction(self):
        model, bank = self.model, self.bank
        model.submit(0, 1, LOAD_FE, self.x1)
        bank.fill_return(self.line_a)
        bank.settle()
        model.submit(1, 2, STORE_EF, self.x1, 55)
        model.submit(1, 3, LOAD_FE, self.y)
        bank.fill_return(self.line_b)
        bank.settle()
        self.assertIn(self.line_a, bank.fills)
        bank.fill_return(self.line_a)
        bank.settle()
        got = answers(model)
        self.assertEqual(got[(0, 1)].data, 55)
        self.assertEqual(got[(1, 2)].status, OK)
        self.assertEqual(bank.full_bit(ref.key_of(self.x1)), 0)

    def test_replay_blocked_head_lock(self):
        model, bank = self.model, self.bank
        model.submit(1, 1, STORE_FULL, self.x1, 9)
        model.submit(0, 2, FETCH_ADD, self.x1, 4)
        bank.fill_return(self.line_a)
        bank.settle()
        self.assertEqual(model.take_responses(), [])
        bank.fetch_add_return(ref.key_of(self.x1))
        bank.settle()
        got = answers(model)
        self.assertEqual(got[(0, 2)].data, 0)
        self.assertEqual(got[(1, 1)].status, OK)
        self.assertEqual(ref.secded_decode(bank.word(ref.key_of(self.x1))),
                         (9, OK))

    def test_fill_reservation(self):
        model = ref.Controller(explicit=True, ways=1, wait_entries=2,
                               waiter_slots=2)
        bank = model.banks[0]
        model.submit(0, 1, LOAD_FE, self.y)
        bank.fill_return(self.line_b)
        model.submit(1, 2, LOAD_FE, self.y)
        bank.settle()
        got = answers(model)
        self.assertEqual(list(got), [(1, 2)])
        self.assertEqual(got[(1, 2)].status, NACK)
        model.submit(2, 3, STORE_EF, self.x0, 8)
        self.assertIn(self.line_a, bank.fills)
        bank.fill_return(self.line_a)
        bank.settle()
        self.assertEqual(answers(model)[(2, 3)].status, OK)

    def test_lock_release_in_flight(self):
        model, bank = self.model, self.bank
        model.submit(0, 1, FETCH_ADD, self.y, 6)
        model.submit(1, 2, LOAD, self.y)
        bank.fetch_add_return(ref.key_of(self.y))
        bank.settle()
        got = answers(model)
        self.assertEqual((got[(0, 1)].data, got[(1, 2)].data), (0, 6))

    def test_move_reservation(self):
        model = ref.Controller(explicit=True, ways=1, wait_entries=3,
                               waiter_slots=2)
        bank = model.banks[0]
        model.submit(0, 1, LOAD_FE, self.x0)
        model.submit(1, 2, LOAD_FE, self.x0)
        bank.fill_return(self.line_a)
        bank.settle()
        got = answers(model)
        self.assertEqual(list(got), [(0, 1)])
        self.assertEqual(got[(0, 1)].status, NACK)
        self.assertEqual(bank.slots_used, 1)
        model.submit(2, 3, STORE_FULL, self.y, 12)
        self.assertIn(self.line_b, bank.fills)
        self.assertEqual(model.take_responses(), [])
        bank.fill_return(self.line_b)
        bank.settle()
        self.assertEqual(answers(model)[(2, 3)].status, OK)


# -----------------------------------------------------------------------------
# ECC and registers
# -----------------------------------------------------------------------------

class EccTest(unittest.TestCase):
    def test_fetch_add_double_error(self):
        model = ref.Controller()
        address = word_address(2, 3, 3)
        key = ref.key_of(address)
        model.submit(0, 1, STORE, address, 100)
        model.inject_return(2, key, (1 << 5) | (1 << 9))
        model.submit(0, 2, FETCH_ADD, address, 1)
        model.submit(0, 3, LOAD, address)
        got = answers(model)
        self.assertEqual(got[(0, 2)].status, ECC_UNCORRECTABLE)
        self.assertEqual(got[(0, 2)].data, 100 ^ 0x220)
        self.assertEqual(got[(0, 3)].status, ECC_UNCORRECTABLE)
        registers = model.registers()
        self.assertEqual(registers[0x008], 0x23)
        self.assertEqual(registers[0x00C], address)
        self.assertEqual(registers[0x100 + 0x80 + 4 * 9], 2)

    def test_fetch_add_single_error(self):
        model = ref.Controller()
        address = word_address(1, 3, 3)
        key = ref.key_of(address)
        model.submit(0, 1, STORE, address, 100)
        model.inject_return(1, key, 1 << 70)
        model.submit(0, 2, FETCH_ADD, address, 1)
        model.submit(0, 3, LOAD, address)
        got = answers(model)
        self.assertEqual((got[(0, 2)].status, got[(0, 2)].data),
                         (ECC_CORRECTED, 100))
        self.assertEqual((got[(0, 3)].status, got[(0, 3)].data), (OK, 101))

    def test_core_reset_loses_parked(self):
        model = ref.Controller()
        address = word_address(0, 1, 0)
        model.submit(0, 1, LOAD_FE, address)
        lost = model.core_reset()
        self.assertEqual([(r.port, r.tag) for r in lost], [(0, 1)])
        self.assertEqual(model.banks[0].counters, [0] * 11)


# -----------------------------------------------------------------------------
# Entry mux of the two revisions
# -----------------------------------------------------------------------------

def wake_counts(revision, flips, cycles=80, fill=lambda c: False,
                hold=lambda c: False, response=lambda c: True):
    """Raw wake-to-replay count of each flip under new input in every cycle.

    A flip in S3 in cycle f puts its waiter in R2 in cycle f + 2, behind the
    waiters already in the replay path.  Returns {flip: count} and the cycles
    in which S4 would not confirm a speculative read for want of room.
    """
    mux = ref.EntryMux(revision)
    path = deque()
    counts = {}
    refused = []
    for cycle in range(cycles):
        if cycle - 2 in flips:
            path.append(cycle - 2)
        in_flight = len(path)
        taken = mux.step(ref.MuxCycle(
            fill=fill(cycle), new=True, new_reads=False, new_writes=True,
            replay=bool(path), path=in_flight,
            response=response(cycle), write_slot_hold=hold(cycle)))
        if taken == ref.SOURCE_REPLAY:
            flip = path.popleft()
            counts[flip] = cycle - flip
        if cycle - 1 in flips and in_flight >= ref.REPLAY_DEPTH:
            refused.append(cycle)
    return counts, refused


class EntryMuxTest(unittest.TestCase):
    def test_default_is_base(self):
        model = ref.Controller()
        self.assertEqual({b.entry_mux.revision for b in model.banks},
                         {ref.BASE})
        with self.assertRaises(ref.ModelError):
            ref.EntryMux("faster")

    def test_base_order(self):
        mux = ref.EntryMux(ref.BASE)
        busy = ref.MuxCycle(fill=True, new=True, replay=True)
        self.assertEqual(mux.step(busy), ref.SOURCE_FILL)
        self.assertEqual(mux.step(ref.MuxCycle(new=True, replay=True)),
                         ref.SOURCE_NEW)
        self.assertEqual(mux.step(ref.MuxCycle(replay=True)),
                         ref.SOURCE_REPLAY)
        counts, _ = wake_counts(ref.BASE, [0], cycles=200)
        self.assertEqual(counts, {})

    def test_four_losses(self):
        mux = ref.EntryMux(ref.REPLAY_PRIORITY)
        taken = []
        losses = []
        for cycle in range(8):
            taken.append(mux.step(ref.MuxCycle(new=True, replay=cycle >= 2)))
            losses.append(mux.losses)
        self.assertEqual(taken, [ref.SOURCE_NEW] * 6 + [ref.SOURCE_REPLAY] * 2)
        self.assertEqual(losses, [0, 0, 1, 2, 3, 4, 4, 4])
        mux.step(ref.MuxCycle(new=True))
        self.assertEqual(mux.losses, 0)

    def test_loss_without_competitor(self):
        mux = ref.EntryMux(ref.REPLAY_PRIORITY)
        for _ in range(6):
            self.assertIsNone(mux.step(ref.MuxCycle(replay=True,
                                                    tracker=False)))
        self.assertEqual(mux.losses, ref.REPLAY_LOSS_LIMIT)
        self.assertTrue(mux.forced)

    def test_forced_replay_beats_fill_and_sum(self):
        mux = ref.EntryMux(ref.REPLAY_PRIORITY)
        mux.losses = ref.REPLAY_LOSS_LIMIT
        cycle = ref.MuxCycle(fill=True, new=True, replay=True,
                             write_slot_hold=True)
        self.assertEqual(mux.step(cycle), ref.SOURCE_REPLAY)

    def test_forced_replay_without_resources(self):
        mux = ref.EntryMux(ref.REPLAY_PRIORITY)
        mux.losses = ref.REPLAY_LOSS_LIMIT
        waiting = ref.MuxCycle(fill=True, new=True, replay=True,
                               response=False)
        self.assertIsNone(mux.step(waiting))
        no_tracker = ref.MuxCycle(fill=True, new=True, replay=True,
                                  tracker=False)
        self.assertEqual(mux.step(no_tracker), ref.SOURCE_FILL)
        self.assertEqual(mux.losses, ref.REPLAY_LOSS_LIMIT)

    def test_three_waiters_go_first(self):
        mux = ref.EntryMux(ref.REPLAY_PRIORITY)
        self.assertEqual(mux.step(ref.MuxCycle(new=True, replay=True, path=2)),
                         ref.SOURCE_NEW)
        self.assertEqual(mux.step(ref.MuxCycle(new=True, replay=True, path=3)),
                         ref.SOURCE_REPLAY)
        self.assertEqual(mux.losses, 1)

    def test_consecutive_flips(self):
        # three waiters in the replay path in cycle 4 go first
        counts, _ = wake_counts(ref.REPLAY_PRIORITY, range(4))
        self.assertEqual(counts, {0: 4, 1: 4, 2: 6, 3: 6})

        counts, refused = wake_counts(ref.REPLAY_PRIORITY, range(8))
        self.assertEqual(counts, {0: 4, 1: 4, 2: 4, 3: 4, 4: 4, 5: 4, 6: 6, 7: 6})
        self.assertEqual(refused, [])

    def test_bound_under_competition(self):
        generator = random.Random(7)
        for _ in range(300):
            flips = sorted(generator.sample(range(40), generator.randint(1, 12)))
            fills = {c for c in range(80) if generator.random() < 0.3}
            holds = {c for c in range(80) if generator.random() < 0.2}
            counts, refused = wake_counts(ref.REPLAY_PRIORITY, flips,
                                          fill=fills.__contains__,
                                          hold=holds.__contains__)
            self.assertEqual(sorted(counts), flips)
            self.assertLessEqual(max(counts.values()), 6, (flips, counts))
            self.assertEqual(refused, [])

    def test_response_slot_wait(self):
        counts, _ = wake_counts(ref.REPLAY_PRIORITY, [0],
                                response=lambda cycle: cycle != 6)
        self.assertEqual(counts, {0: 7})


# -----------------------------------------------------------------------------
# Transcript checker
# -----------------------------------------------------------------------------

def good_transcript():
    model = ref.Controller()
    lines = ["TX BEGIN selftest wait_entries=128",
             "TX PHASE 0 fixed directed pairs"]
    cycle = 10
    requests = [(0, 1, STORE, word_address(0, 2, 1), 5),
                (0, 2, LOAD_FE, word_address(0, 2, 1), 0),
                (1, 3, STORE_FULL, word_address(0, 2, 1), 6),
                (2, 4, FETCH_ADD, word_address(3, 7, 0), 9),
                (3, 5, 12, word_address(1, 1, 1), 0),
                (2, 6, LOAD, word_address(3, 7, 0), 0)]
    for port, tag, opcode, address, data in requests:
        model.submit(port, tag, opcode, address, data)
        lines.append(f"TX REQ {cycle} {port} 0x{tag:04x} {opcode} "
                     f"0x{address:010x} 0x{data:016x}")
        cycle += 30
        for response in model.take_responses():
            lines.append(f"TX RSP {cycle} {response.port} "
                         f"0x{response.tag:04x} {response.opcode} "
                         f"{response.status} 0x{response.data:016x}")
            cycle += 1
    registers = model.registers()
    for offset in (0x000, 0x100, 0x104, 0x108, 0x10C, 0x1C8):
        lines.append(f"TX REG {cycle} 0x{offset:03x} "
                     f"0x{registers[offset]:08x}")
    lines.append(f"TX END {cycle + 5}")
    return lines


class CheckerTest(unittest.TestCase):
    def run_checker(self, lines):
        with tempfile.NamedTemporaryFile("w", suffix=".log",
                                         delete=False) as handle:
            handle.write("\n".join(lines) + "\n")
        try:
            return check_transcript.main([handle.name])
        finally:
            Path(handle.name).unlink()

    def doctored(self, edit):
        lines = good_transcript()
        edit(lines)
        return self.run_checker(lines)

    @staticmethod
    def index_of(lines, prefix):
        return next(i for i, line in enumerate(lines) if line.startswith(prefix))

    def test_good_passes(self):
        self.assertEqual(self.run_checker(good_transcript()), 0)

    def test_wrong_data_fails(self):
        def edit(lines):
            i = [j for j, line in enumerate(lines) if " 0x0002 3 0 " in line][0]
            lines[i] = lines[i][:-1] + "7"
        self.assertEqual(self.doctored(edit), 1)

    def test_wrong_status_fails(self):
        def edit(lines):
            i = [j for j, line in enumerate(lines)
                 if line.startswith("TX RSP") and " 0x0004 " in line][0]
            words = lines[i].split()
            words[6] = "3"
            lines[i] = " ".join(words)
        self.assertEqual(self.doctored(edit), 1)

    def test_missing_response_fails(self):
        def edit(lines):
            del lines[self.index_of(lines, "TX RSP")]
        self.assertEqual(self.doctored(edit), 1)

    def test_duplicate_response_fails(self):
        def edit(lines):
            i = self.index_of(lines, "TX RSP")
            lines.insert(i + 1, lines[i])
        self.assertEqual(self.doctored(edit), 1)

    def test_wrong_counter_fails(self):
        def edit(lines):
            i = [j for j, line in enumerate(lines) if " 0x100 " in line][0]
            lines[i] = lines[i][:-1] + "9"
        self.assertEqual(self.doctored(edit), 1)

    def test_unparsed_line_fails(self):
        def edit(lines):
            lines.insert(3, "TX REQ 12 zero")
        self.assertEqual(self.doctored(edit), 1)

    def test_missing_end_fails(self):
        def edit(lines):
            del lines[-1]
        self.assertEqual(self.doctored(edit), 1)

    def test_empty_log_fails(self):
        self.assertEqual(self.run_checker(["BENCH PASS"]), 1)


if __name__ == "__main__":
    unittest.main()
