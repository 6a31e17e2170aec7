"""Cycle model of the search: exact SEARCH_CYCLES and SEARCH_CANDIDATES of one fail matrix.

The eight contexts, the lanes and the best register are stepped one clock at a
time along the search loop of the plan (Search). The ring is not cleared when a
search stops at its limit or the core is reset, and its contexts only drain
while no search runs, so the figures hold for a search that follows one that
ran to its end.
"""

from dataclasses import dataclass

LANES = 8
GROUP = 3
GROUPS = 11
WIDTH = 1 << GROUP
CONTEXTS = 8
SATURATION = 9


@dataclass
class Counts:
    cycles: int
    candidates: int
    stopped: bool
    best_cost: int
    best_rows: int
    found: bool


class Context:
    __slots__ = ("path", "survivors", "root_left")

    def __init__(self, path=None, survivors=None, root_left=0):
        self.path = list(path) if path else [0] * GROUPS
        self.survivors = list(survivors) if survivors else [0] * GROUPS
        self.root_left = root_left

    def copy(self):
        return Context(self.path, self.survivors, self.root_left)


def lowest_bit(value):
    return value & -value


def saturate(value):
    return min(value, SATURATION)


class Search:
    def __init__(self, matrix, row_costs, column_pairs, rows_left, columns_left):
        self.rows = len(matrix)
        self.matrix = list(matrix) + [0] * (32 - len(matrix))
        self.cost_two = sum(1 << row for row, cost in enumerate(row_costs) if cost == 2)
        self.column_pairs = column_pairs
        self.rows_left = rows_left
        self.columns_left = columns_left

        # Root group and its width, as set up from the row count
        self.root_group = (self.rows - 1) // GROUP
        self.root_level = 1 << self.root_group
        self.root_width = 1 << (self.rows - GROUP * self.root_group)

    def row_cost(self, row):
        return 2 if self.cost_two >> row & 1 else 1

    def column_cost(self, need):
        return need.bit_count() + (need & self.column_pairs).bit_count()

    def pending(self, context):
        levels = 0
        if context.root_left:
            levels |= self.root_level
        for group in range(1, GROUPS):
            if context.survivors[group]:
                levels |= 1 << group
        return levels

    def run(self, limit=0):
        rows = self.rows

        # Setup cycle
        stage = [Context() for _ in range(CONTEXTS)]
        stage[5] = Context(root_left=self.root_width)
        idle = 0xFF & ~1
        metric = [0] * CONTEXTS
        max_metric = 0
        phase = 0
        buffer_full = False
        buffer_path = [0] * GROUPS
        buffer_level = 0
        buffer_survivors = 0
        offer_level = 0
        offer_survivors = 0
        offer_single = False
        offer_metric = 0
        expand = False
        deep = 0
        pick = 0
        slot_valid = 0
        slot_count = 0
        slot_level = 0
        slot_cost = 0
        tags = [0] * 5
        lane_a = [None] * LANES
        lane_b = [None] * LANES
        lane_loaded = [None] * LANES
        verdicts = [None] * LANES
        quads = [None, None]
        quad_level = 0
        candidate = None
        best = None

        cycles = 1
        candidates = 0
        if limit == 1:
            return Counts(1, 0, True, 0, 0, False)
        budget = limit - 1

        while True:
            limit_hit = limit != 0 and budget == 1
            budget -= 1
            cycles += 1
            issue = not limit_hit

            # Stage 0: the slot issues its nodes
            nodes = []
            if issue and slot_valid:
                group = slot_level.bit_length() - 1
                path_rows = 0
                for level in range(1, GROUPS):
                    path_rows |= stage[0].path[level] << (GROUP * level)
                lines = [0] * GROUP
                line_two = [False] * GROUP
                need_above = 0
                need_below = 0
                for row in range(rows):
                    row_group = row // GROUP
                    if row_group == group:
                        lines[row % GROUP] = self.matrix[row]
                    elif row_group > group and not path_rows >> row & 1:
                        need_above |= self.matrix[row]
                    elif row_group < group:
                        need_below |= self.matrix[row]
                for index in range(GROUP):
                    line_two[index] = bool(self.cost_two >> (GROUP * group + index) & 1)
                cost_above = saturate(slot_cost)
                for lane in range(LANES):
                    if slot_valid >> lane & 1:
                        nodes.append((lane, lane, lines, line_two, need_above, need_below, cost_above))
                candidates += slot_count

            # Lanes: counts one cycle after the load, verdict two cycles later against the best of that cycle
            next_a = [None] * LANES
            next_b = [None] * LANES
            next_verdicts = [None] * LANES
            for lane in range(LANES):
                loaded = lane_loaded[lane]
                if loaded is not None:
                    choice, lines, line_two, need_above, need_below, cost_above = loaded
                    row_sum = cost_above
                    need = need_above
                    for index in range(GROUP):
                        if choice >> index & 1:
                            row_sum += 2 if line_two[index] else 1
                        else:
                            need |= lines[index]
                    next_a[lane] = (saturate(row_sum), saturate(self.column_cost(need)),
                                    saturate(self.column_cost(need | need_below)))
                next_b[lane] = lane_a[lane]
                counted = lane_b[lane]
                if counted is not None:
                    row_count, part_count, all_count = counted
                    bound = row_count + part_count
                    fits = row_count <= self.rows_left
                    descend = fits and part_count <= self.columns_left and not (best is not None and bound > best[0])
                    cover = fits and all_count <= self.columns_left
                    next_verdicts[lane] = (descend, cover, row_count + all_count)

            # Stage 4: survivors return to the context that issued them
            returned = 0
            for lane in range(LANES):
                verdict = verdicts[lane]
                if verdict is not None and verdict[0]:
                    returned |= 1 << lane

            # Best update from the candidate register
            next_best = best
            if issue and candidate is not None:
                cost, candidate_rows = candidate
                if best is None or (cost, candidate_rows) < best:
                    next_best = (cost, candidate_rows)

            # Cheapest cover of the slot, lower lane first on a tie
            next_quads = [None, None]
            for quad in range(2):
                chosen = None
                for lane in range(4 * quad, 4 * quad + 4):
                    verdict = verdicts[lane]
                    if verdict is not None and verdict[1] and (chosen is None or verdict[2] < chosen[0]):
                        chosen = (verdict[2], lane)
                next_quads[quad] = chosen
            next_candidate = None
            picked = None
            for quad in (1, 0):
                if quads[quad] is not None and (picked is None or quads[quad][0] <= picked[0]):
                    picked = quads[quad]
            if picked is not None:
                cost, lane = picked
                level_group = quad_level.bit_length() - 1
                candidate_rows = 0
                for row in range(32):
                    row_group = row // GROUP
                    if row_group == level_group:
                        candidate_rows |= (lane >> (row % GROUP) & 1) << row
                    elif row >= GROUP and row_group > level_group:
                        candidate_rows |= (stage[5].path[row_group] >> (row % GROUP) & 1) << row
                next_candidate = (cost, candidate_rows)

            finished = idle == 0xFF and not buffer_full and quads == [None, None] and candidate is None
            if limit_hit or finished:
                return Counts(cycles, candidates, limit_hit, best[0] if best else 0,
                              best[1] if best else 0, best is not None)

            # Stage 5: pickup and the work offer
            context5 = stage[5]
            pending_now = self.pending(context5)
            idle_now = pending_now == 0
            pickup = idle_now and buffer_full
            shallow_level = 0
            shallow_survivors = 0
            metric_now = 0
            for group in range(GROUPS - 1, 0, -1):
                if context5.survivors[group]:
                    shallow_level = 1 << group
                    shallow_survivors = context5.survivors[group]
                    metric_now = group
                    break
            deep_now = lowest_bit(pending_now)

            # Stage 6: donation of every other shallowest survivor
            odd = 0
            rank = 0
            for index in range(WIDTH):
                if offer_survivors >> index & 1:
                    if rank:
                        odd |= 1 << index
                    rank ^= 1
            give = odd if odd else offer_survivors
            outranked = max_metric > offer_metric
            donate = not buffer_full and offer_survivors != 0 and (odd != 0 or offer_single) and not outranked

            context6 = stage[6]
            deep6 = lowest_bit(self.pending(context6))
            deep_survivors = 0
            for group in range(1, GROUPS):
                if deep6 >> group & 1:
                    deep_survivors |= context6.survivors[group]
            next_expand = deep_survivors != 0
            next_pick = lowest_bit(deep_survivors)

            # Stage 7: expand the picked survivor or take the untested nodes
            context0 = stage[7].copy()
            if expand:
                pick_index = pick.bit_length() - 1
                for group in range(1, GROUPS):
                    if deep >> group & 1:
                        context0.path[group] = pick_index
                        context0.survivors[group] &= ~pick
                plan_level = deep >> 1
                plan_count = LANES
            else:
                deep_count = stage[7].root_left if deep & self.root_level else 0
                take = min(deep_count, LANES)
                if deep & self.root_level:
                    context0.root_left -= take
                plan_level = deep
                plan_count = take
            # Row cost of the path above the slot's level
            plan_cost = 0
            if plan_level:
                for row in range(GROUP * plan_level.bit_length(), 32):
                    if context0.path[row // GROUP] >> (row % GROUP) & 1:
                        plan_cost += self.row_cost(row)

            # Ring
            next_stage = [context0] + stage[:7]
            if tags[4]:
                group = tags[4].bit_length() - 1
                if group >= 1 and returned:
                    moved = stage[4].copy()
                    moved.survivors[group] |= returned
                    next_stage[5] = moved
            if pickup:
                survivors = [0] * GROUPS
                for group in range(1, GROUPS):
                    if buffer_level >> group & 1:
                        survivors[group] = buffer_survivors
                next_stage[6] = Context(buffer_path, survivors, 0)
            if donate:
                kept = stage[6].copy()
                for group in range(1, GROUPS):
                    if offer_level >> group & 1:
                        kept.survivors[group] &= ~give
                next_stage[7] = kept
                buffer_path = list(stage[6].path)
                buffer_level = offer_level
                buffer_survivors = give
                buffer_full = True
            elif pickup:
                buffer_full = False

            # Registers
            if not idle_now or pickup:
                idle &= ~(1 << phase)
            else:
                idle |= 1 << phase
            max_metric = max(metric)
            metric[phase] = metric_now
            phase = (phase + 1) % CONTEXTS
            offer_level = shallow_level
            offer_survivors = shallow_survivors
            offer_single = not (shallow_level & deep_now)
            offer_metric = metric_now
            expand = next_expand
            deep = deep6
            pick = next_pick

            lane_loaded = [None] * LANES
            for lane, choice, lines, line_two, need_above, need_below, cost_above in nodes:
                lane_loaded[lane] = (choice, lines, line_two, need_above, need_below, cost_above)
            lane_a = next_a
            lane_b = next_b
            verdicts = next_verdicts
            quad_level = tags[4]
            tags = [0, slot_level, tags[1], tags[2], tags[3]]
            quads = next_quads
            candidate = next_candidate
            best = next_best

            slot_valid = (1 << plan_count) - 1
            slot_count = plan_count
            slot_level = plan_level
            slot_cost = plan_cost
            stage = next_stage


def search_counts(result, limit=0):
    """Exact counters of a pair's search from a clean ring, or None when no search runs."""
    if not result.matrix:
        return None
    search = Search(result.matrix, result.row_costs, result.column_pairs,
                    result.spare_rows_left, result.spare_columns_left)
    return search.run(limit)
