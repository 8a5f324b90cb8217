#!/usr/bin/env python3
# ============================================================================
# p1_position.py
# P1 position error of the detector model over many seeds
# ============================================================================

import collections
import multiprocessing
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import front_end  # noqa: E402
from front_end_case import make_signal  # noqa: E402

SEEDS = 60

# offset in P1 carrier spacings, added-noise SNR in dB (None for none), rms
CONDITIONS = [
    (0.0, None, 400),
    (0.3, None, 400),
    (0.3, 20, 400),
    (0.2, None, 1200),
    (0.1, None, 150),
    (0.3, 10, 400),
]


def position_error(job):
    seed, offset, snr, rms = job
    rng = np.random.default_rng(seed)
    layout = [("data", 1500), ("p1", 2048), ("data", 600)]
    samples_i, samples_q, p1_ends = make_signal(rng, layout, rms, offset / 1024,
                                                200.0 if snr is None else snr)
    detector = front_end.P1Detector()
    for n in range(len(samples_i)):
        event = detector.push(n, int(samples_i[n]), int(samples_q[n]))
        if event is not None:
            return event[0] - p1_ends[0]
    return None


def main():
    print("{:>8} {:>6} {:>6}  {}".format("offset", "snr", "rms", "error: cases"))
    with multiprocessing.Pool(4) as pool:
        for offset, snr, rms in CONDITIONS:
            jobs = [(seed, offset, snr, rms) for seed in range(SEEDS)]
            histogram = collections.Counter(pool.map(position_error, jobs))
            text = ", ".join("{}: {}".format(key, histogram[key])
                             for key in sorted(histogram, key=lambda key: (key is None, key or 0)))
            print("{:>8} {:>6} {:>6}  {}".format(offset, "none" if snr is None else snr, rms, text))


if __name__ == "__main__":
    main()
