# ============================================================================
# cell_path.py
# Bit-accurate model of the cell path
# ============================================================================

import numpy as np

from pn_sequence import pn_chip

# ============================================================================
# Figures
# ============================================================================

SYM_P2, SYM_DATA, SYM_VOID = 0, 1, 2

KMAX = {0: 852, 1: 1704, 2: 3408, 3: 6816}

# bit of the reference sequence taken by carrier 0, 48 in 8K
PRBS_OFFSET = {0: 0, 1: 0, 2: 0, 3: 48}

# pilot code: (Dx, Dy), code = pattern number less one
PATTERN = {
    0: (3, 4),
    1: (6, 2),
    2: (6, 4),
    3: (12, 2),
    4: (12, 4),
    5: (24, 2),
    6: (24, 4),
    7: (6, 16),
}

# 1/A in units of 2^-8
RECIP_P2      = 230
RECIP_PATTERN = {0: 192, 1: 192, 2: 146, 3: 146, 4: 110, 5: 110, 6: 110, 7: 110}

GRID_WORDS  = 2560
PHASES      = 24
COEF_FRAC   = 10
EST_SHIFT   = 11
COMB_SHIFT  = 6

# stored-estimate rotation
PHASE_BITS  = 13
PHASE_MASK  = (1 << PHASE_BITS) - 1
HALF_BAND   = 3408
ANGLE_SHIFT = 4
ANGLE_MASK  = 511
TURN_FRAC   = 9
OCTANT      = 64


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def prbs_bits(count):
    # w(k) = w(k-11) xor w(k-9), w(0..10) = 1
    bits = [1] * max(count, 11)
    for k in range(11, count):
        bits[k] = bits[k - 11] ^ bits[k - 9]
    return np.array(bits[:count], dtype=np.int64)


def reference_bits(fft_size):
    # w of carriers 0 to Kmax
    offset = PRBS_OFFSET[fft_size]
    return prbs_bits(offset + KMAX[fft_size] + 1)[offset:]


def pn_bit(index):
    return pn_chip(index)


def grid_last(fft_size, pilot):
    return KMAX[fft_size] // PATTERN[pilot][0]


# ============================================================================
# Interpolation coefficients
# ============================================================================

def coefficient(taps, tap, position):
    # Lagrange weight of tap at position/24 grid spacings from tap 0, in 2^-10
    numerator = 1
    denominator = 1
    for node in range(taps):
        if node != tap:
            numerator *= position - PHASES * node
            denominator *= PHASES * (tap - node)
    if denominator < 0:
        numerator = -numerator
        denominator = -denominator
    scaled = numerator << COEF_FRAC
    return (2 * scaled + denominator) // (2 * denominator)


def coefficient_table(taps):
    positions = PHASES * (taps - 1) + 1
    return [[coefficient(taps, tap, position) for tap in range(taps)]
            for position in range(positions)]


# ============================================================================
# Rotation of stored estimates
# ============================================================================

def _table(function):
    return [int(np.floor(TURN_SCALE * function(2 * np.pi * x / 512) + 0.5))
            for x in range(OCTANT + 1)]


TURN_SCALE = 1 << TURN_FRAC
COS_TABLE = _table(np.cos)
SIN_TABLE = _table(np.sin)


def turn_coefficients(angle):
    # cosine and sine of angle / 512 turn, from the first octant
    quadrant = (angle >> 7) & 3
    upper = (angle >> 6) & 1
    step = angle & 63
    index = OCTANT - step if upper else step
    near = COS_TABLE[index]
    far = SIN_TABLE[index]
    cos_part, sin_part = (far, near) if upper else (near, far)
    if quadrant == 0:
        return cos_part, sin_part
    if quadrant == 1:
        return -sin_part, cos_part
    if quadrant == 2:
        return -cos_part, -sin_part
    return sin_part, -cos_part


def turn(value, angle, conjugate):
    # value times exp(+-j 2 pi angle / 512), rounded and saturated to 8 bits
    cos_part, sin_part = turn_coefficients(angle)
    if conjugate:
        sin_part = -sin_part
    re, im = (int(v) for v in value)
    half = 1 << (TURN_FRAC - 1)
    out_re = saturate((re * cos_part - im * sin_part + half) >> TURN_FRAC, 8)
    out_im = saturate((re * sin_part + im * cos_part + half) >> TURN_FRAC, 8)
    return np.array([out_re, out_im], dtype=np.int64)


def grid_angle(fft_size, dx, grid, shift):
    # phase of grid point g after an accumulated move S, in 2^-13 turn plus
    # the rounding offset, then its angle in 2^-9 turn
    slope = (dx * grid) << (3 - fft_size)
    phase = ((slope - HALF_BAND) * shift + (1 << (ANGLE_SHIFT - 1))) & PHASE_MASK
    return (phase >> ANGLE_SHIFT) & ANGLE_MASK


def head_angle(fft_size, dx, slot):
    # turn of head slot j for a move of one sample
    return grid_angle(fft_size, dx, slot, 1)


# ============================================================================
# Cell path
# ============================================================================

class CellPath:
    def __init__(self, fi_taps=4):
        if not 2 <= fi_taps <= 8:
            raise ValueError("fi_taps must lie in 2..8")
        self.taps = fi_taps
        self.center = (fi_taps - 1) // 2
        self.table = coefficient_table(fi_taps)
        self.loaded = False
        self.fft_size = 0
        self.pilot = 0
        self.fill = 0
        # store[branch, grid, re/im], with the phase ramp of its own symbol removed
        self.store = np.zeros((2, GRID_WORDS, 2), dtype=np.int64)
        # head registers of grid points 0 to T - 1, in the phase of the current symbol
        self.heads = np.zeros((2, fi_taps, 2), dtype=np.int64)
        # accumulated move S of each branch, modulo 8192
        self.shift = [0, 0]
        self.fresh = [{}, {}]
        self.references = {size: reference_bits(size) for size in KMAX}

    def clear(self):
        self.fill = 0
        self.store[:] = 0
        self.heads[:] = 0

    def load(self, tag):
        changed = (not self.loaded or tag["fft_size"] != self.fft_size or
                   tag["pilot"] != self.pilot)
        self.loaded = True
        self.fft_size = tag["fft_size"]
        self.pilot = tag["pilot"]
        if changed:
            self.clear()

    def view(self, branch, grid):
        # bypass of the current symbol, head registers, or the store turned
        # into the phase of the current symbol
        if grid >= self.fill:
            return np.zeros(2, dtype=np.int64)
        if grid in self.fresh[branch]:
            return self.fresh[branch][grid]
        if grid < self.taps:
            return self.heads[branch, grid]
        angle = grid_angle(self.fft_size, PATTERN[self.pilot][0], grid, self.shift[branch])
        return turn(self.store[branch, grid], angle, False)

    def move(self, tag):
        # accumulated move of the frame, and the head registers turned into
        # the phase of this symbol; slot 0 is always rewritten at carrier 0
        if tag["frame_start"]:
            self.shift = [0, 0]
            return
        dx = PATTERN[self.pilot][0]
        for branch, key in enumerate(("move_a", "move_b")):
            step = tag.get(key, 0)
            if step == 0:
                continue
            self.shift[branch] = (self.shift[branch] + step) & PHASE_MASK
            for slot in range(1, self.taps):
                angle = head_angle(self.fft_size, dx, slot)
                self.heads[branch, slot] = turn(self.heads[branch, slot], angle, step < 0)

    def estimate(self, cell, negate, recip):
        result = []
        for part in cell:
            product = int(part) * recip
            if negate:
                product = -product
            result.append(saturate((product + (1 << (EST_SHIFT - 1))) >> EST_SHIFT, 8))
        return np.array(result, dtype=np.int64)

    def symbol(self, tag, cells_a, cells_b):
        # tag: None (no tag) or dict(frame_start, kind, index, fft_size,
        # pilot, move_a, move_b)
        # The RTL takes the cells of a symbol that gives no cell here every
        # other cycle, and those of a kept symbol every 8 cycles, so an 8K
        # void symbol leaves fft_in in 13,634 cycles, and its eight-entry tag
        # FIFO holds the tags of the frame behind it (cell path, 4.7.6).
        if tag is None or tag["kind"] == SYM_VOID:
            return []
        self.load(tag)
        self.move(tag)
        self.fresh = [{}, {}]

        cells = [as_pairs(cells_a), as_pairs(cells_b)]
        p2 = tag["kind"] == SYM_P2
        index = tag["index"]
        pn = pn_bit(index)
        dx, dy = PATTERN[self.pilot]
        kmax = KMAX[self.fft_size]
        last = kmax // dx
        top = last - self.taps + 1
        recip = RECIP_P2 if p2 else RECIP_PATTERN[self.pilot]
        count = min(len(cells[0]), len(cells[1]), kmax + 1)
        reference = self.references[self.fft_size]

        # The first P2 symbol of a frame holds the newest pilot estimate
        # instead of interpolating, because the grid points ahead of a carrier
        # are not yet written in this frame.
        holding = p2 and bool(tag["frame_start"])
        held = np.zeros((2, 2), dtype=np.int64)

        outputs = []
        for k in range(count):
            grid = k // dx
            phase = (k % dx) * (PHASES // dx)
            first = min(max(grid - self.center, 0), top)
            slot = grid - first
            position = PHASES * slot + (0 if slot == self.taps - 1 else phase)

            # class and reference sign
            on_grid = k % dx == 0
            if p2:
                pilot = k % 3 == 0 or k == kmax
            else:
                scattered = on_grid and grid % dy == index % dy
                pilot = scattered or k == 0 or k == kmax
            negate = bool(reference[k] ^ pn)
            write = pilot and on_grid and (p2 or grid < self.fill)

            # LS estimate, store and hold register
            if pilot and (write or holding):
                for branch in range(2):
                    estimate = self.estimate(cells[branch][k], negate, recip)
                    if write:
                        angle = grid_angle(self.fft_size, dx, grid, self.shift[branch])
                        self.store[branch, grid] = turn(estimate, angle, True)
                        self.fresh[branch][grid] = estimate
                        if grid < self.taps:
                            self.heads[branch, grid] = estimate
                    if holding:
                        held[branch] = estimate
                if write and p2 and grid == self.fill:
                    self.fill += 1

            # interpolation and combining
            weights = self.table[position]
            total_re = 0
            total_im = 0
            power = 0
            for branch in range(2):
                if holding:
                    h_re, h_im = (int(v) for v in held[branch])
                else:
                    channel = np.zeros(2, dtype=np.int64)
                    for tap in range(self.taps):
                        channel += weights[tap] * self.view(branch, first + tap)
                    half = 1 << (COEF_FRAC - 1)
                    h_re = saturate((int(channel[0]) + half) >> COEF_FRAC, 8)
                    h_im = saturate((int(channel[1]) + half) >> COEF_FRAC, 8)
                y_re, y_im = (int(v) for v in cells[branch][k])
                total_re += h_re * y_re + h_im * y_im
                total_im += h_re * y_im - h_im * y_re
                power += h_re * h_re + h_im * h_im
            half = 1 << (COMB_SHIFT - 1)
            out_re = saturate((total_re + half) >> COMB_SHIFT, 12)
            out_im = saturate((total_im + half) >> COMB_SHIFT, 12)
            csi = min(255, (power + half) >> COMB_SHIFT)
            outputs.append((out_re, out_im, csi, k))
        return outputs


def as_pairs(cells):
    cells = np.asarray(cells)
    if np.iscomplexobj(cells):
        return np.stack([cells.real, cells.imag], axis=1).astype(np.int64)
    return cells.astype(np.int64).reshape(-1, 2)
