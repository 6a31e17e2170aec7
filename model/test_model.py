"""Hand-worked cases for the reference model."""

import random

import pytest

import bira_model as model
import search_cycles
from bira_model import analyze, check_cover, mask_of

PAIR = 0x1234


def records(cells):
    return [(row, mask_of(columns)) for row, columns in cells.items()]


def words(cells, sr, sc, limit=0):
    return analyze(records(cells), sr, sc, limit, PAIR).words


# Worked example of the specification

def test_example():
    cells = {5: [9, 10, 11, 12], 40: [7], 41: [7]}
    assert words(cells, 2, 2) == [0x00051234, 0x40071234, 0x80891234]


def test_no_fails():
    assert words({}, 3, 3) == [0x80011234]
    assert analyze([(77, 0)], 3, 3, 0, PAIR).words == [0x80011234]


def test_last_record_of_a_row():
    stream = [(9, mask_of([1])), (9, mask_of([1, 2])), (9, mask_of([1, 2])), (20, 0)]
    result = analyze(stream, 1, 1, 0, PAIR)
    assert result.row_repairs[0][1].address == 9
    assert result.words == [0x00091234, 0x80801234]


# Repeated records

def test_repeat_with_same_key_is_dropped():
    # Columns 3, 5, 9 and 3, 6, 9 share count, first and last column, so row 41 keeps its first mask
    first = mask_of([3, 5, 9])
    again = mask_of([3, 6, 9])
    assert model.record_key(41, first) == model.record_key(41, again) == (41, 3, 3, 9)
    assert model.kept_records([(41, first), (40, first), (41, again)]) == [(41, first), (40, first)]
    assert analyze([(41, first), (40, first), (41, again)], 2, 2, 0, PAIR).words == [0x21281234, 0x81001234]


def test_repeat_differing_in_one_field_is_kept():
    first = mask_of([3, 5, 9])
    for other in (mask_of([3, 5, 10]), mask_of([2, 5, 9]), mask_of([3, 9])):
        assert model.kept_records([(41, first), (41, other)]) == [(41, first), (41, other)]


def test_zero_mask_key():
    assert model.record_key(7, 0) == (7, 0, 0, 0)
    assert model.kept_records([(7, 0), (8, 0), (7, 0)]) == [(7, 0), (8, 0)]


def test_table_keeps_the_last_32_written():
    first = mask_of([3, 5, 9])
    again = mask_of([3, 6, 9])
    good = [(row, 0) for row in range(100, 131)]
    # 32 written: a repeat of the oldest is still dropped
    assert model.kept_records([(41, first)] + good + [(41, again)])[-1] == good[-1]
    # The 33rd written replaces the oldest, so its repeat is written again
    assert model.kept_records([(41, first)] + good + [(200, 0), (41, again)])[-1] == (41, again)
    # while a repeat of the second oldest is dropped
    stream = [(41, first), (43, first)] + good[:30] + [(200, 0), (43, again)]
    assert model.kept_records(stream)[-1] == (200, 0)


# Result codes

def test_code_1_rows():
    assert words({10: [1, 2, 3], 20: [4, 5, 6]}, 1, 2) == [0x88001234]


def test_code_1_cascade():
    # Rows 100 and 110 use both spare rows, so each single fail then needs a column
    cells = {100: [1, 2, 3], 110: [4, 5, 6], 120: [30], 130: [40], 140: [50]}
    assert words(cells, 2, 2) == [0x88001234]
    cells.pop(140)
    assert words(cells, 2, 2) == [0x01641234, 0x046E1234, 0x411E1234, 0x44281234, 0x81111234]


def test_code_2():
    cells = {3 * k: [3 * k] for k in range(33)}
    assert words(cells, 8, 3) == [0x90001234]
    cells.pop(96)
    assert words(cells, 8, 3) == [0x98011234]


def test_code_3():
    assert words({1: [1], 2: [2], 3: [3]}, 1, 1) == [0x98011234]


def test_code_5_at_limit_one():
    assert words({10: [20], 30: [40]}, 4, 4, limit=1) == [0xA8011234]
    # Must-repair empties the matrix, so no search runs and the limit does not apply
    assert words({10: [1, 2, 3, 4, 5, 6]}, 4, 4, limit=1) == [0x000A1234, 0x80801234]
    assert words({10: [20], 30: [40]}, 4, 4, limit=5) == [0x41141234, 0x44281234, 0x80101234]


def test_code_4_status_word():
    assert model.status_word(model.LIMIT_WITH_COVER, 0, 0, PAIR) == 0xA0001234


# Shorts

def test_neighbor_short_by_search():
    assert words({20: [3, 4, 5], 21: [3, 4, 5]}, 2, 3) == [0x21141234, 0x81001234]


def test_neighbor_short_near_misses():
    assert words({21: [3, 4, 5], 22: [3, 4, 5], 90: [3]}, 2, 3) == [0x61041234, 0x48031234, 0x80191234]
    assert words({30: [6, 9], 31: [6, 10]}, 2, 3) == [0x001E1234, 0x041F1234, 0x81001234]


def test_neighbor_short_must_repair_overflows_odd_spares():
    assert words({64: [3, 5, 7, 9], 65: [3, 5, 7, 9]}, 1, 3) == [0x88001234]


def test_bitline_pair_short():
    assert words({3: [60, 61], 9: [60, 61], 100: [60, 61]}, 2, 2) == [0x603C1234, 0x80101234]
    assert words({3: [70, 71], 9: [70, 71], 100: [70]}, 2, 2) == [0x40461234, 0x44471234, 0x80101234]


def test_column_pair_decided_before_must_repair():
    wide = [0, 1, 20, 21, 40, 41, 80, 81, 120]
    cells = {7: wide, 9: [120, 121], 11: [120, 121], 13: [120, 121]}
    assert words(cells, 2, 4) == [0x01071234, 0x41781234, 0x45791234, 0x80911234]


def test_composite_first_in_spare_order():
    cells = {4: [7, 8], 50: [1, 2], 51: [1, 2], 99: [3]}
    assert words(cells, 3, 1) == [0x20321234, 0x08041234, 0x41031234, 0x81881234]


# Ties

def test_tie_prefers_columns():
    assert words({9: [33]}, 1, 1) == [0x41211234, 0x80081234]


def test_tie_lowest_bit_vector():
    # Covers {20, 30} and {10, 40} cost the same, and 0b0110 is below 0b1001
    assert words({10: [5], 20: [6], 30: [6], 40: [5]}, 2, 1) == [0x00141234, 0x051E1234, 0x41051234, 0x81091234]


# Cover check

def test_cover_check_accepts_model_answer():
    cells = {5: [9, 10, 11, 12], 40: [7], 41: [7]}
    answer = words(cells, 2, 2)[:-1]
    assert check_cover(records(cells), 2, 2, answer, PAIR) == []


@pytest.mark.parametrize("bad", [
    [0x00051234],
    [0x00051234, 0x40081234],
    [0x09051234, 0x40071234],
    [0x00051234, 0x40071234, 0x40071234],
    [0x21051234, 0x40071234],
    [0x01051235, 0x40071234],
    [0x03051234, 0x40071234],
    [0x01051234, 0x40071234],
    [0x00051234, 0x40071234, 0x00000000],
    [0x00051234, 0xC1071234],
])
def test_cover_check_rejects(bad):
    cells = {5: [9, 10, 11, 12], 40: [7], 41: [7]}
    assert check_cover(records(cells), 2, 2, bad, PAIR)


# Parity and revision

def test_parity_bit_positions():
    # The example's status word holds an even number of ones without bit 16, and
    # the neighbor-short row word an even number without bit 24
    status = words({5: [9, 10, 11, 12], 40: [7], 41: [7]}, 2, 2)[-1]
    assert status == 0x80891234 and model.decode_word(status)["status_parity"] == 1
    repair = words({20: [3, 4, 5], 21: [3, 4, 5]}, 2, 3)[0]
    assert repair == 0x21141234 and model.decode_word(repair)["parity"] == 1
    # and these already hold an odd number, so their parity bit stays 0
    assert words({5: [9, 10, 11, 12], 40: [7], 41: [7]}, 2, 2)[0] == 0x00051234
    assert model.status_word(model.LIMIT_WITH_COVER, 0, 0, PAIR) == 0xA0001234


def test_parity_leaves_other_fields():
    # Clearing the parity bit gives the word of releases 1.0 and 1.1
    line = model.Line(0x96, 2)
    for pair in range(0, 1 << 16, 997):
        for kind in (0, 1):
            for index in range(0, 8, 2):
                word = model.repair_word(kind, index, line, pair)
                old = (kind << 30) | (1 << 29) | (index << 26) | (0x96 << 16) | pair
                assert word & ~(1 << 24) == old
        word = model.status_word(4, 8, 3, pair)
        assert word & ~(1 << 16) == (2 << 30) | (4 << 27) | (8 << 23) | (3 << 19) | pair


def test_all_zero_word_is_invalid():
    assert not model.odd_parity(0)
    assert check_cover([], 1, 1, [0], 0) == ["00000000: even parity"]
    # Row 0, spare 0, pair 0 would be the all-zero word without its parity bit
    result = analyze([(0, mask_of([1, 2, 3]))], 1, 2, 0, 0)
    assert result.words == [0x01000000, 0x80810000]


def test_every_word_has_odd_parity():
    rng = random.Random(13)
    seen = set()
    legal = [(sr, sc) for sr in range(9) for sc in range(9) if model.legal_config(sr, sc)]
    for _ in range(400):
        sr, sc = rng.choice(legal)
        cells = {}
        for _ in range(rng.randint(0, 12)):
            cells.setdefault(rng.randrange(256), []).append(rng.randrange(256))
        limit = rng.choice([0, 0, 0, 1, 5])
        pair = rng.getrandbits(16)
        for word in analyze(records(cells), sr, sc, limit, pair).words:
            assert word.bit_count() % 2 == 1
            assert word & (1 << 25 if word >> 30 != 2 else 3 << 17) == 0
            position = 16 if word >> 30 == 2 else 24
            seen.add((word >> 30 == 2, word >> position & 1))
    assert seen == {(False, 0), (False, 1), (True, 0), (True, 1)}


def test_revision():
    assert model.REVISION == 1
    assert model.params() == 0x0108
    assert model.params(6) == 0x0106


# Search against enumeration

def brute_force(matrix, row_costs, column_pairs, rows_left, columns_left):
    best = None
    for vector in range(1 << len(matrix)):
        row_cost = sum(cost for i, cost in enumerate(row_costs) if vector >> i & 1)
        need = 0
        for i, row in enumerate(matrix):
            if not vector >> i & 1:
                need |= row
        column_cost = model.column_cost(need, column_pairs)
        if row_cost <= rows_left and column_cost <= columns_left:
            candidate = (row_cost + column_cost, vector)
            if best is None or candidate < best:
                best = candidate
    return best


def test_search_matches_enumeration():
    rng = random.Random(5)
    for _ in range(400):
        rows = rng.randint(0, 11)
        columns = rng.randint(1, 10)
        matrix = [mask_of(rng.sample(range(columns), rng.randint(1, min(3, columns)))) for _ in range(rows)]
        row_costs = [rng.choice([1, 1, 1, 2]) for _ in range(rows)]
        column_pairs = rng.getrandbits(columns) & rng.getrandbits(columns)
        rows_left = rng.randint(0, 6)
        columns_left = rng.randint(0, 6)
        expected = brute_force(matrix, row_costs, column_pairs, rows_left, columns_left)
        for level_rows in (1, 3):
            for packing in (False, True):
                best, _, _ = model.search(matrix, row_costs, column_pairs, rows_left, columns_left,
                                          level_rows, packing)
                assert best == expected


def test_full_matrix_is_fast():
    cells = {}
    for position, row in enumerate(range(0, 96, 3)):
        cells[row] = [10 + 3 * (position % 3)] if position < 24 else [100 + 3 * position]
    result = analyze(records(cells), 8, 3, 0, PAIR)
    assert len(result.matrix) == 32
    assert result.code == 0 and result.rows_used == 8 and result.columns_used == 3
    assert result.search_nodes < 10000


# Search counters

def matrix_result(cells, sr, sc):
    result = analyze(records(cells), sr, sc, 0, PAIR)
    assert result.matrix
    return result


def test_root_slot_alone():
    # Up to three row lines fit in the root group, so one slot of 2**n nodes is the whole search
    for count in (1, 2, 3):
        result = matrix_result({10 * k: [20 + 7 * k] for k in range(count)}, 3, 3)
        assert model.candidate_range(result) == (1 << count, 1 << count)
        counts = search_cycles.search_counts(result)
        assert (counts.cycles, counts.candidates) == (12, 1 << count)


def test_four_rows_expand_both_root_nodes():
    # Row 3 alone at the root; both of its nodes fit, so each is expanded into eight
    result = matrix_result({10 * k: [20 + 7 * k] for k in range(4)}, 3, 3)
    assert model.candidate_range(result) == (18, 18)
    assert search_cycles.search_counts(result).candidates == 18


def test_tree_without_cover():
    result = matrix_result({10 * k: [7 * k + 1] for k in range(16)}, 3, 7)
    assert result.code == model.NO_COVER
    low, high = model.candidate_range(result)
    counts = search_cycles.search_counts(result)
    assert low == high == counts.candidates and not counts.found


def test_limit_stops_at_its_cycle():
    result = matrix_result({10 * k: [7 * k + 1] for k in range(16)}, 3, 7)
    for limit in (1, 2, 5, 40):
        counts = search_cycles.search_counts(result, limit)
        assert counts.stopped and counts.cycles == limit


def test_cycle_model_within_tree_bounds():
    rng = random.Random(9)
    for _ in range(60):
        sr, sc = rng.choice([(2, 2), (3, 3), (4, 4), (5, 5), (3, 7), (8, 3)])
        cells = {}
        for _ in range(rng.randint(1, 24)):
            cells.setdefault(rng.randrange(0, 64), []).append(rng.randrange(0, 64))
        result = analyze(records(cells), sr, sc, 0, PAIR)
        if not result.matrix:
            continue
        span = model.candidate_range(result)
        counts = search_cycles.search_counts(result)
        assert span[0] <= counts.candidates <= span[1]
        assert counts.found == (result.code == 0)
        assert counts.candidates <= counts.cycles * model.LANES
