# ============================================================================
# make_cases.py
# Writes the top-level testbench cases from the unit models
# ============================================================================

import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent

# model/signal.py hides the standard signal module while model/ leads the
# search path, so the models are imported as a package from the project root.
sys.path = [entry for entry in sys.path if Path(entry or ".").resolve() != ROOT / "model"]
sys.path.insert(0, str(ROOT))

# The signal and cell-path models import the PN sequence by its bare name.
from model import pn_sequence                      # noqa: E402
sys.modules.setdefault("pn_sequence", pn_sequence)

from model import cell_path as cell_model          # noqa: E402
from model import config as config_model           # noqa: E402
from model import framing as framing_model         # noqa: E402
from model import front_end as front_end_model     # noqa: E402
from model import signal as test_signal            # noqa: E402

# ============================================================================
# Bench figures
# ============================================================================

FORMAT_VERSION = 1
CORE_PS        = 12500
SAMPLE_PS      = 27340
CAPACITY_PS    = 25000

LEVEL      = 512.0
CELL_GAIN  = 0.5
CELL_LIMIT = 2047
LEAD_IN      = 100
RESTART_LEAD = 200
TAIL         = 64
REF_MARGIN = 8
REF_SCALE  = 4.0

# The residual bound never exceeds 0.01 carrier spacing, so that an offset the
# loop leaves for good (0.011 in the sign-bit bias case) fails whatever the
# model gives.
RESIDUAL_LIMIT = 0.01

EVENT_CFG_WORD     = 1
EVENT_RESET_CORE   = 2
EVENT_RESET_SAMPLE = 3
EVENT_PAUSE        = 4
EVENT_BURST        = 5
EVENT_TEST_CELLS   = 6
EVENT_TEST_PAIRS   = 7
EVENT_TEST_RESET   = 8
EVENT_RESET_IDLE   = 9

CORE_RESET_CYCLES    = 24
SAMPLE_RESET_CYCLES  = 12
DRAIN_SLOTS          = 48
BURST_EDGES          = 32

# The line rate of the 8 MHz channel, one sample every 8.75 core cycles. The
# frequency words read back are held to the offset applied in Hz at this rate.
LINE_RATE_HZ = 80.0e6 / 8.75
OFFSET_CHECK = 1 << 20
BAD_ADDRESS  = 8

# backpressure reads unknown addresses between known ones this many symbols
# after its P1, while every interface is busy
UNKNOWN_READS_AT = 1.5

# reset_core runs its first frame at a threshold other than the reset value,
# so that the register reads after the core reset tell the two apart
EARLY_THRESHOLD = 80

# reset_sample cuts the first data symbol of a 2K frame a quarter of the way in
SAMPLE_CUT = 8.25

# p1_cut and p1_cut_inside stop both branches in the next frame's P1, after
# branch a's P1 was found or inside it on both branches, while the first data
# symbol of the frame before is still being sent. The few pairs left of that
# symbol are padded before a P1 kept from before the gap could be reported.
CUT_DELAY         = 300
CUT_RECEIVED      = 2148
INSIDE_DELAY      = 200
INSIDE_RECEIVED   = 2000
CUT_PAIRS_LEFT    = 40
CUT_NOISE         = 2500
CUT_STEP_DB       = 6.0

# cfg_change writes MODE between the P1 of branch a and the later one of branch b
CHANGE_DELAY = 300
CHANGE_WRITE = 100

# early_b takes its cells at this gain, so that strong P2 pilots saturate the estimate
STRONG_CELL_GAIN = 2.0

# cfg_alias cuts the first symbol of its second frame a quarter of the way in
ALIAS_CUT = 0.25

# void_1k cuts the first P2 symbol of an 8K frame about 190 samples into its
# window, so that the void symbol's 6,817 cells return ahead of a whole 1K frame
VOID_CUT = 0.15

# kept_void and kept_void_fast cut the second P2 symbol of an 8K GI 1/128 frame
# 8 samples into its window, so that the kept first P2 symbol and the void
# symbol both return ahead of the 1K frame, whose P1 follows kept_void's
# restart after 16 samples
KEPT_CUT  = 1 + 72 / 8256
KEPT_LEAD = 16

# p1_exact runs its clean 1K frame past symbol 64, where pn(l) leaves its first
# 64 chips, and then a 4K PP1 frame whose grid reaches the upper store macro
LONG_DATA_SYMBOLS = 64
TEST_HELD_SYMBOL  = 1
TEST_FRAME_CUT    = 3.9

NEVER_EVENTS = ((1 << config_model.EV_FIFO_OVERFLOW_A) | (1 << config_model.EV_FIFO_OVERFLOW_B)
                | (1 << config_model.EV_FFT_OVERRUN) | (1 << config_model.EV_TAG_OVERFLOW)
                | (1 << config_model.EV_CFG_REFUSED) | (1 << config_model.EV_BAD_PACKET))

OVERFLOW_EVENTS = (1 << config_model.EV_FIFO_OVERFLOW_A) | (1 << config_model.EV_FIFO_OVERFLOW_B)
OVERFLOW_STATUS = (1 << 7) | (1 << 8)

RESET_VALUES = {
    config_model.ADDR_MODE: config_model.mode_word(config_model.DEFAULT_FFT_SIZE, config_model.DEFAULT_GUARD,
                                                   config_model.DEFAULT_PILOT),
    config_model.ADDR_SYMBOLS: config_model.DEFAULT_SYMBOLS,
    config_model.ADDR_THRESHOLD: config_model.DEFAULT_THRESHOLD,
    config_model.ADDR_APPLIED_MODE: config_model.mode_word(config_model.DEFAULT_FFT_SIZE, config_model.DEFAULT_GUARD,
                                                           config_model.DEFAULT_PILOT)
    | (config_model.DEFAULT_GENERATION << 15),
    config_model.ADDR_APPLIED_SYMBOLS: config_model.DEFAULT_SYMBOLS,
    config_model.ADDR_STATUS: 0,
    config_model.ADDR_OFFSET_A: config_model.DEFAULT_OFFSET,
    config_model.ADDR_OFFSET_B: config_model.DEFAULT_OFFSET,
}

MODEL_EVENTS = ((1 << config_model.EV_P1_FOUND_A) | (1 << config_model.EV_P1_FOUND_B)
                | (1 << config_model.EV_BRANCH_MISSING) | (1 << config_model.EV_VOID_SYMBOL)
                | (1 << config_model.EV_TAG_MISSING))

def top_taps():
    # the bench runs the top with its default FI_TAPS, so the cell path model takes the same
    header = (ROOT / "rtl" / "dcf.sv").read_text()
    found = re.search(r"parameter\s+int\s+FI_TAPS\s*=\s*(\d+)", header)
    if found is None:
        raise RuntimeError("rtl/dcf.sv declares no FI_TAPS default")
    return int(found.group(1))


PATTERN_CODE = {pattern: pattern - 1 for pattern in test_signal.PILOT_PATTERNS}


# ============================================================================
# Case description
# ============================================================================

@dataclass
class Piece:
    kind: str
    spec: test_signal.FrameSpec
    symbols: float = None
    length: int = 0


@dataclass
class Action:
    piece: int
    code: int
    argument: int = 0
    offset: int = 0


@dataclass
class Case:
    name: str
    title: str
    pieces: list
    channels: tuple
    actions: list = field(default_factory=list)
    configs: dict = field(default_factory=dict)
    sample_ps: int = SAMPLE_PS
    seed: int = 1
    reference: bool = False
    exact_symbols: int = 0
    residual_from: int = 0
    register_checks: bool = False
    mode_after_p1: int = None
    reset_reads: bool = False
    offset_reads: bool = False
    unknown_reads: float = None
    threshold: int = front_end_model.P1_THRESHOLD_DEFAULT
    cell_gain: float = CELL_GAIN
    reference_count: int = None
    late_channels: tuple = None
    late_piece: int = None
    held_index: int = None


def frame_config(spec, threshold=front_end_model.P1_THRESHOLD_DEFAULT):
    return config_model.config_packets(test_signal.FFT_SIZE_CODE[spec.fft_size], spec.guard_code,
                                       PATTERN_CODE[spec.pattern], spec.data_symbols,
                                       threshold=threshold)


def lead(spec, length=LEAD_IN):
    return Piece("filler", spec, length=length)


def frame(spec, symbols=None):
    return Piece("frame", spec, symbols=symbols)


def frame_head(spec, length):
    return Piece("frame", spec, length=length)


def standard_channels(offset_a=0.21, offset_b=-0.13, delay_b=23, noise_db=-30.0):
    branch_a = test_signal.Channel(gain_db=0.0, delay=0,
                                   echoes=[(3, 0.25 * np.exp(0.7j)), (11, 0.12 * np.exp(-2.0j))],
                                   offset=offset_a / 1024, phase=0.3, noise_db=noise_db)
    branch_b = test_signal.Channel(gain_db=-2.0, delay=delay_b,
                                   echoes=[(5, 0.3 * np.exp(2.1j))],
                                   offset=offset_b / 1024, phase=1.9, noise_db=noise_db + 2)
    return branch_a, branch_b


def stepped_channels(delay_b):
    # the tuners come back from the sample reset 6 dB quieter
    louder = standard_channels(delay_b=delay_b)
    for channel in louder:
        channel.gain_db += CUT_STEP_DB
    return louder, standard_channels(delay_b=delay_b)


def cut_frame(spec, delay, received):
    # the frame runs until branch b has CUT_PAIRS_LEFT samples of its first
    # data window to go when branch a has received that many of the next P1
    span = spec.fft_size + spec.guard
    after_p1 = delay + (spec.p2_symbols + 1) * span - received - CUT_PAIRS_LEFT
    return frame_head(spec, test_signal.P1_LENGTH + after_p1)


def spec(size, guard, pattern, data_symbols):
    return test_signal.FrameSpec(size, guard, pattern, data_symbols)


GI_1_128, GI_1_32, GI_1_16, GI_1_8, GI_1_4, GI_19_128 = 0, 1, 2, 4, 6, 5

# Test mode starts for the cells of the held symbol in the guard interval that
# follows it, where neither aligner holds a window sample, and for the pairs
# once the symbol after it has left the cell path.
HELD_GUARD_SAMPLES = 48
CELL_PATH_MARGIN   = 160


def test_cells_at(held):
    length = held.fft_size + held.guard
    return test_signal.P1_LENGTH + (TEST_HELD_SYMBOL + 1) * length + HELD_GUARD_SAMPLES


def test_pairs_at(held, sample_ps):
    length = held.fft_size + held.guard
    carriers = cell_model.KMAX[test_signal.FFT_SIZE_CODE[held.fft_size]] + 1
    slot_cycles = 4 * sample_ps / CORE_PS
    return (test_signal.P1_LENGTH + (TEST_HELD_SYMBOL + 2) * length
            + int((8 * carriers + CELL_PATH_MARGIN) / slot_cycles))


def case_list():
    workload = spec(2048, GI_1_32, 7, 2)
    capacity = spec(1024, GI_1_4, 1, 4)
    core = spec(1024, GI_1_8, 2, 4)
    restart = spec(4096, GI_1_32, 4, 4)
    sample = spec(2048, GI_1_32, 3, 4)
    pressure = spec(1024, GI_1_16, 5, 4)
    before = spec(1024, GI_1_16, 4, 1)
    after = spec(2048, GI_1_32, 7, 1)
    fade = spec(1024, GI_1_8, 6, 4)
    apart = spec(1024, GI_1_8, 8, 4)
    edge = spec(2048, GI_1_8, 2, 1)
    full = spec(8192, GI_1_4, 1, 1)
    exact = spec(1024, GI_1_16, 5, LONG_DATA_SYMBOLS)
    held = spec(4096, GI_1_32, 1, 4)
    residual = spec(1024, GI_1_8, 3, 12)
    early = spec(1024, GI_1_8, 2, 4)
    alias_first = spec(2048, GI_1_32, 3, 1)
    alias_cut = spec(2048, GI_1_8, 1, 1)
    alias_next = spec(2048, GI_1_32, 7, 1)
    cut = spec(2048, GI_1_32, 3, 4)
    void_eight = spec(8192, GI_19_128, 8, 1)
    void_next = spec(1024, GI_1_16, 7, 1)
    kept_eight = spec(8192, GI_1_128, 7, 1)

    faded_a, faded_b = standard_channels()
    faded_b.gain_db = -15.0
    faded_b.noise_db = -12.0

    # the offset steps by a tenth of a carrier after the first P2 symbol, so the loop has to pull it in
    stepped = standard_channels(offset_a=0.37, offset_b=-0.29, noise_db=-24.0)
    step_at = LEAD_IN + test_signal.P1_LENGTH + residual.fft_size + residual.guard
    stepped[0].step = 0.1 / residual.fft_size
    stepped[0].step_at = step_at
    stepped[1].step = -0.08 / residual.fft_size
    stepped[1].step_at = step_at + stepped[1].delay

    # branch b leads, and branch a turns the other way, so its phase step is negative
    late_a = test_signal.Channel(gain_db=0.0, delay=57, echoes=[(4, 0.2 * np.exp(0.9j))],
                                 offset=-0.23 / 1024, phase=3.1, noise_db=-30.0)
    early_b = test_signal.Channel(gain_db=0.0, delay=0, echoes=[(6, 0.25 * np.exp(-1.4j))],
                                  offset=0.16 / 1024, phase=4.2, noise_db=-30.0)

    cut_louder, cut_quieter = stepped_channels(CUT_DELAY)
    inside_louder, inside_quieter = stepped_channels(INSIDE_DELAY)

    clean_a = test_signal.Channel(offset=0.17 / 1024, phase=0.4, noise_db=-60.0)
    clean_b = test_signal.Channel(gain_db=-1.0, delay=9, offset=-0.08 / 1024, phase=2.2, noise_db=-60.0)

    flat_a = test_signal.Channel(offset=0.06 / 1024, phase=0.8, noise_db=-40.0)
    flat_b = test_signal.Channel(delay=5, offset=0.06 / 1024, phase=2.6, noise_db=-40.0)

    even_a = test_signal.Channel(offset=0.05 / 1024, phase=1.1, noise_db=-40.0)
    even_b = test_signal.Channel(offset=0.05 / 1024, phase=2.9, noise_db=-40.0)

    return [
        Case("workload", "2K GI 1/32 PP7, three symbols, both clocks at their stated periods",
             [lead(workload), frame(workload, 3.0), lead(workload, TAIL)], standard_channels(), seed=11),
        Case("capacity", "1K GI 1/4 PP1, samples every 8 core cycles",
             [lead(capacity), frame(capacity, 2.0), lead(capacity, TAIL)], standard_channels(),
             sample_ps=CAPACITY_PS, seed=12),
        Case("reset_core", "1K GI 1/8 PP2 at threshold 80, core reset in the second symbol, then a 4K GI 1/32 "
             "PP4 frame",
             [lead(core), frame(core, 1.5), lead(restart, RESTART_LEAD), frame(restart, 1.0),
              lead(restart, TAIL)],
             standard_channels(),
             actions=[Action(2, EVENT_RESET_CORE, CORE_RESET_CYCLES)], reset_reads=True,
             threshold=EARLY_THRESHOLD, seed=13),
        Case("reset_sample", "2K GI 1/32 PP3, sample reset in the first data symbol, then a new frame",
             [lead(sample), frame(sample, SAMPLE_CUT), lead(sample, RESTART_LEAD), frame(sample, 1.0),
              lead(sample, TAIL)],
             standard_channels(),
             actions=[Action(2, EVENT_PAUSE, DRAIN_SLOTS),
                      Action(2, EVENT_RESET_SAMPLE, SAMPLE_RESET_CYCLES)], seed=14),
        Case("backpressure", "1K GI 1/16 PP5, every ready toggling each cycle, reads of unknown addresses "
             "between register reads and writes in the second symbol",
             [lead(pressure), frame(pressure, 2.0), lead(pressure, TAIL)], standard_channels(),
             unknown_reads=UNKNOWN_READS_AT, seed=15),
        Case("cfg_change", "1K GI 1/16 PP4 frame of 17 symbols, pn(l) = 1 in eight, then 2K GI 1/32 PP7 "
             "set between the two P1s",
             [lead(before), frame(before), frame(after, 1.0), lead(after, TAIL + CHANGE_DELAY)],
             standard_channels(delay_b=CHANGE_DELAY),
             configs={2: after}, mode_after_p1=CHANGE_WRITE, register_checks=True, seed=16),
        Case("fade", "1K GI 1/8 PP6, branch b faded by 15 dB",
             [lead(fade), frame(fade, 1.0), lead(fade, TAIL)], (faded_a, faded_b), seed=17),
        Case("offset", "1K GI 1/8 PP8, branch b 600 samples behind branch a, frequency words read back, "
             "then a core reset with the block idle",
             [lead(apart), frame(apart, 1.0), lead(apart, TAIL)], standard_channels(delay_b=600),
             offset_reads=True, seed=18),
        Case("band_edge", "8K GI 1/4 PP1 frame over all 2,273 grid points, then 2K GI 1/8 PP2 with carriers 3 "
             "and 1701 between the last grid points",
             [lead(full), frame(full), frame(edge, 1.0), lead(edge, TAIL)], standard_channels(),
             configs={2: edge}, sample_ps=CAPACITY_PS, seed=19),
        Case("p1_exact", "1K GI 1/16 PP5 frame of 80 symbols, clean signal, P1 position and first P2 window, "
             "then a 4K GI 1/32 PP1 frame with test mode",
             [lead(exact), frame(exact), lead(exact, TAIL), frame(held, TEST_FRAME_CUT), lead(held, TAIL)],
             (clean_a, clean_b),
             actions=[Action(3, EVENT_TEST_CELLS, offset=test_cells_at(held)),
                      Action(3, EVENT_TEST_PAIRS, offset=test_pairs_at(held, CAPACITY_PS)),
                      Action(4, EVENT_TEST_RESET, CORE_RESET_CYCLES)],
             configs={3: held}, sample_ps=CAPACITY_PS, reference=True, exact_symbols=1, reference_count=1,
             late_channels=standard_channels(), late_piece=3, held_index=TEST_HELD_SYMBOL, seed=20),
        Case("cfo_residual", "1K GI 1/8 PP3, offsets of 0.37 and -0.29 carrier, steps after P2 symbol 0",
             [lead(residual), frame(residual, 10.0), lead(residual, TAIL)], stepped,
             reference=True, residual_from=6, seed=22),
        Case("early_b", "1K GI 1/8 PP2, branch a 57 samples behind branch b with a negative offset, cells at "
             "four times the usual scale, then a sample burst",
             [lead(early), frame(early, 1.0), lead(early, TAIL)], (late_a, early_b),
             actions=[Action(3, EVENT_BURST, BURST_EDGES)], cell_gain=STRONG_CELL_GAIN, seed=23),
        Case("cfg_alias", "2K GI 1/32 PP3, then 2K GI 1/8 PP1 applied at a P1 whose first symbol a sample "
             "reset cuts, then 2K GI 1/32 PP7 written after the restart",
             [lead(alias_first), frame(alias_first), frame(alias_cut, ALIAS_CUT), lead(alias_next, RESTART_LEAD),
              frame(alias_next, 2.0), lead(alias_next, TAIL)],
             (flat_a, flat_b),
             actions=[Action(3, EVENT_PAUSE, DRAIN_SLOTS),
                      Action(3, EVENT_RESET_SAMPLE, SAMPLE_RESET_CYCLES)],
             configs={2: alias_cut, 4: alias_next}, sample_ps=CAPACITY_PS, seed=24),
        Case("p1_cut", "2K GI 1/32 PP3, sample reset in the next P1 after branch a found it and before it ends "
             "on branch b 300 samples behind, then noise 6 dB down and a new frame",
             [lead(cut), cut_frame(cut, CUT_DELAY, CUT_RECEIVED), frame_head(cut, CUT_RECEIVED),
              lead(cut, CUT_NOISE), frame(cut, 1.0), lead(cut, TAIL + CUT_DELAY)],
             cut_louder,
             actions=[Action(3, EVENT_PAUSE, DRAIN_SLOTS),
                      Action(3, EVENT_RESET_SAMPLE, SAMPLE_RESET_CYCLES)],
             late_channels=cut_quieter, late_piece=4, sample_ps=CAPACITY_PS, seed=24),
        Case("p1_cut_inside", "2K GI 1/32 PP3, sample reset inside the next P1 on both branches, branch b 200 "
             "samples behind, then noise 6 dB down and a new frame",
             [lead(cut), cut_frame(cut, INSIDE_DELAY, INSIDE_RECEIVED), frame_head(cut, INSIDE_RECEIVED),
              lead(cut, CUT_NOISE), frame(cut, 1.0), lead(cut, TAIL + INSIDE_DELAY)],
             inside_louder,
             actions=[Action(3, EVENT_PAUSE, DRAIN_SLOTS),
                      Action(3, EVENT_RESET_SAMPLE, SAMPLE_RESET_CYCLES)],
             late_channels=inside_quieter, late_piece=4, sample_ps=CAPACITY_PS, seed=25),
        Case("void_1k", "8K GI 19/128 PP8 with its first P2 symbol cut by a sample reset and sent void, then "
             "a 1K GI 1/16 PP7 frame of 17 symbols written after the restart",
             [lead(void_eight), frame(void_eight, VOID_CUT), lead(void_next, RESTART_LEAD), frame(void_next),
              lead(void_next, TAIL)],
             (even_a, even_b),
             actions=[Action(2, EVENT_PAUSE, DRAIN_SLOTS),
                      Action(2, EVENT_RESET_SAMPLE, SAMPLE_RESET_CYCLES)],
             configs={3: void_next}, seed=26),
        Case("kept_void", "8K GI 1/128 PP7 with its second P2 symbol cut by a sample reset and sent void, then "
             "a 1K GI 1/16 PP7 frame of 17 symbols whose P1 follows the restart after 16 samples",
             [lead(kept_eight), frame(kept_eight, KEPT_CUT), lead(void_next, KEPT_LEAD), frame(void_next),
              lead(void_next, TAIL)],
             (even_a, even_b),
             actions=[Action(2, EVENT_PAUSE, DRAIN_SLOTS),
                      Action(2, EVENT_RESET_SAMPLE, SAMPLE_RESET_CYCLES)],
             configs={3: void_next}, seed=27),
        Case("kept_void_fast", "8K GI 1/128 PP7 with its second P2 symbol cut by a sample reset and sent void, "
             "then a 1K GI 1/16 PP7 frame of 17 symbols, samples every 8 core cycles",
             [lead(kept_eight), frame(kept_eight, KEPT_CUT), lead(void_next, RESTART_LEAD), frame(void_next),
              lead(void_next, TAIL)],
             (even_a, even_b),
             actions=[Action(2, EVENT_PAUSE, DRAIN_SLOTS),
                      Action(2, EVENT_RESET_SAMPLE, SAMPLE_RESET_CYCLES)],
             configs={3: void_next}, sample_ps=CAPACITY_PS, seed=28),
    ]


# ============================================================================
# Stimulus
# ============================================================================

@dataclass
class Stimulus:
    samples: np.ndarray
    clean: list
    piece_start: list
    frames: list


def build_stimulus(case, rng):
    transmitted = []
    piece_start = []
    frames = []
    position = 0
    for piece in case.pieces:
        piece_start.append(position)
        spec = piece.spec
        if piece.kind == "filler":
            signal = test_signal.filler(spec.fft_size, spec.guard, piece.length, rng)
        else:
            whole = test_signal.make_frame(spec, rng)
            length = len(whole.samples)
            if piece.symbols is not None:
                length = test_signal.P1_LENGTH + int(piece.symbols * (spec.fft_size + spec.guard))
            elif piece.length:
                length = piece.length
            signal = whole.samples[:length]
            frames.append((position, whole))
        transmitted.append(signal)
        position += len(signal)
    piece_start.append(position)
    transmitted = np.concatenate(transmitted)

    received = []
    clean = []
    for channel in case.channels:
        received.append(test_signal.quantize(channel.apply(transmitted, rng), LEVEL))
        clean.append(channel.apply(transmitted, rng, clean=True))

    # later channels take over in the middle of the filler before their frame
    if case.late_channels is not None:
        split = (piece_start[case.late_piece - 1] + piece_start[case.late_piece]) // 2
        for branch, channel in enumerate(case.late_channels):
            later = test_signal.quantize(channel.apply(transmitted, rng), LEVEL)
            received[branch] = tuple(np.concatenate([early[:split], late[split:]])
                                     for early, late in zip(received[branch], later))
    samples = np.stack([received[0][0], received[0][1], received[1][0], received[1][1]], axis=1)
    return Stimulus(samples, clean, piece_start, frames)


# ============================================================================
# Model composition
# ============================================================================

class Registers:
    """Frame configuration as the configuration unit holds and applies it."""

    def __init__(self):
        self.applied = dict(config_model.DEFAULT_FRAME_CFG)
        self.pending = {key: self.applied[key] for key in ("fft_size", "guard", "pilot", "data_symbols")}
        self.threshold = config_model.DEFAULT_THRESHOLD
        self.applied_count = 0

    def write(self, words):
        position = 0
        while position < len(words):
            opcode = words[position] >> 12
            address = (words[position] >> 8) & 0xF
            if opcode != config_model.OP_WRITE:
                position += 1
                continue
            value = words[position + 1]
            position += 2
            if address == config_model.ADDR_MODE:
                size, guard, pilot = config_model.split_mode(value)
                self.pending.update(fft_size=size, guard=guard, pilot=pilot)
            elif address == config_model.ADDR_SYMBOLS:
                self.pending["data_symbols"] = value & 0xFFF
            elif address == config_model.ADDR_THRESHOLD:
                self.threshold = value & 0xFF

    def next_applied(self):
        if all(self.pending[key] == self.applied[key] for key in self.pending):
            return dict(self.applied)
        return dict(self.pending, generation=self.applied["generation"] ^ 1)

    def accept(self):
        following = self.next_applied()
        if following["generation"] != self.applied["generation"]:
            self.applied_count += 1
        self.applied = following


class Composition:
    """Unit models run sample by sample from one core reset."""

    def __init__(self, words):
        self.registers = Registers()
        self.registers.write(words)
        self.front_ends = [front_end_model.BranchFrontEnd(self.registers.threshold),
                           front_end_model.BranchFrontEnd(self.registers.threshold)]
        self.framing = framing_model.Framing()
        self.framing.set_cfg(self.registers.next_applied())
        self.n = 0
        self.pairs = []
        self.tags = []
        self.symbol_cfg = []
        self.flags = 0
        self.accepts = 0
        self.padded = None

    def write(self, words):
        self.registers.write(words)
        for front_end in self.front_ends:
            front_end.detector.threshold = self.registers.threshold
        self.framing.set_cfg(self.registers.next_applied())

    def collect(self, events):
        for pair in events["pairs"]:
            self.pairs.append(pair)
            if pair[4]:
                self.symbol_cfg.append(dict(self.registers.applied))
        self.tags.extend(events["tags"])
        if events["branch_missing"]:
            self.flags |= 1 << config_model.EV_BRANCH_MISSING
        if events["void_symbol"]:
            self.flags |= 1 << config_model.EV_VOID_SYMBOL

    def push(self, sample):
        i_a, q_a, i_b, q_b = (int(value) for value in sample)
        out_a = self.front_ends[0].push(self.n, i_a, q_a)
        out_b = self.front_ends[1].push(self.n, i_b, q_b)
        p1_a = out_a["p1"][0] if out_a["p1"] is not None else None
        p1_b = out_b["p1"][0] if out_b["p1"] is not None else None
        if p1_a is not None:
            self.flags |= 1 << config_model.EV_P1_FOUND_A
        if p1_b is not None:
            self.flags |= 1 << config_model.EV_P1_FOUND_B

        events = self.framing.push(self.n, out_a["drot"][1:], out_b["drot"][1:], p1_a, p1_b)
        if events["p1_accept"]:
            # the registers are applied before the tags of the frame are made
            self.registers.accept()
            self.accepts += 1
            self.flags |= 1 << config_model.EV_P1_ACCEPT
            for front_end in self.front_ends:
                front_end.fft_size = self.registers.applied["fft_size"]
            self.framing.set_cfg(self.registers.next_applied())
        self.collect(events)
        for branch, gi_n, real, imag in events["gi"]:
            self.front_ends[branch].gi_vector(gi_n, real, imag)
        self.n = (self.n + 1) & 0xFFFF

    def sample_reset(self):
        # the symbol cut by the reset gives no demapper cell, whatever its tag says
        if self.framing.state == framing_model.RUN and self.framing.pair_count:
            self.padded = len(self.symbol_cfg) - 1
        self.collect(self.framing.sample_reset())
        for front_end in self.front_ends:
            front_end.sample_reset()


def register_value(registers, address):
    """A register as a read returns it, for the registers that follow from the packets alone."""
    if address not in config_model.READABLE:
        return config_model.UNKNOWN_READ_VALUE
    values = {
        config_model.ADDR_MODE: config_model.mode_word(registers.pending["fft_size"], registers.pending["guard"],
                                                       registers.pending["pilot"]),
        config_model.ADDR_SYMBOLS: registers.pending["data_symbols"],
        config_model.ADDR_THRESHOLD: registers.threshold,
        config_model.ADDR_APPLIED_MODE: config_model.mode_word(registers.applied["fft_size"],
                                                               registers.applied["guard"],
                                                               registers.applied["pilot"])
        | (registers.applied["generation"] << 15),
        config_model.ADDR_APPLIED_SYMBOLS: registers.applied["data_symbols"],
        config_model.ADDR_STATUS: int(registers.pending != {key: registers.applied[key]
                                                            for key in registers.pending})
        << config_model.STATUS_UPDATE_WAITING,
    }
    if address not in values:
        raise ValueError(f"register {address} does not follow from the packets")
    return values[address]


def stream_reads(registers, words):
    """Responses to the reads among words, each after the writes before it."""
    state = Registers()
    state.applied = dict(registers.applied)
    state.pending = dict(registers.pending)
    state.threshold = registers.threshold
    reads = []
    position = 0
    while position < len(words):
        opcode = words[position] >> 12
        address = (words[position] >> 8) & 0xF
        if opcode == config_model.OP_WRITE:
            state.write(words[position:position + 2])
            position += 2
            continue
        if opcode == config_model.OP_READ:
            reads.append((address, register_value(state, address)))
        position += 1
    return reads


def offset_word(front_end):
    """OFFSET_A or OFFSET_B, the top 16 bits of the branch's phase step."""
    return (front_end.estimator.step >> 8) & 0xFFFF


def symbol_cells(pairs, fft_size_code, gain):
    size = framing_model.fft_length(fft_size_code)
    carriers = cell_model.KMAX[fft_size_code] + 1
    data = np.array(pairs, dtype=np.int64)
    bins = test_signal.carrier_bins(size, carriers)
    cells = []
    for column in (0, 2):
        spectrum = np.fft.fft(data[:, column] + 1j * data[:, column + 1]) / np.sqrt(size) * gain
        chosen = spectrum[bins]
        cells.append(np.stack([np.clip(np.round(chosen.real), -CELL_LIMIT - 1, CELL_LIMIT),
                               np.clip(np.round(chosen.imag), -CELL_LIMIT - 1, CELL_LIMIT)],
                              axis=1).astype(np.int64))
    return cells


@dataclass
class Segment:
    pairs: list
    symbols: list
    cells: list
    demap: list
    held: int = None
    free: range = range(0)


def split_symbols(composition, gain, held_index=None):
    """Pairs grouped by symbol, with the cells and demapper cells of each.

    The cells of the held symbol, the one of index held_index in the last
    frame, pass the cell path in test mode. No store word is written then, so
    the store keeps what it held before, and the values of its own demapper
    cells are free.
    """
    path = cell_model.CellPath(top_taps())
    symbols = []
    cells = []
    demap = []
    pairs = composition.pairs
    starts = [index for index, pair in enumerate(pairs) if pair[4]]
    held = None
    if held_index is not None:
        held = max(number for number, tag in enumerate(composition.tags[:len(starts)])
                   if tag["index"] == held_index)
    free = range(0)
    for number, start in enumerate(starts):
        cfg = composition.symbol_cfg[number]
        size = framing_model.fft_length(cfg["fft_size"])
        block = pairs[start:start + size]
        if len(block) < size:
            symbols.append((size, 0, True, False))
            continue
        tag = dict(composition.tags[number])
        # A padded symbol keeps the index of its place in the frame, and is
        # marked with the data symbols as one that a sample reset may cut.
        data = (tag["index"] >= framing_model.p2_symbols(cfg["fft_size"])
                or number == composition.padded)
        if number == composition.padded:
            tag["kind"] = cell_model.SYM_VOID
        cells_a, cells_b = symbol_cells([pair[:4] for pair in block], cfg["fft_size"], gain)
        if number == held:
            store = path.store.copy()
            outputs = path.symbol(tag, cells_a, cells_b)
            path.store[:] = store
            free = range(len(demap), len(demap) + len(outputs))
        else:
            outputs = path.symbol(tag, cells_a, cells_b)
        symbols.append((size, len(cells_a), len(outputs) == 0, data))
        cells.extend(zip(cells_a.tolist(), cells_b.tolist()))
        demap.extend(outputs)
    return Segment(list(pairs), symbols, cells, demap, held, free)


# ============================================================================
# Case run
# ============================================================================

@dataclass
class Result:
    case: Case
    stimulus: Stimulus
    samples: np.ndarray
    events: list
    segments: list
    seen: int
    never: int
    accepts: int
    applied: int
    reads: list
    reference: list
    reference_symbols: int
    residual_bound: float
    residuals: list
    compositions: list


def run_case(case):
    rng = np.random.default_rng(case.seed)
    stimulus = build_stimulus(case, rng)
    first = case.pieces[1].spec if case.pieces[0].kind == "filler" else case.pieces[0].spec
    words = frame_config(first, threshold=case.threshold)

    # every register read back at its reset value before the first write after each core reset
    reset_words = []
    reset_reads = []
    if case.reset_reads:
        for address in config_model.CONFIG_REGISTERS:
            reset_words += config_model.read_packet(address)
            reset_reads.append((address, RESET_VALUES[address]))

    events = [(0, EVENT_CFG_WORD, word) for word in reset_words + words]
    early_reads = list(reset_reads)
    for piece, update in case.configs.items():
        start = stimulus.piece_start[piece]
        middle = stimulus.piece_start[piece - 1] + (start - stimulus.piece_start[piece - 1]) // 2
        update_words = frame_config(update)
        if case.mode_after_p1 is not None:
            # the MODE packet goes first, after the P1 of branch a, which has no delay
            mode_at = stimulus.piece_start[piece - 1] + test_signal.P1_LENGTH + case.mode_after_p1
            events += [(mode_at, EVENT_CFG_WORD, word) for word in update_words[:2]]
            update_words = update_words[2:]
        events += [(middle, EVENT_CFG_WORD, word) for word in update_words]
    for action in case.actions:
        index = stimulus.piece_start[action.piece] + action.offset
        events.append((index, action.code, action.argument))
        if action.code == EVENT_RESET_CORE:
            events += [(index, EVENT_CFG_WORD, word)
                       for word in reset_words + frame_config(case.pieces[action.piece + 1].spec)]
            early_reads += reset_reads
        if action.code == EVENT_TEST_RESET:
            # a read waits from the first cycle after the reset, for the ready that the bypass brings forward
            events += [(index, EVENT_CFG_WORD, word)
                       for word in config_model.read_packet(config_model.ADDR_THRESHOLD)]
            early_reads.append((config_model.ADDR_THRESHOLD, RESET_VALUES[config_model.ADDR_THRESHOLD]))

    # Unknown reads between known ones, with the writes after them read back.
    # The first SYMBOLS write sets update waiting, which the STATUS read shows
    # and the unknown read after it must not.
    unknown_at = None
    unknown_words = []
    if case.unknown_reads is not None:
        frame_spec = case.pieces[1].spec
        unknown_at = (stimulus.piece_start[1] + test_signal.P1_LENGTH
                      + int(case.unknown_reads * (frame_spec.fft_size + frame_spec.guard)))
        symbols = frame_spec.data_symbols
        unknown_words = (config_model.read_packet(config_model.ADDR_MODE) + config_model.read_packet(9)
                         + config_model.read_packet(config_model.ADDR_APPLIED_SYMBOLS)
                         + config_model.write_packet(config_model.ADDR_SYMBOLS, symbols + 3)
                         + config_model.read_packet(config_model.ADDR_STATUS) + config_model.read_packet(13)
                         + config_model.read_packet(config_model.ADDR_SYMBOLS) + config_model.read_packet(15)
                         + config_model.write_packet(config_model.ADDR_SYMBOLS, symbols)
                         + config_model.read_packet(config_model.ADDR_STATUS)
                         + config_model.read_packet(config_model.ADDR_SYMBOLS))
        events += [(unknown_at, EVENT_CFG_WORD, word) for word in unknown_words]
    events.sort(key=lambda item: item[0])

    compositions = [Composition(words)]
    unknown_expected = []
    scheduled = {}
    for index, code, argument in events:
        scheduled.setdefault(index, []).append((code, argument))

    pending_words = []
    lost = set()
    for index in range(len(stimulus.samples) + 1):
        for code, argument in scheduled.get(index, []):
            if code == EVENT_CFG_WORD and index > 0:
                pending_words.append(argument)
            elif code in (EVENT_RESET_CORE, EVENT_TEST_RESET):
                pending_words = []
                compositions.append(None)
            elif code == EVENT_RESET_SAMPLE:
                # the sample offered on the first edge after the reset meets the sample side still in reset
                compositions[-1].sample_reset()
                lost.add(index)
        if compositions[-1] is None:
            compositions[-1] = Composition(pending_words)
            pending_words = []
        elif pending_words:
            if index == unknown_at:
                unknown_expected = stream_reads(compositions[-1].registers, pending_words)
            compositions[-1].write(pending_words)
            pending_words = []
        if index < len(stimulus.samples) and index not in lost:
            compositions[-1].push(stimulus.samples[index])

    segments = [split_symbols(composition, case.cell_gain, case.held_index if number == 0 else None)
                for number, composition in enumerate(compositions)]

    # end-of-run register reads, after refused and bad packets where the case asks
    burst = any(action.code == EVENT_BURST for action in case.actions)
    last = compositions[-1].registers
    words = []
    addresses = [config_model.ADDR_APPLIED_MODE, config_model.ADDR_STATUS]
    if case.register_checks:
        words += config_model.write_packet(config_model.ADDR_MODE, config_model.mode_word(
            config_model.FFT_4K, config_model.GI_19_128, config_model.PP1))
        words += config_model.write_packet(config_model.ADDR_MODE, config_model.mode_word(
            config_model.FFT_8K, 7, config_model.PP2))
        words += config_model.write_packet(config_model.ADDR_SYMBOLS, 0)
        words += config_model.write_packet(config_model.ADDR_APPLIED_MODE, 0x1234)
        addresses = list(config_model.CONFIG_REGISTERS)
    values = {
        config_model.ADDR_MODE: config_model.mode_word(last.pending["fft_size"], last.pending["guard"],
                                                       last.pending["pilot"]),
        config_model.ADDR_SYMBOLS: last.pending["data_symbols"],
        config_model.ADDR_THRESHOLD: last.threshold,
        config_model.ADDR_APPLIED_MODE: config_model.mode_word(last.applied["fft_size"], last.applied["guard"],
                                                               last.applied["pilot"])
        | (last.applied["generation"] << 15),
        config_model.ADDR_APPLIED_SYMBOLS: last.applied["data_symbols"],
        config_model.ADDR_STATUS: OVERFLOW_STATUS if burst else 0,
    }
    if unknown_at is not None and len(unknown_expected) != sum(word >> 12 == config_model.OP_READ
                                                              for word in unknown_words):
        raise RuntimeError(f"{case.name}: the reads at sample {unknown_at} were not run through the model")
    reads = early_reads + unknown_expected + [(address, values[address]) for address in addresses]
    for address in addresses:
        words += config_model.read_packet(address)
    events += [(len(stimulus.samples), EVENT_CFG_WORD, word) for word in words]

    # frequency words after the last estimate, a read above the registers,
    # answered with 0, then OFFSET_A again from the first cycle after a core reset
    if case.offset_reads:
        final = [offset_word(front_end) for front_end in compositions[-1].front_ends]
        words = config_model.read_packet(config_model.ADDR_OFFSET_A)
        words += config_model.read_packet(BAD_ADDRESS)
        words += config_model.read_packet(config_model.ADDR_OFFSET_B)
        reads += [(config_model.ADDR_OFFSET_A, final[0] | OFFSET_CHECK),
                  (BAD_ADDRESS, config_model.UNKNOWN_READ_VALUE),
                  (config_model.ADDR_OFFSET_B, final[1] | OFFSET_CHECK)]
        events += [(len(stimulus.samples), EVENT_CFG_WORD, word) for word in words]
        events.append((len(stimulus.samples), EVENT_RESET_IDLE, CORE_RESET_CYCLES))
        events += [(len(stimulus.samples), EVENT_CFG_WORD, word)
                   for word in config_model.read_packet(config_model.ADDR_OFFSET_A)]
        reads.append((config_model.ADDR_OFFSET_A, RESET_VALUES[config_model.ADDR_OFFSET_A]))
        compositions.append(Composition([]))
        segments.append(split_symbols(compositions[-1], case.cell_gain))

    flags = 0
    for composition in compositions:
        flags |= composition.flags
    seen = flags | (1 << config_model.EV_P1_ACCEPT) | (1 << config_model.EV_CFG_APPLIED)
    never = NEVER_EVENTS | (MODEL_EVENTS & ~flags)
    if case.register_checks:
        packet_events = (1 << config_model.EV_CFG_REFUSED) | (1 << config_model.EV_BAD_PACKET)
        seen |= packet_events
        never &= ~packet_events
    if burst:
        seen |= OVERFLOW_EVENTS
        never &= ~OVERFLOW_EVENTS
    if case.offset_reads or case.unknown_reads is not None:
        seen |= 1 << config_model.EV_BAD_PACKET
        never &= ~(1 << config_model.EV_BAD_PACKET)
    reference, count, bound, residuals = make_reference(case, stimulus, segments[0])
    return Result(case, stimulus, stimulus.samples, events, segments, seen, never,
                  sum(c.accepts for c in compositions),
                  sum(c.registers.applied_count for c in compositions), reads, reference, count,
                  bound, residuals, compositions)


# ============================================================================
# Reference windows
# ============================================================================

def residual_of(reference, output):
    size = len(output)
    product = np.conj(reference) * output
    first = product[:size // 2].sum()
    second = product[size // 2:].sum()
    return np.angle(second * np.conj(first)) / np.pi


def make_reference(case, stimulus, segment):
    if not case.reference:
        return [], 0, 0.0, []
    position, whole = stimulus.frames[0]
    spec = whole.spec
    size = spec.fft_size
    starts = [index for index, pair in enumerate(segment.pairs) if pair[4]]
    words = []
    worst = 0.0
    count = 0
    residuals = []
    count_limit = spec.symbols if case.reference_count is None else case.reference_count
    for number, start in enumerate(starts[:count_limit]):
        block = np.array(segment.pairs[start:start + size], dtype=np.int64)
        if len(block) < size:
            break
        window = position + test_signal.P1_LENGTH + number * (size + spec.guard) + spec.guard
        parts = []
        for branch in (0, 1):
            channel = case.channels[branch]
            begin = window + channel.delay - REF_MARGIN
            clean = stimulus.clean[branch][begin:begin + size + 2 * REF_MARGIN] * LEVEL * REF_SCALE
            parts.append(np.round(clean.real).astype(np.int64) + 1j * np.round(clean.imag).astype(np.int64))
            output = block[:, 2 * branch] + 1j * block[:, 2 * branch + 1]
            lags = [abs(np.vdot(clean[REF_MARGIN + lag:REF_MARGIN + lag + size], output))
                    for lag in range(-REF_MARGIN, REF_MARGIN + 1)]
            lag = int(np.argmax(lags)) - REF_MARGIN
            residual = residual_of(clean[REF_MARGIN + lag:REF_MARGIN + lag + size], output)
            print(f"  {case.name} symbol {number} branch {'ab'[branch]}: model window lag {lag}, "
                  f"residual {residual:+.5f} carrier")
            residuals.append((number, branch, residual))
            if number >= case.residual_from:
                worst = max(worst, abs(residual))
        for sample in range(size + 2 * REF_MARGIN):
            values = [parts[0][sample].real, parts[0][sample].imag,
                      parts[1][sample].real, parts[1][sample].imag]
            word = 0
            for value in values:
                word = (word << 16) | (int(value) & 0xFFFF)
            words.append(word)
        count += 1
    bound = min(1.5 * worst + 0.002, RESIDUAL_LIMIT) if case.residual_from else 0.0
    return words, count, bound, residuals


# ============================================================================
# Case files
# ============================================================================

NOTE = "// generated by model/make_cases.py from the unit models, do not edit\n"


def signed(value, bits):
    return int(value) & ((1 << bits) - 1)


def write_words(path, words, digits, comment=""):
    lines = [NOTE]
    if comment:
        lines.append(f"// {comment}\n")
    lines.extend(f"{word:0{digits}x}\n" for word in words)
    path.write_text("".join(lines))


def applied_offset(channel):
    return int(round(channel.offset * LINE_RATE_HZ * 1000))


def write_case(result, directory):
    case = result.case
    directory.mkdir(parents=True, exist_ok=True)

    sample_words = [(signed(s[0], 12) << 36) | (signed(s[1], 12) << 24) | (signed(s[2], 12) << 12)
                    | signed(s[3], 12) for s in result.samples]
    pair_words = []
    symbol_words = []
    cell_words = []
    demap_words = []
    segment_info = []
    held_symbol = 0
    for segment in result.segments:
        segment_info.append((len(pair_words), len(symbol_words), len(demap_words), len(cell_words)))
        if segment.held is not None:
            held_symbol = len(symbol_words) + segment.held + 1
        for pair in segment.pairs:
            pair_words.append((pair[4] << 48) | (signed(pair[0], 12) << 36) | (signed(pair[1], 12) << 24)
                              | (signed(pair[2], 12) << 12) | signed(pair[3], 12))
        for size, count, dropped, data in segment.symbols:
            symbol_words.append((int(data) << 31) | (int(dropped) << 30) | (size << 16) | count)
        for cell_a, cell_b in segment.cells:
            cell_words.append((signed(cell_a[0], 12) << 36) | (signed(cell_a[1], 12) << 24)
                              | (signed(cell_b[0], 12) << 12) | signed(cell_b[1], 12))
        for number, (real, imag, csi, carrier) in enumerate(segment.demap):
            demap_words.append((int(number in segment.free) << 45) | (carrier << 32) | (csi << 24)
                               | (signed(real, 12) << 12) | signed(imag, 12))
    event_words = [(index << 32) | (code << 24) | (argument & 0xFFFFFF) for index, code, argument in result.events]
    read_words = [(address << 16) | value for address, value in result.reads]

    # the last symbol's cells come back at one every 8 cycles after the stimulus ends
    slot_cycles = 4 * case.sample_ps / CORE_PS
    pauses = sum(argument for _, code, argument in result.events if code == EVENT_PAUSE)
    if held_symbol:
        # no sample is offered while the held symbol's cells come back
        pauses += int(8 * result.segments[0].symbols[held_symbol - 1][1] / slot_cycles) + RESTART_LEAD
    longest = max([count for segment in result.segments for _, count, _, _ in segment.symbols], default=0)
    watchdog = int(1.25 * ((len(result.samples) + pauses) * slot_cycles + 8 * longest)) + 20000

    info = [0] * 64
    names = [""] * 64
    entries = [
        (0, FORMAT_VERSION, "format"),
        (1, len(sample_words), "samples"),
        (2, len(pair_words), "fft_out pairs"),
        (3, len(symbol_words), "symbols"),
        (4, len(cell_words), "cells returned by the FFT engine"),
        (5, len(demap_words), "demapper cells"),
        (6, len(event_words), "events"),
        (7, len(result.segments), "segments"),
        (8, case.sample_ps, "sample clock period, ps"),
        (9, watchdog, "watchdog, core cycles"),
        (10, result.seen, "status events that must be seen"),
        (11, result.never, "status events that must not be seen"),
        (12, result.reference_symbols, "reference symbols"),
        (13, REF_MARGIN, "reference margin, samples"),
        (14, case.exact_symbols, "symbols with an exact window"),
        (15, case.residual_from, "first symbol with a residual bound"),
        (16, int(round(result.residual_bound * 1e6)), "residual bound, 1e-6 carrier"),
        (17, result.accepts, "event packets with P1 accepted"),
        (18, result.applied, "event packets with a configuration applied"),
        (19, len(read_words), "register reads"),
        (20, held_symbol, "symbol whose cells come back in test mode, plus one"),
    ]
    if case.offset_reads:
        entries += [(21, applied_offset(case.channels[0]), "frequency offset applied on branch a, mHz"),
                    (22, applied_offset(case.channels[1]), "frequency offset applied on branch b, mHz")]
    for number, (pairs, symbols, demap, cells) in enumerate(segment_info):
        base = 32 + 4 * number
        entries += [(base, pairs, f"segment {number}: first pair"),
                    (base + 1, symbols, f"segment {number}: first symbol"),
                    (base + 2, demap, f"segment {number}: first demapper cell"),
                    (base + 3, cells, f"segment {number}: first cell")]
    for position, value, name in entries:
        info[position] = value & 0xFFFFFFFF
        names[position] = name
    lines = [NOTE, f"// {case.name}: {case.title}\n"]
    for value, name in zip(info, names):
        lines.append(f"{value:08x}" + (f"  // {name}\n" if name else "\n"))
    (directory / "info.hex").write_text("".join(lines))

    write_words(directory / "samples.hex", sample_words, 12, "a_i a_q b_i b_q")
    write_words(directory / "pairs.hex", pair_words, 13, "symbol a_re a_im b_re b_im")
    write_words(directory / "symbols.hex", symbol_words, 8, "data, dropped, N, cells")
    write_words(directory / "cells.hex", cell_words, 12, "a_re a_im b_re b_im")
    write_words(directory / "demap.hex", demap_words, 12, "carrier csi re im")
    write_words(directory / "events.hex", event_words, 16, "sample index, code, argument")
    write_words(directory / "reads.hex", read_words, 8, "address, value")
    if case.reference:
        write_words(directory / "reference.hex", result.reference, 16, "a_re a_im b_re b_im, clean")


def summary(result):
    total_pairs = sum(len(s.pairs) for s in result.segments)
    total_symbols = sum(len(s.symbols) for s in result.segments)
    total_demap = sum(len(s.demap) for s in result.segments)
    print(f"{result.case.name}: {len(result.samples)} samples, {total_pairs} pairs, {total_symbols} symbols, "
          f"{total_demap} demapper cells, {result.accepts} frames, events {result.seen:04x}")


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases")
    parser.add_argument("names", nargs="*", help="cases to write, all when none")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    arguments = parser.parse_args()
    for case in case_list():
        if arguments.names and case.name not in arguments.names:
            continue
        result = run_case(case)
        write_case(result, Path(arguments.out) / case.name)
        summary(result)


if __name__ == "__main__":
    main()
