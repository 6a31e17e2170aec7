"""Repair result of one pair: analyze(records, sr, sc, limit, pair).words gives its fuse words in order.
check_cover(records, sr, sc, words, pair) lists the faults of a repair, estimate_cycles(result) the search effort,
candidate_range(result) the bounds that the search tree puts on SEARCH_CANDIDATES, and params() the PARAMS value."""

from dataclasses import dataclass, field

ROWS = 256
COLUMNS = 256
MATRIX_SIZE = 32
MATCH_ENTRIES = 32

REPAIRED = 0
MUST_REPAIR_OVERFLOW = 1
MATRIX_OVERFLOW = 2
NO_COVER = 3
LIMIT_WITH_COVER = 4
LIMIT_WITHOUT_COVER = 5

# A search needs at least this many cycles for its first verdict, so any
# LIMIT below it stops every search on a non-empty fail matrix with code 5.
FIRST_VERDICT_CYCLES = 5

# Search effort estimate
LANES = 8
LEVEL_ROWS = 3

# PARAMS[15:8], 0 in releases 1.0 and 1.1
REVISION = 1

# Parity bit of a repair word and of a status word
REPAIR_PARITY_BIT = 24
STATUS_PARITY_BIT = 16


@dataclass
class Line:
    address: int
    cost: int
    mask: int = 0


@dataclass
class Result:
    code: int
    pair: int
    row_repairs: list = field(default_factory=list)
    column_repairs: list = field(default_factory=list)
    rows_used: int = 0
    columns_used: int = 0
    matrix: list = field(default_factory=list)
    matrix_columns: int = 0
    row_costs: list = field(default_factory=list)
    column_pairs: int = 0
    spare_rows_left: int = 0
    spare_columns_left: int = 0
    search_nodes: int = 0

    @property
    def words(self):
        words = [repair_word(0, index, line, self.pair) for index, line in self.row_repairs]
        words += [repair_word(1, index, line, self.pair) for index, line in self.column_repairs]
        words.append(status_word(self.code, self.rows_used, self.columns_used, self.pair))
        return words


def legal_config(sr, sc):
    return 0 <= sr <= 8 and 0 <= sc <= 8 and sr * (sc + 1) <= 32 and sc * (sr + 1) <= 32


# Word encoding

def odd_parity(word):
    return word.bit_count() % 2 == 1


def with_parity(word, bit):
    """The word with its parity bit set where the other 31 bits hold an even number of ones."""
    return word if odd_parity(word) else word | 1 << bit


def repair_word(kind, index, line, pair):
    composite = 1 if line.cost == 2 else 0
    word = (kind << 30) | (composite << 29) | (index << 26) | (line.address << 16) | (pair & 0xFFFF)
    return with_parity(word, REPAIR_PARITY_BIT)


def status_word(code, rows_used, columns_used, pair):
    word = (2 << 30) | (code << 27) | (rows_used << 23) | (columns_used << 19) | (pair & 0xFFFF)
    return with_parity(word, STATUS_PARITY_BIT)


def decode_word(word):
    return {
        "kind": word >> 30,
        "composite": (word >> 29) & 1,
        "index": (word >> 26) & 7,
        "zero": (word >> 25) & 1,
        "parity": (word >> REPAIR_PARITY_BIT) & 1,
        "address": (word >> 16) & 0xFF,
        "code": (word >> 27) & 7,
        "rows_used": (word >> 23) & 0xF,
        "columns_used": (word >> 19) & 0xF,
        "status_zero": (word >> 17) & 3,
        "status_parity": (word >> STATUS_PARITY_BIT) & 1,
        "pair": word & 0xFFFF,
    }


def params(lanes=LANES):
    return (REVISION << 8) | lanes


# Lines

def record_key(row, mask):
    if not mask:
        return row, 0, 0, 0
    return row, mask.bit_count(), (mask & -mask).bit_length() - 1, mask.bit_length() - 1


def kept_records(records):
    """Records that are not dropped as repeats of one of the last 32 written in the pair."""
    table = []
    kept = []
    for row, mask in records:
        key = record_key(row, mask)
        if key in table:
            continue
        if len(table) == MATCH_ENTRIES:
            table.pop(0)
        table.append(key)
        kept.append((row, mask))
    return kept


def final_rows(records):
    masks = {}
    for row, mask in kept_records(records):
        masks[row] = mask
    return {row: mask for row, mask in masks.items() if mask}


def build_lines(rows):
    row_lines = []
    for row in sorted(rows):
        if row % 2 == 1 and row - 1 in rows and rows[row - 1] == rows[row]:
            continue
        if row % 2 == 0 and row + 1 in rows and rows[row + 1] == rows[row]:
            row_lines.append(Line(row, 2, rows[row]))
        else:
            row_lines.append(Line(row, 1, rows[row]))

    faulty = 0
    for mask in rows.values():
        faulty |= mask
    column_lines = []
    for column in range(COLUMNS):
        if not faulty >> column & 1:
            continue
        if column % 2 == 0 and faulty >> (column + 1) & 1:
            both = 3 << column
            if all(mask & both in (0, both) for mask in rows.values()):
                column_lines.append(Line(column, 2, both))
                continue
        if column % 2 == 1 and faulty >> (column - 1) & 1:
            both = 3 << (column - 1)
            if all(mask & both in (0, both) for mask in rows.values()):
                continue
        column_lines.append(Line(column, 1, 1 << column))
    return row_lines, column_lines


# Fail matrix

def column_cost(need, pairs):
    return need.bit_count() + (need & pairs).bit_count()


def prepare(records, sr, sc, pair):
    """Lines, must-repair and compaction. Returns the Result so far and the remaining lines."""
    row_lines, column_lines = build_lines(final_rows(records))
    result = Result(REPAIRED, pair)
    rows_repaired = set()
    columns_repaired = set()
    rows_left = sr
    columns_left = sc

    # Must-repair to the fixed point
    changed = True
    while changed:
        changed = False
        repaired_bits = 0
        for j in columns_repaired:
            repaired_bits |= column_lines[j].mask
        for i, line in enumerate(row_lines):
            if i in rows_repaired:
                continue
            if (line.mask & ~repaired_bits).bit_count() > columns_left:
                rows_repaired.add(i)
                rows_left -= line.cost
                changed = True
                if rows_left < 0:
                    result.code = MUST_REPAIR_OVERFLOW
                    return result, None
        for j, column in enumerate(column_lines):
            if j in columns_repaired:
                continue
            failing = sum(line.cost for i, line in enumerate(row_lines)
                          if i not in rows_repaired and line.mask >> column.address & 1)
            if failing > rows_left:
                columns_repaired.add(j)
                columns_left -= column.cost
                changed = True
                if columns_left < 0:
                    result.code = MUST_REPAIR_OVERFLOW
                    return result, None

    # Compaction
    repaired_bits = 0
    for j in columns_repaired:
        repaired_bits |= column_lines[j].mask
    remaining_rows = [i for i, line in enumerate(row_lines)
                      if i not in rows_repaired and line.mask & ~repaired_bits]
    remaining_bits = 0
    for i in remaining_rows:
        remaining_bits |= row_lines[i].mask
    remaining_columns = [j for j, column in enumerate(column_lines)
                         if j not in columns_repaired and column.mask & remaining_bits]
    if len(remaining_rows) > MATRIX_SIZE or len(remaining_columns) > MATRIX_SIZE:
        result.code = MATRIX_OVERFLOW
        return result, None

    for i in remaining_rows:
        vector = 0
        for position, j in enumerate(remaining_columns):
            if row_lines[i].mask >> column_lines[j].address & 1:
                vector |= 1 << position
        result.matrix.append(vector)
    result.matrix_columns = len(remaining_columns)
    result.row_costs = [row_lines[i].cost for i in remaining_rows]
    result.column_pairs = sum(1 << position for position, j in enumerate(remaining_columns)
                              if column_lines[j].cost == 2)
    result.spare_rows_left = rows_left
    result.spare_columns_left = columns_left
    lines = {
        "row_lines": row_lines,
        "column_lines": column_lines,
        "rows_repaired": rows_repaired,
        "columns_repaired": columns_repaired,
        "remaining_rows": remaining_rows,
        "remaining_columns": remaining_columns,
    }
    return result, lines


# Search

class NodeLimit(Exception):
    pass


def search(matrix, row_costs, column_pairs, rows_left, columns_left, level_rows=1, packing=False,
           node_limit=None):
    """Depth-first branch and bound over row choices in ascending row order.

    Returns (best, nodes, first) where best is (cost, row vector) or None and
    first is the number of nodes visited when the first cover was seen. A
    search cut at node_limit returns node_limit as its node count. Each node
    decides level_rows more rows (the first level takes the remainder) and is
    evaluated as its own candidate cover with every undecided row left out.
    A node is cut only when it is infeasible or its bound is strictly above the
    best cost, so every minimum-cost cover is seen and the tie-break is exact.

    The plain bound is the cost of the chosen rows and the columns needed so
    far, as in the lanes. With packing, every undecided row whose columns
    outside that need are disjoint from those of the rows packed before it
    adds 1, because it needs a spare of its own.
    """
    count = len(matrix)
    below = [0] * (count + 1)
    for i in reversed(range(count)):
        below[i] = below[i + 1] | matrix[i]
    best = None
    nodes = 0
    first = 0

    def visit(depth, chosen, chosen_cost, need):
        nonlocal best, nodes, first
        if nodes == node_limit:
            raise NodeLimit
        nodes += 1
        need_cost = column_cost(need, column_pairs)
        if chosen_cost > rows_left or need_cost > columns_left:
            return
        bound = chosen_cost + need_cost
        if packing and best is not None:
            taken = need
            for row in range(depth, count):
                open_columns = matrix[row] & ~need
                if open_columns and not open_columns & taken:
                    taken |= open_columns
                    bound += 1
        if best is not None and bound > best[0]:
            return
        completion_cost = column_cost(need | below[depth], column_pairs)
        if completion_cost <= columns_left:
            candidate = (chosen_cost + completion_cost, chosen)
            if best is None:
                first = nodes
            if best is None or candidate < best:
                best = candidate
        if depth == count:
            return
        step = level_rows
        if depth == 0 and count % level_rows:
            step = count % level_rows
        step = min(step, count - depth)
        for choice in range(1 << step):
            next_chosen = chosen
            next_cost = chosen_cost
            next_need = need
            for k in range(step):
                row = depth + k
                if choice >> k & 1:
                    next_chosen |= 1 << row
                    next_cost += row_costs[row]
                else:
                    next_need |= matrix[row]
            visit(depth + step, next_chosen, next_cost, next_need)

    try:
        visit(0, 0, 0, 0)
    except NodeLimit:
        pass
    return best, nodes, first


def estimate_cycles(result, cycle_limit=1 << 20):
    """Rough lane search cycles of a pair, in total and up to the first cover.

    Counts the candidates of a depth-first search that decides LEVEL_ROWS rows
    a level and spreads them over LANES lanes. The hardware runs eight contexts
    in another order, so the figures are estimates only. The count stops at
    cycle_limit.
    """
    if not result.matrix:
        return 0, 0
    _, nodes, first = search(result.matrix, result.row_costs, result.column_pairs,
                             result.spare_rows_left, result.spare_columns_left, LEVEL_ROWS,
                             node_limit=cycle_limit * LANES)
    return -(-nodes // LANES), -(-first // LANES)


def candidate_range(result, node_cap=400000):
    """Fewest and most candidates that the lanes can test on a pair's matrix, or None past node_cap.

    The tree is the plan's: rows are decided LEVEL_ROWS at a time in groups of
    fixed place, from the group of the highest row line down to group 0, so the
    root decides n mod LEVEL_ROWS rows (or LEVEL_ROWS) and every expansion has
    2**LEVEL_ROWS children. Each node is a candidate. A node is expanded unless
    its chosen rows cost more than the spares left, its partial column need
    costs more than the columns left, or its bound is above the best cost so
    far. The best cost found never drops below the optimum, so the fewest
    candidates come from cutting every node whose bound is above the optimum,
    and the most from cutting none of them. Without a cover, or when no node
    that fits has its bound above the optimum, both are the same.
    """
    matrix = result.matrix
    count = len(matrix)
    if not count:
        return None
    rows_left = result.spare_rows_left
    columns_left = result.spare_columns_left
    best, _, _ = search(matrix, result.row_costs, result.column_pairs, rows_left, columns_left, packing=True)
    optimum = best[0] if best else None
    root = (count - 1) // LEVEL_ROWS
    totals = [0, 0]

    def issue(group, first, width, chosen_cost, need, cut):
        # The children of one expansion, at rows first .. first + width - 1
        totals[cut] += 1 << width
        if totals[cut] > node_cap:
            raise NodeLimit
        if group == 0:
            return
        for choice in range(1 << width):
            cost = chosen_cost
            partial = need
            for k in range(width):
                if choice >> k & 1:
                    cost += result.row_costs[first + k]
                else:
                    partial |= matrix[first + k]
            partial_cost = column_cost(partial, result.column_pairs)
            if cost > rows_left or partial_cost > columns_left:
                continue
            if cut and optimum is not None and cost + partial_cost > optimum:
                continue
            issue(group - 1, first - LEVEL_ROWS, LEVEL_ROWS, cost, partial, cut)

    try:
        for cut in (0, 1):
            issue(root, LEVEL_ROWS * root, count - LEVEL_ROWS * root, 0, 0, cut)
    except NodeLimit:
        return None
    return totals[1], totals[0]


# Spare assignment

def assign(lines):
    ordered = [line for line in sorted(lines, key=lambda line: line.address) if line.cost == 2]
    ordered += [line for line in sorted(lines, key=lambda line: line.address) if line.cost == 1]
    repairs = []
    index = 0
    for line in ordered:
        repairs.append((index, line))
        index += line.cost
    return repairs, index


def analyze(records, sr, sc, limit=0, pair=0):
    """Exact result of one pair. records is a list of (row, mask) in arrival order."""
    if not legal_config(sr, sc):
        raise ValueError(f"illegal spares SR={sr} SC={sc}")
    result, lines = prepare(records, sr, sc, pair)
    if lines is None:
        return result

    if result.matrix and 0 < limit < FIRST_VERDICT_CYCLES:
        result.code = LIMIT_WITHOUT_COVER
        return result

    best, result.search_nodes, _ = search(result.matrix, result.row_costs, result.column_pairs,
                                          result.spare_rows_left, result.spare_columns_left, packing=True)
    if best is None:
        result.code = NO_COVER
        return result

    _, chosen = best
    below = 0
    for position, vector in enumerate(result.matrix):
        if not chosen >> position & 1:
            below |= vector
    row_lines = lines["row_lines"]
    column_lines = lines["column_lines"]
    rows = [row_lines[i] for i in lines["rows_repaired"]]
    rows += [row_lines[i] for position, i in enumerate(lines["remaining_rows"]) if chosen >> position & 1]
    columns = [column_lines[j] for j in lines["columns_repaired"]]
    columns += [column_lines[j] for position, j in enumerate(lines["remaining_columns"]) if below >> position & 1]
    result.row_repairs, result.rows_used = assign(rows)
    result.column_repairs, result.columns_used = assign(columns)
    return result


# Cover check

def check_cover(records, sr, sc, words, pair=None):
    """Faults of a list of repair words as a repair of the pair's records (empty list: a legal cover)."""
    faults = []
    row_bits = 0
    column_bits = 0
    used = {0: set(), 1: set()}
    spares = {0: sr, 1: sc}
    for word in words:
        fields = decode_word(word)
        kind = fields["kind"]
        if kind not in (0, 1):
            faults.append(f"{word:08x}: not a repair word")
            continue
        if fields["zero"]:
            faults.append(f"{word:08x}: bit 25 not zero")
        if not odd_parity(word):
            faults.append(f"{word:08x}: even parity")
        if pair is not None and fields["pair"] != pair & 0xFFFF:
            faults.append(f"{word:08x}: pair {fields['pair']:04x}, expected {pair & 0xFFFF:04x}")
        width = 2 if fields["composite"] else 1
        index = fields["index"]
        address = fields["address"]
        if width == 2 and (index % 2 or address % 2):
            faults.append(f"{word:08x}: pair repair at odd index or address")
        taken = set(range(index, index + width))
        if max(taken) >= spares[kind]:
            faults.append(f"{word:08x}: spare index beyond {spares[kind]} spares")
        if taken & used[kind]:
            faults.append(f"{word:08x}: spare index used twice")
        used[kind] |= taken
        lines = ((1 << width) - 1) << address
        if kind == 0:
            row_bits |= lines
        else:
            column_bits |= lines

    for row, mask in sorted(final_rows(records).items()):
        if row_bits >> row & 1:
            continue
        left = mask & ~column_bits
        if left:
            faults.append(f"row {row}: fails at columns {bit_list(left)} not covered")
    return faults


def bit_list(value):
    return [position for position in range(value.bit_length()) if value >> position & 1]


def mask_of(columns):
    mask = 0
    for column in columns:
        mask |= 1 << column
    return mask
