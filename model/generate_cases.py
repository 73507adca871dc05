#!/usr/bin/env python3
# Lakebed-DET test case generator

import argparse
import pathlib
import sys

import numpy as np

import channel
import lakebed_det_model as model

ID_BASE = 0x4C424400
END_MARK = 0xE0F0E0F0
UPPER_PATTERN = 0xA5A5A5A5A5A5A5A5

# Scale the seeds away from the channel so that the LMS has work to do
SEED_MAIN_SCALE = 0.8
SEED_INTERTRACK_SCALE = 0.0


class Case:
    def __init__(self, random_seed, seeds, sectors):
        self.random_seed = random_seed
        self.seeds = seeds
        self.sectors = sectors


# Park every tap a few LSBs inside the 10-bit range, alternately high and low, so
# that the fastest LMS step drives taps into both saturation limits
EXTREME_SEED_INDEX = 0x26
INVERTED_SEED_INDEX = 0x27
EXTREME_TAP = 508

# Give reader 0 a lag-0 response below the tap range, on the main track (an inverted
# channel) at one index and on the intertrack at the other, so that the LMS keeps
# pushing that tap down. The seeds match the channel except for that tap, which is
# parked at -512 and at -480.
HOT_MAIN_SEED_INDEX = 0x28
HOT_INTERTRACK_SEED_INDEX = 0x29
HOT_RESPONSES = {
    HOT_MAIN_SEED_INDEX: channel.Response(main=((-33.0, -9.0, -3.0), (10.5, 19.5, 8.5)),
                                          intertrack=((-2.5, -3.0, -1.0), (3.0, 3.5, 1.0)),
                                          noise=3.0),
    HOT_INTERTRACK_SEED_INDEX: channel.Response(main=((10.0, 12.0, 0.5), (10.5, 19.5, 8.5)),
                                                intertrack=((-36.0, 0.0, 0.0), (3.0, 3.5, 1.0)),
                                                noise=1.5),
}
HOT_TAPS = {HOT_MAIN_SEED_INDEX: (0, -512), HOT_INTERTRACK_SEED_INDEX: (3, -480)}

# Fix the first two symbols of the intertrack sector at 1 and 2. The decided path is
# then in state 9 at symbol 1, and its first LMS step (-1 at shift 7) takes the parked
# tap across -480 from that state.
FIXED_START = {HOT_INTERTRACK_SEED_INDEX: (1, 2)}

# Seeds are (index, pattern above the taps), sectors are (index, CTRL, symbols)
CASES = {
    "smoke": Case(
        random_seed=101,
        seeds=[(0x00, False)],
        sectors=[(0x00, 0x21, 300)],
    ),
    "workload": Case(
        random_seed=202,
        seeds=[(0x12, False), (0x47, True)],
        sectors=[(0x12, 0x21, 1500), (0x47, 0x21, 1531), (0x12, 0x21, 1478), (0x47, 0x21, 1509)],
    ),
    "sector_ends": Case(
        random_seed=303,
        seeds=[(0x21, True), (0x22, False), (0x23, False), (0x25, True), (EXTREME_SEED_INDEX, False),
               (INVERTED_SEED_INDEX, False), (HOT_MAIN_SEED_INDEX, False), (HOT_INTERTRACK_SEED_INDEX, False)],
        sectors=[
            (0x21, 0x21, 64 * 3 + 1),
            (0x22, 0x01, 64 * 4 + 2),
            (0x23, 0x20, 64 * 4 + 5),
            (0x21, 0x71, 64 * 3 + 64),
            (0x25, 0x21, 0),
            (0x25, 0x31, 40),
            (0x22, 0x21, 200),
            (EXTREME_SEED_INDEX, 0x01, 150),
            (INVERTED_SEED_INDEX, 0x01, 150),
            (HOT_MAIN_SEED_INDEX, 0x21, 100),
            (HOT_INTERTRACK_SEED_INDEX, 0x71, 24),
        ],
    ),
    "lead": Case(
        random_seed=404,
        seeds=[(0x03, True), (0x14, False), (0x25, False), (0x36, True), (0x47, False), (0x58, False)],
        sectors=[(0x03, 0x21, 300), (0x14, 0x21, 311), (0x25, 0x21, 289),
                 (0x36, 0x21, 305), (0x47, 0x21, 296), (0x58, 0x21, 302)],
    ),
}


# Pass the draws of make_sector through with the first data symbols replaced. It
# draws two symbols ahead of the sector, so the replaced ones start at index 2.
class FixedStart:
    def __init__(self, rng, symbols):
        self.rng = rng
        self.symbols = symbols

    def integers(self, low, high, size):
        drawn = self.rng.integers(low, high, size)
        drawn[2:2 + len(self.symbols)] = self.symbols
        return drawn

    def normal(self, mean, deviation, size):
        return self.rng.normal(mean, deviation, size)


def response_for(seed_index):
    return HOT_RESPONSES.get(seed_index, channel.response_for(seed_index))


def sample_word(sample):
    return (int(sample[0]) & 0x7F) | (int(sample[1]) & 0x7F) << 7


def bit_errors(symbols, data):
    difference = np.asarray(symbols, dtype=np.int64) ^ np.asarray(data, dtype=np.int64)
    return int(((difference & 1) + (difference >> 1)).sum())


def preload_words(seed_index, taps, with_pattern):
    if seed_index in (EXTREME_SEED_INDEX, INVERTED_SEED_INDEX):
        sign = 1 if seed_index == EXTREME_SEED_INDEX else -1
        rows = [[sign * EXTREME_TAP * (1 - 2 * ((tap + reader) % 2)) for tap in range(taps)] for reader in (0, 1)]
        return channel.seed_words(rows, UPPER_PATTERN if with_pattern else 0)
    if seed_index in HOT_TAPS:
        rows = channel.seed_taps(HOT_RESPONSES[seed_index], taps)
        tap, value = HOT_TAPS[seed_index]
        rows[0][tap] = value
        return channel.seed_words(rows, UPPER_PATTERN if with_pattern else 0)
    response = channel.response_for(seed_index)
    rows = channel.seed_taps(response, taps, SEED_MAIN_SCALE, SEED_INTERTRACK_SCALE)
    return channel.seed_words(rows, UPPER_PATTERN if with_pattern else 0)


def build_case(name, taps, verbose=False):
    case = CASES[name]
    rng = np.random.default_rng(case.random_seed)
    detector = model.Detector(taps)
    store = model.SeedStore()
    words = [ID_BASE | taps, len(case.seeds)]

    # Preload the seed sets
    for seed_index, with_pattern in case.seeds:
        seed = preload_words(seed_index, taps, with_pattern)
        store.write_set(seed_index, seed)
        words += [seed_index] + seed

    # Run the sectors in order through one seed store
    words.append(len(case.sectors))
    total_errors = 0
    for number, (seed_index, ctrl, length) in enumerate(case.sectors):
        draws = FixedStart(rng, FIXED_START[seed_index]) if seed_index in FIXED_START else rng
        data, samples = channel.make_sector(response_for(seed_index), length, draws)
        result = detector.run_sector(samples, seed_index, ctrl, store)
        errors = bit_errors(result.symbols, data)
        total_errors += errors
        words += [seed_index, ctrl, length]
        words += [sample_word(sample) for sample in samples]
        words += [int(symbol) for symbol in result.symbols]
        words += result.saved_words
        if verbose:
            print(f"  {name} sector {number}: index {seed_index:#04x} CTRL {ctrl:#04x} "
                  f"{length} symbols, {errors} bit errors against the channel data")

    words.append(END_MARK)
    return words, total_errors


def main():
    parser = argparse.ArgumentParser(description="Write the Lakebed-DET test cases.")
    parser.add_argument("--taps", type=int, choices=(4, 5, 6), default=4)
    parser.add_argument("--out", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases")
    arguments = parser.parse_args()

    arguments.out.mkdir(parents=True, exist_ok=True)
    total_words = 0
    for name in CASES:
        print(f"generating {name}.hex with TAPS = {arguments.taps}", flush=True)
        words, _ = build_case(name, arguments.taps, verbose=True)
        path = arguments.out / f"{name}.hex"
        path.write_text("".join(f"{word:08x}\n" for word in words))
        total_words += len(words)
        print(f"wrote {path} ({len(words)} words)", flush=True)
    print(f"done: {total_words} words in {len(CASES)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
