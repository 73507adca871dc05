# Lakebed-DET reference model

from collections import deque

import numpy as np

STATES = 16
BLOCK_LENGTH = 64
METRIC_MODULUS = 4096
SEED_BASE = 0x400
SEED_SETS = 256


# Number formats

def saturate(value, low, high):
    return np.clip(value, low, high)


def branch_error(sample, expected):
    return saturate((16 * sample - expected) >> 4, -16, 15)


def lms_tap(tap, sign, error, shift):
    return saturate(tap + ((sign * error) >> shift), -512, 511)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def metric_less(a, b):
    return (a - b) % METRIC_MODULUS >= METRIC_MODULUS // 2


def decode_ctrl(ctrl):
    return bool(ctrl & 1), (ctrl >> 4) & 7


# Trellis

def level(symbol, track):
    return 2 * ((symbol >> track) & 1) - 1


def tap_signs(taps, reader, symbols):
    main = [level(symbols[lag], reader) for lag in range(3)]
    intertrack = [level(symbols[lag], 1 - reader) for lag in range(taps - 3)]
    return main + intertrack


# Index the triple (x(n), x(n-1), x(n-2)) as 16 x(n) + 4 x(n-1) + x(n-2)
def sign_table(taps):
    table = np.zeros((64, 2, taps), dtype=np.int64)
    for triple in range(64):
        symbols = (triple >> 4, (triple >> 2) & 3, triple & 3)
        for reader in range(2):
            table[triple, reader] = tap_signs(taps, reader, symbols)
    return table


# Number branch b = 4s + w from p = b mod 16 to s, so that b is also its triple index
BRANCH_SOURCE = np.arange(64) % STATES
STATE_INDEX = np.arange(STATES)


# Seed store

def pack_taps(taps):
    word = 0
    for position, tap in enumerate(taps):
        word |= (int(tap) & 0x3FF) << (10 * position)
    return word


def unpack_taps(word, taps):
    return [to_signed(word >> (10 * position), 10) for position in range(taps)]


class SeedStore:
    def __init__(self):
        self.words = [[None] * 4 for _ in range(SEED_SETS)]

    def write_register(self, address, value):
        index, word = divmod(address - SEED_BASE, 4)
        self.words[index][word] = value & 0xFFFFFFFF

    def read_register(self, address):
        index, word = divmod(address - SEED_BASE, 4)
        return self.words[index][word]

    def write_set(self, index, words):
        for word, value in enumerate(words):
            self.write_register(SEED_BASE + 4 * index + word, value)

    def read_set(self, index):
        return list(self.words[index])

    def load(self, index, taps):
        words = self.words[index]
        if None in words:
            raise ValueError(f"seed set {index:#04x} was never written")
        bank_words = (words[0] | words[1] << 32, words[2] | words[3] << 32)
        return np.array([unpack_taps(word, taps) for word in bank_words], dtype=np.int64)

    # Write the bits above the taps as zero
    def save(self, index, coefficient_set):
        for bank, taps in enumerate(coefficient_set):
            word = pack_taps(taps)
            self.words[index][2 * bank] = word & 0xFFFFFFFF
            self.words[index][2 * bank + 1] = word >> 32


# Traceback

def trace_step(decisions, symbol, state):
    return 4 * (state % 4) + int(decisions[symbol][state])


def block_traceback(decisions, best_state):
    length = len(decisions)
    last_block = -(-length // BLOCK_LENGTH) - 1
    symbols = [0] * length

    # Decode blocks up to c-3 after training over the next block from state 0
    for block in range(last_block - 2):
        state = 0
        for symbol in range(BLOCK_LENGTH * (block + 2) - 1, BLOCK_LENGTH * (block + 1) - 1, -1):
            state = trace_step(decisions, symbol, state)
        for symbol in range(BLOCK_LENGTH * (block + 1) - 1, BLOCK_LENGTH * block - 1, -1):
            symbols[symbol] = state >> 2
            state = trace_step(decisions, symbol, state)

    # Decode the last three blocks from the best final state
    state = best_state
    for symbol in range(length - 1, BLOCK_LENGTH * max(last_block - 2, 0) - 1, -1):
        symbols[symbol] = state >> 2
        state = trace_step(decisions, symbol, state)

    return symbols


def best_final_state(path_metrics):
    best = 0
    for state in range(1, STATES):
        if metric_less(int(path_metrics[state]), int(path_metrics[best])):
            best = state
    return best


# Detector

class SectorResult:
    def __init__(self, symbols, decisions, best_state, saved_set, saved_words):
        self.symbols = symbols
        self.decisions = decisions
        self.best_state = best_state
        self.saved_set = saved_set
        self.saved_words = saved_words


class Detector:
    def __init__(self, taps=6):
        if taps not in (4, 5, 6):
            raise ValueError(f"TAPS must be 4, 5 or 6, not {taps}")
        self.taps = taps
        self.signs = sign_table(taps)

    def run_sector(self, samples, seed_index, ctrl, store, observer=None):
        samples = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
        lms_enable, shift = decode_ctrl(ctrl)

        # Load the seed into every state
        seed = store.load(seed_index, self.taps)
        sets = np.repeat(seed[np.newaxis], STATES, axis=0)

        # Keep the sets after symbols n-3, n-2 and n-1, because the branch metrics use the oldest
        aged_sets = deque([sets, sets, sets])

        # Clear the metrics and the survivor histories x(n-2), x(n-3) and errors q1, q2
        path_metrics = np.zeros(STATES, dtype=np.int64)
        history = np.zeros((STATES, 2), dtype=np.int64)
        newer_errors = np.zeros((STATES, 2), dtype=np.int64)
        older_errors = np.zeros((STATES, 2), dtype=np.int64)
        decisions = np.zeros((len(samples), STATES), dtype=np.int64)

        for n, sample in enumerate(samples):
            # Form branch errors from the sets after symbol n-3
            source_sets = aged_sets[0][BRANCH_SOURCE]
            expected = (source_sets * self.signs).sum(axis=2)
            errors = branch_error(sample[np.newaxis, :], expected)
            branch_metrics = (errors * errors).sum(axis=1)

            # Add, compare and select
            candidates = ((path_metrics[BRANCH_SOURCE] + branch_metrics) % METRIC_MODULUS).reshape(STATES, 4)
            choice = np.zeros(STATES, dtype=np.int64)
            best = candidates[:, 0].copy()
            for w in range(1, 4):
                smaller = metric_less(candidates[:, w], best)
                choice = np.where(smaller, w, choice)
                best = np.where(smaller, candidates[:, w], best)
            path_metrics = best
            decisions[n] = choice
            predecessor = 4 * (STATE_INDEX % 4) + choice

            # Inherit the winner's set and step it on the error of symbol n-2
            inherited = aged_sets[2][predecessor]
            if lms_enable:
                triple = 16 * choice + 4 * history[predecessor, 0] + history[predecessor, 1]
                error = older_errors[predecessor][:, :, np.newaxis]
                inherited = lms_tap(inherited, self.signs[triple], error, shift)

            # Take over the survivor history and errors
            history = np.stack([choice, history[predecessor, 0]], axis=1)
            older_errors = newer_errors[predecessor]
            newer_errors = errors[4 * STATE_INDEX + choice]

            aged_sets.append(inherited)
            aged_sets.popleft()

            if observer is not None:
                observer(n, branch_metrics, choice, path_metrics, aged_sets[2])

        # Save the best state's set and decode
        best_state = best_final_state(path_metrics)
        saved_set = aged_sets[2][best_state].copy()
        store.save(seed_index, saved_set)
        symbols = block_traceback(decisions, best_state)
        return SectorResult(symbols, decisions, best_state, saved_set, store.read_set(seed_index))
