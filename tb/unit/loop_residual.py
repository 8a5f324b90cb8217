#!/usr/bin/env python3
# ============================================================================
# loop_residual.py
# Residual offset of the offset loop model over many seeds
# ============================================================================

import contextlib
import copy
import io
import multiprocessing
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "model"))
import make_cases  # noqa: E402

SEEDS = 32
LIMIT = make_cases.RESIDUAL_LIMIT

# noise of branch a in dB below the signal, branch b 2 dB lower
CONDITIONS = [-24.0, -18.0]


def residuals(job):
    seed, noise = job
    case = copy.deepcopy(next(case for case in make_cases.case_list() if case.name == "cfo_residual"))
    case.seed = seed
    case.channels[0].noise_db = noise
    case.channels[1].noise_db = noise + 2
    with contextlib.redirect_stdout(io.StringIO()):
        result = make_cases.run_case(case)
    table = np.zeros((2, result.reference_symbols))
    for symbol, branch, value in result.residuals:
        table[branch, symbol] = value
    return case.residual_from, table


def main():
    with multiprocessing.Pool(4) as pool:
        for noise in CONDITIONS:
            runs = pool.map(residuals, [(seed, noise) for seed in range(1, SEEDS + 1)])
            first = runs[0][0]
            tables = np.array([table for _, table in runs])
            worst = np.abs(tables[:, :, first:]).max(axis=(1, 2))
            mean = np.abs(tables).mean(axis=(0, 1))
            print(f"noise {noise:.0f} dB, {SEEDS} seeds")
            print("  mean residual by symbol: " + " ".join(f"{value:.4f}" for value in mean))
            print(f"  worst from symbol {first}: {worst.max():.4f} carrier, "
                  f"median {np.median(worst):.4f}, seeds above {LIMIT}: {int((worst > LIMIT).sum())}")


if __name__ == "__main__":
    main()
