# ==============================================================================
# test_model.py
# Unit tests of the reference model and its cases
# ==============================================================================

import math
import pathlib
import random
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import chest_model as model
import gen_cases
import kernels


# TS 38.211 section 5.2.1, iterated from n = 0 without any jump
def plain_gold(c_init, length):
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    for n in range(model.GOLD_NC + length):
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append((x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2)
    return [(x1[n + model.GOLD_NC] + x2[n + model.GOLD_NC]) % 2 for n in range(length)]


def phase_error(angle, reference):
    return abs(model.wrap24(angle - reference))


class GoldTest(unittest.TestCase):

    def test_default_registers(self):
        self.assertEqual(model.gold_registers(0), (model.DEFAULT_X1, model.DEFAULT_X2_JUMP))

    def test_jump_matches_plain_iteration(self):
        generator = random.Random(1)
        starts = (0, 1, 300, 600, 1650)
        for m_start in starts:
            x1_register, x2_jump = model.gold_registers(m_start)
            for _ in range(4):
                c_init = generator.randrange(1 << 31)
                pilots = 48
                reference = plain_gold(c_init, 2 * (m_start + pilots))
                gold = model.GoldGenerator(x1_register, x2_jump, c_init)
                for index in range(pilots):
                    n = 2 * (m_start + index)
                    self.assertEqual(gold.next_pilot(), (reference[n], reference[n + 1]),
                                     f"c_init {c_init:#x}, m_start {m_start}, pilot {index}")


class RequantizationTest(unittest.TestCase):

    def test_round(self):
        cases = [
            (5, 0, 5),    (-5, 0, -5),
            (1, 1, 1),    (-1, 1, -1),
            (3, 1, 2),    (-3, 1, -2),
            (5, 2, 1),    (-5, 2, -1),
            (6, 2, 2),    (-6, 2, -2),
            (7, 2, 2),    (-7, 2, -2),
            (0, 10, 0),   (511, 10, 0),
            (512, 10, 1), (-512, 10, -1),
        ]
        for value, shift, expected in cases:
            self.assertEqual(model.rnd(value, shift), expected, f"rnd({value}, {shift})")

    def test_saturate_and_wrap(self):
        self.assertEqual(model.sat(32767, 16), 32767)
        self.assertEqual(model.sat(32768, 16), 32767)
        self.assertEqual(model.sat(-32768, 16), -32768)
        self.assertEqual(model.sat(-32769, 16), -32768)
        self.assertEqual(model.sat(2048, 12), 2047)
        self.assertEqual(model.sat(-2049, 12), -2048)
        self.assertEqual(model.wrap24(1 << 23), -(1 << 23))
        self.assertEqual(model.wrap24((1 << 23) - 1), (1 << 23) - 1)
        self.assertEqual(model.wrap24(-(1 << 23) - 1), (1 << 23) - 1)
        self.assertEqual(model.wrap24(1 << 24), 0)

    def test_least_squares_saturates(self):
        self.assertEqual(model.least_squares(-32768, -32768, 1, 1), (32767, 0))
        self.assertEqual(model.least_squares(32767, 32767, 0, 0), (32767, 0))


class CordicTest(unittest.TestCase):

    # Residual of the last step (atan(2^-19), 5.1 units), rounding of the angle
    # table (4.2 units together) and of the shifted terms at these magnitudes
    TOLERANCE = 16

    def test_against_atan2(self):
        generator = random.Random(2)
        worst = 0
        for _ in range(2000):
            magnitude = 2.0 ** generator.uniform(20, 32.5)
            angle = generator.uniform(-math.pi, math.pi)
            value_re = int(magnitude * math.cos(angle))
            value_im = int(magnitude * math.sin(angle))
            reference = math.atan2(value_im, value_re) / (2 * math.pi) * (1 << 24)
            error = (model.cordic_angle(value_re, value_im) - reference) % (1 << 24)
            worst = max(worst, min(error, (1 << 24) - error))
        print(f"\nCORDIC worst error {worst:.1f} units of 2^-24 turn")
        self.assertLessEqual(worst, self.TOLERANCE)

    def test_axes(self):
        for value_re, value_im, expected in ((1 << 30, 0, 0), (0, 1 << 30, 1 << 22),
                                             (-(1 << 30), 0, 1 << 23), (0, -(1 << 30), 3 << 22)):
            angle = model.cordic_angle(value_re, value_im)
            self.assertLessEqual(phase_error(angle, expected), self.TOLERANCE)


class RotatorTest(unittest.TestCase):

    def test_rotation_by_zero_is_exact(self):
        generator = random.Random(3)
        values = [-32768, -32767, -1, 0, 1, 32766, 32767]
        values += [generator.randrange(-32768, 32768) for _ in range(200)]
        for value_i in values:
            value_q = generator.choice(values)
            self.assertEqual(model.rotate(value_i, value_q, 0), (value_i, value_q))

    def test_quarter_turns(self):
        self.assertEqual(model.rotate(1000, 0, 1 << 22), (0, 1000))
        self.assertEqual(model.rotate(1000, 0, 1 << 23), (-1000, 0))
        self.assertEqual(model.rotate(1000, 0, 3 << 22), (0, -1000))


class KernelTest(unittest.TestCase):

    def test_interior_gain(self):
        for delay_class in range(4):
            words = kernels.class_words(model.NUM_TAPS, delay_class)
            for position in (model.NUM_TAPS - 1, model.NUM_TAPS):
                taps = [model.signed(words[position] >> (12 * i), 12) for i in range(model.NUM_TAPS)]
                self.assertAlmostEqual(sum(taps) / 1024, math.sqrt(2), delta=0.05)
            self.assertTrue(all(word == 0 for word in words[2 * model.NUM_TAPS + 1:]))


class RevisionTest(unittest.TestCase):

    def test_fields(self):
        self.assertEqual(model.revision_value(), 0x00001300)
        self.assertEqual(model.revision_value(1), 0x00001301)
        self.assertEqual(model.revision_value(15), 0x0000130F)

    def test_metal_revision_width(self):
        for metal in (-1, 16):
            with self.assertRaises(model.ModelError):
                model.revision_value(metal)


class CaseTest(unittest.TestCase):

    def test_static_delay_does_not_rotate(self):
        case, result = gen_cases.build("static_delay")
        first_update = result.updates[0]
        self.assertEqual(first_update.time_measure, 0)
        self.assertEqual(first_update.time_filter, 0)
        first_slot = [beat for beat in result.beats
                      if (beat.user >> 15) == 0 and not beat.invalid]
        self.assertEqual(len(first_slot), 12 * case.config.n_sc)
        for beat in first_slot:
            self.assertEqual(beat.theta, 0)
            self.assertEqual(model.split_iq(beat.output[0]), beat.estimate)

    def test_workload_estimation_error(self):
        case, result = gen_cases.build("workload")
        error = {}
        power = {}
        for beat in result.beats:
            if beat.invalid:
                continue
            symbol = (beat.user >> 11) & 0xF
            truth = case.truth[(3, symbol)][beat.user & 0x7FF]
            estimate = complex(*model.split_iq(beat.output[0]))
            error[symbol] = error.get(symbol, 0.0) + abs(estimate - truth) ** 2
            power[symbol] = power.get(symbol, 0.0) + abs(truth) ** 2
        figures = {symbol: 10 * math.log10(error[symbol] / power[symbol]) for symbol in error}
        print("\nworkload NMSE against the channel, dB, by symbol:")
        print("  " + "  ".join(f"{symbol}: {figure:.1f}" for symbol, figure in sorted(figures.items())))
        epoch = [2, 3, 11, 12]
        epoch_error = sum(error[symbol] for symbol in epoch) / sum(power[symbol] for symbol in epoch)
        print(f"  symbols 2, 3, 11, 12 together: {10 * math.log10(epoch_error):.1f} dB")
        self.assertLess(10 * math.log10(epoch_error), -25.0)


    def test_kernel_rewrite_first_beats(self):
        case, result = gen_cases.build("kernel_rewrite")
        memory = kernels.kernel_memory(model.NUM_TAPS)
        expected = {0: memory[1 << 6 | 1], 2: memory[3 << 6 | 1], 4: memory[2 << 6 | 1]}
        for slot, word in expected.items():
            first = [beat for beat in result.beats
                     if beat.user == gen_cases.tuser(slot, 2, 0)]
            self.assertEqual(len(first), 1)
            beat = first[0]
            self.assertFalse(beat.invalid)
            self.assertEqual(beat.kernel[beat.config.delay_class << 6 | 1], word)

    def test_case_longer_than_the_bench(self):
        case = gen_cases.Case("long", model.Config(enable=1, n_rb=6), gen_cases.Channel(1), model.NUM_TAPS)
        case.idle(gen_cases.BENCH_DEPTH)
        with self.assertRaises(model.ModelError):
            gen_cases.run_case(case)

    # REVISION is reached by kernel_rewrite alone. Report polls reach only
    # IRQ_STATUS.
    def test_revision_access(self):
        for name, make_case in gen_cases.CASES.items():
            case, result = gen_cases.build(name)
            ops = case.setup + [each for event in case.events for op in event.ops
                                for each in (op.expand(result) if isinstance(op, gen_cases.ReportPolls) else [op])]
            revision = [(op.code, op.mask, op.data) for op in ops if op.address == model.REG_REVISION]
            if name != "kernel_rewrite":
                self.assertEqual(revision, [], name)
                continue
            value = model.revision_value()
            self.assertEqual(revision, [
                (gen_cases.OP_READ, gen_cases.FULL_MASK, value),
                (gen_cases.OP_WRITE_ERROR, 0, gen_cases.FULL_MASK),
                (gen_cases.OP_READ, gen_cases.FULL_MASK, value),
            ])


class ApplyRuleTest(unittest.TestCase):

    def run_lines(self, config, lines):
        memory = kernels.kernel_memory(model.NUM_TAPS)
        return model.ChestModel(config, memory).run(lines)

    def test_enabling_apply_needs_a_held_beat(self):
        config = model.Config(enable=0, n_rb=6)
        lines = [model.Line() for _ in range(100)]
        lines[10].apply = model.Config(enable=1, n_rb=6)
        with self.assertRaises(model.ModelError):
            self.run_lines(config, lines)
        lines[10] = model.Line(valid=1, user=0, apply=model.Config(enable=1, n_rb=6))
        result = self.run_lines(config, lines)
        self.assertEqual(result.ready[10], 0)
        self.assertEqual(result.ready[11], 1)

    def test_disabling_apply_needs_a_lead(self):
        config = model.Config(enable=1, n_rb=6)
        lines = [model.Line(valid=1, user=gen_cases.tuser(0, symbol, subcarrier), last=int(subcarrier == 71))
                 for symbol in range(8) for subcarrier in range(72)]
        lines += [model.Line() for _ in range(100)]
        lines[8 * 72 - 100].apply = model.Config(enable=0, n_rb=6)
        with self.assertRaises(model.ModelError):
            self.run_lines(config, lines)
        lines[8 * 72 - 100].apply = None
        lines[100].apply = model.Config(enable=0, n_rb=6)
        result = self.run_lines(config, lines)
        hold = 8 * 72 - 1 + model.IDLE_CYCLES
        self.assertEqual(result.ready[hold], 1)
        self.assertEqual(result.ready[hold + 1], 0)

    # The first beat of a symbol at the 64th edge after the last beat keeps
    # the symbol whole; one edge later the symbol is refused from its first
    # beat
    def test_disabling_apply_meets_a_symbol_start(self):
        config = model.Config(enable=1, n_rb=6)

        def symbol(number):
            return [model.Line(valid=1, user=gen_cases.tuser(0, number, subcarrier), last=int(subcarrier == 71))
                    for subcarrier in range(72)]

        for gap, whole in ((62, True), (63, True), (64, False), (65, False)):
            lines = [line for number in range(7) for line in symbol(number)]
            lines[100].apply = model.Config(enable=0, n_rb=6)
            lines += [model.Line() for _ in range(gap)]
            start = len(lines)
            lines += symbol(7) + [model.Line() for _ in range(100)]
            if whole:
                result = self.run_lines(config, lines)
                self.assertEqual(result.ready[start:start + 72], [1] * 72)
                self.assertEqual(len(result.beats), 8 * 72)
                hold = start + 71 + model.IDLE_CYCLES
                self.assertEqual(result.ready[hold:hold + 3], [1, 0, 0])
            else:
                lines[start].apply = config
                result = self.run_lines(config, lines)
                self.assertEqual(result.ready[start], 0)
                self.assertEqual(result.ready[start + 1:start + 72], [1] * 71)
                self.assertEqual(len(result.beats), 8 * 72)
                self.assertFalse(any(beat.error for beat in result.beats[7 * 72:]))

    def test_kernel_write_while_enabled(self):
        config = model.Config(enable=1, n_rb=6)
        lines = [model.Line() for _ in range(10)]
        lines[5].kernel = {1: 0}
        with self.assertRaises(model.ModelError):
            self.run_lines(config, lines)


class CountReportTest(unittest.TestCase):

    CONFIG = model.Config(enable=1, n_rb=6, trs_mask=gen_cases.mask_of(4, 5))

    def run_lines(self, *groups):
        lines = [line for group in groups for line in group]
        memory = kernels.kernel_memory(model.NUM_TAPS)
        result = model.ChestModel(self.CONFIG, memory).run(lines)
        return [status for line, status in zip(lines, result.status) if line.report]

    def idle(self, count):
        return [model.Line() for _ in range(count)]

    def reset(self, count):
        return [model.Line(reset=1) for _ in range(count)]

    def report(self):
        return [model.Line(report=True)]

    def outside(self):
        return [model.Line(valid=1, user=gen_cases.tuser(0, 6, 3))]

    def trs_pair(self):
        return [model.Line(valid=1, user=gen_cases.tuser(0, symbol, subcarrier), last=int(subcarrier == 71))
                for symbol in (4, 5) for subcarrier in range(72)]

    def test_count_cleared_before_any_word(self):
        first, second = self.run_lines(self.outside(), self.idle(5), self.reset(2), self.idle(100),
                                       self.report(), self.idle(10), self.report())
        self.assertEqual((first.error_count, first.interrupts), (0, model.IRQ_PROTOCOL_ERROR))
        self.assertEqual(second.interrupts, 0)

    def test_reset_of_zero_counts(self):
        reports = self.run_lines(self.idle(10), self.reset(3), self.idle(100), self.report())
        self.assertEqual(reports[0].interrupts, 0)

    def test_count_back_at_reported_value(self):
        first, second = self.run_lines(self.outside(), self.idle(10), self.report(), self.idle(10),
                                       self.reset(1), self.idle(4), self.outside(), self.idle(10),
                                       self.report())
        self.assertEqual((first.error_count, first.interrupts), (1, model.IRQ_PROTOCOL_ERROR))
        self.assertEqual((second.error_count, second.interrupts), (1, model.IRQ_PROTOCOL_ERROR))

    def test_flag_kept_by_second_reset(self):
        reports = self.run_lines(self.outside(), self.idle(10), self.report(), self.reset(6),
                                 self.idle(54), self.reset(1), self.idle(10), self.report(),
                                 self.idle(10), self.report())
        self.assertEqual([status.interrupts for status in reports],
                         [model.IRQ_PROTOCOL_ERROR, model.IRQ_PROTOCOL_ERROR, 0])

    def test_update_count_cleared(self):
        reports = self.run_lines(self.trs_pair(), self.idle(model.UPDATE_LAG), self.reset(1),
                                 self.idle(100), self.report())
        self.assertEqual((reports[0].update_count, reports[0].interrupts), (0, model.IRQ_LOOP_UPDATE))

    # A count not yet advanced when the reset comes leaves no flag in the RTL
    def test_reset_too_close_to_an_event(self):
        with self.assertRaises(model.ModelError):
            self.run_lines(self.outside(), self.idle(model.ERROR_LAG - 1), self.reset(1))
        self.run_lines(self.outside(), self.idle(model.ERROR_LAG), self.reset(1))
        with self.assertRaises(model.ModelError):
            self.run_lines(self.trs_pair(), self.idle(model.UPDATE_LAG - 1), self.reset(1))

    # Second part of kernel_rewrite, after its three streams
    def test_kernel_rewrite_count_resets(self):
        case, result = gen_cases.build("kernel_rewrite")
        self.assertEqual([case.lines[event.line].report for event in case.events], [False] * 8 + [True] * 7)
        reports = [gen_cases.settled_status(case, result, event.line) for event in case.events[8:]]
        protocol = model.IRQ_PROTOCOL_ERROR
        both = protocol | model.IRQ_LOOP_UPDATE
        self.assertEqual([(status.error_count, status.update_count, status.interrupts) for status in reports],
                         [(0, 0, both)] + [(0, 0, protocol)] * 3 + [(1, 0, both), (1, 1, both), (0, 0, both)])
        self.assertLess(len(case.lines), gen_cases.BENCH_DEPTH)

    # The sweep at the end of kernel_rewrite: each point reports both counts
    # for their change and again for the reset pair, and nothing is left at
    # the closing read
    def test_kernel_rewrite_reset_sweep(self):
        case, result = gen_cases.build("kernel_rewrite")
        polls = case.events[-1].ops[-2]
        self.assertIsInstance(polls, gen_cases.ReportPolls)
        both = model.IRQ_PROTOCOL_ERROR | model.IRQ_LOOP_UPDATE
        self.assertEqual(polls.bits(result), [both] * (2 * len(gen_cases.SWEEP_GAPS)))
        self.assertEqual(result.status[polls.final_line].interrupts, 0)
        self.assertEqual(polls.expand(result)[-1].data, 0)

    # The applies that clear ENABLE at the end of kernel_rewrite: the symbol
    # after a gap of 63 cycles runs whole, and one after 64, 65 or 66
    # cycles waits from its first beat, which tready refuses
    def test_kernel_rewrite_apply_gaps(self):
        case, result = gen_cases.build("kernel_rewrite")
        for slot, gap in enumerate(gen_cases.APPLY_GAPS, start=10):
            first = [index for index, line in enumerate(case.lines)
                     if index > case.events[-1].line and line.valid
                     and line.user == gen_cases.tuser(slot, 6, 0)][0]
            self.assertTrue(all(case.lines[first - 1 - index].valid == 0 for index in range(gap)))
            self.assertTrue(case.lines[first - 1 - gap].valid)
            self.assertEqual(result.ready[first], int(gap < model.IDLE_CYCLES))
            self.assertEqual(case.lines[first].apply is not None, gap >= model.IDLE_CYCLES)
        self.assertLess(len(case.lines), gen_cases.BENCH_DEPTH)


if __name__ == "__main__":
    unittest.main()
