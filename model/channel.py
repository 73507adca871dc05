# Two-track read channel

import numpy as np

from lakebed_det_model import pack_taps


class Response:
    def __init__(self, main, intertrack, noise):
        self.main = np.array(main, dtype=float)
        self.intertrack = np.array(intertrack, dtype=float)
        self.noise = noise


# Taps in sample units, one row per reader, lags 0 to 2.
# Noise is held near a decision error rate of 2e-3 at step shift 2. The floor in the LMS step leaves every
# tap about 24 LSB low there, and at error rates near 1e-2 the survivors can run away to inverted taps.
PROFILES = (
    Response(main=((11.0, 19.0, 8.0), (10.5, 19.5, 8.5)),
             intertrack=((2.5, 4.0, 1.5), (3.0, 3.5, 1.0)),
             noise=3.2),
    Response(main=((9.0, 19.0, 11.0), (9.5, 18.5, 10.5)),
             intertrack=((2.0, 3.5, 2.0), (2.5, 3.0, 1.5)),
             noise=3.1),
    Response(main=((13.0, 18.0, 6.0), (12.5, 18.5, 6.5)),
             intertrack=((3.0, 4.5, 1.0), (3.5, 4.0, 1.0)),
             noise=3.3),
    Response(main=((11.5, 18.5, 7.5), (11.0, 19.0, 8.0)),
             intertrack=((3.5, 4.5, 1.5), (4.0, 4.0, 1.0)),
             noise=3.1),
)


def response_for(seed_index):
    return PROFILES[seed_index % len(PROFILES)]


def track_levels(symbols):
    return np.stack([2 * ((symbols >> track) & 1) - 1 for track in (0, 1)], axis=1)


def make_sector(response, length, rng):
    # Draw two symbols ahead of the sector, since they reach into its first samples
    symbols = rng.integers(0, 4, length + 2)
    levels = track_levels(symbols)

    # Sum the main-track and intertrack responses
    signal = np.zeros((length, 2))
    for reader in (0, 1):
        for lag in range(3):
            window = levels[2 - lag:2 - lag + length]
            signal[:, reader] += response.main[reader, lag] * window[:, reader]
            signal[:, reader] += response.intertrack[reader, lag] * window[:, 1 - reader]

    # Add noise and quantize
    noisy = signal + rng.normal(0.0, response.noise, (length, 2))
    samples = np.clip(np.floor(noisy + 0.5), -64, 63).astype(np.int64)
    return symbols[2:], samples


def seed_taps(response, taps, main_scale=1.0, intertrack_scale=1.0):
    rows = []
    for reader in (0, 1):
        main = response.main[reader] * main_scale
        intertrack = response.intertrack[reader, :taps - 3] * intertrack_scale
        rows.append([int(np.floor(16 * tap + 0.5)) for tap in np.concatenate([main, intertrack])])
    return rows


def seed_words(rows, upper_bits=0):
    words = []
    for row in rows:
        used = 10 * len(row)
        pattern = (upper_bits >> used) << used
        word = pack_taps(row) | pattern & 0xFFFFFFFFFFFFFFFF
        words += [word & 0xFFFFFFFF, word >> 32]
    return words
