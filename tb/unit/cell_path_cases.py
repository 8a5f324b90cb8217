#!/usr/bin/env python3
# ============================================================================
# cell_path_cases.py
# Writes the cell-path bench cases from the model
# ============================================================================

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import cell_path as model  # noqa: E402
from pn_sequence import pn_chip  # noqa: E402

CASES = ROOT / "tests" / "cases"

A_P2 = np.sqrt(31) / 5
A_SP = {0: 4 / 3, 1: 4 / 3, 2: 7 / 4, 3: 7 / 4, 4: 7 / 3, 5: 7 / 3, 6: 7 / 3, 7: 7 / 3}

# entries of the sequencer's tag FIFO
TAG_DEPTH = 8


# ============================================================================
# Cells
# ============================================================================

def transmitted(fft_size, pilot, kind, index, rng, qam=16):
    kmax = model.KMAX[fft_size]
    k = np.arange(kmax + 1)
    side = int(np.sqrt(qam))
    levels = 2 * np.arange(side) - (side - 1)
    scale = np.sqrt(2 * np.mean(levels ** 2))
    cells = (rng.choice(levels, kmax + 1) + 1j * rng.choice(levels, kmax + 1)) / scale
    sign = 1 - 2 * (model.reference_bits(fft_size) ^ model.pn_bit(index))
    if kind == model.SYM_P2:
        pilots = (k % 3 == 0) | (k == kmax)
        cells[pilots] = A_P2 * sign[pilots]
    else:
        dx, dy = model.PATTERN[pilot]
        pilots = (k % (dx * dy) == dx * (index % dy)) | (k == 0) | (k == kmax)
        cells[pilots] = A_SP[pilot] * sign[pilots]
    return cells


class Channel:
    def __init__(self, rng, level, echoes, doppler):
        self.level = level
        self.echoes = echoes
        self.doppler = doppler
        self.rng = rng
        self.symbol = 0

    def apply(self, cells, turn=None):
        # turn: the ramp of a window moved inside the frame, if any
        k = np.arange(len(cells))
        response = np.zeros(len(cells), dtype=complex)
        for delay, gain in self.echoes:
            phase = 2 * np.pi * self.doppler * self.symbol * delay
            response += gain * np.exp(-2j * np.pi * k * delay / 8192 + 1j * phase)
        self.symbol += 1
        if turn is not None:
            response = response * turn
        noise = self.rng.standard_normal(len(cells)) + 1j * self.rng.standard_normal(len(cells))
        received = self.level * (response * cells + 0.01 * noise)
        re = np.clip(np.round(received.real), -2048, 2047).astype(np.int64)
        im = np.clip(np.round(received.imag), -2048, 2047).astype(np.int64)
        return np.stack([re, im], axis=1)


def random_cells(count, rng):
    return rng.integers(-2048, 2048, size=(count, 2))


# ============================================================================
# Case writer
# ============================================================================

class Case:
    def __init__(self, taps):
        self.path = model.CellPath(taps)
        self.stimulus = []
        self.expected = []
        self.cells = 0
        self.missing = 0
        self.pending = []
        self.fft_size = None
        self.pilot = None

    def configure(self, fft_size, pilot):
        # the point at which the top would apply this configuration at a P1
        self.fft_size = fft_size
        self.pilot = pilot
        self.stimulus.append(f"// P1 {fft_size} {pilot}")

    def push(self, kind, index, moves=(0, 0)):
        self.stimulus.append(f"T {int(index == 0)} {kind} {index} {moves[0]} {moves[1]} "
                             f"{pn_chip(index)} {self.fft_size} {self.pilot}")
        self.pending.append(dict(frame_start=int(index == 0), kind=kind, index=index,
                                 fft_size=self.fft_size, pilot=self.pilot,
                                 move_a=moves[0], move_b=moves[1]))

    def idle(self, cycles):
        self.stimulus.append(f"W {cycles}")

    def send(self, cells_a, cells_b, carriers=None, push_after=None):
        # push_after: a tag pushed in the cycle after carrier 0's handshake,
        # the cycle in which carrier 0 pops its own tag
        tag = self.pending.pop(0) if self.pending else None
        if tag is None:
            self.missing += 1
        count = len(cells_a)
        carriers = range(count) if carriers is None else carriers
        first = self.cells
        for position, carrier in enumerate(carriers):
            a = cells_a[position]
            b = cells_b[position]
            self.stimulus.append("D %d %03x %03x %03x %03x" % (
                carrier, a[0] & 0xfff, a[1] & 0xfff, b[0] & 0xfff, b[1] & 0xfff))
            if position == 0 and push_after is not None:
                self.push(*push_after)
        self.cells += count
        outputs = self.path.symbol(tag, cells_a, cells_b)
        for re, im, csi, carrier in outputs:
            self.expected.append("%d %03x %03x %02x %d" % (
                first + carrier, re & 0xfff, im & 0xfff, csi, carrier))

    def write(self, stimulus, expected, overflow):
        header = "// generated by tb/unit/cell_path_cases.py"
        notes = ["// T frame_start kind index move_a move_b pn fft_size pilot",
                 "// a P1 line marks where the top applies a frame's fft_size and pilot"]
        self.stimulus.append(f"E {self.missing} {int(overflow)} {len(self.expected)}")
        (CASES / stimulus).write_text("\n".join([header] + notes + self.stimulus) + "\n")
        (CASES / expected).write_text("\n".join([f"{header}, {self.path.taps} taps"] +
                                                 self.expected) + "\n")


def frame(case, rng, fft_size, pilot, kinds, channels, ahead=1):
    # kinds: list of (kind, index)
    case.configure(fft_size, pilot)
    queue = list(kinds)
    for kind, index in queue[:ahead]:
        case.push(kind, index)
    for position, (kind, index) in enumerate(queue):
        if position + ahead < len(queue):
            next_kind, next_index = queue[position + ahead]
            case.push(next_kind, next_index)
        cells = transmitted(fft_size, pilot, kind, index, rng)
        case.send(channels[0].apply(cells), channels[1].apply(cells))


def window_turn(fft_size, samples):
    # a window d samples later turns carrier k by 2 pi (k - Kmax/2) d / N
    kmax = model.KMAX[fft_size]
    bins = np.arange(kmax + 1) - kmax // 2
    return np.exp(2j * np.pi * bins * samples / (1024 << fft_size))


def moved_frame(case, rng, fft_size, pilot, kinds, moves, channels, offsets, ahead=1):
    # moves: {symbol index: (move of branch A, move of branch B)}; offsets
    # holds the window position of each branch and is carried on
    case.configure(fft_size, pilot)
    queue = [(kind, index, moves.get(index, (0, 0))) for kind, index in kinds]
    for kind, index, step in queue[:ahead]:
        case.push(kind, index, step)
    for position, (kind, index, step) in enumerate(queue):
        if position + ahead < len(queue):
            next_kind, next_index, next_step = queue[position + ahead]
            case.push(next_kind, next_index, next_step)
        for branch in range(2):
            offsets[branch] += step[branch]
        cells = transmitted(fft_size, pilot, kind, index, rng)
        case.send(channels[0].apply(cells, window_turn(fft_size, offsets[0])),
                  channels[1].apply(cells, window_turn(fft_size, offsets[1])))


def channels_for(rng, level):
    first = Channel(rng, level, [(0, 1.0), (37, 0.45j), (160, -0.2)], 0.0004)
    second = Channel(rng, level, [(3, 0.8), (90, -0.5 + 0.2j)], -0.0003)
    return first, second


P2, DATA, VOID = model.SYM_P2, model.SYM_DATA, model.SYM_VOID


def main_case(taps, seed):
    rng = np.random.default_rng(seed)
    case = Case(taps)
    ch = channels_for(rng, 300.0)

    # 2K PP7 with P2 symbols, pn(1) = 1
    frame(case, rng, 1, 6, [(P2, 0), (P2, 1), (P2, 2), (DATA, 3), (DATA, 4), (DATA, 5),
                            (DATA, 6), (DATA, 7)], ch, ahead=3)

    # void symbol, then a symbol with no tag
    case.push(VOID, 8)
    cells = transmitted(1, 6, DATA, 8, rng)
    case.send(ch[0].apply(cells), ch[1].apply(cells))
    case.idle(40)
    case.send(ch[0].apply(cells), ch[1].apply(cells))

    # 8K PP2: data symbols 4 and 5 carry pn = 1
    frame(case, rng, 3, 1, [(P2, 0), (P2, 1)] + [(DATA, l) for l in range(2, 8)], ch)

    # 8K PP7: first P2 symbol after a store clear, then a next frame on the kept store
    frame(case, rng, 3, 6, [(P2, 0), (P2, 1), (DATA, 2)], ch)
    frame(case, rng, 3, 6, [(P2, 0), (P2, 1), (DATA, 2)], ch)

    # 1K PP6: last carrier beyond the last grid point
    frame(case, rng, 0, 5, [(P2, 0), (DATA, 1), (DATA, 2), (DATA, 3)], ch)

    # 4K PP1: grid points in u_store0 and u_store1
    frame(case, rng, 2, 0, [(P2, 0), (DATA, 1), (DATA, 2), (DATA, 3), (DATA, 4)], ch)

    # 1K PP8, then tags of the same size and pattern after a P1 keep the store
    frame(case, rng, 0, 7, [(P2, 0)] + [(DATA, l) for l in range(1, 18)], ch, ahead=2)
    frame(case, rng, 0, 7, [(DATA, l) for l in range(18, 21)], ch)

    # data symbols of a new pattern before its first P2, then full scale cells
    loud = channels_for(rng, 1400.0)
    frame(case, rng, 1, 2, [(DATA, 5), (DATA, 6), (P2, 0), (DATA, 1), (DATA, 2)], loud)
    for index in (3, 4):
        case.push(DATA, index)
        case.send(random_cells(1705, rng), random_cells(1705, rng))

    # a carrier out of order drops the rest of its symbol
    case.push(DATA, 5)
    cells = transmitted(1, 2, DATA, 5, rng)
    order = list(range(0, 700)) + list(range(701, 1705))
    received = (ch[0].apply(cells), ch[1].apply(cells))
    send_cut(case, received, order)

    # core reset four cycles after the handshake of carrier 300
    reset_mid_symbol(case, rng, ch, 301)

    # a tag pushed in the cycle of each pop, with 1 to TAG_DEPTH tags waiting
    case.configure(0, 3)
    pushed = 1
    case.push(DATA, pushed)
    for waiting in range(1, TAG_DEPTH + 1):
        sent = pushed - waiting + 1
        pushed += 1
        cells = transmitted(0, 3, DATA, sent, rng)
        case.send(ch[0].apply(cells), ch[1].apply(cells), push_after=(DATA, pushed))
        if waiting < TAG_DEPTH:
            pushed += 1
            case.push(DATA, pushed)
    for sent in range(pushed - TAG_DEPTH + 1, pushed + 1):
        cells = transmitted(0, 3, DATA, sent, rng)
        case.send(ch[0].apply(cells), ch[1].apply(cells))

    # one tag more than the FIFO holds, with none popped: the last is lost
    case.configure(0, 3)
    for index in range(1, TAG_DEPTH + 2):
        case.push(DATA, index)
    case.pending.pop()
    for index in range(1, TAG_DEPTH + 2):
        cells = transmitted(0, 3, DATA, index, rng)
        case.send(ch[0].apply(cells), ch[1].apply(cells))
    return case


def reset_mid_symbol(case, rng, channels, count):
    case.configure(1, 2)
    case.push(P2, 0)
    cells = transmitted(1, 2, P2, 0, rng)
    received = (channels[0].apply(cells)[:count], channels[1].apply(cells)[:count])
    tag = case.pending.pop(0)
    first = case.cells
    for carrier in range(count):
        a = received[0][carrier]
        b = received[1][carrier]
        case.stimulus.append("D %d %03x %03x %03x %03x" % (
            carrier, a[0] & 0xfff, a[1] & 0xfff, b[0] & 0xfff, b[1] & 0xfff))
    case.cells += count
    # the last cell is still in the pipeline when the reset arrives
    outputs = case.path.symbol(tag, received[0][:count - 1],
                               received[1][:count - 1])
    for re, im, csi, carrier in outputs:
        case.expected.append("%d %03x %03x %02x %d" % (
            first + carrier, re & 0xfff, im & 0xfff, csi, carrier))
    case.stimulus.append("R")
    case.path = model.CellPath(case.path.taps)
    case.pending = []


def send_cut(case, received, order):
    # the model sees the carriers up to the gap
    tag = case.pending.pop(0)
    gap = next(i for i, carrier in enumerate(order) if carrier != i)
    first = case.cells
    for position, carrier in enumerate(order):
        a = received[0][carrier]
        b = received[1][carrier]
        case.stimulus.append("D %d %03x %03x %03x %03x" % (
            carrier, a[0] & 0xfff, a[1] & 0xfff, b[0] & 0xfff, b[1] & 0xfff))
    case.cells += len(order)
    outputs = case.path.symbol(tag, received[0][:gap], received[1][:gap])
    for re, im, csi, carrier in outputs:
        case.expected.append("%d %03x %03x %02x %d" % (
            first + carrier, re & 0xfff, im & 0xfff, csi, carrier))


def short_case(taps, seed):
    rng = np.random.default_rng(seed)
    case = Case(taps)
    ch = channels_for(rng, 300.0)
    frame(case, rng, 0, 3, [(P2, 0), (P2, 1), (DATA, 2), (DATA, 3), (DATA, 4)], ch, ahead=2)
    frame(case, rng, 1, 6, [(P2, 0), (DATA, 1), (DATA, 2), (DATA, 3)], ch)
    frame(case, rng, 0, 5, [(P2, 0), (DATA, 1), (DATA, 2)], ch)
    return case


def move_case(taps, seed):
    rng = np.random.default_rng(seed)
    case = Case(taps)
    ch = channels_for(rng, 300.0)
    offsets = [0, 0]

    # 8K PP3: moves of both signs on both branches, one on P2 symbol 1
    moved_frame(case, rng, 3, 2, [(P2, 0), (P2, 1)] + [(DATA, l) for l in range(2, 8)],
                {1: (1, 0), 3: (1, -1), 4: (1, 0), 6: (-1, 1), 7: (-1, -1)}, ch, offsets)

    # 2K PP7, then its next frame, where the accumulated move starts again
    moved_frame(case, rng, 1, 6, [(P2, 0), (P2, 1), (P2, 2)] + [(DATA, l) for l in (3, 4, 5, 6)],
                {4: (-1, 1), 5: (-1, 0), 6: (1, -1)}, ch, offsets, ahead=2)
    moved_frame(case, rng, 1, 6, [(P2, 0), (P2, 1), (P2, 2), (DATA, 3), (DATA, 4)],
                {3: (1, 1), 4: (1, -1)}, ch, offsets)

    # 1K PP1 (Dx 3): a move in every data symbol
    moved_frame(case, rng, 0, 0, [(P2, 0)] + [(DATA, l) for l in range(1, 8)],
                {1: (1, -1), 2: (1, -1), 3: (1, -1), 4: (-1, 1), 5: (-1, 0), 6: (0, 1), 7: (1, 1)},
                ch, offsets)

    # 4K PP5, then tags of the same size and pattern after a P1 keep the
    # store and the accumulated move
    moved_frame(case, rng, 2, 4, [(P2, 0)] + [(DATA, l) for l in range(1, 4)],
                {2: (1, 0), 3: (0, -1)}, ch, offsets)
    moved_frame(case, rng, 2, 4, [(DATA, 4), (DATA, 5)], {4: (-1, 1), 5: (1, 1)}, ch, offsets)

    # 1K PP8 (Dy 16): stored estimates up to 15 symbols old
    moved_frame(case, rng, 0, 7, [(P2, 0)] + [(DATA, l) for l in range(1, 18)],
                {2: (1, 0), 5: (0, 1), 9: (1, 1), 14: (-1, -1)}, ch, offsets)
    return case


def pp1_8k_case(taps, seed):
    rng = np.random.default_rng(seed)
    case = Case(taps)
    ch = channels_for(rng, 300.0)
    offsets = [0, 0]

    # 8K PP2, then 8K PP1 on the cleared store: a data symbol before the
    # first P2, which fills all 2,273 grid points over the three macros
    frame(case, rng, 3, 1, [(P2, 0), (P2, 1), (DATA, 2)], ch)
    moved_frame(case, rng, 3, 0, [(DATA, 5), (P2, 0), (P2, 1), (DATA, 2), (DATA, 3), (DATA, 4)],
                {1: (1, 0), 3: (1, -1), 4: (-1, 1)}, ch, offsets)

    # to 8K PP2 and back to 8K PP1, each change clearing the store
    frame(case, rng, 3, 1, [(P2, 0), (P2, 1), (DATA, 2)], ch)
    moved_frame(case, rng, 3, 0, [(P2, 0), (P2, 1), (DATA, 2), (DATA, 3)],
                {2: (-1, 0), 3: (0, 1)}, ch, offsets)
    return case


def sign_8k_case(taps, seed):
    rng = np.random.default_rng(seed)
    case = Case(taps)
    flat = (Channel(rng, 300.0, [(0, 1.0)], 0.0), Channel(rng, 300.0, [(0, 1.0)], 0.0))

    # 8K PP2, then 8K PP1, through unit channels on both branches
    frame(case, rng, 3, 1, [(P2, 0), (P2, 1), (DATA, 2), (DATA, 3)], flat)
    frame(case, rng, 3, 0, [(P2, 0), (P2, 1)] + [(DATA, l) for l in range(2, 6)], flat)
    return case


def late_case(taps, seed):
    rng = np.random.default_rng(seed)
    case = Case(taps)
    ch = channels_for(rng, 300.0)

    # 8K frames of three symbols, PP4 and PP5 in turn, on a time line in
    # symbol durations: a frame lasts 3.2 with its P1, each tag goes out at
    # the end of its symbol, and the engine returns the cells of a symbol
    # lag symbols later, when the next frame's P1 has already passed. Lags
    # of 2.25 keep three tags waiting, lags of 3.3 four and lags of 8.2 six.
    kinds = [(P2, 0), (P2, 1), (DATA, 2)]
    patterns = (3, 4, 3, 4, 3, 4)
    lags = (2.25, 2.25, 3.3, 3.3, 8.2, 8.2)
    P1_EVENT, TAG_EVENT, CELL_EVENT = 0, 1, 2
    events = []
    for number, pilot in enumerate(patterns):
        begin = 3.2 * number
        events.append((begin + 0.2, P1_EVENT, pilot, None))
        for position, symbol in enumerate(kinds):
            end = begin + 1.2 + position
            events.append((end, TAG_EVENT, pilot, symbol))
            events.append((end + lags[number], CELL_EVENT, pilot, symbol))
    events.append((3.2 * len(patterns) + 0.2, P1_EVENT, patterns[0], None))

    for _, event, pilot, symbol in sorted(events):
        if event == P1_EVENT:
            case.configure(3, pilot)
        elif event == TAG_EVENT:
            case.push(*symbol)
            if len(case.pending) > TAG_DEPTH:
                raise RuntimeError("late case: more tags waiting than the tag FIFO holds")
        else:
            cells = transmitted(3, pilot, symbol[0], symbol[1], rng)
            case.send(ch[0].apply(cells), ch[1].apply(cells))
    return case


def long_case(taps, seed):
    rng = np.random.default_rng(seed)
    case = Case(taps)
    ch = channels_for(rng, 300.0)

    # 1K PP4, data symbols 60 to 130, where pn(l) and pn(l mod 64) part
    frame(case, rng, 0, 3, [(P2, 0)] + [(DATA, l) for l in range(60, 131)], ch)

    # 1K PP2 at the end of the longest frame, l = 2600 to 2623
    frame(case, rng, 0, 1, [(P2, 0)] + [(DATA, l) for l in range(2600, 2624)], ch, ahead=2)
    return case


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()
    CASES.mkdir(parents=True, exist_ok=True)
    for taps in (2, 4):
        main_case(taps, arguments.seed).write("cell_path_main.stim",
                                              f"cell_path_main_{taps}.expect", overflow=True)
    for taps in (2, 3, 4, 5, 8):
        short_case(taps, arguments.seed + 1).write("cell_path_short.stim",
                                                   f"cell_path_short_{taps}.expect",
                                                   overflow=False)
        move_case(taps, arguments.seed + 2).write("cell_path_move.stim",
                                                  f"cell_path_move_{taps}.expect",
                                                  overflow=False)
    for taps in (2, 4):
        long_case(taps, arguments.seed + 3).write("cell_path_long.stim",
                                                  f"cell_path_long_{taps}.expect",
                                                  overflow=False)
    for taps in (2, 4):
        pp1_8k_case(taps, arguments.seed + 4).write("cell_path_pp1_8k.stim",
                                                    f"cell_path_pp1_8k_{taps}.expect",
                                                    overflow=False)
        sign_8k_case(taps, arguments.seed + 5).write("cell_path_sign_8k.stim",
                                                     f"cell_path_sign_8k_{taps}.expect",
                                                     overflow=False)
    late_case(4, arguments.seed + 6).write("cell_path_late.stim", "cell_path_late_4.expect",
                                           overflow=False)


if __name__ == "__main__":
    main()
