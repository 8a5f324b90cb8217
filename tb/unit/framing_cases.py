#!/usr/bin/env python3
# ============================================================================
# framing_cases.py
# Stimulus and expected results for the framing unit benches
# ============================================================================
"""Writes one folder per case under the given output folder:

stimulus.mem  one 128-bit step per line (sample pair, sample reset,
              configuration or core reset), read by tb/unit/dcf_fft_out_tb.sv
pairs.mem     expected FFT-output pairs {symbol, a_re, a_im, b_re, b_im}
tags.mem      expected symbol tags {frame_start, kind, index, pn, fft_size, pilot, move_a, move_b}
gi_a.mem      expected guard vectors of branch A {gi_n, re, im}
gi_b.mem      the same for branch B
counts.mem    pairs, tags, gi A, gi B, p1_accept, branch_missing, void_symbol

Every file is generated from model/framing.py and a seeded test signal.
"""

import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'model'))
import framing  # noqa: E402
from pn_sequence import pn_chip  # noqa: E402

STEP_SAMPLE = 0
STEP_RESET = 1
STEP_CONFIG = 2
STEP_CORE_RESET = 3

P1_LENGTH = 2048
AMPLITUDE = 400.0


# ============================================================================
# Test signal
# ============================================================================

class Stream:
    """Branch A samples with frame positions, and branch B derived from it."""

    def __init__(self, seed):
        self.rng = np.random.default_rng(seed)
        self.samples = []
        self.frames = []

    def noise(self, count):
        values = self.rng.normal(0.0, AMPLITUDE, (count, 2))
        self.samples.extend(complex(re, im) for re, im in values)

    def frame(self, cfg, symbols=None):
        fft = framing.fft_length(cfg['fft_size'])
        guard = framing.guard_length(cfg['fft_size'], cfg['guard'])
        if symbols is None:
            symbols = framing.p2_symbols(cfg['fft_size']) + cfg['data_symbols']
        self.noise(P1_LENGTH)
        start = len(self.samples)
        self.frames.append(start)
        self.fft = fft
        self.guard = guard
        for _ in range(symbols):
            useful = self.rng.normal(0.0, AMPLITUDE, (fft, 2))
            body = [complex(re, im) for re, im in useful]
            self.samples.extend(body[fft - guard:] + body)
        return start

    def tie(self, start):
        """Edits the symbol whose guard starts at start so that offsets -1
        and +1 correlate equally and better than 0."""
        fft = self.fft
        guard = self.guard
        x = self.samples
        x[start + fft] = -x[start]
        x[start + fft + guard - 1] = -x[start + guard - 1]
        x[start + fft - 1] = x[start - 1]
        x[start + fft + guard] = x[start + guard]
        x[start + fft + guard + fft] = x[start + fft + guard]

    def slip(self, position):
        """Repeats one sample, so everything after it arrives one sample later."""
        self.samples.insert(position, self.samples[position])

    def quantized(self, residual, delay, rotate):
        """Samples with a residual offset; delay is a number or a function of n."""
        count = len(self.samples)
        delay_at = delay if callable(delay) else (lambda n: delay)
        values = np.array(self.samples, dtype=complex)
        values = values * np.exp(2j * np.pi * residual * np.arange(count))
        if rotate:
            values = values * 1j + self.rng.normal(0.0, 20.0, count) + 1j * self.rng.normal(0.0, 20.0, count)
        result = []
        for n in range(count):
            source = n - delay_at(n)
            value = values[source] if 0 <= source < count else 0j
            result.append((clip(value.real), clip(value.imag)))
        return result


def clip(value):
    return int(max(-2048, min(2047, round(value))))


# ============================================================================
# Case writer
# ============================================================================

class Case:

    def __init__(self, name, first_n=0):
        self.name = name
        self.first_n = first_n
        self.steps = []
        self.model = framing.Framing()
        self.pairs = []
        self.tags = []
        self.gi = ([], [])
        self.counts = dict(p1_accept=0, branch_missing=0, void_symbol=0)

    def collect(self, events):
        self.pairs.extend(events['pairs'])
        self.tags.extend(events['tags'])
        for branch, gi_n, re, im in events['gi']:
            self.gi[branch].append((gi_n, re, im))
        for key in self.counts:
            self.counts[key] += int(events[key])

    def config(self, cfg):
        self.model.set_cfg(cfg)
        word = (cfg['fft_size'] << 19) | (cfg['guard'] << 16) | (cfg['pilot'] << 13) \
            | (cfg['data_symbols'] << 1) | cfg['generation']
        self.steps.append((STEP_CONFIG << 124) | word)

    def sample(self, n, a, b, p1_a=None, p1_b=None):
        n &= 0xFFFF
        word = STEP_SAMPLE << 124
        word |= n << 108
        word |= (a[0] & 0xFFF) << 96 | (a[1] & 0xFFF) << 84
        word |= (b[0] & 0xFFF) << 72 | (b[1] & 0xFFF) << 60
        if p1_a is not None:
            word |= 1 << 59 | (p1_a & 0xFFFF) << 42
        if p1_b is not None:
            word |= 1 << 58 | (p1_b & 0xFFFF) << 26
        self.steps.append(word)
        self.collect(self.model.push(n, a, b, p1_a, p1_b))

    def sample_reset(self):
        self.steps.append(STEP_RESET << 124)
        self.collect(self.model.sample_reset())

    def core_reset(self):
        """Everything in flight is lost and the pair index restarts at 0."""
        self.steps.append(STEP_CORE_RESET << 124)
        self.model = framing.Framing()

    def write(self, folder):
        path = os.path.join(folder, self.name)
        os.makedirs(path, exist_ok=True)
        header = '// generated by tb/unit/framing_cases.py from model/framing.py\n'

        def dump(name, lines):
            with open(os.path.join(path, name), 'w') as handle:
                handle.write(header)
                for line in lines:
                    handle.write(line + '\n')

        dump('stimulus.mem', ['%032x' % step for step in self.steps])
        dump('pairs.mem', ['%013x' % ((symbol << 48) | (a_re & 0xFFF) << 36 | (a_im & 0xFFF) << 24
                                      | (b_re & 0xFFF) << 12 | (b_im & 0xFFF))
                           for a_re, a_im, b_re, b_im, symbol in self.pairs])
        dump('tags.mem', ['%07x' % ((tag['frame_start'] << 24) | (tag['kind'] << 22)
                                    | (tag['index'] << 10) | (pn_chip(tag['index']) << 9)
                                    | (tag['fft_size'] << 7) | (tag['pilot'] << 4)
                                    | (tag['move_a'] & 3) << 2 | (tag['move_b'] & 3))
                          for tag in self.tags])
        for branch, name in ((0, 'gi_a.mem'), (1, 'gi_b.mem')):
            dump(name, ['%012x' % ((gi_n << 32) | (re & 0xFFFF) << 16 | (im & 0xFFFF))
                        for gi_n, re, im in self.gi[branch]])
        counts = [len(self.steps), len(self.pairs), len(self.tags), len(self.gi[0]), len(self.gi[1]),
                  self.counts['p1_accept'], self.counts['branch_missing'], self.counts['void_symbol']]
        dump('counts.mem', ['%08x' % value for value in counts])
        return path


def play(case, a, b, events, resets=(), core_resets=None):
    """Pushes every sample; events maps a sample number to (p1_a, p1_b).

    core_resets maps a sample number to the configuration given after a core
    reset before that sample, from which the pair index counts from 0 again."""
    base = case.first_n
    core_resets = core_resets or {}
    for k in range(len(a)):
        if k in resets:
            case.sample_reset()
        if k in core_resets:
            case.core_reset()
            case.config(core_resets[k])
            base = -k
        p1_a, p1_b = events.get(k, (None, None))
        case.sample(base + k, a[k], b[k],
                    None if p1_a is None else base + p1_a,
                    None if p1_b is None else base + p1_b)


def report(events, k, branch, index):
    """P1 of one branch with index, reported at sample k."""
    entry = list(events.get(k, (None, None)))
    entry[branch] = index
    events[k] = tuple(entry)


# ============================================================================
# Cases
# ============================================================================

def cfg(fft_size, guard, data_symbols, generation, pilot=0):
    return dict(fft_size=fft_size, guard=guard, pilot=pilot,
                data_symbols=data_symbols, generation=generation)


def case_offset():
    """B 300 samples late, a one-sample slip mid-frame, two frames across the index wrap.

    B alone also skips a sample in the guard of its symbol 2 and repeats one
    in the guard of symbol 8, so its moves differ from those of A."""
    case = Case('offset', first_n=65536 - 30000)
    stream = Stream(11)
    first = cfg(0, 2, 2, 1, pilot=2)
    second = cfg(1, 1, 1, 0, pilot=6)
    stream.noise(1500)
    p1_one = stream.frame(first)
    stream.tie(p1_one + 10 * 1088)
    stream.slip(p1_one + 5 * 1088 + 700)
    p1_two = stream.frame(second)
    stream.noise(4000)
    delay = 300
    skip = p1_one + delay + 2 * 1088 + 20
    repeat = p1_one + delay + 8 * 1088 + 20
    a = stream.quantized(0.015 / 1024, 0, False)
    b = stream.quantized(0.015 / 1024, lambda n: delay - 1 if skip <= n < repeat else delay, True)
    events = {}
    report(events, p1_one + 9, 0, p1_one)
    report(events, p1_one + delay + 32, 1, p1_one + delay)
    report(events, p1_two + 1, 0, p1_two)
    report(events, p1_two + delay + 3, 1, p1_two + delay)
    case.config(first)
    for k in range(len(a)):
        if k == p1_one + 40:
            case.config(second)
        p1_a, p1_b = events.get(k, (None, None))
        n = case.first_n + k
        case.sample(n, a[k], b[k],
                    None if p1_a is None else case.first_n + p1_a,
                    None if p1_b is None else case.first_n + p1_b)
    return case


def case_early():
    """8K frame, B 20 samples early but reported after A."""
    case = Case('early')
    stream = Stream(12)
    frame_cfg = cfg(3, 0, 1, 1, pilot=4)
    stream.noise(600)
    p1 = stream.frame(frame_cfg)
    stream.noise(3000)
    delay = -20
    a = stream.quantized(-0.01 / 8192, 0, False)
    b = stream.quantized(-0.01 / 8192, delay, True)
    events = {}
    report(events, p1 + 4, 0, p1)
    report(events, p1 + delay + 32, 1, p1 + delay)
    case.config(frame_cfg)
    play(case, a, b, events)
    return case


def case_span():
    """B at the 511-sample limit, then at 512 (refused), then no P1 on B at all."""
    case = Case('span')
    stream = Stream(13)
    frame_cfg = cfg(0, 4, 1, 0, pilot=5)
    stream.noise(800)
    p1_one = stream.frame(frame_cfg)
    p1_two = stream.frame(frame_cfg)
    p1_three = stream.frame(frame_cfg)
    stream.noise(3000)
    a = stream.quantized(0.0, 0, False)
    b = stream.quantized(0.0, lambda n: 511 if n < p1_two - 1000 else 512 if n < p1_three - 1000 else 0, True)
    events = {}
    report(events, p1_one + 2, 0, p1_one)
    report(events, p1_one + 511 + 30, 1, p1_one + 511)
    report(events, p1_two + 2, 0, p1_two)
    report(events, p1_two + 512 + 20, 1, p1_two + 512)
    report(events, p1_three + 32, 0, p1_three)
    case.config(frame_cfg)
    play(case, a, b, events)
    return case


def case_reset():
    """Sample reset inside a window (cut symbol), inside a guard (void symbol),
    a core reset inside a frame, then a clean frame.

    B skips a sample in the guard of symbol 2 of the first frame, so the cut
    symbol starts with a move on B that its void tag must not carry."""
    case = Case('reset')
    stream = Stream(14)
    frame_cfg = cfg(0, 6, 2, 1, pilot=1)
    stream.noise(700)
    p1_one = stream.frame(frame_cfg)
    p1_two = stream.frame(frame_cfg)
    p1_three = stream.frame(frame_cfg)
    p1_four = stream.frame(frame_cfg)
    stream.noise(3000)
    delay = 200
    symbol = 1024 + 256
    skip = p1_one + delay + 2 * symbol + 20
    a = stream.quantized(0.0, 0, False)
    b = stream.quantized(0.0, lambda n: delay - 1 if skip <= n < p1_two else delay, True)
    events = {}
    report(events, p1_one + 7, 0, p1_one)
    report(events, p1_one + delay + 11, 1, p1_one + delay)
    report(events, p1_two + 7, 0, p1_two)
    report(events, p1_two + delay + 11, 1, p1_two + delay)
    report(events, p1_three + 7, 0, p1_three)
    report(events, p1_three + delay + 11, 1, p1_three + delay)
    report(events, p1_four + 7, 0, p1_four)
    report(events, p1_four + delay + 11, 1, p1_four + delay)
    cut = p1_one + 3 * symbol + 256 + 600
    void = p1_two + 4 * symbol + delay + 100
    core = p1_three + 6 * symbol + 500
    case.config(frame_cfg)
    play(case, a, b, events, resets=(cut, void), core_resets={core: frame_cfg})
    return case


def case_late():
    """B reported after A with an index before it: 512 early is refused, 511 accepted.

    A report this late breaks the 32-sample rule of the P1 detector, so the
    case only checks the span compare on its negative side."""
    case = Case('late')
    stream = Stream(15)
    frame_cfg = cfg(0, 2, 0, 0, pilot=3)
    stream.noise(900)
    p1_one = stream.frame(frame_cfg)
    p1_two = stream.frame(frame_cfg)
    stream.noise(3000)
    a = stream.quantized(0.0, 0, False)
    b = stream.quantized(0.0, 0, True)
    events = {}
    report(events, p1_one + 3, 0, p1_one)
    report(events, p1_one + 10, 1, p1_one - 512)
    report(events, p1_two + 3, 0, p1_two)
    report(events, p1_two + 10, 1, p1_two - 511)
    case.config(frame_cfg)
    play(case, a, b, events)
    return case


def case_long():
    """1K frame of 76 symbols, so the tags pass symbol 64 where pn(l) is not pn(l mod 64)."""
    case = Case('long')
    stream = Stream(16)
    frame_cfg = cfg(0, 2, 60, 1, pilot=7)
    stream.noise(700)
    p1 = stream.frame(frame_cfg)
    stream.noise(3000)
    delay = 10
    a = stream.quantized(0.0, 0, False)
    b = stream.quantized(0.0, delay, True)
    events = {}
    report(events, p1 + 4, 0, p1)
    report(events, p1 + delay + 6, 1, p1 + delay)
    case.config(frame_cfg)
    play(case, a, b, events)
    return case


def case_cut_8k(name, seed, pairs_sent, p1_after, second, delay_b):
    """8K frame cut by a sample reset after some pairs of its first P2
    symbol, and the next frame's P1 soon after the restart.

    The symbol takes 16,382 cycles to pad at two pairs in four cycles, so a
    port held off from the cut is still padding when that P1 is found."""
    case = Case(name)
    stream = Stream(seed)
    first = cfg(3, 6, 1, 1, pilot=7)
    guard = framing.guard_length(3, 6)
    stream.noise(600)
    p1_one = stream.frame(first, symbols=1)
    cut = p1_one + guard + pairs_sent
    del stream.samples[cut:]
    stream.noise(p1_after)
    p1_two = stream.frame(second)
    stream.noise(3000)
    a = stream.quantized(0.0, 0, False)
    b = stream.quantized(0.0, lambda n: delay_b if n >= cut + delay_b else 0, True)
    events = {}
    report(events, p1_one + 5, 0, p1_one)
    report(events, p1_one + 5, 1, p1_one)
    report(events, p1_two + 32, 0, p1_two)
    report(events, p1_two + delay_b + 32, 1, p1_two + delay_b)
    case.config(first)
    for k in range(len(a)):
        if k == cut:
            case.sample_reset()
            case.config(second)
        p1_a, p1_b = events.get(k, (None, None))
        case.sample(k, a[k], b[k], p1_a, p1_b)
    return case


def case_pad_8k():
    """The same 8K frame again, cut after one pair, its P1 7 samples after the restart."""
    return case_cut_8k('pad_8k', 17, 1, 7, cfg(3, 6, 1, 1, pilot=7), 0)


def case_pad_2k():
    """Cut after 191 pairs, then a 2K frame with a guard of 64 samples whose
    first windows arrive while the cut symbol is still padded, B 40 samples late."""
    return case_cut_8k('pad_2k', 18, 191, 68, cfg(1, 1, 3, 0, pilot=3), 40)


CASES = (case_offset, case_early, case_span, case_reset, case_late, case_long, case_pad_8k, case_pad_2k)


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else 'build/framing/cases'
    names = sys.argv[2:]
    for make in CASES:
        case = make()
        if names and case.name not in names:
            continue
        path = case.write(folder)
        print('%-8s steps %6d pairs %6d tags %3d gi %3d/%3d accept %d missing %d void %d fill %d  %s'
              % (case.name, len(case.steps), len(case.pairs), len(case.tags), len(case.gi[0]),
                 len(case.gi[1]), case.counts['p1_accept'], case.counts['branch_missing'],
                 case.counts['void_symbol'], case.model.max_fill, path))


if __name__ == '__main__':
    main()
