# ============================================================================
# front_end.py
# Bit-accurate model of one branch's acquisition front end
# ============================================================================

import math

# ----------------------------------------------------------------------------
# Fixed-point constants
# ----------------------------------------------------------------------------

INDEX_MASK = 0xFFFF
DELAY_LINE = 1024

TAP_A = 482
TAP_B = 542
TAP_C = 964
TAP_D = 1024

SUM_BITS = 22
ENERGY_GAIN_SHIFT = 4
HOLD_LIMIT = 1088
CONFIRM_SAMPLES = 24
BLANK_SAMPLES = 4
VECTOR_BITS = 11
VECTOR_SHIFT = 7

APPLY_DELAY = 64
STEP_BITS = 24
SMALL_ANGLE = 1 << 15

VECTOR_ITERATIONS = 18
VECTOR_ANGLE_BITS = 20
VECTOR_GUARD_SHIFT = 3

NCO_ITERATIONS = 15
NCO_ANGLE_BITS = 18
NCO_WIDTH = 18
NCO_SCALE = 311
NCO_SCALE_SHIFT = 4
NCO_GUARD_BITS = 5

P1_THRESHOLD_DEFAULT = 96

# rotation coefficients of the P1 frequency-shift removal
SHIFT_COS = [round(31 * math.cos(2 * math.pi * (i + 0.5) / 64)) for i in range(16)]

# arctangent tables, in units of 2^-bits cycles
VECTOR_ATAN = [round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** VECTOR_ANGLE_BITS)
               for i in range(VECTOR_ITERATIONS)]
NCO_ATAN = [round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** NCO_ANGLE_BITS)
            for i in range(NCO_ITERATIONS)]


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


# ----------------------------------------------------------------------------
# P1 detector arithmetic
# ----------------------------------------------------------------------------

def quantize(value):
    return clamp(value >> 7, -8, 7)


def level(code):
    return 2 * code + 1


def shift_coefficients(index):
    phase = (index >> 4) & 63
    quadrant = phase >> 4
    step = phase & 15
    cos_part = SHIFT_COS[step]
    sin_part = SHIFT_COS[15 - step]
    if quadrant == 0:
        return cos_part, sin_part
    if quadrant == 1:
        return -sin_part, cos_part
    if quadrant == 2:
        return -cos_part, -sin_part
    return sin_part, -cos_part


def remove_shift(sample, index):
    # sample times exp(-j 2 pi index / 1024), phase quantized to 64 steps
    cos_part, sin_part = shift_coefficients(index)
    real, imag = sample
    rotated_real = real * cos_part + imag * sin_part
    rotated_imag = imag * cos_part - real * sin_part
    return rotated_real >> 3, rotated_imag >> 3


def conj_product(first, second):
    return (first[0] * second[0] + first[1] * second[1],
            first[0] * second[1] - first[1] * second[0])


def energy(sample):
    return sample[0] * sample[0] + sample[1] * sample[1]


def magnitude(vector):
    larger = max(abs(vector[0]), abs(vector[1]))
    smaller = min(abs(vector[0]), abs(vector[1]))
    blend = larger - (larger >> 3) + (smaller >> 1)
    return max(larger, blend)


def scaled_energy(total):
    return 2 * total - (total >> ENERGY_GAIN_SHIFT)


def significant_bits(value, bits):
    folded = value ^ (-1 if value < 0 else 0)
    return folded.bit_length()


def p1_vector(peak_sum, held_sum):
    parts = [peak_sum[0], peak_sum[1], held_sum[0], held_sum[1]]
    length = 0
    for part in parts:
        length |= part ^ (-1 if part < 0 else 0)
    shift = max(0, length.bit_length() - (VECTOR_BITS - 1))
    a_real, a_imag, b_real, b_imag = [part >> shift for part in parts]
    real = a_real * b_real - a_imag * b_imag
    imag = a_real * b_imag + a_imag * b_real
    return real >> VECTOR_SHIFT, imag >> VECTOR_SHIFT


class P1Detector:

    def __init__(self, threshold=P1_THRESHOLD_DEFAULT):
        self.threshold = threshold
        self.line = [(0, 0)] * DELAY_LINE
        self.trace = None
        self.restart()

    def restart(self):
        # a core reset, and a sample reset alone, start the search afresh
        self.filled = 0
        self.sum_ba = (0, 0)
        self.sum_ca = (0, 0)
        self.energy_ba = 0
        self.energy_ca = 0
        self.hold_valid = False
        self.hold_metric = 0
        self.hold_sum = (0, 0)
        self.hold_age = 0
        self.peak_valid = False
        self.peak_metric = 0
        self.peak_sum = (0, 0)
        self.peak_index = 0
        self.peak_wait = 0
        self.blank = 0

    def tap(self, index, delay):
        if self.filled < delay:
            return (0, 0)
        return self.line[(index - delay) % DELAY_LINE]

    def push(self, index, real, imag):
        newest = (level(quantize(real)), level(quantize(imag)))
        tap_a = self.tap(index, TAP_A)
        tap_b = self.tap(index, TAP_B)
        tap_c = self.tap(index, TAP_C)
        tap_d = self.tap(index, TAP_D)
        self.line[index % DELAY_LINE] = newest
        self.filled = min(self.filled + 1, DELAY_LINE)

        # correlation sums
        ba_enter = conj_product(tap_a, remove_shift(newest, index))
        ba_leave = conj_product(tap_c, remove_shift(tap_a, index - TAP_A))
        ca_enter = conj_product(remove_shift(tap_b, index - TAP_B), newest)
        ca_leave = conj_product(remove_shift(tap_d, index - TAP_D), tap_a)
        self.sum_ba = (wrap(self.sum_ba[0] + ba_enter[0] - ba_leave[0], SUM_BITS),
                       wrap(self.sum_ba[1] + ba_enter[1] - ba_leave[1], SUM_BITS))
        self.sum_ca = (wrap(self.sum_ca[0] + ca_enter[0] - ca_leave[0], SUM_BITS),
                       wrap(self.sum_ca[1] + ca_enter[1] - ca_leave[1], SUM_BITS))
        self.energy_ba += energy(newest) - energy(tap_c)
        self.energy_ca += (energy(newest) + energy(tap_b)
                           - energy(tap_a) - energy(tap_d))

        # metrics and threshold
        scaled_ba = scaled_energy(self.energy_ba)
        scaled_ca = scaled_energy(self.energy_ca)
        magnitude_ba = magnitude(self.sum_ba)
        magnitude_ca = magnitude(self.sum_ca)
        metric_ba = magnitude_ba - scaled_ba
        metric_ca = magnitude_ca - scaled_ca
        pass_ba = magnitude_ba > self.threshold * (scaled_ba >> 8)
        pass_ca = magnitude_ca > self.threshold * (scaled_ca >> 8)
        if self.trace is not None:
            self.trace.append((index, self.sum_ba, self.sum_ca, self.energy_ba,
                               self.energy_ca, metric_ba, metric_ca, pass_ba, pass_ca))

        if self.blank:
            self.blank -= 1
            return None

        # C-A hold
        if self.hold_valid:
            self.hold_age += 1
            if self.hold_age >= HOLD_LIMIT:
                self.hold_valid = False
        if pass_ca and (not self.hold_valid or metric_ca > self.hold_metric):
            self.hold_valid = True
            self.hold_metric = metric_ca
            self.hold_sum = self.sum_ca
            self.hold_age = 0

        # B-A peak search
        accept = pass_ba and self.hold_valid
        if accept and (not self.peak_valid or metric_ba > self.peak_metric):
            self.peak_valid = True
            self.peak_metric = metric_ba
            self.peak_sum = self.sum_ba
            self.peak_index = index
            self.peak_wait = 0
            return None
        if not self.peak_valid:
            return None
        self.peak_wait += 1
        if self.peak_wait < CONFIRM_SAMPLES:
            return None

        # declared
        self.peak_valid = False
        self.hold_valid = False
        self.blank = BLANK_SAMPLES
        vector = p1_vector(self.peak_sum, self.hold_sum)
        return ((self.peak_index + 1) & INDEX_MASK, vector[0], vector[1])


# ----------------------------------------------------------------------------
# Offset estimator
# ----------------------------------------------------------------------------

def vector_angle(real, imag):
    # vectoring CORDIC, angle in units of 2^-20 cycles
    x = real << VECTOR_GUARD_SHIFT
    y = imag << VECTOR_GUARD_SHIFT
    angle = 0
    if x < 0:
        x, y = -x, -y
        angle = 1 << (VECTOR_ANGLE_BITS - 1)
    for i in range(VECTOR_ITERATIONS):
        if y < 0:
            x, y = x - (y >> i), y + (x >> i)
            angle -= VECTOR_ATAN[i]
        else:
            x, y = x + (y >> i), y - (x >> i)
            angle += VECTOR_ATAN[i]
    return wrap(angle, VECTOR_ANGLE_BITS)


def rounded_shift(value, shift):
    return (value + (1 << (shift - 1))) >> shift


class OffsetEstimator:

    def __init__(self, fft_size=0):
        self.fft_size = fft_size
        self.target = 0
        self.step = 0
        self.apply_index = None

    def p1(self, index, real, imag):
        angle = vector_angle(real, imag)
        self.target = wrap(rounded_shift(angle, VECTOR_ANGLE_BITS - 14), STEP_BITS)
        self.apply_index = (index + APPLY_DELAY) & INDEX_MASK

    def gi(self, index, real, imag):
        angle = vector_angle(real, imag)
        shift = VECTOR_ANGLE_BITS - 14 + self.fft_size
        if -SMALL_ANGLE <= angle < SMALL_ANGLE:
            # half weight near lock
            shift += 1
        self.target = wrap(self.target + rounded_shift(angle, shift), STEP_BITS)
        self.apply_index = (index + APPLY_DELAY) & INDEX_MASK

    def step_for(self, index):
        if self.apply_index is not None and index == self.apply_index:
            self.step = self.target
            self.apply_index = None
        return self.step


# ----------------------------------------------------------------------------
# NCO derotator
# ----------------------------------------------------------------------------

def derotate(real, imag, phase):
    angle = phase >> (STEP_BITS - NCO_ANGLE_BITS)
    quadrant = ((angle + (1 << (NCO_ANGLE_BITS - 3))) >> (NCO_ANGLE_BITS - 2)) & 3
    residual = wrap(angle, NCO_ANGLE_BITS - 2)

    # quarter turns
    if quadrant == 1:
        real, imag = imag, -real
    elif quadrant == 2:
        real, imag = -real, -imag
    elif quadrant == 3:
        real, imag = -imag, real

    # gain compensation
    x = (real * NCO_SCALE) >> NCO_SCALE_SHIFT
    y = (imag * NCO_SCALE) >> NCO_SCALE_SHIFT
    z = residual

    # rotation by minus the residual
    for i in range(NCO_ITERATIONS):
        if z < 0:
            x, y = x - (y >> i), y + (x >> i)
            z += NCO_ATAN[i]
        else:
            x, y = x + (y >> i), y - (x >> i)
            z -= NCO_ATAN[i]
        assert -(1 << (NCO_WIDTH - 1)) <= x < (1 << (NCO_WIDTH - 1))
        assert -(1 << (NCO_WIDTH - 1)) <= y < (1 << (NCO_WIDTH - 1))

    # rounding and saturation
    half = 1 << (NCO_GUARD_BITS - 1)
    out_real = clamp((x + half) >> NCO_GUARD_BITS, -2048, 2047)
    out_imag = clamp((y + half) >> NCO_GUARD_BITS, -2048, 2047)
    return out_real, out_imag


# ----------------------------------------------------------------------------
# One branch
# ----------------------------------------------------------------------------

class BranchFrontEnd:

    def __init__(self, p1_threshold=P1_THRESHOLD_DEFAULT, fft_size=0):
        self.detector = P1Detector(p1_threshold)
        self.estimator = OffsetEstimator(fft_size)
        self.phase = 0

    @property
    def fft_size(self):
        return self.estimator.fft_size

    @fft_size.setter
    def fft_size(self, value):
        self.estimator.fft_size = value

    def push(self, n, i, q):
        step = self.estimator.step_for(n)
        self.phase = (self.phase + step) & ((1 << STEP_BITS) - 1)
        drot = (n, *derotate(i, q, self.phase))
        p1 = self.detector.push(n, i, q)
        if p1 is not None:
            self.estimator.p1(*p1)
        return {"drot": drot, "p1": p1}

    def gi_vector(self, gi_n, re, im):
        self.estimator.gi(gi_n, re, im)

    def sample_reset(self):
        # the offset estimate and the NCO phase run on across the gap
        self.detector.restart()
