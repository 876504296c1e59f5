# ============================================================================
# rdoq_model.py : bit-exact reference model of the quantizer
# ============================================================================

from dataclasses import dataclass

QP_MAX = 79
LEVEL_MAX = 2047
ERROR_MAX = 32767
COST_MAX = (1 << 32) - 1
GROUP_CLASS_MAX = 7

RATE_ESCAPE = 3
RATE_FLAG_SET = 7
RATE_FLAG_CLEAR = 11
RATE_LAST = 15


# ----------------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------------

def zigzag_scan(n):
    cells = []
    for diagonal in range(2 * n - 1):
        columns = range(max(0, diagonal - n + 1), min(diagonal, n - 1) + 1)
        if diagonal % 2:
            columns = reversed(columns)
        cells.extend((x, diagonal - x) for x in columns)
    return cells


def zigzag_index(n):
    index = [[0] * n for _ in range(n)]
    for position, (x, y) in enumerate(zigzag_scan(n)):
        index[y][x] = position
    return index


IN_GROUP_POSITION = zigzag_index(4)


# ----------------------------------------------------------------------------
# TU geometry
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Group:
    index: int
    column: int
    row: int
    group_class: int


def tu_width(size):
    return 4 << size


def log2_width(size):
    return size + 2


def group_class(column, row):
    return min(column + row, GROUP_CLASS_MAX)


def tu_groups(size):
    side = tu_width(size) // 4
    return [Group(index, gx, gy, group_class(gx, gy))
            for index, (gx, gy) in enumerate(zigzag_scan(side))]


def group_coefficients(coefficients, size, group):
    width = tu_width(size)
    values = [0] * 16
    for y in range(4):
        for x in range(4):
            raster = (4 * group.row + y) * width + 4 * group.column + x
            values[IN_GROUP_POSITION[y][x]] = coefficients[raster]
    return values


def scan_position(size, x, y):
    group_index = zigzag_index(tu_width(size) // 4)[y // 4][x // 4]
    return 16 * group_index + IN_GROUP_POSITION[y % 4][x % 4]


# ----------------------------------------------------------------------------
# Quantization and candidates
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Operands:
    scale: int
    dequant: int
    dequant_shift: int
    shift: int
    inverse_shift: int


def effective_qp(qp):
    return min(qp, QP_MAX)


def tu_operands(size, qp, scale_table, dequant_table):
    qp = effective_qp(qp)
    scale = scale_table[qp] & 0xFFFF
    dequant = dequant_table[qp] & 0xFFFF
    dequant_shift = (dequant_table[qp] >> 16) & 0x1F
    return Operands(scale=scale,
                    dequant=dequant,
                    dequant_shift=dequant_shift,
                    shift=22 - log2_width(size),
                    inverse_shift=dequant_shift + log2_width(size) - 2)


def rounded_level(magnitude, operands):
    half = 1 << (operands.shift - 1)
    return min((magnitude * operands.scale + half) >> operands.shift, LEVEL_MAX)


def candidates(level0):
    level1 = level0 - 1 if level0 > 0 else 0
    return (level0, level1, 0)


# ----------------------------------------------------------------------------
# Distortion
# ----------------------------------------------------------------------------

def reconstruct(level, operands):
    shift = operands.inverse_shift
    return (level * operands.dequant + ((1 << shift) >> 1)) >> shift


def error(magnitude, level, operands):
    return min(abs(magnitude - reconstruct(level, operands)), ERROR_MAX)


def distortion(magnitude, level, operands):
    err = error(magnitude, level, operands)
    return (err * err) >> 6


# ----------------------------------------------------------------------------
# Rates, state and cost
# ----------------------------------------------------------------------------

def rate_address(size, chroma, group_class):
    return (size << 4) | (chroma << 3) | group_class


def rate_entries(word):
    return [(word >> (16 * k)) & 0xFFFF for k in range(16)]


def rate_word(entries):
    word = 0
    for k, rate in enumerate(entries):
        word |= (rate & 0xFFFF) << (16 * k)
    return word


def exp_golomb_length(level):
    return 2 * ((level - 1).bit_length() - 1) + 1


def level_rate(level, state, rates):
    if level == 0:
        return rates[4 * state]
    if level == 1:
        return rates[4 * state + 1]
    return rates[4 * state + 2] + rates[RATE_ESCAPE] * exp_golomb_length(level)


def next_state(level, state):
    if level == 0:
        return 0 if state <= 1 else 1
    if level == 1:
        return 2
    return 3


def level_cost(dist, level, state, rates):
    return 256 * dist + level_rate(level, state, rates)


# ----------------------------------------------------------------------------
# Level decision
# ----------------------------------------------------------------------------

def decide_level(costs):
    return min(costs, key=lambda level: (costs[level], level))


# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------

def snapshot_field(size, chroma, group_class):
    return (chroma << 4) | (size << 2) | (group_class >> 1)


def start_state(snapshot_word, size, chroma, group_class):
    return (snapshot_word >> (2 * snapshot_field(size, chroma, group_class))) & 3


# ----------------------------------------------------------------------------
# Group
# ----------------------------------------------------------------------------

@dataclass
class GroupResult:
    group: Group
    levels: list
    states: list
    coded_cost: int
    zero_cost: int
    skip_cost: int
    flag: bool
    cost: int
    last_position: int
    last_rate: int
    level_ties: int


def process_group(group, values, state, operands, rates):
    levels = [0] * 16
    states = [0] * 16
    coded_cost = 0
    zero_cost = 0
    level_ties = 0

    for position in range(15, -1, -1):
        magnitude = abs(values[position])
        costs = {}
        for level in candidates(rounded_level(magnitude, operands)):
            dist = distortion(magnitude, level, operands)
            costs[level] = level_cost(dist, level, state, rates)
        chosen = decide_level(costs)
        if any(cost == costs[chosen] for level, cost in costs.items() if level != chosen):
            level_ties += 1

        levels[position] = -chosen if values[position] < 0 else chosen
        states[position] = state
        coded_cost += costs[chosen]
        zero_cost += 256 * distortion(magnitude, 0, operands)
        state = next_state(chosen, state)

    coded_cost += rates[RATE_FLAG_SET]
    skip_cost = zero_cost + rates[RATE_FLAG_CLEAR]
    flag = any(levels) and coded_cost < skip_cost
    nonzero = [position for position in range(16) if levels[position]]

    return GroupResult(group=group,
                       levels=levels,
                       states=states,
                       coded_cost=coded_cost,
                       zero_cost=zero_cost,
                       skip_cost=skip_cost,
                       flag=flag,
                       cost=coded_cost if flag else skip_cost,
                       last_position=max(nonzero) if nonzero else 0,
                       last_rate=rates[RATE_LAST],
                       level_ties=level_ties)


# ----------------------------------------------------------------------------
# Last group and TU cost
# ----------------------------------------------------------------------------

@dataclass
class TuDecision:
    coded: bool
    last_group: int
    last_position: int
    exact_cost: int
    cost: int
    candidate_ties: int
    final_tie: bool


def saturate(cost):
    return min(cost, COST_MAX)


def choose_last_group(results):
    running = 0
    best = None
    best_result = None
    candidate_ties = 0

    for result in results:
        if result.flag:
            value = running + result.last_rate
            if best is not None and value == best:
                candidate_ties += 1
            if best is None or value <= best:
                best = value
                best_result = result
        running += result.zero_cost - result.cost

    total = sum(result.cost for result in results)
    if best is None or running <= best:
        exact = total + running
        return TuDecision(coded=False,
                          last_group=None,
                          last_position=0,
                          exact_cost=exact,
                          cost=saturate(exact),
                          candidate_ties=candidate_ties,
                          final_tie=best is not None and running == best)

    exact = total + best
    return TuDecision(coded=True,
                      last_group=best_result.group.index,
                      last_position=16 * best_result.group.index + best_result.last_position,
                      exact_cost=exact,
                      cost=saturate(exact),
                      candidate_ties=candidate_ties,
                      final_tie=False)


# ----------------------------------------------------------------------------
# Port beats
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class TuHeader:
    size: int
    qp: int
    chroma: int
    snapshot: int


@dataclass(frozen=True)
class OutputBeat:
    data: int
    group_end: int
    group_coded: int
    tu_end: int
    tu_coded: int
    last_pos: int
    cost: int


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def beat_cells(size, beat):
    width = tu_width(size)
    if width == 4:
        return [(slot % 4, 2 * beat + slot // 4) for slot in range(8)]
    beats_per_row = width // 8
    row = beat // beats_per_row
    first_column = 8 * (beat % beats_per_row)
    return [(first_column + slot, row) for slot in range(8)]


def input_beats(size, coefficients):
    width = tu_width(size)
    beats = []
    for beat in range(width * width // 8):
        data = 0
        for slot, (x, y) in enumerate(beat_cells(size, beat)):
            data |= to_unsigned(coefficients[y * width + x], 16) << (16 * slot)
        beats.append(data)
    return beats


def coefficients_from_beats(size, beats):
    width = tu_width(size)
    coefficients = [0] * (width * width)
    for beat, data in enumerate(beats):
        for slot, (x, y) in enumerate(beat_cells(size, beat)):
            coefficients[y * width + x] = to_signed(data >> (16 * slot), 16)
    return coefficients


def pack_levels(levels):
    data = 0
    for slot, level in enumerate(levels):
        data |= to_unsigned(level, 12) << (12 * slot)
    return data


def output_beats(results, decision):
    beats = []
    for result in results:
        beats.append(OutputBeat(data=pack_levels(result.levels[8:16]),
                                group_end=0,
                                group_coded=0,
                                tu_end=0,
                                tu_coded=0,
                                last_pos=0,
                                cost=0))
        tu_end = result.group.index == 0
        beats.append(OutputBeat(data=pack_levels(result.levels[0:8]),
                                group_end=1,
                                group_coded=int(result.flag),
                                tu_end=int(tu_end),
                                tu_coded=int(tu_end and decision.coded),
                                last_pos=decision.last_position if tu_end else 0,
                                cost=decision.cost if tu_end else 0))
    return beats


# ----------------------------------------------------------------------------
# TU
# ----------------------------------------------------------------------------

@dataclass
class TuResult:
    header: TuHeader
    input_beats: list
    output_beats: list
    groups: list
    decision: TuDecision


def run_tu(header, coefficients, scale_table, dequant_table, rate_table, snapshot_word):
    width = tu_width(header.size)
    if len(coefficients) != width * width:
        raise ValueError(f"{width}x{width} TU needs {width * width} coefficients, got {len(coefficients)}")
    operands = tu_operands(header.size, header.qp, scale_table, dequant_table)

    results = []
    for group in reversed(tu_groups(header.size)):
        word = rate_table[rate_address(header.size, header.chroma, group.group_class)]
        state = start_state(snapshot_word, header.size, header.chroma, group.group_class)
        values = group_coefficients(coefficients, header.size, group)
        results.append(process_group(group, values, state, operands, rate_entries(word)))

    decision = choose_last_group(results)
    return TuResult(header=header,
                    input_beats=input_beats(header.size, coefficients),
                    output_beats=output_beats(results, decision),
                    groups=results,
                    decision=decision)


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

OUTPUT_FIELDS = ("data", "group_end", "group_coded", "tu_end", "tu_coded", "last_pos", "cost")


def beat_mismatches(expected, actual):
    mismatches = []
    if len(expected) != len(actual):
        mismatches.append(f"beat count: expected {len(expected)}, got {len(actual)}")
    for number, (want, got) in enumerate(zip(expected, actual)):
        for name in OUTPUT_FIELDS:
            if getattr(want, name) != getattr(got, name):
                mismatches.append(f"beat {number} {name}: expected {getattr(want, name):x}, "
                                  f"got {getattr(got, name):x}")
    return mismatches
