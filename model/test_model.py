import glob
import os
import random
import re
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hhd_model as hm

HERE = os.path.dirname(os.path.abspath(__file__))
PACKAGE = os.path.join(HERE, "..", "rtl", "hhd_pkg.sv")
CASES = os.path.join(HERE, "..", "tests", "cases")

SEED0 = 0x7F4A7C159E3779B9
SEED1 = 0xC2B2AE3585EBCA6B
NEVER = hm.MASK32


def address(text):
    value = 0
    for part in text.split("."):
        value = (value << 8) | int(part)
    return value


def model(thresholds, length=4096, seeds=(SEED0, SEED1)):
    return hm.HhdModel(length, list(seeds), list(thresholds))


def thresholds_with(default, **nodes):
    values = [default] * (hm.ROOT + 1)
    for name, value in nodes.items():
        values[int(name[1:])] = value
    return values


def indices(src, dst, node=0, seeds=(SEED0, SEED1)):
    return tuple(hm.hash_index(hm.Pair(node, src, dst).key(), seed) for seed in seeds)


def find_dst(src, first_dst, accept, node=0):
    for step in range(1 << 20):
        dst = first_dst + step
        if accept(indices(src, dst, node), dst):
            return dst
    raise AssertionError("no key found")


def evaluation_of(model_run, window, node, src, dst):
    pair = hm.Pair(node, src, dst)
    for evaluation in model_run.walks[window]:
        if evaluation.pair.node == node and evaluation.pair.key() == pair.key():
            return evaluation
    raise AssertionError("%r was not walked" % pair)


class PackageTest(unittest.TestCase):
    def test_hash_matches_package(self):
        # Values printed by the package function itself in the simulator.
        vectors = [
            (0x0000000000000000, 0x0000000000000000, 0x00),
            (0x0A01010514020207, SEED0, 0x03),
            (0x0A01010514020207, SEED1, 0x5F),
            (0xFFFFFFFFFFFFFFFF, 0x0123456789ABCDEF, 0x18),
            (0x0A01000014020000, SEED0, 0xA1),
        ]
        for key, seed, expected in vectors:
            self.assertEqual(hm.hash_index(key, seed), expected, "%016x %016x" % (key, seed))

    def test_hash_by_hand(self):
        # Key 1 spreads to bits 0, 19 and 46, and chi adds bits 2, 21 and 48. Bits 0 and 48
        # meet in the fold and cancel, which leaves index bits 2, 3, 5 and 6.
        self.assertEqual(hm.hash_index(1, 0), 0x6C)
        self.assertEqual(hm.hash_index(1 << 63, 0), 0x36)

    def test_node_table_matches_package(self):
        if not os.path.exists(PACKAGE):
            self.skipTest("package not found")
        with open(PACKAGE) as handle:
            text = handle.read()
        tables = {}
        for name in ("NODE_SRC_LEVEL", "NODE_DST_LEVEL"):
            body = re.search(name + r"\s*\[[^\]]*\]\s*=\s*'\{(.*?)\};", text, re.S).group(1)
            tables[name] = [int(value) for value in re.findall(r"3'd(\d)", body)]
        self.assertEqual(list(zip(tables["NODE_SRC_LEVEL"], tables["NODE_DST_LEVEL"])), hm.NODE_LEVELS)
        for name in ("ROWS", "ENTRIES", "HEAVY", "MIN_WINDOW", "DRAIN", "CLEAR_LEAD"):
            value = int(re.search(r"localparam int %s = (\d+);" % name, text).group(1))
            self.assertEqual(value, getattr(hm, name), name)


class LatticeTest(unittest.TestCase):
    FLOWS = [
        ("10.1.1.5", "20.2.2.7"),
        ("10.1.1.5", "20.2.9.9"),
        ("10.1.1.9", "20.2.2.9"),
        ("10.1.7.7", "20.2.2.7"),
        ("10.1.8.8", "20.2.8.8"),
    ]

    def test_five_flows(self):
        run = model(thresholds_with(150))
        for cycle, (src, dst) in enumerate(self.FLOWS):
            run.header(10 * cycle, address(src), address(dst), 100)
        records = run.finish(2)

        parent = evaluation_of(run, 0, 12, address("10.1.0.0"), address("20.2.0.0"))
        self.assertEqual(parent.estimate, 500)
        self.assertEqual(len(parent.members), 3)
        self.assertEqual(parent.count, 100)
        self.assertFalse(parent.heavy)

        expected = [
            (address("10.1.1.5"), address("20.2.0.0"), 4, 2, 200),
            (address("10.1.1.0"), address("20.2.2.0"), 3, 3, 200),
            (address("10.1.0.0"), address("20.2.2.7"), 2, 4, 200),
        ]
        self.assertEqual([(r.src, r.dst, r.src_level, r.dst_level, r.count) for r in records], expected)
        self.assertEqual([r.flags for r in records], [0, 0, hm.FLAG_LAST])

    def test_random_lattices_match_set_union(self):
        generator = random.Random(7)
        used = 0
        for trial in range(150):
            flows = []
            for _ in range(generator.randint(4, 12)):
                src = address("10.%d.%d.%d" % (generator.randint(1, 2), generator.randint(1, 2), generator.randint(1, 3)))
                dst = address("20.%d.%d.%d" % (generator.randint(1, 2), generator.randint(1, 2), generator.randint(1, 3)))
                flows.append((src, dst, generator.randint(20, 200)))
            thresholds = [generator.randint(100, 400) for _ in range(hm.ROOT + 1)]
            run = model(thresholds)
            for cycle, (src, dst, length) in enumerate(flows):
                run.header(8 * cycle, src, dst, length)
            run.finish(2)

            def exact(pair):
                return sum(length for src, dst, length in flows if pair.contains(hm.Pair(hm.NODE_OF_LEVELS[(4, 4)], src, dst)))

            evaluations = run.walks[0]
            terms = [(e.pair, e.estimate) for e in evaluations]
            terms += [bound for e in evaluations for bound in e.bounds]
            if any(estimate != exact(pair) for pair, estimate in terms):
                continue
            used += 1

            for position, evaluation in enumerate(evaluations):
                reported = [e.pair for e in evaluations[:position] if e.heavy and e.pair.descends_from(evaluation.pair)]
                remainder = 0
                for src, dst, length in flows:
                    flow = hm.Pair(0, src, dst)
                    if evaluation.pair.contains(flow) and not any(q.contains(flow) for q in reported):
                        remainder += length
                self.assertEqual(evaluation.count, remainder, "trial %d %r" % (trial, evaluation.pair))
        self.assertGreater(used, 50)


class CountingTest(unittest.TestCase):
    def test_key_pushed_over_by_others(self):
        src = address("10.0.0.1")
        key_a = address("20.0.0.1")
        row0, row1 = indices(src, key_a)
        key_b = find_dst(src, address("20.0.1.0"), lambda found, dst: found[0] == row0 and found[1] != row1)
        key_c = find_dst(src, address("20.0.2.0"), lambda found, dst: found[1] == row1 and found[0] != row0)

        run = model(thresholds_with(NEVER, t0=1000))
        run.header(100, src, key_a, 950)
        run.header(200, src, key_c, 40)
        run.header(300, src, key_b, 60)
        run.header(400, src, key_c, 20)
        counters = run.window.counters[0]
        self.assertEqual((counters[0][row0], counters[1][row1]), (1010, 1010))
        run.header(500, src, key_a, 10)
        records = run.finish(2)
        self.assertEqual([r.line() for r in records], ["R 0 0a000001 14000001 4 4 000003fc 10"])

    def test_child_noise_clamped(self):
        src = address("10.0.0.1")
        child = address("20.0.0.1")
        sibling = address("20.0.0.2")
        row0, row1 = indices(src, child)
        parent = indices(src, child, node=1)

        def clear_of_parent(dst):
            return all(a != b for a, b in zip(indices(src, dst, node=1), parent))

        noise0 = find_dst(src, address("20.0.1.0"), lambda found, dst: found[0] == row0 and found[1] != row1 and clear_of_parent(dst))
        noise1 = find_dst(src, address("20.0.2.0"), lambda found, dst: found[1] == row1 and found[0] != row0 and clear_of_parent(dst))

        run = model(thresholds_with(NEVER, t0=1000, t1=1000))
        run.header(100, src, sibling, 10)
        run.header(200, src, child, 995)
        run.header(300, src, noise0, 40)
        run.header(400, src, noise1, 40)
        run.header(500, src, child, 5)
        records = run.finish(2)

        evaluation = evaluation_of(run, 0, 1, src, child)
        self.assertEqual(evaluation.estimate, 1010)
        self.assertEqual(evaluation.count, 0)
        self.assertFalse(evaluation.heavy)
        self.assertEqual([r.line() for r in records], ["R 0 0a000001 14000001 4 4 00000410 10"])

    def test_count_held_to_own_estimate(self):
        # A noisy lower bound can lift the sum above the pair's own estimate.
        class Counts:
            def __init__(self, table):
                self.table = table

            def estimate(self, pair):
                return self.table[(pair.node, pair.src, pair.dst)]

        parent = hm.Pair(12, address("10.1.0.0"), address("20.2.0.0"))
        left = hm.Evaluation(hm.Pair(3, address("10.1.1.5"), address("20.2.0.0")), 60)
        right = hm.Evaluation(hm.Pair(5, address("10.1.0.0"), address("20.2.2.7")), 50)
        bound = hm.lower_bound(left.pair, right.pair)
        window = Counts({(bound.node, bound.src, bound.dst): 200})

        evaluation, _ = model(thresholds_with(NEVER))._evaluate(window, parent, 100, [left, right])
        self.assertEqual([b.node for b, _ in evaluation.bounds], [0])
        self.assertEqual(evaluation.count, 100)

    def test_saturated_key_and_parent(self):
        src = address("10.1.1.5")
        dst = address("20.2.2.7")
        run = model(thresholds_with(NEVER, t0=1000, t2=1000), length=0x41000)
        run.header(0, src, dst, hm.MAX_LENGTH, repeat=262200)
        records = run.finish(2)

        parent = evaluation_of(run, 0, 2, src, dst)
        self.assertEqual(parent.estimate, hm.MASK32)
        self.assertEqual(parent.count, 0)
        self.assertTrue(parent.saturated)
        self.assertEqual([r.line() for r in records], ["R 0 0a010105 14020207 4 4 ffffffff 11"])

    def test_repeat_equals_single_headers(self):
        thresholds = thresholds_with(5000, t24=NEVER)
        single = model(thresholds)
        bulk = model(thresholds)
        for cycle in range(60):
            single.header(1000 + cycle, address("10.1.1.5"), address("20.2.2.7"), 700)
        bulk.header(1000, address("10.1.1.5"), address("20.2.2.7"), 700, repeat=60)
        self.assertEqual([r.line() for r in single.finish(2)], [r.line() for r in bulk.finish(2)])
        self.assertEqual(single.crossings, bulk.crossings)
        self.assertEqual(single.windows[0].counters, bulk.windows[0].counters)

    def test_repeat_across_boundary(self):
        thresholds = thresholds_with(5000, t24=NEVER)
        single = model(thresholds)
        bulk = model(thresholds)
        for cycle in range(4000, 4200):
            single.header(cycle, address("10.1.1.5"), address("20.2.2.7"), 90)
        bulk.header(4000, address("10.1.1.5"), address("20.2.2.7"), 90, repeat=200)
        self.assertEqual([r.line() for r in single.finish(3)], [r.line() for r in bulk.finish(3)])
        self.assertEqual(single.crossings, bulk.crossings)

    def test_shared_indices_share_entry(self):
        src = address("10.0.0.1")
        first = address("20.0.0.1")
        second = find_dst(src, first + 1, lambda found, dst: found == indices(src, first))
        run = model(thresholds_with(NEVER, t0=1000))
        run.header(100, src, first, 1200)
        run.header(200, src, second, 300)
        records = run.finish(2)
        self.assertEqual(len(run.windows[0].regions[0]), 1)
        self.assertEqual([(r.src, r.dst, r.count) for r in records], [(src, first, 1500)])

    def test_back_to_back_key_takes_one_entry(self):
        run = model(thresholds_with(NEVER, t0=1000))
        for cycle in range(8):
            run.header(100 + cycle, address("10.0.0.1"), address("20.0.0.1"), 400)
        records = run.finish(2)
        self.assertEqual(len(run.windows[0].regions[0]), 1)
        self.assertEqual(run.crossings[0], [102])
        self.assertEqual([r.line() for r in records], ["R 0 0a000001 14000001 4 4 00000c80 10"])


class WindowTest(unittest.TestCase):
    def test_region_full_and_heavy_overflow(self):
        run = model(thresholds_with(NEVER, t0=1000))
        used = set()
        dst = address("20.0.0.0")
        for key in range(34):
            dst = find_dst(address("10.0.0.1"), dst + 1, lambda found, candidate: found not in used)
            used.add(indices(address("10.0.0.1"), dst))
            run.header(100 + 8 * key, address("10.0.0.1"), dst, 1100)
        records = run.finish(2)
        self.assertEqual(len(run.windows[0].regions[0]), hm.ENTRIES)
        self.assertEqual(run.windows[0].drops[0], 2)
        self.assertEqual(len(records), hm.HEAVY)
        self.assertEqual(records[-1].flags, hm.FLAG_LAST | hm.FLAG_OVERFLOW)

    def test_empty_window(self):
        run = model(thresholds_with(NEVER))
        run.header(5, address("10.0.0.1"), address("20.0.0.1"), 64)
        self.assertEqual([r.line() for r in run.finish(2)], ["R 0 00000000 00000000 0 0 00000000 18"])

    def test_writes_take_effect_at_boundary(self):
        src, dst = address("10.0.0.1"), address("20.0.0.1")
        run = model(thresholds_with(NEVER, t0=1000))
        run.write(1000, 0x040, 500)
        run.write(2000, 0x008, 0x0800)
        run.write(2100, 0x008, 0x2000)
        run.write(4096 - 64, 0x040, 100)
        run.write(5000, 0x010, 0x12345678)
        for cycle in (3000, 7000, 11000, 15000):
            run.header(cycle, src, dst, 600)
        records = run.finish(5)
        self.assertEqual([w.end - w.start for w in run.windows[:4]], [4096, 0x2000, 0x2000, 0x2000])
        self.assertEqual([w.config.thresholds[0] for w in run.windows[:3]], [1000, 500, 100])
        self.assertEqual(run.windows[2].config.seeds[0], (SEED0 & ~hm.MASK32) | 0x12345678)
        self.assertEqual([r.flags & hm.FLAG_EMPTY for r in records], [hm.FLAG_EMPTY, 0, 0, hm.FLAG_EMPTY])

    def test_walk_uses_own_window_seeds(self):
        src, dst = address("10.0.0.1"), address("20.0.0.1")
        changed = model(thresholds_with(NEVER, t0=1000))
        changed.write(2000, 0x010, 0x0BADF00D)
        changed.write(2000, 0x01C, 0x600DCAFE)
        steady = model(thresholds_with(NEVER, t0=1000))
        for run in (changed, steady):
            run.header(1000, src, dst, 700)
            run.header(3000, src, dst, 700)
            run.header(5000, src, dst, 1200)
        self.assertEqual([r.line() for r in changed.finish(3)], [r.line() for r in steady.finish(3)])
        self.assertNotEqual(changed.windows[1].config.seeds, steady.windows[1].config.seeds)


class CaseFileTest(unittest.TestCase):
    def test_committed_cases_reproduce(self):
        stims = sorted(glob.glob(os.path.join(CASES, "*.stim")))
        if not stims:
            self.skipTest("no case files")
        for stim in stims:
            run = hm.read_stimulus(stim).model()
            self.assertEqual(run.warnings, [], stim)
            with open(stim[:-len(".stim")] + ".expect") as handle:
                lines = [line.strip() for line in handle if not line.startswith("#")]
            self.assertEqual(lines, list(hm.expect_lines(run.records)), stim)


if __name__ == "__main__":
    unittest.main()
