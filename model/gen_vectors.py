#!/usr/bin/env python3
"""Writes tests/cases/*.hex from the reference model: python3 model/gen_vectors.py [--out DIR].
With --check it compares the files in DIR with a fresh run instead, and fails on any difference."""

import argparse
import pathlib
import random
import sys

import bira_model as model
import search_cycles
from bira_model import mask_of

KIND_END = 0
KIND_RECORD = 1
KIND_CONFIG = 2
KIND_WORD = 3
KIND_LIMITED = 4
KIND_SEARCH = 5

MAX_ENTRIES = 65536
ESTIMATE_CAP = 100000
LEGAL = [(sr, sc) for sr in range(9) for sc in range(9) if model.legal_config(sr, sc)]


def rows_of(cells):
    """{row: [columns]} to records in ascending row order."""
    return [(row, mask_of(columns)) for row, columns in sorted(cells.items())]


class Case:
    def __init__(self, name, seed, pair_base):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.entries = []
        self.sr = None
        self.sc = None
        self.limit = 0
        self.next_pair = pair_base
        self.pairs = 0
        self.records = 0
        self.cycles = 0
        self.limited = 0
        self.codes = [0] * 6

    def configure(self, sr, sc, limit=0):
        assert model.legal_config(sr, sc) and 0 <= limit < 1 << 24
        self.sr, self.sc, self.limit = sr, sc, limit
        self.entries.append((KIND_CONFIG << 316) | (limit << 32) | (sc << 4) | sr)

    def send(self, records, pair=None, gap=None, expect=None, broken=False):
        """Offer one pair. records holds (row, mask) or (row, mask, gap) tuples.
        A broken pair may break the collector's first rule, and its words must then
        differ from those of a block that drops no record or one that keeps each row's first record."""
        assert records and self.sr is not None
        if pair is None:
            pair = self.next_pair
            self.next_pair = (self.next_pair + 1) & 0xFFFF
        for position, record in enumerate(records):
            row, mask = record[0], record[1]
            wait = record[2] if len(record) > 2 else 0
            if position == 0 and gap is not None:
                wait = gap
            last = 1 if position == len(records) - 1 else 0
            assert 0 <= row < model.ROWS and 0 <= mask < 1 << model.COLUMNS and 0 <= wait < 1 << 16
            self.entries.append((KIND_RECORD << 316) | (wait << 288) | (last << 280)
                                | (pair << 264) | (row << 256) | mask)
        plain = [(record[0], record[1]) for record in records]
        check_collector_rules(plain, broken)

        result = model.analyze(plain, self.sr, self.sc, self.limit, pair)
        if broken:
            last_of_row = list(dict(plain).items())
            first_of_row = list({row: mask for row, mask in reversed(plain)}.items())
            others = [model.analyze(other, self.sr, self.sc, self.limit, pair).words
                      for other in (last_of_row, first_of_row)]
            if result.words == others[0] == others[1]:
                raise ValueError(f"{self.name}: broken pair {pair:04x} does not test the drop rule")
        cycles, first = model.estimate_cycles(result, ESTIMATE_CAP)
        if result.code == model.REPAIRED:
            assert not model.check_cover(plain, self.sr, self.sc, result.words[:-1], pair)
        words = result.words
        limited = (self.limit >= model.FIRST_VERDICT_CYCLES and result.matrix
                   and result.code in (model.REPAIRED, model.NO_COVER)
                   and 4 * cycles > self.limit)
        if limited:
            # The search may stop at the limit, so the bench takes either a
            # legal cover with code 4 or the exact answer that follows.
            if broken or result.code != model.REPAIRED or 4 * first > self.limit:
                raise ValueError(f"{self.name}: pair {pair:04x} may end without a cover at its limit")
            status = model.status_word(model.LIMIT_WITH_COVER, 0, 0, pair)
            self.entries.append((KIND_LIMITED << 316) | (len(words) << 32) | status)
            self.limited += 1
        if expect is not None and result.code != expect:
            raise ValueError(f"{self.name}: pair {pair:04x} gave code {result.code}, expected {expect}")
        for word in words:
            assert model.odd_parity(word)
            self.entries.append((KIND_WORD << 316) | word)

        # Search counters: the cycle model's figures, and the spec's bounds on a search that ran to its end
        counts = search_cycles.search_counts(result, self.limit)
        if counts is not None:
            if counts.stopped and not limited and result.code in (model.REPAIRED, model.NO_COVER):
                raise ValueError(f"{self.name}: pair {pair:04x} stops at its limit, but its words are exact")
            low, high = 0, (1 << 32) - 1
            span = model.candidate_range(result)
            if span is not None and not counts.stopped:
                low, high = span
                assert low <= counts.candidates <= high
            self.entries.append((KIND_SEARCH << 316) | (high << 96) | (low << 64) | (counts.cycles << 32)
                                | counts.candidates)

        self.pairs += 1
        self.records += len(records)
        self.codes[result.code] += 1
        if result.code in (model.REPAIRED, model.NO_COVER):
            self.cycles += min(cycles, self.limit) if self.limit else cycles
        return result

    def text(self):
        assert len(self.entries) + 1 <= MAX_ENTRIES
        lines = [f"// Generated by model/gen_vectors.py, case {self.name}, seed {self.seed}"]
        lines += [f"{entry:080x}" for entry in self.entries + [KIND_END]]
        return "\n".join(lines) + "\n"


def check_collector_rules(records, broken=False):
    seen = {}
    for row, mask in records:
        if not mask and seen.get(row, 0):
            raise ValueError(f"row {row}: a zero mask after fails")
        if not broken and mask & seen.get(row, 0) != seen.get(row, 0):
            raise ValueError(f"row {row}: a later record drops earlier fails")
        seen[row] = mask


# Masks for collectors that break the first rule

def spread_mask(rng, count, low=None, high=None):
    """count fails from low to high, both failing, with room for a twin."""
    if low is None:
        low = rng.randrange(0, 256 - count - 8)
    if high is None:
        high = rng.randrange(low + count + 1, min(256, low + count + 60))
    middle = rng.sample(range(low + 1, high), count - 2)
    return mask_of([low, high] + middle)


def twin(rng, mask):
    """Another mask with the same fail count, first and last failing column."""
    bits = model.bit_list(mask)
    inner = bits[1:-1]
    free = [column for column in range(bits[0] + 1, bits[-1]) if not mask >> column & 1]
    assert inner and free
    return mask & ~(1 << rng.choice(inner)) | 1 << rng.choice(free)


def moved_edge(mask, edge, step):
    """The mask with its first (edge 0) or last (edge 1) fail moved by step."""
    bits = model.bit_list(mask)
    old = bits[-1] if edge else bits[0]
    new = old + step
    assert 0 <= new < 256 and not mask >> new & 1
    return mask & ~(1 << old) | 1 << new


# Fault maps and record streams

def add_cells(faults, row, columns):
    faults[row] = faults.get(row, 0) | mask_of(columns)


def random_faults(rng, sr, sc, style):
    """A fault map of one pair, sized to the spares except in the overload style."""
    faults = {}
    spares = sr + sc

    def singles(count, rows=range(256), columns=range(256)):
        for _ in range(count):
            add_cells(faults, rng.choice(rows), [rng.choice(columns)])

    if style == "sparse":
        singles(rng.randint(1, spares + 1))
    elif style == "cluster":
        size = rng.randint(8, 24)
        top = rng.randrange(256 - size)
        left = rng.randrange(256 - size)
        singles(rng.randint(spares, 2 * spares + 4), range(top, top + size), range(left, left + size))
    elif style == "lines":
        for _ in range(rng.randint(0, max(1, sr // 2))):
            add_cells(faults, rng.randrange(256), rng.sample(range(256), rng.randint(2, 40)))
        for _ in range(rng.randint(0, max(1, sc // 2))):
            column = rng.randrange(256)
            for row in rng.sample(range(256), rng.randint(2, 12)):
                add_cells(faults, row, [column])
        singles(rng.randint(0, spares // 2))
    elif style == "shorts":
        for _ in range(rng.randint(1, 2)):
            even = rng.randrange(0, 256, 2)
            add_cells(faults, even, rng.sample(range(256), rng.randint(1, 5)))
            faults[even + 1] = faults[even]
        for _ in range(rng.randint(1, 2)):
            even = rng.randrange(0, 256, 2)
            for row in rng.sample(range(256), rng.randint(1, 5)):
                add_cells(faults, row, [even, even + 1])
        singles(rng.randint(0, spares // 2))
    elif style == "overload":
        singles(rng.randint(20, 60))
        for _ in range(rng.randint(1, 3)):
            add_cells(faults, rng.randrange(256), rng.sample(range(256), rng.randint(3, 40)))
        for _ in range(rng.randint(1, 3)):
            column = rng.randrange(256)
            for row in rng.sample(range(256), rng.randint(2, 12)):
                add_cells(faults, row, [column])
    return faults


def stream(rng, faults, resend=0.2, duplicate=0.1, good_rows=0, gaps=0.1):
    """Records of a fault map in random order, with cumulative re-sends, duplicates and good rows."""
    sequences = []
    for row, mask in sorted(faults.items()):
        steps = []
        if rng.random() < resend:
            bits = model.bit_list(mask)
            for _ in range(rng.randint(1, 2)):
                keep = rng.sample(bits, rng.randint(1, len(bits)))
                steps.append(mask_of(keep))
            steps.sort(key=int.bit_count)
            for i in range(1, len(steps)):
                steps[i] |= steps[i - 1]
        steps.append(mask)
        if rng.random() < duplicate:
            steps.append(mask)
        sequences.append([(row, step) for step in steps])
    free = [row for row in range(256) if row not in faults]
    for row in rng.sample(free, min(good_rows, len(free))):
        sequences.append([(row, 0)])
    if not sequences:
        sequences.append([(rng.randrange(256), 0)])

    records = []
    while sequences:
        sequence = rng.choice(sequences)
        records.append(sequence.pop(0))
        if not sequence:
            sequences.remove(sequence)
    timed = []
    for row, mask in records:
        wait = 0
        if rng.random() < gaps:
            wait = rng.choice([1, 1, 2, 3, 7, 40])
        timed.append((row, mask, wait))
    return timed


def single_fail_pair(rng, sr, rows, columns):
    """Rows with one fail each, at most sr rows a column: slow to search."""
    row_addresses = rng.sample(range(0, 256, 3), rows)
    column_addresses = rng.sample(range(0, 256, 3), columns)
    load = dict.fromkeys(column_addresses, 0)
    faults = {}
    for row in row_addresses:
        open_columns = [column for column in column_addresses if load[column] < sr]
        if not open_columns:
            break
        column = rng.choice(open_columns)
        load[column] += 1
        faults[row] = 1 << column
    return faults


def find_hard_pair(rng, sr, sc, low, high, code=model.REPAIRED, first_limit=None):
    for _ in range(20000):
        faults = single_fail_pair(rng, sr, rng.randint(sr * 3, 32), rng.randint(sc + 1, sc + 5))
        records = list(faults.items())
        result = model.analyze(records, sr, sc)
        if result.code != code:
            continue
        cycles, first = model.estimate_cycles(result, ESTIMATE_CAP)
        if low <= cycles <= high and (first_limit is None or first <= first_limit):
            return faults, cycles
    raise RuntimeError(f"no pair of {low} to {high} cycles at SR={sr} SC={sc}")


def fitting_pair(sr, sc, rows, columns):
    """As many row lines as SR and SC allow: SC columns of SR rows each, and SR more rows."""
    cells = {}
    for position, row in enumerate(rows[:sr * sc]):
        cells[row] = [columns[position // sr]]
    for position, row in enumerate(rows[sr * sc:sr + sr * sc]):
        cells[row] = [columns[sc + position]]
    return rows_of(cells)


def full_matrix_pair(rng, sr, sc, high):
    """A fitting pair whose row order gives a search of at most high cycles."""
    for _ in range(1000):
        rows = rng.sample(range(0, 256, 3), sr + sr * sc)
        columns = rng.sample(range(0, 256, 3), sr + sc)
        records = fitting_pair(sr, sc, rows, columns)
        cycles, _ = model.estimate_cycles(model.analyze(records, sr, sc), high + 1)
        if cycles <= high:
            return records
    raise RuntimeError("no fitting pair with a short search")


def sized_matrix(rng, height):
    """A repairable map whose fail matrix has exactly height rows and whose cover takes a short."""
    if height >= 30:
        for _ in range(200):
            records = full_matrix_pair(rng, 8, 3, 4000)
            records = rng.sample(records, height)
            result = model.analyze(records, 8, 3)
            if result.code == model.REPAIRED and len(result.matrix) == height \
                    and model.estimate_cycles(result, 4001)[0] <= 4000:
                return dict(records), 8, 3
        raise RuntimeError(f"no map with a matrix of {height} rows")

    configs = [(sr, sc) for sr, sc in LEGAL if sr >= 2 and sc >= 1 and sr * (sc + 1) >= height + 2]
    for _ in range(4000 if configs else 0):
        sr, sc = rng.choice(configs)
        shorts = rng.randint(1, max(1, min(height, sr // 2 + 1)))
        evens = rng.sample(range(0, 256, 2), height)
        columns = rng.sample(range(256), sc + rng.randint(1, 3))
        load = dict.fromkeys(columns, 0)
        faults = {}
        for position, even in enumerate(evens):
            cost = 2 if position < shorts else 1
            open_columns = [column for column in columns if load[column] + cost <= sr]
            if not open_columns:
                break
            chosen = rng.sample(open_columns, min(len(open_columns), sc, rng.choice([1, 1, 2, 3])))
            for column in chosen:
                load[column] += cost
            row = even if cost == 2 or rng.random() < 0.5 else even + 1
            faults[row] = mask_of(chosen)
            if cost == 2:
                faults[even + 1] = faults[row]
        else:
            result = model.analyze(list(faults.items()), sr, sc)
            if result.code != model.REPAIRED or len(result.matrix) != height:
                continue
            if not any(line.cost == 2 for _, line in result.row_repairs):
                continue
            if model.estimate_cycles(result, 600)[0] > 500:
                continue
            return faults, sr, sc

    # Tall matrices: SC full columns and one more column whose rows, shorts among them, take the spare rows
    for _ in range(4000):
        sr, sc = rng.choice([(8, 3), (7, 3), (6, 4), (5, 5)])
        extra = rng.randint(1, sr - 1)
        full = height - extra
        if not sc <= full <= sr * sc:
            continue
        evens = rng.sample(range(0, 256, 2), height)
        columns = rng.sample(range(256), sc + 1)
        faults = {}
        for position, even in enumerate(evens[:full]):
            faults[even + rng.randrange(2)] = 1 << columns[position % sc]
        for position, even in enumerate(evens[full:]):
            faults[even] = 1 << columns[sc]
            if position < sr - extra:
                faults[even + 1] = faults[even]
        result = model.analyze(list(faults.items()), sr, sc)
        if result.code != model.REPAIRED or len(result.matrix) != height:
            continue
        if model.estimate_cycles(result, 4001)[0] > 4000:
            continue
        return faults, sr, sc
    raise RuntimeError(f"no map with a matrix of {height} rows")


def optimal_vectors(result):
    """Row vectors of every minimum-cost cover of a small fail matrix, by enumeration."""
    count = len(result.matrix)
    assert count <= 16
    costs = {}
    for vector in range(1 << count):
        row_cost = sum(result.row_costs[i] for i in range(count) if vector >> i & 1)
        need = 0
        for i in range(count):
            if not vector >> i & 1:
                need |= result.matrix[i]
        column_cost = model.column_cost(need, result.column_pairs)
        if row_cost <= result.spare_rows_left and column_cost <= result.spare_columns_left:
            costs[vector] = row_cost + column_cost
    if not costs:
        return []
    low = min(costs.values())
    return [vector for vector, cost in costs.items() if cost == low]


def misleading_tie(vectors, count):
    """True when another plausible order (by first row, by fewest rows, bits reversed) picks another cover."""
    lowest = min(vectors)
    by_rows = min(vectors, key=lambda vector: model.bit_list(vector))
    by_size = min(vectors, key=lambda vector: (vector.bit_count(), model.bit_list(vector)))
    reversed_bits = min(vectors, key=lambda vector: int(f"{vector:0{count}b}"[::-1] or "0", 2))
    return lowest != by_rows or lowest != by_size or lowest != reversed_bits


# Cases

def case_smoke():
    case = Case("smoke", 11, 0x0100)
    case.configure(2, 2)
    case.send([(77, 0)], expect=0)
    case.send(rows_of({5: [9, 10, 11, 12], 40: [7], 41: [7]}), expect=0)
    case.send(rows_of({3: [200]}), expect=0)

    case.configure(3, 3)
    must = {100: [8, 20, 33, 47, 64, 90, 130, 250]}
    for row in (10, 30, 50, 70, 90):
        must.setdefault(row, []).append(200)
    must[150] = [12]
    must[152] = [14]
    case.send(rows_of(must), expect=0)
    case.send(rows_of({20: [1, 2], 60: [1], 61: [2], 62: [5]}), expect=0)

    case.configure(4, 5)
    faults = random_faults(case.rng, 4, 5, "sparse")
    case.send(stream(case.rng, faults, good_rows=2), expect=0)
    return case


def case_random():
    case = Case("random", 23, 0x1000)
    rng = case.rng
    styles = ["sparse", "cluster", "cluster", "lines", "shorts", "overload"]
    combos = [combo for combo in LEGAL if combo[0] and combo[1]]
    for index in range(42):
        if index % 3 == 0:
            if index == 21:
                case.configure(0, rng.randint(1, 8))
            elif index == 30:
                case.configure(rng.randint(1, 8), 0)
            else:
                case.configure(*rng.choice(combos))
        style = rng.choice(styles)
        faults = {} if index in (4, 17) else random_faults(rng, case.sr, case.sc, style)
        gap = 0 if index % 2 else rng.choice([0, 1, 5, 30])
        records = stream(rng, faults, resend=0.3, duplicate=0.15, good_rows=rng.randint(0, 3), gaps=0.15)
        records[0] = records[0][:2] + (gap,)
        case.send(records)
    return case


def case_shorts():
    case = Case("shorts", 37, 0x2000)

    # Neighbor shorts
    case.configure(2, 3)
    case.send(rows_of({20: [3, 4, 5], 21: [3, 4, 5]}), expect=0)
    case.send(rows_of({21: [3, 4, 5], 22: [3, 4, 5], 90: [3]}), expect=0)
    case.send(rows_of({30: [6, 9], 31: [6, 10]}), expect=0)
    case.send(rows_of({10: [100], 11: [100], 12: [100], 200: [60, 61, 62]}), expect=0)
    case.configure(3, 2)
    case.send(rows_of({4: [7], 50: [1, 2, 3], 51: [1, 2, 3]}), expect=0)
    case.send(rows_of({4: [7, 8, 9], 50: [1, 2, 3], 51: [1, 2, 3]}), expect=0)
    case.configure(1, 3)
    case.send(rows_of({64: [3, 5], 65: [3, 5]}), expect=0)
    case.send(rows_of({64: [3, 5, 7, 9], 65: [3, 5, 7, 9]}), expect=1)

    # Equality decided by the last record of each row
    case.configure(2, 2)
    case.send([(80, mask_of([5])), (81, mask_of([5, 9])), (80, mask_of([5, 9])), (81, mask_of([5, 9]))], expect=0)
    case.send([(80, mask_of([5, 9])), (81, mask_of([5, 9])), (81, mask_of([5, 9, 11]))], expect=0)
    case.send([(80, mask_of([5, 9])), (81, 0)], expect=0)
    case.send([(81, 0), (80, mask_of([5, 9])), (81, mask_of([5, 9]))], expect=0)

    # Bitline-pair shorts
    case.configure(2, 2)
    case.send(rows_of({3: [60, 61], 9: [60, 61], 100: [60, 61]}), expect=0)
    case.send(rows_of({3: [70, 71], 9: [70, 71], 100: [70]}), expect=0)
    case.send(rows_of({3: [71, 72], 9: [71, 72], 100: [71, 72]}), expect=0)
    case.configure(3, 2)
    case.send(rows_of({3: [60, 61], 9: [60, 61], 33: [90]}), expect=0)
    case.configure(3, 3)
    case.send(rows_of({3: [60, 61], 9: [60, 61], 20: [60, 61], 21: [60, 61], 33: [90]}), expect=0)

    # A must-repair row makes or breaks a column pair
    case.configure(2, 4)
    wide = [0, 1, 20, 21, 40, 41, 80, 81, 120, 121]
    case.send(rows_of({7: wide, 9: [20, 21], 11: [20, 21], 13: [20, 21]}), expect=0)
    case.send(rows_of({7: wide[:-1], 9: [120, 121], 11: [120, 121], 13: [120, 121]}), expect=0)

    # Composites chosen by the search
    case.configure(2, 2)
    case.send(rows_of({40: [10, 30], 41: [10, 30], 80: [50], 90: [60]}), expect=0)
    case.configure(3, 4)
    case.send(rows_of({5: [50, 51, 77], 6: [50, 51], 8: [50, 51], 90: [77, 78]}), expect=0)

    # Odd spare counts with a composite
    case.configure(3, 3)
    case.send(rows_of({4: [7, 8, 9, 10], 50: [1, 2, 3, 4], 51: [1, 2, 3, 4]}), expect=0)
    case.configure(3, 1)
    case.send(rows_of({4: [7, 8], 50: [1, 2], 51: [1, 2], 99: [3]}), expect=0)
    case.configure(1, 3)
    case.send(rows_of({2: [40, 41], 5: [40, 41], 9: [200], 14: [201]}), expect=0)

    # Every matrix height, with neighbor shorts among the rows the search picks
    for height in range(1, 33):
        faults, sr, sc = sized_matrix(case.rng, height)
        case.configure(sr, sc)
        case.send(stream(case.rng, faults, resend=0.0, duplicate=0.0, gaps=0.0), expect=0)

    # Random maps with shorts
    case.configure(4, 4)
    for _ in range(6):
        faults = random_faults(case.rng, case.sr, case.sc, "shorts")
        case.send(stream(case.rng, faults, resend=0.2, duplicate=0.1))
    case.configure(5, 5)
    for _ in range(4):
        faults = random_faults(case.rng, case.sr, case.sc, "shorts")
        case.send(stream(case.rng, faults, resend=0.2, duplicate=0.1))
    return case


def case_unrepairable():
    case = Case("unrepairable", 41, 0x3000)

    # Code 1
    case.configure(1, 2)
    case.send(rows_of({10: [1, 2, 3], 20: [4, 5, 6]}), expect=1)
    case.configure(2, 1)
    case.send(rows_of({row: [5] for row in (1, 2, 3)} | {row: [9] for row in (11, 12, 13)}), expect=1)
    case.configure(2, 2)
    case.send(rows_of({100: [1, 2, 3], 110: [4, 5, 6], 120: [30], 130: [40], 140: [50]}), expect=1)
    case.configure(1, 2)
    case.send(rows_of({32: [1, 2, 3], 33: [1, 2, 3]}), expect=1)
    case.configure(0, 0)
    case.send(rows_of({250: [250]}), expect=1)
    case.configure(0, 3)
    case.send(rows_of({1: [1], 2: [2], 3: [3], 4: [4]}), expect=1)

    # Code 2, and the largest matrices that still fit
    case.configure(8, 3)
    rows = list(range(0, 99, 3))
    case.send([(row, 1 << (row % 128)) for row in rows], expect=2)
    case.send([(row, 1 << (row % 128)) for row in rows[:32]], expect=3)
    case.send(full_matrix_pair(case.rng, 8, 3, 4000), expect=0)
    case.configure(3, 8)
    case.send(rows_of({10 * k: list(range(21 * k, 21 * k + 21, 3)) for k in range(5)}), expect=2)
    case.send(rows_of({10 * k: list(range(24 * k, 24 * k + 24, 3)) for k in range(4)}), expect=0)

    # Code 3
    case.configure(1, 1)
    case.send(rows_of({1: [1], 2: [2], 3: [3]}), expect=3)
    case.configure(2, 2)
    case.send(rows_of({10: [10, 20], 20: [20, 30], 30: [30, 40], 40: [40, 50], 50: [50, 10]}), expect=3)
    case.configure(4, 4)
    faults, _ = find_hard_pair(case.rng, 4, 4, 50, 600, code=model.NO_COVER)
    case.send(stream(case.rng, faults, resend=0.2), expect=3)
    case.configure(3, 1)
    case.send(rows_of({2: [5], 3: [5], 40: [9], 41: [9], 60: [13], 61: [13]}), expect=3)

    # Sixteen single fails, so the root decides one row and no cover bounds the tree
    case.configure(3, 7)
    case.send(rows_of({10 * k: [7 * k + 1] for k in range(16)}), expect=3)

    # Enough unrepairable pairs to carry the count in PAIRS past 16 and 32
    rng = case.rng
    for index in range(26):
        kind = index % 4
        if kind == 0:
            case.configure(1, 1)
            rows = rng.sample(range(256), 3)
            columns = rng.sample(range(256), 3)
            case.send(rows_of({row: [column] for row, column in zip(rows, columns)}), expect=3)
        elif kind == 1:
            case.configure(1, 2)
            rows = rng.sample(range(0, 256, 2), 2)
            case.send(rows_of({row: rng.sample(range(256), rng.randint(3, 9)) for row in rows}), expect=1)
        elif kind == 2:
            case.configure(2, 2, limit=rng.randint(1, 4))
            case.send(rows_of({rng.randrange(256): [rng.randrange(256)]}), expect=5)
        else:
            case.configure(8, 3)
            rows = rng.sample(range(256), 33)
            case.send([(row, 1 << (position * 7 % 256)) for position, row in enumerate(sorted(rows))], expect=2)
        if index % 5 == 4:
            case.configure(2, 2)
            case.send(rows_of({rng.randrange(256): [rng.randrange(256)]}), expect=0)
    return case


def case_ties():
    case = Case("ties", 53, 0x4000)

    def tie(records):
        result = case.send(records, expect=0)
        assert len(optimal_vectors(result)) >= 2

    case.configure(1, 1)
    tie(rows_of({9: [33]}))
    tie(rows_of({9: [33], 20: [44]}))
    case.configure(2, 1)
    tie(rows_of({10: [5], 20: [6], 30: [6], 40: [5]}))
    case.configure(2, 2)
    tie(rows_of({10: [5, 6], 11: [7], 12: [5], 13: [6, 7]}))
    case.configure(2, 3)
    tie(rows_of({8: [20, 21], 9: [20, 21]}))
    case.configure(3, 2)
    tie(rows_of({6: [30], 7: [30], 50: [31], 60: [32]}))

    # Random maps with several minimum-cost covers
    rng = case.rng
    found = 0
    while found < 24:
        sr, sc = rng.choice([(2, 2), (2, 3), (3, 2), (3, 3), (4, 4), (2, 5), (5, 2)])
        faults = {}
        for _ in range(rng.randint(3, 9)):
            add_cells(faults, rng.randrange(0, 48), [rng.randrange(0, 48)])
        if rng.random() < 0.3:
            even = rng.randrange(0, 48, 2)
            faults[even + 1] = faults.setdefault(even, 1 << rng.randrange(0, 48))
        result = model.analyze(list(faults.items()), sr, sc)
        if result.code != 0 or len(result.matrix) > 16:
            continue
        vectors = optimal_vectors(result)
        if len(vectors) < 2 or not misleading_tie(vectors, len(result.matrix)):
            continue
        case.configure(sr, sc)
        case.send(stream(rng, faults, resend=0.2, duplicate=0.1))
        found += 1
    return case


def case_review():
    case = Case("review", 67, 0x5000)

    # Consecutive pairs with identical first records
    case.configure(2, 2)
    case.send([(12, 1 << 40), (30, 1 << 5)], gap=0, expect=0)
    case.send([(12, 1 << 40), (31, 1 << 6)], gap=0, expect=0)
    case.send([(30, 1 << 5), (12, 1 << 40)], gap=0, expect=0)
    case.send([(12, 1 << 40), (50, 1 << 9)], gap=0, expect=0)
    case.send([(17, 1 << 3)], gap=0, expect=0)
    case.send([(17, 1 << 3)], gap=0, expect=0)
    case.send([(60, 1 << 2), (17, 1 << 3)], gap=0, expect=0)
    case.send([(17, 1 << 3)], gap=0, expect=0)
    case.send([(17, 1 << 3)], pair=0x5077, gap=0, expect=0)
    case.send([(17, 1 << 3)], pair=0x5077, gap=0, expect=0)

    # A duplicate carries the last flag
    case.send([(40, 1 << 8), (41, 1 << 9), (40, 1 << 8)], gap=0, expect=0)
    case.send([(40, 1 << 8), (40, 1 << 8), (40, 1 << 8)], gap=0, expect=0)

    # Long search, then back-to-back pairs with other must-repair lines
    case.configure(5, 5)
    faults, _ = find_hard_pair(case.rng, 5, 5, 3000, 6000)
    records = [(row, mask, 0) for row, mask in faults.items()]
    case.send(records, gap=3, expect=0)
    case.send(rows_of({200: [1, 2, 3, 4, 5, 6, 7], 210: [150], 211: [150]}), gap=0, expect=0)
    case.send(rows_of({row: [222] for row in range(100, 160, 8)} | {7: [9]}), gap=0, expect=0)
    case.send(rows_of({33: [0, 1, 2, 3, 4, 5, 6, 7, 8, 9]}), gap=0, expect=0)
    case.send([(5, 0)], gap=0, expect=0)

    # Sides alternate, so pairs 1 and 3 of each group share a side
    case.configure(1, 1)
    case.send([(17, 1 << 40)], gap=0, expect=0)
    case.send([(99, 1 << 99)], gap=0, expect=0)
    case.send([(17, 0)], gap=0, expect=0)
    case.send([(18, 1 << 7)], gap=0, expect=0)
    case.send([(17, 1 << 41)], gap=0, expect=0)
    case.send([(17, 1 << 40), (18, 1 << 7)], gap=0, expect=0)
    case.send([(99, 1 << 99)], gap=0, expect=0)
    case.send([(18, 1 << 7)], gap=0, expect=0)
    case.send([(17, 1 << 40)], gap=0, expect=0)
    case.send([(17, 1 << 41)], gap=0, expect=0)
    case.send([(17, 1 << 40)], gap=0, expect=0)

    # A repeat of a row with another mask of the same count, first and last
    # column is dropped, so the odd row keeps the mask of its neighbor short
    rng = case.rng
    case.configure(2, 2)
    for count in (32, 33, 47, 63, 96, 127, 160, 236, 40, 64, 80, 200, 5):
        even = rng.randrange(0, 256, 2)
        mask = spread_mask(rng, count)
        case.send([(even + 1, mask), (even, mask), (even + 1, twin(rng, mask))], gap=0, expect=0, broken=True)

    # The same with the first record at other table entries, and repeats close behind
    for good_rows in (1, 2, 5, 17, 30):
        even = rng.randrange(0, 256, 2)
        mask = spread_mask(rng, rng.choice([3, 36, 60, 100]))
        others = [row for row in rng.sample(range(256), 40) if row // 2 != even // 2][:good_rows]
        records = [(row, 0) for row in others] + [(even + 1, mask), (even, mask), (even + 1, twin(rng, mask))]
        case.send(records, gap=0, expect=0, broken=True)
    for count in (34, 7):
        even = rng.randrange(0, 256, 2)
        mask = spread_mask(rng, count)
        case.send([(even + 1, mask), (even + 1, twin(rng, mask)), (even, mask)], gap=0, expect=0, broken=True)
        case.send([(even + 1, mask), (even ^ 64, 0), (even + 1, twin(rng, mask)), (even, mask)], gap=0, expect=0, broken=True)

    # A repeat that differs in one field only is written and replaces the earlier mask
    edges = [(1, 1), (1, 3), (1, 20), (1, 40), (0, -1), (0, -18)]
    for position, (edge, step) in enumerate(edges):
        even = rng.randrange(0, 256, 2)
        low = rng.randrange(50, 90)
        mask = spread_mask(rng, rng.choice([3, 33, 45, 70]), low, rng.randrange(low + 110, 200))
        other = moved_edge(mask, edge, step)
        records = [(even + 1, mask), (even, other), (even + 1, other)]
        if position % 2:
            records.insert(0, (even ^ 128, 0))
        case.send(records, gap=0, expect=0, broken=True)
    for count in (4, 40):
        even = rng.randrange(0, 256, 2)
        mask = spread_mask(rng, count)
        fewer = mask & ~(1 << model.bit_list(mask)[1])
        case.send([(even + 1, mask), (even, fewer), (even + 1, fewer)], gap=0, expect=0, broken=True)

    # The 33rd record written replaces the oldest entry, so a repeat of the
    # oldest is written again and a repeat of the second oldest is dropped
    case.configure(4, 3)
    for evict in (True, False):
        first, second = rng.sample(range(0, 256, 2), 2)
        first_mask = spread_mask(rng, rng.randint(33, 60))
        second_mask = spread_mask(rng, rng.randint(4, 31))
        records = [(first + 1, first_mask), (second + 1, second_mask), (first, first_mask), (second, second_mask)]
        used = {first, first + 1, second, second + 1}
        good = [row for row in rng.sample(range(256), 60) if row not in used][:29]
        records += [(row, 0) for row in good[:28 + evict]]
        records += [(second + 1, twin(rng, second_mask)), (first + 1, twin(rng, first_mask))]
        case.send(records, gap=0, expect=0, broken=True)

    # The table starts empty at every pair's first record
    case.configure(2, 2)
    even = rng.randrange(0, 256, 2)
    mask = spread_mask(rng, 38)
    case.send([(even + 1, mask), (even, mask)], gap=0, expect=0)
    again = twin(rng, mask)
    case.send([(even + 1, again), (even, again)], gap=0, expect=0)
    case.send([(even ^ 2, 0), (even + 1, mask), (even, mask)], gap=0, expect=0)
    case.send([(even + 1, again)], gap=0, expect=0)
    return case


def case_limit():
    case = Case("limit", 79, 0x6000)
    case.configure(4, 4, limit=1)
    case.send(rows_of({10: [20], 30: [40]}), expect=5)
    case.send(rows_of({10: [20, 21, 22], 11: [20, 21, 22], 70: [5]}), expect=5)
    case.send(rows_of({1: [1], 2: [2], 3: [3], 4: [4], 5: [5]}), expect=5)
    case.send(rows_of({10 * k: list(range(5 * k, 5 * k + 5)) for k in range(1, 6)}), expect=1)
    case.configure(2, 2, limit=4)
    case.send(rows_of({1: [1], 2: [2], 3: [3]}), expect=5)

    case.configure(5, 5, limit=3000)
    faults, _ = find_hard_pair(case.rng, 5, 5, 8000, 16000, first_limit=200)
    case.send(stream(case.rng, faults, resend=0.0, gaps=0.0), expect=0)
    case.send(rows_of({10: [20], 30: [40]}), expect=0)

    # Rows in this order make the lanes try most sets of up to eight rows first
    case.configure(8, 3, limit=2000)
    case.send(fitting_pair(8, 3, list(range(0, 96, 3)), list(range(10, 40, 3)) + list(range(100, 124, 3))),
              expect=0)
    case.configure(5, 5, limit=0)
    case.send(stream(case.rng, faults, resend=0.2, gaps=0.0), expect=0)
    return case


def case_workload():
    case = Case("workload", 97, 0x7000)
    rng = case.rng
    case.configure(5, 5, limit=30000)
    hard = [find_hard_pair(rng, 5, 5, low, high, first_limit=400)
            for low, high in [(2000, 3000), (3000, 5000), (5000, 8000), (8000, 12000), (12000, 20000), (2500, 4000)]]
    slots = sorted(rng.sample(range(8, 110), len(hard)))
    for index in range(112):
        if slots and index == slots[0]:
            slots.pop(0)
            faults, _ = hard.pop(0)
        else:
            faults = random_faults(rng, 5, 5, rng.choice(["sparse", "cluster", "cluster", "lines", "shorts"]))
        records = stream(rng, faults, resend=0.25, duplicate=0.1, good_rows=rng.randint(0, 2), gaps=0.0)
        case.send(records, gap=0)
    return case


def case_smoke_miscounted():
    """The smoke case with two wrong search entries, on which the bench must fail: the second search's
    bounds start above its candidate count, and the last search is given one cycle more."""
    case = case_smoke()
    case.name = "smoke_miscounted"
    searches = [position for position, entry in enumerate(case.entries) if entry >> 316 == KIND_SEARCH]
    case.entries[searches[1]] += 1 << 64 | 1 << 96
    case.entries[searches[-1]] += 1 << 32
    return case


CASES = [case_smoke, case_random, case_shorts, case_unrepairable, case_ties, case_review, case_limit, case_workload,
         case_smoke_miscounted]


def main():
    parser = argparse.ArgumentParser(description="Writes the test vector files from the reference model.")
    parser.add_argument("--out", default=str(pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"))
    parser.add_argument("--check", action="store_true", help="compare with the files in --out instead of writing")
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)

    stale = []
    print(f"{'case':16} {'pairs':>5} {'records':>7} {'cycles':>7} {'limited':>7}  codes 0-5")
    for build in CASES:
        case = build()
        path = out / f"{case.name}.hex"
        text = case.text()
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                stale.append(str(path))
        else:
            out.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
        print(f"{case.name:16} {case.pairs:5} {case.records:7} {case.cycles:7} {case.limited:7}  {case.codes}")
    if stale:
        print("stale: " + " ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
