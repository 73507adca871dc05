# Reference model self-checks

import pathlib
import sys
import unittest
from unittest import mock

import numpy as np

# Import the model modules by their own names when run from the repository root
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import channel  # noqa: E402
import generate_cases  # noqa: E402
import lakebed_det_model as model  # noqa: E402

LMS_ON = 0x21
LMS_OFF = 0x20
ADAPTED_FROM = 256


def report(text):
    print(f"    {text}", flush=True)


def load_seed(store, seed_index, rows, upper_bits=0):
    store.write_set(seed_index, channel.seed_words(rows, upper_bits))


def bit_error_flags(symbols, data):
    difference = np.asarray(symbols, dtype=np.int64) ^ np.asarray(data, dtype=np.int64)
    return (difference & 1) + (difference >> 1)


# Decode with fixed taps, unbounded metrics and a full-depth traceback
def plain_viterbi(samples, rows, taps):
    def level(symbol, track):
        return 1 if (symbol >> track) & 1 else -1

    def expected(reader, newest, middle, oldest):
        symbols = (newest, middle, oldest)
        total = sum(rows[reader][lag] * level(symbols[lag], reader) for lag in range(3))
        for lag in range(taps - 3):
            total += rows[reader][3 + lag] * level(symbols[lag], 1 - reader)
        return total

    metrics = [0] * 16
    survivors = []
    for y0, y1 in samples:
        new_metrics = [0] * 16
        choices = [0] * 16
        for state in range(16):
            u, v = state >> 2, state & 3
            best = None
            for w in range(4):
                branch = 0
                for reader, y in ((0, int(y0)), (1, int(y1))):
                    error = (16 * y - expected(reader, u, v, w)) // 16
                    error = max(-16, min(15, error))
                    branch += error * error
                candidate = metrics[4 * v + w] + branch
                if best is None or candidate < best:
                    best, choices[state] = candidate, w
            new_metrics[state] = best
        metrics = new_metrics
        survivors.append(choices)

    state = min(range(16), key=lambda s: (metrics[s], s))
    decided = [0] * len(samples)
    for symbol in range(len(samples) - 1, -1, -1):
        decided[symbol] = state >> 2
        state = 4 * (state & 3) + survivors[symbol][state]
    return decided


# Run the whole detector one state and tap at a time, with every set kept by symbol
def scalar_detector(samples, seed_rows, taps, ctrl):
    lms_enable, shift = ctrl & 1, (ctrl >> 4) & 7

    def level(symbol, track):
        return 1 if (symbol >> track) & 1 else -1

    def sign(symbols, reader, tap):
        if tap < 3:
            return level(symbols[tap], reader)
        return level(symbols[tap - 3], 1 - reader)

    sets_after = {-3: [seed_rows] * 16, -2: [seed_rows] * 16, -1: [seed_rows] * 16}
    metrics = [0] * 16
    history = [(0, 0)] * 16
    errors = [((0, 0), (0, 0))] * 16
    decisions = []

    for n, (y0, y1) in enumerate(samples):
        new_metrics, new_sets, new_history, new_errors, choices = [], [], [], [], []
        for state in range(16):
            u, v = state >> 2, state & 3

            # Compute the four candidates and their branch errors
            candidates = []
            for w in range(4):
                rows = sets_after[n - 3][4 * v + w]
                branch_errors = []
                for reader, y in ((0, int(y0)), (1, int(y1))):
                    total = sum(rows[reader][tap] * sign((u, v, w), reader, tap) for tap in range(taps))
                    branch_errors.append(max(-16, min(15, (16 * y - total) // 16)))
                metric = branch_errors[0] ** 2 + branch_errors[1] ** 2
                candidates.append(((metrics[4 * v + w] + metric) % 4096, tuple(branch_errors)))

            # Select with the modulo rule, lower w on a tie
            w = 0
            for other in range(1, 4):
                if (candidates[other][0] - candidates[w][0]) % 4096 >= 2048:
                    w = other
            predecessor = 4 * v + w
            choices.append(w)
            new_metrics.append(candidates[w][0])

            # Step the predecessor's set on its error of symbol n-2
            older_symbol, oldest_symbol = history[predecessor]
            newer_error, older_error = errors[predecessor]
            rows = sets_after[n - 1][predecessor]
            if lms_enable:
                symbols = (w, older_symbol, oldest_symbol)
                rows = [[max(-512, min(511, rows[reader][tap]
                                       + ((sign(symbols, reader, tap) * older_error[reader]) >> shift)))
                         for tap in range(taps)] for reader in range(2)]
            new_sets.append(rows)
            new_history.append((w, older_symbol))
            new_errors.append((candidates[w][1], newer_error))

        metrics, history, errors = new_metrics, new_history, new_errors
        sets_after[n] = new_sets
        decisions.append(choices)

    return decisions, metrics, sets_after[len(samples) - 1]


def first_difference(first, second):
    if len(first) != len(second):
        return f"lengths {len(first)} and {len(second)}"
    differing = np.flatnonzero(np.asarray(first, dtype=np.int64) != np.asarray(second, dtype=np.int64))
    if len(differing) == 0:
        return None
    index = differing[0]
    return f"{len(differing)} differ, first at {index}: {first[index]} against {second[index]}"


def full_traceback(decisions, state):
    decided = [0] * len(decisions)
    for symbol in range(len(decisions) - 1, -1, -1):
        decided[symbol] = state >> 2
        state = 4 * (state & 3) + int(decisions[symbol][state])
    return decided


class Check(unittest.TestCase):
    # Report long sequences by their first difference, because a full diff of them takes minutes
    def assertSame(self, first, second, what):
        difference = first_difference(first, second)
        if difference is not None:
            self.fail(f"{what}: {difference}")


class NumberFormats(Check):
    def test_branch_error(self):
        cases = [
            ((3, 50), -1),          # -2/16 rounds down to -1
            ((0, 1), -1),
            ((0, -15), 0),
            ((0, -16), 1),
            ((5, 80), 0),
            ((10, -40), 12),        # 200/16 = 12.5
            ((-64, 3072), -16),     # saturates low
            ((63, -3072), 15),      # saturates high
            ((-2, 0), -2),
        ]
        for (sample, expected), error in cases:
            with self.subTest(sample=sample, expected=expected):
                self.assertEqual(int(model.branch_error(sample, expected)), error)
        report(f"{len(cases)} branch errors as worked by hand")

    def test_lms_tap(self):
        cases = [
            ((100, 1, 5, 2), 101),      # 5/4 rounds down to 1
            ((100, -1, 5, 2), 98),      # -5/4 rounds down to -2
            ((100, 1, -1, 7), 99),      # -1/128 rounds down to -1
            ((100, 1, 1, 7), 100),
            ((100, -1, -16, 0), 116),
            ((505, 1, 15, 1), 511),     # 505 + 7 saturates
            ((-510, -1, 15, 0), -512),  # -525 saturates
            ((-512, 1, -3, 3), -512),
        ]
        for (tap, sign, error, shift), result in cases:
            with self.subTest(tap=tap, sign=sign, error=error, shift=shift):
                self.assertEqual(int(model.lms_tap(tap, sign, error, shift)), result)
        report(f"{len(cases)} LMS steps as worked by hand")

    def test_metric_compare(self):
        self.assertTrue(model.metric_less(4095, 10))
        self.assertFalse(model.metric_less(10, 4095))
        self.assertTrue(model.metric_less(100, 2147))
        self.assertTrue(model.metric_less(100, 2148))
        self.assertFalse(model.metric_less(100, 2149))
        self.assertFalse(model.metric_less(7, 7))
        self.assertEqual(model.best_final_state([4000] * 8 + [3] * 8), 0)
        self.assertEqual(model.best_final_state([5] * 15 + [4090]), 15)
        report("modulo comparison and best state across the wrap")

    def test_seed_words(self):
        store = model.SeedStore()

        # Tap 3 of bank 0 straddles register words 0 and 1
        rows = [[1, -1, 0, -512, 511, 2], [-2, 0, 0, 0, 0, -1]]
        load_seed(store, 7, rows, upper_bits=0xF000000000000000)
        self.assertEqual(store.read_set(7), [0x000FFC01, 0xF009FF80, 0x000003FE, 0xFFFC0000])

        # Ignore the bits above the taps on load and clear them on save
        self.assertEqual(store.load(7, 6).tolist(), rows)
        self.assertEqual(store.load(7, 4).tolist(), [[1, -1, 0, -512], [-2, 0, 0, 0]])
        store.save(7, store.load(7, 4))
        self.assertEqual(store.read_set(7), [0x000FFC01, 0x00000080, 0x000003FE, 0x00000000])

        with self.assertRaises(ValueError):
            store.load(8, 6)
        report("seed word layout, load and save")


class Detection(Check):
    def test_block_traceback_equals_full_viterbi(self):
        response = channel.Response(main=((10.0, 18.0, 8.0), (9.0, 19.0, 7.0)),
                                    intertrack=((2.0, 3.0, 1.0), (1.5, 2.5, 1.5)), noise=0.0)
        rows = channel.seed_taps(response, 6)
        length = 64 * 40 + 37

        # Check a noiseless sector with LMS off against a plain Viterbi and the data
        data, samples = channel.make_sector(response, length, np.random.default_rng(11))
        store = model.SeedStore()
        load_seed(store, 1, rows)
        result = model.Detector(6).run_sector(samples, 1, LMS_OFF, store)
        self.assertSame(result.symbols, plain_viterbi(samples, rows, 6), "block traceback against plain Viterbi")
        self.assertSame(result.symbols, data, "block traceback against the data")
        report(f"noiseless, LMS off: block traceback = plain Viterbi = data over {length} symbols")

        # Check a noisy sector with LMS on against a full traceback of its own decisions
        noisy = channel.Response(response.main, response.intertrack, noise=4.5)
        data, samples = channel.make_sector(noisy, length, np.random.default_rng(12))
        load_seed(store, 1, rows)
        result = model.Detector(6).run_sector(samples, 1, LMS_ON, store)
        errors = int(bit_error_flags(result.symbols, data).sum())
        self.assertSame(result.symbols, full_traceback(result.decisions, result.best_state),
                        "block traceback against full traceback")
        report(f"noisy, LMS on: block traceback = full traceback over {length} symbols ({errors} bit errors)")

    def test_scalar_detector_agrees(self):
        response = channel.PROFILES[3]
        rng = np.random.default_rng(51)
        for taps, ctrl in ((6, 0x21), (6, 0x01), (6, 0x71), (5, 0x31), (4, 0x21), (6, 0x20)):
            _, samples = channel.make_sector(response, 300, rng)
            rows = channel.seed_taps(response, taps, 0.8, 0.0)
            store = model.SeedStore()
            load_seed(store, 5, rows)
            observed = []
            result = model.Detector(taps).run_sector(samples, 5, ctrl, store,
                                                     lambda n, bm, choice, pm, sets: observed.append(pm.copy()))
            decisions, metrics, sets = scalar_detector(samples, rows, taps, ctrl)
            self.assertSame(result.decisions.ravel(), np.ravel(decisions), f"decisions at TAPS {taps}, CTRL {ctrl:#04x}")
            self.assertEqual(observed[-1].tolist(), metrics)
            self.assertEqual(result.saved_set.tolist(), sets[result.best_state])
            report(f"TAPS {taps}, CTRL {ctrl:#04x}: vector model = scalar model over 300 symbols")

    def test_path_metric_spread(self):
        response = channel.PROFILES[0]
        rng = np.random.default_rng(21)
        _, channel_samples = channel.make_sector(response, 1500, rng)
        random_samples = rng.integers(-64, 64, (1500, 2))
        store = model.SeedStore()
        widest = 0

        for name, samples in (("channel", channel_samples), ("full-scale random", random_samples)):
            unwrapped = [np.zeros(16, dtype=np.int64)]
            spreads = []

            # Follow the decisions with unbounded metrics beside the modulo ones
            def observe(n, branch_metrics, choice, path_metrics, sets):
                candidates = (unwrapped[0][model.BRANCH_SOURCE] + branch_metrics).reshape(16, 4)
                spreads.append(int(candidates.max() - candidates.min()))
                smallest = candidates.argmin(axis=1)
                self.assertTrue(np.array_equal(choice, smallest), f"symbol {n}")
                unwrapped[0] = candidates[np.arange(16), choice]
                self.assertTrue(np.array_equal(unwrapped[0] % 4096, path_metrics), f"symbol {n}")

            load_seed(store, 2, channel.seed_taps(response, 6, 0.8, 0.0))
            model.Detector(6).run_sector(samples, 2, LMS_ON, store, observe)
            report(f"{name} samples: widest candidate spread {max(spreads)}")
            widest = max(widest, max(spreads))
        self.assertLess(widest, 1536)

    def test_unused_taps_do_not_change_decisions(self):
        profile = channel.PROFILES[1]
        response = channel.Response(profile.main, profile.intertrack, noise=6.0)
        rows = channel.seed_taps(response, 6)
        _, samples = channel.make_sector(response, 700, np.random.default_rng(31))

        # Give intertrack lags 1 and 2 zero taps, so that every TAPS sees the same estimate
        decisions = {}
        for taps in (4, 5, 6):
            store = model.SeedStore()
            load_seed(store, 3, [row[:4] + [0] * (taps - 4) for row in rows])
            decisions[taps] = model.Detector(taps).run_sector(samples, 3, LMS_OFF, store).symbols
        self.assertSame(decisions[5], decisions[4], "TAPS 5 against 4")
        self.assertSame(decisions[6], decisions[4], "TAPS 6 against 4")
        report("LMS off, lags 1 and 2 of the intertrack taps zero: TAPS 4, 5 and 6 decide alike")

    def test_empty_sector_saves_seed(self):
        store = model.SeedStore()
        rows = channel.seed_taps(channel.PROFILES[2], 6)
        load_seed(store, 9, rows, upper_bits=0xA000000000000000)
        result = model.Detector(6).run_sector(np.zeros((0, 2)), 9, LMS_ON, store)
        self.assertEqual(result.symbols, [])
        self.assertEqual(result.saved_words, channel.seed_words(rows))
        report("empty sector saves its seed with the upper bits cleared")


class Cases(Check):
    def test_generation_is_reproducible(self):
        for taps in (4, 5, 6):
            total = 0
            for name in generate_cases.CASES:
                first, _ = generate_cases.build_case(name, taps)
                second, _ = generate_cases.build_case(name, taps)
                self.assertSame(first, second, f"{name} at TAPS {taps}")
                self.assertEqual(first[0], 0x4C424400 | taps)
                self.assertEqual(first[-1], 0xE0F0E0F0)
                total += len(first)
            report(f"TAPS {taps}: two runs give the same {total} words")

    def test_committed_cases_match_model(self):
        directory = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
        taps = int((directory / "smoke.hex").read_text().split()[0], 16) & 0xFF
        for name in generate_cases.CASES:
            words = [int(text, 16) for text in (directory / f"{name}.hex").read_text().split()]
            expected, _ = generate_cases.build_case(name, taps)
            self.assertSame(words, expected, name)
        report(f"tests/cases match the model at TAPS {taps}")


    def test_sector_ends_steps_past_negative_limits(self):
        exact_step = model.lms_tap
        below_limit = 0
        across_boundary = 0

        # Count the LMS steps that would take reader 0's lag-0 taps below -512 and across -480
        def counting_step(tap, sign, error, shift):
            nonlocal below_limit, across_boundary
            unclamped = tap + ((sign * error) >> shift)
            below_limit += int((unclamped[:, 0, 0] < -512).sum())
            across_boundary += int(((tap[:, 0, 3] >= -480) & (unclamped[:, 0, 3] < -480)).sum())
            return exact_step(tap, sign, error, shift)

        with mock.patch.object(model, "lms_tap", counting_step):
            generate_cases.build_case("sector_ends", 4)
        report(f"sector_ends: {below_limit} steps below -512 on main lag 0, "
               f"{across_boundary} across -480 on intertrack lag 0")
        self.assertGreater(below_limit, 0)
        self.assertGreater(across_boundary, 0)


class Channel(unittest.TestCase):
    def test_error_rate_and_adaptation(self):
        adapted_errors = adapted_bits = 0
        early_errors = early_bits = 0
        fixed_errors = fixed_bits = 0
        seed_offsets, adapted_offsets = [], []

        for number, response in enumerate(channel.PROFILES):
            exact = np.array(channel.seed_taps(response, 6))
            rows = channel.seed_taps(response, 6, generate_cases.SEED_MAIN_SCALE,
                                     generate_cases.SEED_INTERTRACK_SCALE)
            seed_offsets.append(np.array(rows) - exact)

            # Adapt from the mismatched seed over two sectors
            rng = np.random.default_rng(40 + number)
            store = model.SeedStore()
            load_seed(store, 4, rows)
            for sector in range(2):
                data, samples = channel.make_sector(response, 1500, rng)
                result = model.Detector(6).run_sector(samples, 4, LMS_ON, store)
                flags = bit_error_flags(result.symbols, data)
                if sector == 0:
                    early_errors += int(flags[:ADAPTED_FROM].sum())
                    early_bits += 2 * ADAPTED_FROM
                adapted_errors += int(flags[ADAPTED_FROM:].sum())
                adapted_bits += 2 * (1500 - ADAPTED_FROM)
            adapted_offsets.append(result.saved_set - exact)

            # Hold the mismatched seed with LMS off
            load_seed(store, 4, rows)
            data, samples = channel.make_sector(response, 1500, rng)
            flags = bit_error_flags(model.Detector(6).run_sector(samples, 4, LMS_OFF, store).symbols, data)
            fixed_errors += int(flags.sum())
            fixed_bits += 2 * 1500

        adapted = adapted_errors / adapted_bits
        early = early_errors / early_bits
        fixed = fixed_errors / fixed_bits
        report(f"LMS on, symbols {ADAPTED_FROM} on: {adapted_errors}/{adapted_bits} = {adapted:.1e}")
        report(f"LMS on, first {ADAPTED_FROM} symbols of the first sector: {early_errors}/{early_bits} = {early:.1e}")
        report(f"LMS off, mismatched seed: {fixed_errors}/{fixed_bits} = {fixed:.1e}")

        # Compare the taps with the channel, where the floor in the step leaves them about 24 LSB low at shift 2
        seed_distance = float(np.abs(seed_offsets).mean())
        adapted_distance = float(np.abs(adapted_offsets).mean())
        adapted_mean = float(np.mean(adapted_offsets))
        report(f"mean tap distance from the channel: seed {seed_distance:.1f} LSB, "
               f"after two sectors {adapted_distance:.1f} LSB (mean offset {adapted_mean:+.1f} LSB)")
        self.assertGreaterEqual(adapted, 5e-4)
        self.assertLessEqual(adapted, 1e-2)
        self.assertGreater(early, 2 * adapted)
        self.assertGreater(fixed, 10 * adapted)
        self.assertLess(adapted_distance, 0.8 * seed_distance)
        self.assertTrue(-40 <= adapted_mean <= -12)


if __name__ == "__main__":
    unittest.main(verbosity=2)
