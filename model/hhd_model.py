#!/usr/bin/env python3
import argparse
import sys

# SIZES
ROWS = 2
WORDS = 128
ENTRIES = 32
HEAVY = 16
NODES = 24
ROOT = 24
MIN_WINDOW = 4096
WRITE_LATENCY = 64          # an AXI write completes within this many cycles of its stim cycle
MASK32 = 0xFFFFFFFF
MASK64 = 0xFFFFFFFFFFFFFFFF
MAX_LENGTH = 0x3FFF

# WALK AND QUEUE LIMITS
DRAIN = 24
CLEAR_LEAD = 192
QUERY_CYCLES = 40           # one query with its answer, taken serially
WRITE_BACK_CYCLES = 4
PAIR_CYCLES = 2
CROSSING_SPACING = 4        # new crossings of one slice must be this many cycles apart

# RECORD FLAGS
FLAG_LAST = 0x10
FLAG_EMPTY = 0x08
FLAG_OVERFLOW = 0x04
FLAG_OVERRUN = 0x02
FLAG_SATURATED = 0x01

# REGISTER ADDRESSES
REG_WINDOW_LENGTH = 0x008
REG_SEED_BASE = 0x010
REG_THRESHOLD_BASE = 0x040


def prefix_mask(level):
    return (MASK32 << (32 - 8 * level)) & MASK32


def _walk_order():
    pairs = [(s, d) for s in range(5) for d in range(5) if (s, d) != (0, 0)]
    pairs.sort(key=lambda pair: (-(pair[0] + pair[1]), -pair[0]))
    return pairs + [(0, 0)]


NODE_LEVELS = _walk_order()
NODE_OF_LEVELS = {levels: node for node, levels in enumerate(NODE_LEVELS)}


def slice_of(node):
    return node // 4


def rotate_left(value, amount):
    return ((value << amount) | (value >> (64 - amount))) & MASK64


def hash_index(key, seed):
    mixed = key ^ seed
    spread = mixed ^ rotate_left(mixed, 19) ^ rotate_left(mixed, 46)
    chi = spread ^ (~rotate_left(spread, 1) & rotate_left(spread, 2))
    folded = 0
    for byte in range(8):
        folded ^= (chi >> (8 * byte)) & 0xFF
    return folded


def word_and_half(index):
    return index & (WORDS - 1), index >> 7


def saturate(value):
    return min(value, MASK32)


class Pair:
    __slots__ = ("node", "src", "dst", "src_level", "dst_level")

    def __init__(self, node, src, dst):
        self.node = node
        self.src_level, self.dst_level = NODE_LEVELS[node]
        self.src = src & prefix_mask(self.src_level)
        self.dst = dst & prefix_mask(self.dst_level)

    def contains(self, other):
        return (self.src_level <= other.src_level and self.dst_level <= other.dst_level
                and other.src & prefix_mask(self.src_level) == self.src
                and other.dst & prefix_mask(self.dst_level) == self.dst)

    def descends_from(self, other):
        return self.node != other.node and other.contains(self)

    def key(self):
        return (self.src << 32) | self.dst

    def __repr__(self):
        return "Pair(%d, %08x/%d, %08x/%d)" % (self.node, self.src, 8 * self.src_level,
                                              self.dst, 8 * self.dst_level)


def lower_bound(first, second):
    src_level = max(first.src_level, second.src_level)
    dst_level = max(first.dst_level, second.dst_level)
    src = first.src if first.src_level >= second.src_level else second.src
    dst = first.dst if first.dst_level >= second.dst_level else second.dst
    candidate = Pair(NODE_OF_LEVELS[(src_level, dst_level)], src, dst)
    if first.contains(candidate) and second.contains(candidate):
        return candidate
    return None


class Config:
    def __init__(self, window_length, seeds, thresholds):
        self.window_length = window_length
        self.seeds = list(seeds)
        self.thresholds = list(thresholds)

    def copy(self):
        return Config(self.window_length, self.seeds, self.thresholds)

    def write(self, address, data):
        word = (address >> 2) & 0x3FF
        data &= MASK32
        if word == REG_WINDOW_LENGTH >> 2:
            if data >= MIN_WINDOW:
                self.window_length = data
            return
        seed_word = word - (REG_SEED_BASE >> 2)
        if 0 <= seed_word < 2 * ROWS:
            row, high = divmod(seed_word, 2)
            shift = 32 * high
            self.seeds[row] = (self.seeds[row] & ~(MASK32 << shift) & MASK64) | (data << shift)
            return
        node = word - (REG_THRESHOLD_BASE >> 2)
        if 0 <= node <= ROOT:
            self.thresholds[node] = data


class Record:
    __slots__ = ("window", "src", "dst", "src_level", "dst_level", "count", "flags")

    def __init__(self, window, src, dst, src_level, dst_level, count, flags):
        self.window = window
        self.src = src
        self.dst = dst
        self.src_level = src_level
        self.dst_level = dst_level
        self.count = count
        self.flags = flags

    def line(self):
        return "R %d %08x %08x %d %d %08x %02x" % (self.window, self.src, self.dst, self.src_level,
                                                  self.dst_level, self.count, self.flags)

    def __repr__(self):
        return self.line()


class Evaluation:
    """One pair as the walk saw it."""

    def __init__(self, pair, estimate):
        self.pair = pair
        self.estimate = estimate
        self.members = []
        self.bounds = []
        self.count = 0
        self.saturated = False
        self.heavy = False
        self.dropped = False


class Window:
    def __init__(self, index, start, config):
        self.index = index
        self.start = start
        self.config = config
        self.end = start + config.window_length
        self.counters = [[[0] * (2 * WORDS) for _ in range(ROWS)] for _ in range(NODES)]
        self.regions = [[] for _ in range(NODES)]
        self.tags = [dict() for _ in range(NODES)]
        self.root = 0
        self.headers = 0
        self.inserts = [0] * 6
        self.drops = [0] * 6
        self.cache = {}

    def indices(self, pair_key):
        found = self.cache.get(pair_key)
        if found is None:
            found = tuple(hash_index(pair_key, seed) for seed in self.config.seeds)
            self.cache[pair_key] = found
        return found

    def estimate(self, pair):
        indices = self.indices(pair.key())
        return min(self.counters[pair.node][row][index] for row, index in enumerate(indices))


class HhdModel:
    def __init__(self, window_length, seeds, thresholds):
        if len(seeds) != ROWS or len(thresholds) != ROOT + 1:
            raise ValueError("need %d seeds and %d thresholds" % (ROWS, ROOT + 1))
        if window_length < MIN_WINDOW:
            raise ValueError("window length below %d" % MIN_WINDOW)
        self.pending = Config(window_length, seeds, thresholds)
        self.writes = []
        self.applied = 0
        self.window = Window(0, 0, self.pending.copy())
        self.windows = [self.window]
        self.walks = {}
        self.walk_cycles = {}
        self.records = []
        self.crossings = [[] for _ in range(6)]
        self.warnings = []
        self.last_cycle = -1

    # CONFIGURATION
    def write(self, cycle, address, data):
        if cycle + WRITE_LATENCY < self.window.start:
            raise ValueError("write at %d belongs to a boundary the model has passed" % cycle)
        self.writes.append((cycle, address, data))
        self.writes.sort(key=lambda write: write[0])

    def _advance(self, cycle):
        while cycle >= self.window.end:
            boundary = self.window.end
            while self.applied < len(self.writes) and self.writes[self.applied][0] + WRITE_LATENCY < boundary:
                _, address, data = self.writes[self.applied]
                self.pending.write(address, data)
                self.applied += 1
            self.window = Window(self.window.index + 1, boundary, self.pending.copy())
            self.windows.append(self.window)

    # COUNTING
    def _node_updates(self, src, dst, length, repeat):
        window = self.window
        for node in range(NODES):
            pair = Pair(node, src, dst)
            pair_key = pair.key()
            indices = window.indices(pair_key)
            counters = window.counters[node]
            before = min(counters[row][index] for row, index in enumerate(indices))
            after = saturate(before + length * repeat)
            yield node, pair, indices, before, after

    def _first_crossing(self, before, length, threshold, repeat):
        if before + length >= threshold:
            return 1
        if length == 0:
            return None
        step = -(-(threshold - before) // length)
        return step if step <= repeat else None

    def new_crossings(self, cycle, src, dst, length):
        """Nodes whose candidate table a header would newly enter, without counting it."""
        self._advance(cycle)
        window = self.window
        nodes = []
        for node, pair, indices, before, after in self._node_updates(src, dst, length, 1):
            if after >= window.config.thresholds[node] and indices not in window.tags[node]:
                nodes.append(node)
        return nodes

    def header(self, cycle, src, dst, length, repeat=1):
        """Count `repeat` identical headers on consecutive cycles from `cycle`."""
        if cycle <= self.last_cycle:
            raise ValueError("header cycles must increase (%d after %d)" % (cycle, self.last_cycle))
        if not 0 <= length <= MAX_LENGTH or repeat < 1:
            raise ValueError("bad header length or repeat")
        self._advance(cycle)
        window = self.window
        if cycle < window.start:
            raise ValueError("header at %d falls in a window the model has closed" % cycle)
        if cycle + repeat > window.end:
            inside = window.end - cycle
            self.header(cycle, src, dst, length, inside)
            self.header(window.end, src, dst, length, repeat - inside)
            return
        self.last_cycle = cycle + repeat - 1
        window.headers += repeat
        window.root = saturate(window.root + length * repeat)

        for node, pair, indices, before, after in self._node_updates(src, dst, length, repeat):
            counters = window.counters[node]
            for row, index in enumerate(indices):
                counters[row][index] = saturate(counters[row][index] + length * repeat)
            if indices in window.tags[node]:
                continue
            step = self._first_crossing(before, length, window.config.thresholds[node], repeat)
            if step is None:
                continue
            slice_index = slice_of(node)
            crossing = cycle + step - 1
            if len(window.regions[node]) < ENTRIES:
                window.tags[node][indices] = len(window.regions[node])
                window.regions[node].append(pair)
                window.inserts[slice_index] += 1
                self.crossings[slice_index].append(crossing)
            else:
                # A dropped key crosses again on each later header, so every one is a queue request.
                dropped = repeat - step + 1
                window.drops[slice_index] += dropped
                self.crossings[slice_index].extend(range(crossing, crossing + min(dropped, 2)))

    # WALK
    def _evaluate(self, window, pair, estimate, heavy):
        evaluation = Evaluation(pair, estimate)
        below = [member for member in heavy if member.pair.descends_from(pair)]
        members = [member for member in below
                   if not any(member.pair.descends_from(other.pair) for other in below if other is not member)]
        evaluation.members = members

        total = estimate
        terms = [estimate]
        for member in members:
            total -= member.estimate
            terms.append(member.estimate)

        queries = 0
        for i, first in enumerate(members):
            for second in members[i + 1:]:
                bound = lower_bound(first.pair, second.pair)
                if bound is None:
                    continue
                queries += 1
                covered = any(third.pair.contains(bound) for third in members
                              if third is not first and third is not second)
                if covered:
                    continue
                bound_estimate = window.estimate(bound)
                evaluation.bounds.append((bound, bound_estimate))
                total += bound_estimate
                terms.append(bound_estimate)

        # A lower bound's estimate carries its own node's noise, so the sum is held to the
        # pair's own estimate as well as to zero.
        evaluation.count = max(0, min(total, estimate))
        evaluation.saturated = MASK32 in terms
        pairs = len(members) * (len(members) - 1) // 2
        cost = QUERY_CYCLES + WRITE_BACK_CYCLES + queries * QUERY_CYCLES + pairs * PAIR_CYCLES
        return evaluation, cost

    def _walk(self, window):
        evaluations = []
        heavy = []
        overflow = False
        cost = DRAIN
        order = [(node, pair) for node in range(NODES) for pair in window.regions[node]]
        order.append((ROOT, Pair(ROOT, 0, 0)))

        for node, pair in order:
            estimate = window.root if node == ROOT else window.estimate(pair)
            evaluation, pair_cost = self._evaluate(window, pair, estimate, heavy)
            cost += pair_cost
            evaluations.append(evaluation)
            if evaluation.count >= window.config.thresholds[node]:
                if len(heavy) < HEAVY:
                    evaluation.heavy = True
                    heavy.append(evaluation)
                else:
                    evaluation.dropped = True
                    overflow = True

        records = []
        for evaluation in heavy:
            pair = evaluation.pair
            flags = FLAG_SATURATED if evaluation.saturated else 0
            records.append(Record(window.index, pair.src, pair.dst, pair.src_level, pair.dst_level,
                                  evaluation.count, flags))
        if not records:
            records.append(Record(window.index, 0, 0, 0, 0, 0, FLAG_EMPTY))
        final = records[-1]
        final.flags |= FLAG_LAST
        if overflow:
            final.flags |= FLAG_OVERFLOW
        if any(record.flags & FLAG_SATURATED for record in records):
            final.flags |= FLAG_SATURATED

        # The final record's saturation flag is read as "any record of the window"; a saturated
        # term outside the records would make that reading matter, so it is reported.
        if any(evaluation.saturated for evaluation in evaluations) and not final.flags & FLAG_SATURATED:
            self.warnings.append("window %d: saturated term outside the records" % window.index)

        self.walks[window.index] = evaluations
        return records, cost

    def finish(self, windows):
        """Run to the end of window windows-1 and walk windows 0..windows-2."""
        if self.last_cycle >= 0 and self.windows[-1].index >= windows:
            raise ValueError("headers beyond the last window")
        last = self.window
        while last.index < windows - 1:
            self._advance(last.end)
            last = self.window

        self.records = []
        for index in range(windows - 1):
            window = self.windows[index]
            records, cost = self._walk(window)
            self.records.extend(records)
            self.walk_cycles[index] = cost
            budget = self.windows[index + 1].config.window_length - CLEAR_LEAD - DRAIN
            if cost > budget:
                self.warnings.append("window %d: walk may overrun (%d of %d cycles)" % (index, cost, budget))

        for slice_index, cycles in enumerate(self.crossings):
            cycles.sort()
            for earlier, later in zip(cycles, cycles[1:]):
                if later - earlier < CROSSING_SPACING:
                    self.warnings.append("slice %d: new crossings at cycles %d and %d" % (slice_index, earlier, later))
                    break
        return self.records


# FILES
class Stimulus:
    def __init__(self):
        self.window_length = None
        self.seeds = [None] * ROWS
        self.thresholds = [None] * (ROOT + 1)
        self.headers = []
        self.writes = []
        self.windows = None

    def model(self):
        model = HhdModel(self.window_length, self.seeds, self.thresholds)
        for cycle, address, data in self.writes:
            model.write(cycle, address, data)
        run = None
        for cycle, src, dst, length in sorted(self.headers):
            if run and run[0] + run[4] == cycle and run[1:4] == [src, dst, length]:
                run[4] += 1
                continue
            if run:
                model.header(*run)
            run = [cycle, src, dst, length, 1]
        if run:
            model.header(*run)
        model.finish(self.windows)
        return model

    def lines(self):
        yield "L %08x" % self.window_length
        for row, seed in enumerate(self.seeds):
            yield "S %d %016x" % (row, seed)
        for node, threshold in enumerate(self.thresholds):
            yield "T %d %08x" % (node, threshold)
        run = None
        for cycle, src, dst, length in sorted(self.headers):
            if run and run[0] + run[4] == cycle and run[1:4] == [src, dst, length]:
                run[4] += 1
                continue
            if run:
                yield header_line(*run)
            run = [cycle, src, dst, length, 1]
        if run:
            yield header_line(*run)
        for cycle, address, data in sorted(self.writes):
            yield "W %d %03x %08x" % (cycle, address, data)
        yield "N %d" % self.windows
        yield "E"


def header_line(cycle, src, dst, length, count):
    line = "H %d %08x %08x %04x" % (cycle, src, dst, length)
    return line if count == 1 else line + " %d" % count


def read_stimulus(path):
    stimulus = Stimulus()
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            fields = text.split()
            if not fields or fields[0].startswith("#"):
                continue
            kind = fields[0]
            if kind == "L":
                stimulus.window_length = int(fields[1], 16)
            elif kind == "S":
                stimulus.seeds[int(fields[1])] = int(fields[2], 16)
            elif kind == "T":
                stimulus.thresholds[int(fields[1])] = int(fields[2], 16)
            elif kind == "H":
                cycle = int(fields[1])
                count = int(fields[5]) if len(fields) > 5 else 1
                for step in range(count):
                    stimulus.headers.append((cycle + step, int(fields[2], 16), int(fields[3], 16), int(fields[4], 16)))
            elif kind == "W":
                stimulus.writes.append((int(fields[1]), int(fields[2], 16), int(fields[3], 16)))
            elif kind == "N":
                stimulus.windows = int(fields[1])
            elif kind == "E":
                break
            else:
                raise ValueError("%s:%d: unknown line %r" % (path, number, text.strip()))
    if stimulus.window_length is None or None in stimulus.seeds or None in stimulus.thresholds or stimulus.windows is None:
        raise ValueError("%s: incomplete stimulus" % path)
    return stimulus


def expect_lines(records):
    for record in records:
        yield record.line()
    yield "E"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Reference model of the heavy-hitter detector.")
    parser.add_argument("stim")
    parser.add_argument("-o", "--output", help="expect file (default: standard output)")
    args = parser.parse_args(argv)

    model = read_stimulus(args.stim).model()
    for warning in model.warnings:
        print("warning: " + warning, file=sys.stderr)

    text = "# generated by model/hhd_model.py from %s\n" % args.stim
    text += "\n".join(expect_lines(model.records)) + "\n"
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 1 if model.warnings else 0


if __name__ == "__main__":
    sys.exit(main())
