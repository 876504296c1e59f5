# ============================================================================
# test_rdoq_model.py : unit tests of the reference model
# ============================================================================

import tempfile
import unittest
from pathlib import Path
from unittest import mock

import case_file
import gen_cases
import rdoq_model as model
from rdoq_model import OutputBeat, TuHeader

BASE_RATES = [100, 500, 900, 200, 150, 600, 1000, 300, 250, 700, 1100, 50, 350, 800, 1200, 400]

# Operands of 4x4 and 8x8 TUs with L0 = round(a / 256) and recon(l) = 256 * l
UNIT_SCALE = {0: 4096}
UNIT_DEQUANT = {0: (4 << 16) | 4096}
UNIT_8X8_SCALE = {0: 2048}
UNIT_8X8_DEQUANT = {0: (3 << 16) | 4096}

# QP 0 entries of the generated tables
QP0_SCALE = {0: 0x8000}
QP0_DEQUANT = {0: (10 << 16) | 0x8000}

CASE_NAMES = ("mixed.txt", "extremes.txt", "tu32.txt")
CASE_DIRECTORY = Path(__file__).resolve().parent.parent / "tests" / "cases"


def rates_with(**changes):
    entries = list(BASE_RATES)
    for name, value in changes.items():
        entries[int(name[1:])] = value
    return entries


def one_word_table(size, chroma, entries):
    return {model.rate_address(size, chroma, group_class): model.rate_word(entries)
            for group_class in range(8)}


def place(size, cells):
    width = model.tu_width(size)
    coefficients = [0] * (width * width)
    for (x, y), value in cells.items():
        coefficients[y * width + x] = value
    return coefficients


def run_4x4(cells, entries=BASE_RATES, snapshot_word=0):
    return model.run_tu(TuHeader(0, 0, 0, 0), place(0, cells), UNIT_SCALE, UNIT_DEQUANT,
                        one_word_table(0, 0, entries), snapshot_word)


def zero_beat():
    return OutputBeat(0, 0, 0, 0, 0, 0, 0)


# ----------------------------------------------------------------------------
# Scan order
# ----------------------------------------------------------------------------

class TestScanOrder(unittest.TestCase):
    def test_in_group_table(self):
        self.assertEqual(model.zigzag_index(4), [[0, 1, 5, 6],
                                                 [2, 4, 7, 12],
                                                 [3, 8, 11, 13],
                                                 [9, 10, 14, 15]])

    def test_group_order_of_8x8(self):
        groups = model.tu_groups(1)
        self.assertEqual([(group.column, group.row) for group in groups], [(0, 0), (1, 0), (0, 1), (1, 1)])
        self.assertEqual([group.group_class for group in groups], [0, 1, 1, 2])

    def test_scan_position(self):
        self.assertEqual(model.scan_position(1, 4, 0), 16)
        self.assertEqual(model.scan_position(1, 0, 4), 32)
        self.assertEqual(model.scan_position(3, 31, 31), 1023)
        self.assertEqual(model.scan_position(2, 5, 2), 16 * 1 + 8)

    def test_every_position_once(self):
        for size in range(4):
            width = model.tu_width(size)
            positions = sorted(model.scan_position(size, x, y) for x in range(width) for y in range(width))
            self.assertEqual(positions, list(range(width * width)))

    def test_group_class_limit(self):
        self.assertEqual(model.group_class(3, 2), 5)
        self.assertEqual(model.group_class(7, 0), 7)
        self.assertEqual(model.group_class(7, 7), 7)


# ----------------------------------------------------------------------------
# Quantization and candidates
# ----------------------------------------------------------------------------

class TestQuantization(unittest.TestCase):
    def test_shifts_by_size(self):
        for size, shift, inverse_shift in ((0, 20, 4), (1, 19, 5), (2, 18, 6), (3, 17, 7)):
            operands = model.tu_operands(size, 0, UNIT_SCALE, UNIT_DEQUANT)
            self.assertEqual((operands.shift, operands.inverse_shift), (shift, inverse_shift))

    def test_rounding_is_half_up(self):
        operands = model.tu_operands(0, 0, UNIT_SCALE, UNIT_DEQUANT)
        self.assertEqual(model.rounded_level(127, operands), 0)
        self.assertEqual(model.rounded_level(128, operands), 1)
        self.assertEqual(model.rounded_level(300, operands), 1)
        self.assertEqual(model.rounded_level(400, operands), 2)

    def test_largest_coefficient_clipped_at_smallest_qp(self):
        for size, expected in ((0, 1024), (1, 2047), (2, 2047), (3, 2047)):
            operands = model.tu_operands(size, 0, QP0_SCALE, QP0_DEQUANT)
            self.assertEqual(model.rounded_level(32768, operands), expected)
            self.assertEqual(model.rounded_level(32767, operands), expected)

    def test_candidates(self):
        self.assertEqual(model.candidates(0), (0, 0, 0))
        self.assertEqual(model.candidates(1), (1, 0, 0))
        self.assertEqual(model.candidates(2047), (2047, 2046, 0))

    def test_qp_above_79_is_79(self):
        scale = {qp: 1000 + qp for qp in range(80)}
        dequant = {qp: (2 << 16) | (3000 + qp) for qp in range(80)}
        self.assertEqual(model.tu_operands(2, 127, scale, dequant), model.tu_operands(2, 79, scale, dequant))
        self.assertEqual(model.tu_operands(2, 80, scale, dequant).scale, 1079)
        self.assertEqual(model.tu_operands(2, 78, scale, dequant).scale, 1078)

    def test_dequant_fields(self):
        operands = model.tu_operands(3, 0, {0: 0x1234}, {0: 0xFFE0ABCD})
        self.assertEqual((operands.scale, operands.dequant, operands.dequant_shift), (0x1234, 0xABCD, 0x0))
        operands = model.tu_operands(3, 0, {0: 0x1234}, {0: 0x001F0001})
        self.assertEqual((operands.dequant_shift, operands.inverse_shift), (31, 34))


# ----------------------------------------------------------------------------
# Distortion
# ----------------------------------------------------------------------------

class TestDistortion(unittest.TestCase):
    def test_hand_values(self):
        operands = model.tu_operands(0, 0, UNIT_SCALE, UNIT_DEQUANT)
        self.assertEqual(model.reconstruct(1, operands), 256)
        self.assertEqual(model.distortion(300, 1, operands), 30)
        self.assertEqual(model.distortion(300, 0, operands), 1406)
        self.assertEqual(model.distortion(129, 1, operands), 252)
        self.assertEqual(model.distortion(129, 0, operands), 260)

    def test_no_rounding_term_at_zero_shift(self):
        operands = model.tu_operands(0, 0, UNIT_SCALE, {0: 3})
        self.assertEqual(operands.inverse_shift, 0)
        self.assertEqual(model.reconstruct(5, operands), 15)
        operands = model.tu_operands(0, 0, UNIT_SCALE, {0: (1 << 16) | 3})
        self.assertEqual(model.reconstruct(5, operands), 8)

    def test_error_clipped_for_largest_magnitude(self):
        operands = model.tu_operands(3, 0, QP0_SCALE, QP0_DEQUANT)
        self.assertEqual(model.error(32768, 0, operands), 32767)
        self.assertEqual(model.distortion(32768, 0, operands), 16776192)
        self.assertEqual(model.distortion(32767, 0, operands), 16776192)

    def test_error_clipped_above_coefficient(self):
        operands = model.tu_operands(0, 0, {0: 0xFFFF}, {0: 0xFFFF})
        self.assertEqual(model.reconstruct(2047, operands), 2047 * 0xFFFF)
        self.assertEqual(model.error(5, 2047, operands), 32767)

    def test_clipped_level_distortion(self):
        operands = model.tu_operands(3, 0, QP0_SCALE, QP0_DEQUANT)
        self.assertEqual(model.reconstruct(2047, operands), 8188)
        self.assertEqual(model.distortion(32767, 2047, operands), 9439488)
        self.assertEqual(model.distortion(32768, 2047, operands), 9440256)


# ----------------------------------------------------------------------------
# Rates, state and cost
# ----------------------------------------------------------------------------

class TestRates(unittest.TestCase):
    def test_exp_golomb_factor(self):
        self.assertEqual(model.exp_golomb_length(2), 1)
        self.assertEqual(model.exp_golomb_length(3), 3)
        self.assertEqual(model.exp_golomb_length(4), 3)
        self.assertEqual(model.exp_golomb_length(5), 5)
        self.assertEqual(model.exp_golomb_length(2047), 21)

    def test_level_rate(self):
        self.assertEqual(model.level_rate(0, 2, BASE_RATES), 250)
        self.assertEqual(model.level_rate(1, 3, BASE_RATES), 800)
        self.assertEqual(model.level_rate(2, 3, BASE_RATES), 1200 + 200)
        self.assertEqual(model.level_rate(2047, 1, BASE_RATES), 1000 + 200 * 21)

    def test_next_state(self):
        table = {(level, state): model.next_state(level, state) for level in (0, 1, 2, 9) for state in range(4)}
        self.assertEqual(table, {(0, 0): 0, (0, 1): 0, (0, 2): 1, (0, 3): 1,
                                 (1, 0): 2, (1, 1): 2, (1, 2): 2, (1, 3): 2,
                                 (2, 0): 3, (2, 1): 3, (2, 2): 3, (2, 3): 3,
                                 (9, 0): 3, (9, 1): 3, (9, 2): 3, (9, 3): 3})

    def test_rate_word_layout(self):
        word = model.rate_word([0x0100 * k + k for k in range(16)])
        self.assertEqual(word & 0xFFFF, 0x0000)
        self.assertEqual(word >> 240, 0x0F0F)
        self.assertEqual(model.rate_entries(word)[7], 0x0707)

    def test_rate_address(self):
        self.assertEqual(model.rate_address(3, 1, 7), 63)
        self.assertEqual(model.rate_address(1, 0, 2), 0x12)
        self.assertEqual(model.rate_address(0, 1, 0), 0x08)

    def test_largest_cost_needs_33_bits(self):
        cost = model.level_cost(16776192, 2047, 0, [0xFFFF] * 16)
        self.assertEqual(cost, 4294705152 + 65535 * 22)
        self.assertGreater(cost, model.COST_MAX)


# ----------------------------------------------------------------------------
# Level decision
# ----------------------------------------------------------------------------

class TestLevelDecision(unittest.TestCase):
    def test_tie_keeps_smaller_level(self):
        self.assertEqual(model.decide_level({0: 5, 1: 5}), 0)
        self.assertEqual(model.decide_level({7: 4, 6: 4, 0: 9}), 6)
        self.assertEqual(model.decide_level({7: 3, 6: 4, 0: 9}), 7)

    def test_zero_against_one_in_a_tu(self):
        # J(0, 0) = 256 * 260 + 100 = J(1, 0) = 256 * 252 + 2148 = 66660
        result = run_4x4({(1, 0): 129}, rates_with(R1=2148))
        self.assertEqual(result.groups[0].levels[1], 0)
        self.assertEqual(result.groups[0].level_ties, 1)
        self.assertEqual(result.output_beats[1].data, 0)
        self.assertEqual(result.output_beats[1].cost, 66560)

        result = run_4x4({(1, 0): 129}, rates_with(R1=2147))
        self.assertEqual(result.groups[0].levels[1], 1)
        self.assertEqual(result.output_beats[1].data, 0x1000)
        self.assertEqual(result.groups[0].coded_cost, 1400 + 66659 + 250 + 300)
        self.assertFalse(result.groups[0].flag)

    def test_one_against_two_in_a_tu(self):
        # J(1, 0) = 256 * 324 + 2148 = J(2, 0) = 256 * 196 + 34716 + 200 = 85092
        result = run_4x4({(3, 3): 129, (1, 3): -400}, rates_with(R1=2148, R2=34716))
        group = result.groups[0]
        self.assertEqual((group.levels[15], group.levels[10]), (0, -1))
        self.assertEqual(group.level_ties, 2)
        self.assertEqual(group.states[15:8:-1], [0, 0, 0, 0, 0, 0, 2])
        self.assertEqual(group.coded_cost, 66660 + 400 + 85092 + 250 + 150 + 800 + 300)
        self.assertEqual(group.zero_cost, 256 * (260 + 2500))
        self.assertEqual(result.output_beats, [OutputBeat(0xFFF << 24, 0, 0, 0, 0, 0, 0),
                                               OutputBeat(0, 1, 1, 1, 1, 10, 154052)])


# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------

class TestSnapshot(unittest.TestCase):
    def test_field_position(self):
        self.assertEqual(model.snapshot_field(3, 1, 7), 31)
        self.assertEqual(model.snapshot_field(3, 1, 6), 31)
        self.assertEqual(model.snapshot_field(3, 1, 5), 30)
        self.assertEqual(model.snapshot_field(3, 0, 7), 15)
        self.assertEqual(model.snapshot_field(0, 0, 0), 0)
        self.assertEqual(model.start_state(3 << 62, 3, 1, 7), 3)
        self.assertEqual(model.start_state(3 << 62, 3, 1, 5), 0)
        self.assertEqual(model.start_state(2 << 30, 3, 0, 6), 2)

    def test_start_state_in_a_tu(self):
        result = run_4x4({(1, 0): 300}, snapshot_word=0x3)
        self.assertEqual(result.groups[0].states[15:12:-1], [3, 1, 0])
        self.assertEqual(result.groups[0].coded_cost, 350 + 150 + 1200 + 8180 + 250 + 300)
        self.assertEqual(result.output_beats[1].cost, 10830)

        result = run_4x4({(1, 0): 300}, snapshot_word=0xFFFFFFFF00000000)
        self.assertEqual(result.output_beats[1].cost, 10530)


# ----------------------------------------------------------------------------
# Group flag, last group and TU cost
# ----------------------------------------------------------------------------

class TestTu(unittest.TestCase):
    def test_one_coefficient(self):
        # L0 = 1, dist(1) = 30, dist(0) = 1406, J(1, 0) = 7680 + 500
        result = run_4x4({(1, 0): 300})
        group = result.groups[0]
        self.assertEqual(group.coded_cost, 14 * 100 + 8180 + 250 + 300)
        self.assertEqual(group.zero_cost, 359936)
        self.assertEqual(group.skip_cost, 359986)
        self.assertTrue(group.flag)
        self.assertEqual(result.input_beats, [0x012C0000, 0])
        self.assertEqual(result.output_beats, [zero_beat(), OutputBeat(0x1000, 1, 1, 1, 1, 1, 10530)])

    def test_all_zero_tu(self):
        for size in range(4):
            width = model.tu_width(size)
            result = model.run_tu(TuHeader(size, 0, 1, 0), [0] * (width * width), UNIT_SCALE, UNIT_DEQUANT,
                                  one_word_table(size, 1, BASE_RATES), 0)
            beats = result.output_beats
            self.assertEqual(len(beats), width * width // 8)
            self.assertEqual(beats[-1], OutputBeat(0, 1, 0, 1, 0, 0, 0))
            self.assertTrue(all(beat == zero_beat() for beat in beats[0:-1:2]))
            self.assertTrue(all(beat == OutputBeat(0, 1, 0, 0, 0, 0, 0) for beat in beats[1:-1:2]))

    def test_zero_levels_cost_sum_of_zero_costs(self):
        # a = 100 rounds to level 0, dist(0) = 156
        result = run_4x4({(0, 0): 100, (3, 3): -100})
        self.assertEqual(result.output_beats[1], OutputBeat(0, 1, 0, 1, 0, 0, 2 * 256 * 156))

    def test_group_flag_tie_is_clear(self):
        # Jc = 39014 + R7 against Js = 102400 + 50
        result = run_4x4({(1, 0): 160}, rates_with(R7=63436))
        self.assertEqual(result.groups[0].coded_cost, result.groups[0].skip_cost)
        self.assertEqual(result.output_beats[1], OutputBeat(0x1000, 1, 0, 1, 0, 0, 102400))

        result = run_4x4({(1, 0): 160}, rates_with(R7=63435))
        self.assertEqual(result.output_beats[1], OutputBeat(0x1000, 1, 1, 1, 0, 0, 102400))

    def test_tu_not_coded_when_no_coding_ties(self):
        # Z - C = 102400 - 39314 = 63086 against R15
        result = run_4x4({(1, 0): 160}, rates_with(R15=63086))
        self.assertTrue(result.decision.final_tie)
        self.assertEqual(result.output_beats[1], OutputBeat(0x1000, 1, 1, 1, 0, 0, 102400))

        result = run_4x4({(1, 0): 160}, rates_with(R15=63085))
        self.assertEqual(result.output_beats[1], OutputBeat(0x1000, 1, 1, 1, 1, 1, 102399))

    def tie_of_two_last_groups(self, class0_last_rate):
        table = {}
        for group_class, last_rate in ((0, class0_last_rate), (1, 65000), (2, 400)):
            table[model.rate_address(1, 0, group_class)] = model.rate_word(rates_with(R15=last_rate))
        coefficients = place(1, {(5, 0): 160, (0, 1): -300})
        return model.run_tu(TuHeader(1, 0, 0, 0), coefficients, UNIT_8X8_SCALE, UNIT_8X8_DEQUANT, table, 0)

    def test_last_group_tie_takes_smaller_index(self):
        # V(1) = -100 + 65000, V(0) = -100 + 63086 + 1914, T = 50 + 50 + 39314 + 10180
        result = self.tie_of_two_last_groups(1914)
        self.assertEqual([group.cost for group in result.groups], [50, 50, 39314, 10180])
        self.assertEqual(result.decision.candidate_ties, 1)
        self.assertEqual(result.output_beats, [zero_beat(), OutputBeat(0, 1, 0, 0, 0, 0, 0),
                                               zero_beat(), OutputBeat(0, 1, 0, 0, 0, 0, 0),
                                               zero_beat(), OutputBeat(0x1000, 1, 1, 0, 0, 0, 0),
                                               zero_beat(), OutputBeat(0xFFF << 24, 1, 1, 1, 1, 2, 114494)])

        result = self.tie_of_two_last_groups(1915)
        self.assertEqual(result.output_beats[-1], OutputBeat(0xFFF << 24, 1, 1, 1, 1, 17, 114494))

    def test_cost_saturates(self):
        coefficients = [32767 if index % 3 else -32768 for index in range(1024)]
        table = {address: model.rate_word([0xFFFF] * 16) for address in range(48, 56)}
        result = model.run_tu(TuHeader(3, 0, 0, 0), coefficients, QP0_SCALE, QP0_DEQUANT, table, 0)
        self.assertGreater(result.decision.exact_cost, model.COST_MAX)
        self.assertEqual(result.output_beats[-1].cost, 0xFFFFFFFF)
        self.assertEqual(result.output_beats[-1].last_pos, 1023)
        self.assertTrue(all(abs(level) == 2047 for group in result.groups for level in group.levels))

    def test_qp_above_79_acts_as_79(self):
        scale = {qp: gen_cases.standard_scale(qp) for qp in range(80)}
        dequant = {qp: gen_cases.standard_dequant(scale[qp]) for qp in range(80)}
        table = one_word_table(1, 0, BASE_RATES)
        coefficients = [(index * 2654435761) % 60001 - 30000 for index in range(64)]

        def beats(qp):
            return model.run_tu(TuHeader(1, qp, 0, 0), coefficients, scale, dequant, table, 0).output_beats

        self.assertEqual(beats(0x7F), beats(79))
        self.assertEqual(beats(80), beats(79))
        self.assertNotEqual(beats(78), beats(79))


# ----------------------------------------------------------------------------
# Port beats
# ----------------------------------------------------------------------------

class TestBeats(unittest.TestCase):
    def test_4x4_input(self):
        coefficients = [10 * y + x + 1 for y in range(4) for x in range(4)]
        beats = model.input_beats(0, coefficients)
        first_beat = [1, 2, 3, 4, 11, 12, 13, 14]
        self.assertEqual(beats[0], sum(value << (16 * slot) for slot, value in enumerate(first_beat)))
        self.assertEqual(beats[1] & 0xFFFF, 21)
        self.assertEqual(beats[1] >> 112, 34)

    def test_16x16_input(self):
        coefficients = [16 * y + x for y in range(16) for x in range(16)]
        beats = model.input_beats(2, coefficients)
        self.assertEqual(len(beats), 32)
        self.assertEqual(beats[5] & 0xFFFF, 2 * 16 + 8)
        self.assertEqual(beats[5] >> 112, 2 * 16 + 15)

    def test_negative_input_and_round_trip(self):
        coefficients = [(-1) ** index * index * 511 for index in range(64)]
        coefficients[0] = -32768
        coefficients[1] = -1
        beats = model.input_beats(1, coefficients)
        self.assertEqual(beats[0] & 0xFFFFFFFF, 0xFFFF8000)
        self.assertEqual(model.coefficients_from_beats(1, beats), coefficients)

    def test_level_packing(self):
        data = model.pack_levels([1, -1, 2047, -2047, 0, 0, 0, 5])
        self.assertEqual(data, 1 | 0xFFF << 12 | 0x7FF << 24 | 0x801 << 36 | 5 << 84)

    def test_first_beat_carries_upper_positions(self):
        result = run_4x4({(3, 3): 600})
        self.assertEqual(result.groups[0].levels[15], 2)
        self.assertEqual(result.output_beats[0].data, 2 << 84)


# ----------------------------------------------------------------------------
# Comparison helpers against a wrong model
# ----------------------------------------------------------------------------

def larger_level_on_tie(costs):
    return min(costs, key=lambda level: (costs[level], -level))


class TestComparison(unittest.TestCase):
    def test_wrong_tie_rule_is_detected(self):
        cells = {(3, 3): 129, (1, 3): -400}
        entries = rates_with(R1=2148, R2=34716)
        expected = [OutputBeat(0xFFF << 24, 0, 0, 0, 0, 0, 0), OutputBeat(0, 1, 1, 1, 1, 10, 154052)]
        self.assertEqual(model.beat_mismatches(expected, run_4x4(cells, entries).output_beats), [])

        with mock.patch.object(model, "decide_level", larger_level_on_tie):
            wrong = run_4x4(cells, entries).output_beats
            replayed = case_file.replay(case_file.read_case_file(CASE_DIRECTORY / "extremes.txt"))
        mismatches = model.beat_mismatches(expected, wrong)
        self.assertTrue(any(text.startswith("beat 0 data") for text in mismatches), mismatches)
        self.assertTrue(replayed)

    def test_missing_beat_is_detected(self):
        beats = run_4x4({(1, 0): 300}).output_beats
        self.assertEqual(model.beat_mismatches(beats, beats[:1]), ["beat count: expected 2, got 1"])

    def test_malformed_case_files_are_rejected(self):
        good = case_file.read_case_file(CASE_DIRECTORY / "extremes.txt")
        text = case_file.format_case_file(good)
        broken = {
            "short C record": text.replace("\nC 0", "\nC ", 1),
            "unknown record": text.replace("\nX\n", "\nY\n"),
            "missing X": text.replace("\nX\n", "\n"),
            "missing L record": text.replace("\nL ", "\n# L ", 1),
            "table after T": text.replace("\nX\n", "\nS 00 0000 00000000\nX\n"),
        }
        for name, bad in broken.items():
            with self.subTest(name), self.assertRaises(case_file.CaseFormatError):
                case_file.parse_case_file(bad)


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

class TestCaseFiles(unittest.TestCase):
    def read(self, name):
        return case_file.read_case_file(CASE_DIRECTORY / name)

    def test_files_replay_through_model(self):
        for name in CASE_NAMES:
            with self.subTest(name):
                case = self.read(name)
                self.assertTrue(case.comments[0].startswith("Generated by model/gen_cases.py"))
                self.assertTrue(case.tus)
                self.assertEqual(case_file.replay(case), [])

    def test_files_are_current(self):
        with tempfile.TemporaryDirectory() as directory:
            gen_cases.generate(directory, report=lambda line: None)
            for name in CASE_NAMES:
                with self.subTest(name):
                    fresh = (Path(directory) / name).read_text().splitlines()
                    stored = (CASE_DIRECTORY / name).read_text().splitlines()
                    differing = [number for number, (old, new) in enumerate(zip(stored, fresh), start=1)
                                 if old != new]
                    self.assertEqual(differing[:1], [], f"{name} differs from a fresh generation")
                    self.assertEqual(len(stored), len(fresh), f"{name} line count")

    def test_files_stay_small(self):
        for name in CASE_NAMES:
            case = self.read(name)
            beats = sum(len(tu.input_beats) + len(tu.output_beats) for tu in case.tus)
            self.assertLessEqual(beats, 2000, name)

    def test_mixed_covers_sizes_and_chroma(self):
        headers = [tu.header for tu in self.read("mixed.txt").tus]
        self.assertEqual({header.size for header in headers}, {0, 1, 2, 3})
        self.assertEqual({header.chroma for header in headers}, {0, 1})
        self.assertGreater(len({header.snapshot for header in headers}), 2)
        self.assertTrue(any(header.qp > model.QP_MAX for header in headers))

    def test_tu32_holds_three_32x32(self):
        self.assertEqual([tu.header.size for tu in self.read("tu32.txt").tus], [3, 3, 3])

    def test_extremes_coverage(self):
        case = self.read("extremes.txt")
        found = set()
        for tu in case.tus:
            coefficients = model.coefficients_from_beats(tu.header.size, tu.input_beats)
            result = model.run_tu(tu.header, coefficients, case.scale, case.dequant, case.rates,
                                  case.snapshots[tu.header.snapshot])
            levels = [level for group in result.groups for level in group.levels]
            decision = result.decision
            if {32767, -32768} <= set(coefficients) and tu.header.qp == 0 and tu.header.size == 3:
                found.add("largest coefficients in a 32x32 TU at QP 0")
            if {2047, -2047} <= set(levels):
                found.add("clipped levels of both signs")
            if result.output_beats[-1].cost == model.COST_MAX:
                found.add("saturated cost")
            if sum(group.level_ties for group in result.groups) >= 2:
                found.add("level ties")
            if any(any(group.levels) and group.coded_cost == group.skip_cost for group in result.groups):
                found.add("group flag tie")
            if decision.candidate_ties:
                found.add("last group tie")
            if decision.final_tie:
                found.add("TU tie")
            if not any(coefficients) and decision.cost == 0:
                found.add("all-zero TU")
            if any(levels) and not any(group.flag for group in result.groups):
                found.add("no coded group")
            if tu.header.qp > model.QP_MAX:
                found.add("QP above 79")
        self.assertEqual(found, {"largest coefficients in a 32x32 TU at QP 0", "clipped levels of both signs",
                                 "saturated cost", "level ties", "group flag tie", "last group tie", "TU tie",
                                 "all-zero TU", "no coded group", "QP above 79"})

if __name__ == "__main__":
    unittest.main()
