#!/usr/bin/env python3
# ============================================================================
# ideal_checks.py
# Cell path model against the ideal channel
# ============================================================================

import argparse
import importlib.util
import re
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from pn_sequence import pn_chip  # noqa: E402

# ============================================================================
# Figures and rules
# ============================================================================

FFT_LENGTH = {0: 1024, 1: 2048, 2: 4096, 3: 8192}

A_P2 = np.sqrt(31) / 5
A_SP = {0: 4 / 3, 1: 4 / 3, 2: 7 / 4, 3: 7 / 4, 4: 7 / 3, 5: 7 / 3, 6: 7 / 3, 7: 7 / 3}

# cell steps for a cell of unit amplitude through a unit channel
LEVEL = 300.0

SEGMENTS = 8
MER_LIMIT_DB = 30.0
CSI_TOLERANCE = 0.10

PP3 = 2
PP4 = 3
PP7 = 6
SIZE_1K = 0
SIZE_8K = 3

# cases expected to fail, each the check of an open weakness
KNOWN_MISSES = set()


def top_taps():
    found = re.search(r"parameter\s+int\s+FI_TAPS\s*=\s*(\d+)",
                      (ROOT / "rtl" / "dcf.sv").read_text())
    if found is None:
        raise RuntimeError("rtl/dcf.sv declares no FI_TAPS default")
    return int(found.group(1))


def load_model(path):
    spec = importlib.util.spec_from_file_location("cell_path_under_test", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


# ============================================================================
# Transmitted cells and channels
# ============================================================================

# w(k) runs over the carriers of the extended mode, so carrier k of 8K takes
# bit k + 48
PRBS_OFFSET = {0: 0, 1: 0, 2: 0, 3: 48}


def reference_bits(fft_size, count):
    # w(k) = w(k-11) xor w(k-9), w(0..10) = 1
    offset = PRBS_OFFSET[fft_size]
    bits = [1] * 11
    for k in range(11, offset + count):
        bits.append(bits[k - 11] ^ bits[k - 9])
    return np.array(bits[offset:offset + count], dtype=np.int64)


# The transmitter takes w(k) and pn(l) from their definitions, never from the
# model under check, so a model with a wrong sequence is seen.
def transmitted(model, fft_size, pilot, kind, index, rng):
    kmax = model.KMAX[fft_size]
    k = np.arange(kmax + 1)
    levels = np.array([-3, -1, 1, 3])
    cells = (rng.choice(levels, kmax + 1) + 1j * rng.choice(levels, kmax + 1)) / np.sqrt(10)
    sign = 1 - 2 * (reference_bits(fft_size, kmax + 1) ^ pn_chip(index))
    if kind == model.SYM_P2:
        pilots = (k % 3 == 0) | (k == kmax)
        cells[pilots] = A_P2 * sign[pilots]
    else:
        dx, dy = model.PATTERN[pilot]
        pilots = (k % (dx * dy) == dx * (index % dy)) | (k == 0) | (k == kmax)
        cells[pilots] = A_SP[pilot] * sign[pilots]
    return cells


def flat(kmax):
    return np.ones(kmax + 1, dtype=complex)


def two_path(kmax, delay, gain):
    k = np.arange(kmax + 1)
    return 1 + gain * np.exp(-2j * np.pi * k * delay / FFT_LENGTH[SIZE_8K])


def window_move(kmax, fft_size, samples):
    # Carrier k sits at bin k - Kmax/2 from the band center, so a window that
    # starts d samples later turns it by 2 pi (k - Kmax/2) d / N.
    k = np.arange(kmax + 1) - kmax // 2
    return np.exp(2j * np.pi * k * samples / FFT_LENGTH[fft_size])


def echoes(kmax):
    # delays short enough that the two-tap interpolation over Dx = 24 stays
    # below the estimate step
    return two_path(kmax, 10, 0.5j), two_path(kmax, 16, -0.4)


def received(cells, response):
    values = LEVEL * response * cells
    re = np.clip(np.round(values.real), -2048, 2047).astype(np.int64)
    im = np.clip(np.round(values.imag), -2048, 2047).astype(np.int64)
    return np.stack([re, im], axis=1)


# ============================================================================
# Measurement
# ============================================================================

class Result:
    def __init__(self):
        self.mer_worst = np.inf
        self.mer_where = ""
        self.csi_worst = 0.0
        self.csi_where = ""
        self.missing = []
        self.failing = []

    def add(self, name, outputs, cells, responses):
        count = len(outputs)
        if count != len(cells) or [o[3] for o in outputs] != list(range(count)):
            self.missing.append(name)
            return
        dmp = np.array([complex(sign12(o[0]), sign12(o[1])) for o in outputs])
        csi = np.array([o[2] for o in outputs], dtype=float)
        sent = cells[:count]

        # equalized cells, dmp / (8 csi)
        equalized = np.zeros(count, dtype=complex)
        nonzero = csi > 0
        equalized[nonzero] = dmp[nonzero] / (8 * csi[nonzero])
        error = np.abs(equalized - sent) ** 2
        power = np.abs(sent) ** 2
        bounds = np.linspace(0, count, SEGMENTS + 1).astype(int)
        symbol_worst = np.inf
        for segment in range(SEGMENTS):
            part = slice(bounds[segment], bounds[segment + 1])
            mer = 10 * np.log10(power[part].sum() / max(error[part].sum(), 1e-30))
            symbol_worst = min(symbol_worst, mer)
            if mer < self.mer_worst:
                self.mer_worst = mer
                self.mer_where = f"{name}, carriers {bounds[segment]} to {bounds[segment + 1] - 1}"

        # CSI against (|Ha|^2 + |Hb|^2) (LEVEL / 8)^2 / 64
        ideal = (np.abs(responses[0][:count]) ** 2 + np.abs(responses[1][:count]) ** 2) * \
            (LEVEL / 8) ** 2 / 64
        excess = np.abs(csi - ideal) / (CSI_TOLERANCE * ideal + 1)
        worst = int(np.argmax(excess))
        if symbol_worst < MER_LIMIT_DB or excess[worst] > 1:
            self.failing.append(name)
        if excess[worst] > self.csi_worst:
            self.csi_worst = excess[worst]
            self.csi_where = f"{name}, carrier {worst}: {int(csi[worst])} for {ideal[worst]:.1f}"

    def passed(self):
        return not self.missing and self.mer_worst >= MER_LIMIT_DB and self.csi_worst <= 1

    def summary(self):
        if self.missing:
            return "cells missing or out of order in " + ", ".join(self.missing)
        text = (f"MER {self.mer_worst:.1f} dB in the worst eighth ({self.mer_where}), "
                f"CSI error {self.csi_worst:.2f} of its tolerance ({self.csi_where})")
        if self.failing:
            text += "; failing: " + ", ".join(self.failing)
        return text


def sign12(value):
    return value - 4096 if value >= 2048 else value


# ============================================================================
# Scene: one model, one configuration, both branches
# ============================================================================

class Scene:
    def __init__(self, model, taps, fft_size, pilot, seed):
        self.model = model
        self.path = model.CellPath(taps)
        self.fft_size = fft_size
        self.pilot = pilot
        self.kmax = model.KMAX[fft_size]
        self.rng = np.random.default_rng(seed)

    def configure(self, fft_size, pilot):
        self.fft_size = fft_size
        self.pilot = pilot
        self.kmax = self.model.KMAX[fft_size]

    def send(self, kind, index, responses, moves=(0, 0)):
        tag = dict(frame_start=int(index == 0), kind=kind, index=index, fft_size=self.fft_size,
                   pilot=self.pilot, move_a=moves[0], move_b=moves[1])
        cells = transmitted(self.model, self.fft_size, self.pilot, kind, index, self.rng)
        outputs = self.path.symbol(tag, received(cells, responses[0]), received(cells, responses[1]))
        return outputs, cells


def kinds_of(model, symbols, first_data):
    return [(model.SYM_P2 if index < first_data else model.SYM_DATA, index)
            for index in range(symbols)]


# ============================================================================
# Cases
# ============================================================================

def after_clear(model, taps, responses):
    # 8K PP2 fills the store, then 8K PP7 clears it ahead of a first P2
    scene = Scene(model, taps, SIZE_8K, 1, seed=11)
    for kind, index in kinds_of(model, 3, 2):
        scene.send(kind, index, responses)
    scene.configure(SIZE_8K, PP7)
    result = Result()
    for kind, index in kinds_of(model, 4, 2):
        outputs, cells = scene.send(kind, index, responses)
        result.add(f"symbol {index}", outputs, cells, responses)
    return result


def first_p2_after_clear(model, taps):
    kmax = model.KMAX[SIZE_8K]
    return after_clear(model, taps, (flat(kmax), flat(kmax)))


def first_p2_after_clear_two_paths(model, taps):
    return after_clear(model, taps, echoes(model.KMAX[SIZE_8K]))


def new_p1_position(model, taps):
    # the next frame's window starts one sample later
    kmax = model.KMAX[SIZE_8K]
    responses = echoes(kmax)
    scene = Scene(model, taps, SIZE_8K, PP3, seed=12)
    scene.configure(SIZE_8K, PP3)
    for kind, index in kinds_of(model, 6, 2):
        scene.send(kind, index, responses)
    turn = window_move(kmax, SIZE_8K, 1)
    moved = (responses[0] * turn, responses[1] * turn)
    result = Result()
    for kind, index in kinds_of(model, 4, 2):
        outputs, cells = scene.send(kind, index, moved)
        result.add(f"next frame symbol {index}", outputs, cells, moved)
    return result


def moving_windows(model, taps, moves, seed, first_checked):
    # moves: {symbol index: (move of branch A, move of branch B)}
    kmax = model.KMAX[SIZE_8K]
    responses = echoes(kmax)
    scene = Scene(model, taps, SIZE_8K, PP3, seed=seed)
    scene.configure(SIZE_8K, PP3)
    total = [0, 0]
    result = Result()
    for kind, index in kinds_of(model, 12, 2):
        step = moves.get(index, (0, 0))
        total = [total[0] + step[0], total[1] + step[1]]
        now = tuple(responses[branch] * window_move(kmax, SIZE_8K, total[branch])
                    for branch in range(2))
        outputs, cells = scene.send(kind, index, now, step)
        if index >= first_checked:
            result.add(f"symbol {index}", outputs, cells, now)
    return result


def timing_move_in_frame(model, taps):
    # fine timing moves both windows one sample later from data symbol 5 on
    return moving_windows(model, taps, {5: (1, 1)}, seed=13, first_checked=5)


def opposite_moves_in_frame(model, taps):
    # branch A moves later at symbols 5 and 6, branch B earlier at symbols 5
    # and 8, and A back at symbol 9
    moves = {5: (1, -1), 6: (1, 0), 8: (0, -1), 9: (-1, 0)}
    return moving_windows(model, taps, moves, seed=14, first_checked=5)


def frame_past_64(model, taps):
    # 1K PP4 frame of 16 P2 and 85 data symbols, checked from l = 64 on,
    # where pn(l) first differs from pn(l mod 64)
    kmax = model.KMAX[SIZE_1K]
    responses = (two_path(kmax, 10, 0.5j), two_path(kmax, 16, -0.4))
    scene = Scene(model, taps, SIZE_1K, PP4, seed=15)
    scene.configure(SIZE_1K, PP4)
    result = Result()
    for kind, index in kinds_of(model, 101, 16):
        outputs, cells = scene.send(kind, index, responses)
        if index >= 64:
            result.add(f"symbol {index}", outputs, cells, responses)
    return result


CASES = [
    ("first_p2_after_clear", first_p2_after_clear),
    ("first_p2_after_clear_two_paths", first_p2_after_clear_two_paths),
    ("new_p1_position", new_p1_position),
    ("timing_move_in_frame", timing_move_in_frame),
    ("opposite_moves_in_frame", opposite_moves_in_frame),
    ("frame_past_64", frame_past_64),
]


# ============================================================================
# Run
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", type=Path, default=ROOT / "model" / "cell_path.py",
                        help="cell path model to check")
    parser.add_argument("--taps", type=int, default=None, help="FI_TAPS, the top's by default")
    arguments = parser.parse_args()

    model = load_model(arguments.model)
    taps = arguments.taps if arguments.taps is not None else top_taps()
    print(f"model {arguments.model}, {taps} taps, MER at least {MER_LIMIT_DB:.0f} dB in every "
          f"eighth of the band, CSI within {100 * CSI_TOLERANCE:.0f}% plus 1 step")

    failed = False
    for name, case in CASES:
        result = case(model, taps)
        passed = result.passed()
        if name in KNOWN_MISSES:
            verdict = "FAIL" if passed else "MISS"
            failed |= passed
        else:
            verdict = "PASS" if passed else "FAIL"
            failed |= not passed
        note = " (listed as a miss, but passes)" if name in KNOWN_MISSES and passed else ""
        print(f"{verdict:4}  {name}: {result.summary()}{note}")

    verdict = "FAIL" if failed else "PASS"
    if KNOWN_MISSES:
        verdict += " (listed misses, still failing as listed: " + ", ".join(sorted(KNOWN_MISSES)) + ")"
    print("ideal checks: " + verdict)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
