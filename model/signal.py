# ============================================================================
# signal.py
# DVB-T2-like test signal and two-branch channel
# ============================================================================

from dataclasses import dataclass, field

import numpy as np

from pn_sequence import pn_chip

# ============================================================================
# Signal figures
# ============================================================================

FFT_SIZE_CODE = {1024: 0, 2048: 1, 4096: 2, 8192: 3}
CARRIERS      = {1024: 853, 2048: 1705, 4096: 3409, 8192: 6817}
P2_SYMBOLS    = {1024: 16, 2048: 8, 4096: 4, 8192: 2}

# guard code: (numerator, denominator)
GUARD_FRACTION = {
    0: (1, 128),
    1: (1, 32),
    2: (1, 16),
    3: (19, 256),
    4: (1, 8),
    5: (19, 128),
    6: (1, 4),
}

# pattern: (Dx, Dy, A_SP)
PILOT_PATTERNS = {
    1: (3, 4, 4 / 3),
    2: (6, 2, 4 / 3),
    3: (6, 4, 7 / 4),
    4: (12, 2, 7 / 4),
    5: (12, 4, 7 / 3),
    6: (24, 2, 7 / 3),
    7: (24, 4, 7 / 3),
    8: (6, 16, 7 / 3),
}

A_P2     = np.sqrt(31) / 5

P1_LENGTH   = 2048
P1_PART_C   = 542
P1_PART_B   = 482
P1_CARRIERS = 384

SAMPLE_LIMIT = 2047

# cell classes
CELL_DATA     = 0
CELL_SCATTER  = 1
CELL_EDGE     = 2
CELL_P2_PILOT = 3


def guard_length(fft_size, guard_code):
    numerator, denominator = GUARD_FRACTION[guard_code]
    return fft_size * numerator // denominator


# ============================================================================
# Pilot references
# ============================================================================

# The sequence is defined on the carriers of the extended mode, so carrier k
# of the normal mode takes bit k + 48 in 8K.
PRBS_OFFSET = {1024: 0, 2048: 0, 4096: 0, 8192: 48}


def pilot_prbs(count, offset=0):
    # w(k) = w(k-11) xor w(k-9), the generator X^11 + X^2 + 1 from all ones
    state = [1] * 11
    bits = np.zeros(offset + count, dtype=np.int64)
    for k in range(offset + count):
        bits[k] = state[10]
        feedback = state[10] ^ state[8]
        state = [feedback] + state[:10]
    return bits[offset:]


def pn_bit(symbol_index):
    return pn_chip(symbol_index)


# ============================================================================
# Frame
# ============================================================================

@dataclass
class FrameSpec:
    fft_size: int
    guard_code: int
    pattern: int
    data_symbols: int
    qam_order: int = 16

    @property
    def guard(self):
        return guard_length(self.fft_size, self.guard_code)

    @property
    def carriers(self):
        return CARRIERS[self.fft_size]

    @property
    def p2_symbols(self):
        return P2_SYMBOLS[self.fft_size]

    @property
    def symbols(self):
        return self.p2_symbols + self.data_symbols

    @property
    def length(self):
        return P1_LENGTH + self.symbols * (self.fft_size + self.guard)


@dataclass
class SymbolRecord:
    index: int
    kind: str
    start: int
    cells: np.ndarray
    classes: np.ndarray


@dataclass
class Frame:
    spec: FrameSpec
    samples: np.ndarray
    symbols: list = field(default_factory=list)


def qam_cells(count, order, rng):
    side = int(round(np.sqrt(order)))
    levels = 2 * np.arange(side) - (side - 1)
    scale = np.sqrt(2 * np.mean(levels.astype(float) ** 2))
    re = rng.choice(levels, count)
    im = rng.choice(levels, count)
    return (re + 1j * im) / scale


def symbol_cells(spec, symbol_index, rng):
    carriers = spec.carriers
    kmax = carriers - 1
    k = np.arange(carriers)
    reference = pilot_prbs(carriers, PRBS_OFFSET[spec.fft_size]) ^ pn_bit(symbol_index)
    sign = 1.0 - 2.0 * reference

    cells = qam_cells(carriers, spec.qam_order, rng)
    classes = np.full(carriers, CELL_DATA)

    if symbol_index < spec.p2_symbols:
        pilot = (k % 3 == 0) | (k == 0) | (k == kmax)
        cells[pilot] = A_P2 * sign[pilot]
        classes[pilot] = CELL_P2_PILOT
        return cells, classes

    dx, dy, amplitude = PILOT_PATTERNS[spec.pattern]
    scattered = k % (dx * dy) == dx * (symbol_index % dy)
    edge = (k == 0) | (k == kmax)
    cells[scattered] = amplitude * sign[scattered]
    classes[scattered] = CELL_SCATTER
    cells[edge] = amplitude * sign[edge]
    classes[edge] = CELL_EDGE
    return cells, classes


def carrier_bins(fft_size, carriers):
    kmax = carriers - 1
    return (np.arange(carriers) - kmax // 2) % fft_size


def ofdm_symbol(cells, fft_size, guard):
    bins = np.zeros(fft_size, dtype=complex)
    bins[carrier_bins(fft_size, len(cells))] = cells
    useful = np.fft.ifft(bins) * fft_size / np.sqrt(len(cells))
    return np.concatenate([useful[fft_size - guard:], useful])


def p1_symbol(rng):
    carriers = CARRIERS[1024]
    active = np.sort(rng.choice(carriers, P1_CARRIERS, replace=False))
    bins = np.zeros(1024, dtype=complex)
    bins[carrier_bins(1024, carriers)[active]] = rng.choice([-1.0, 1.0], P1_CARRIERS)
    part_a = np.fft.ifft(bins) * 1024 / np.sqrt(P1_CARRIERS)

    n = np.arange(P1_LENGTH)
    shift = np.exp(2j * np.pi * n / 1024)
    first_a = P1_PART_C
    first_b = P1_PART_C + 1024
    samples = np.empty(P1_LENGTH, dtype=complex)
    samples[:first_a] = part_a[:P1_PART_C] * shift[:first_a]
    samples[first_a:first_b] = part_a
    samples[first_b:] = part_a[1024 - P1_PART_B:] * shift[first_b:]
    return samples


def make_frame(spec, rng):
    pieces = [p1_symbol(rng)]
    symbols = []
    start = P1_LENGTH
    for index in range(spec.symbols):
        cells, classes = symbol_cells(spec, index, rng)
        kind = "P2" if index < spec.p2_symbols else "DATA"
        symbols.append(SymbolRecord(index, kind, start, cells, classes))
        pieces.append(ofdm_symbol(cells, spec.fft_size, spec.guard))
        start += spec.fft_size + spec.guard
    return Frame(spec, np.concatenate(pieces), symbols)


def filler(fft_size, guard, length, rng):
    # data symbols with no pilots, standing for the end of an earlier frame
    carriers = CARRIERS[fft_size]
    pieces = []
    total = 0
    while total < length:
        symbol = ofdm_symbol(qam_cells(carriers, 4, rng), fft_size, guard)
        pieces.append(symbol)
        total += len(symbol)
    return np.concatenate(pieces)[-length:]


# ============================================================================
# Channel
# ============================================================================

@dataclass
class Channel:
    gain_db: float = 0.0
    delay: int = 0
    echoes: list = field(default_factory=list)
    offset: float = 0.0
    phase: float = 0.0
    noise_db: float = -40.0
    step: float = 0.0
    step_at: int = 0

    def impulse(self):
        length = 1 + max([d for d, _ in self.echoes], default=0)
        taps = np.zeros(length, dtype=complex)
        taps[0] = 1.0
        for delay, amplitude in self.echoes:
            taps[delay] += amplitude
        return taps * 10 ** (self.gain_db / 20)

    def apply(self, transmitted, rng, clean=False):
        taps = self.impulse()
        delayed = np.concatenate([np.zeros(self.delay, dtype=complex), transmitted])
        received = np.convolve(delayed, taps)[:len(transmitted)]
        if clean:
            return received
        # offset in cycles per sample, with a step at step_at as a tuner settling
        n = np.arange(len(received))
        cycles = self.offset * n + self.step * np.maximum(n - self.step_at, 0)
        received = received * np.exp(1j * (2 * np.pi * cycles + self.phase))
        # noise power is given against a unit-power transmitted signal
        noise = rng.standard_normal(len(received)) + 1j * rng.standard_normal(len(received))
        return received + noise * np.sqrt(10 ** (self.noise_db / 10) / 2)


def quantize(signal, rms):
    # rms is the level in LSB that a unit-power signal takes
    scaled = signal * rms
    i = np.clip(np.round(scaled.real), -SAMPLE_LIMIT, SAMPLE_LIMIT).astype(np.int64)
    q = np.clip(np.round(scaled.imag), -SAMPLE_LIMIT, SAMPLE_LIMIT).astype(np.int64)
    return i, q
