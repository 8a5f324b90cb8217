# ============================================================================
# framing.py
# Bit-accurate model of the framing units
# ============================================================================

from collections import deque

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

INDEX_MASK = 0xFFFF
WINDOW_SAMPLES = 8192
DELAY_WORDS = 512
SECOND_P1_SPAN = 511
P1_REPORT_LAG = 32
TIMEOUT_SAMPLES = SECOND_P1_SPAN + P1_REPORT_LAG + 1
OFFSETS = (-2, -1, 0, 1, 2)
SEARCH_ORDER = (0, -1, 1, -2, 2)
ACCUMULATOR_BITS = 13

SYM_P2 = 0
SYM_DATA = 1
SYM_VOID = 2

GUARD_SHIFT = {0: (1, 7), 1: (1, 5), 2: (1, 4), 3: (19, 8),
               4: (1, 3), 5: (19, 7), 6: (1, 2), 7: (1, 2)}

DEFAULT_CFG = dict(fft_size=0, guard=2, pilot=0, data_symbols=0, generation=0)


def fft_length(fft_size):
    return 1024 << fft_size


def guard_length(fft_size, guard):
    factor, shift = GUARD_SHIFT[guard]
    return factor * (fft_length(fft_size) >> shift)


def p2_symbols(fft_size):
    return 16 >> fft_size


def signed_index(value):
    value &= INDEX_MASK
    return value - 0x10000 if value & 0x8000 else value


def sign_bits(re, im):
    return (1 if re < 0 else 0, 1 if im < 0 else 0)


def sign_product(guard, copy):
    # conj(guard) x copy on sign bits, halved so each part is -1, 0 or +1
    guard_i, guard_q = guard
    copy_i, copy_q = copy
    same_i = guard_i == copy_i
    same_q = guard_q == copy_q
    real = (1 if same_i and same_q else -1 if not same_i and not same_q else 0)
    cross_a = guard_i == copy_q
    cross_b = guard_q == copy_i
    imag = (1 if cross_a and not cross_b else -1 if cross_b and not cross_a else 0)
    return real, imag


def ones_magnitude(value):
    return value if value >= 0 else -value - 1


# ============================================================================
# Guard-interval correlator of one branch
# ============================================================================

class GuardCorrelator:

    def __init__(self):
        self.signs = [(0, 0)] * WINDOW_SAMPLES
        self.active = False
        self.window_open = False
        self.fft = 1024
        self.guard = 64
        self.symbols = 0
        self.window_start = 0
        self.corr_start = 0
        self.symbol_count = 0
        self.sums = [[0, 0] for _ in OFFSETS]
        self.offset_total = 0
        self.last_move = 0

    def start(self, index, cfg):
        self.fft = fft_length(cfg['fft_size'])
        self.guard = guard_length(cfg['fft_size'], cfg['guard'])
        self.symbols = p2_symbols(cfg['fft_size']) + cfg['data_symbols']
        self.window_start = (index + self.guard) & INDEX_MASK
        self.corr_start = (index + self.fft - 2) & INDEX_MASK
        self.symbol_count = 0
        self.sums = [[0, 0] for _ in OFFSETS]
        self.offset_total = 0
        self.last_move = 0
        self.active = True
        self.window_open = True

    def stop(self):
        self.active = False
        self.window_open = False

    def decide(self):
        best = None
        best_metric = -1
        for offset in SEARCH_ORDER:
            real, imag = self.sums[offset + 2]
            metric = ones_magnitude(real) + ones_magnitude(imag)
            if metric > best_metric:
                best = offset
                best_metric = metric
        return best

    def push(self, n, re, im):
        """Returns (in_window, move, gi) for one sample; gi is (gi_n, re, im) or None.

        move is the timing move that started the current window, given with
        the first window sample of each symbol and 0 with every other sample."""
        own = sign_bits(re, im)
        delayed = self.signs[(n - self.fft) % WINDOW_SAMPLES]
        self.signs[n % WINDOW_SAMPLES] = own
        in_window = False
        move = 0
        gi = None
        if not self.active:
            return in_window, move, gi

        # window mark
        position = (n - self.window_start) & INDEX_MASK
        if position < self.fft:
            in_window = True
            if position == 0:
                move = self.last_move
            if position == self.fft - 1 and self.symbol_count == self.symbols - 1:
                self.window_open = False

        # guard correlation
        lag = (n - self.corr_start) & INDEX_MASK
        if lag <= self.guard + 3:
            real, imag = sign_product(delayed, own)
            for k in range(len(OFFSETS)):
                if k <= lag <= k + self.guard - 1:
                    self.sums[k][0] += real
                    self.sums[k][1] += imag
            if lag == self.guard + 3:
                best = self.decide()
                real, imag = self.sums[best + 2]
                gi = (n & INDEX_MASK, real, imag)
                step = (best > 0) - (best < 0)
                self.offset_total += step
                self.last_move = step
                advance = self.fft + self.guard + step
                self.window_start = (self.window_start + advance) & INDEX_MASK
                self.corr_start = (self.corr_start + advance) & INDEX_MASK
                self.sums = [[0, 0] for _ in OFFSETS]
                self.symbol_count += 1
                if self.symbol_count == self.symbols:
                    self.active = False
        return in_window, move, gi


# ============================================================================
# Framing: both correlators, both aligners and the FFT output
# ============================================================================

IDLE = 0
WAIT = 1
RUN = 2


class Framing:

    def __init__(self):
        self.pending = dict(DEFAULT_CFG)
        self.cfg = dict(DEFAULT_CFG)
        self.correlators = [GuardCorrelator(), GuardCorrelator()]
        self.fifos = [deque(), deque()]
        self.state = IDLE
        self.first = 0
        self.first_index = 0
        self.fft = 1024
        self.symbols = 0
        self.p2 = 16
        self.pair_count = 0
        self.symbol_index = 0
        self.padding = False
        self.symbol_moves = (0, 0)
        self.max_fill = 0
        self.reset_events()

    def reset_events(self):
        self.events = dict(pairs=[], tags=[], gi=[], p1_accept=False,
                           branch_missing=False, void_symbol=False)

    def set_cfg(self, frame_cfg):
        """Configuration taken by the next accepted P1."""
        self.pending = dict(frame_cfg)

    # frame control

    def start_frame(self, first, index):
        self.cfg = dict(self.pending)
        self.events['p1_accept'] = True
        self.state = WAIT
        self.first = first
        self.first_index = index
        self.fft = fft_length(self.cfg['fft_size'])
        self.p2 = p2_symbols(self.cfg['fft_size'])
        self.symbols = self.p2 + self.cfg['data_symbols']
        self.pair_count = 0
        self.symbol_index = 0
        self.padding = False
        self.symbol_moves = (0, 0)
        for branch in (0, 1):
            self.correlators[branch].start(index, self.cfg)
            self.fifos[branch].clear()

    def second_p1(self, branch, index):
        distance = signed_index(index - self.first_index)
        if abs(distance) > SECOND_P1_SPAN:
            return
        self.correlators[branch].start(index, self.cfg)
        self.fifos[branch].clear()
        self.state = RUN

    def p1_events(self, p1_a, p1_b):
        found = (p1_a, p1_b)
        if self.state == IDLE:
            for branch in (0, 1):
                if found[branch] is not None:
                    self.start_frame(branch, found[branch] & INDEX_MASK)
                    other = 1 - branch
                    if found[other] is not None:
                        self.second_p1(other, found[other] & INDEX_MASK)
                    return
        elif self.state == WAIT:
            other = 1 - self.first
            if found[other] is not None:
                self.second_p1(other, found[other] & INDEX_MASK)

    # output

    def make_tag(self):
        # every pair taken while padding belongs to the symbol cut by the reset
        if self.padding:
            kind = SYM_VOID
        elif self.symbol_index < self.p2:
            kind = SYM_P2
        else:
            kind = SYM_DATA
        move_a, move_b = (0, 0) if self.padding else self.symbol_moves
        return dict(frame_start=int(self.symbol_index == 0), kind=kind,
                    index=self.symbol_index & 0xFFF,
                    fft_size=self.cfg['fft_size'], pilot=self.cfg['pilot'],
                    move_a=move_a, move_b=move_b)

    def pop(self, a, b):
        """One pair of window entries (re, im, move); the moves of a symbol
        are those marked on its first pair."""
        first = self.pair_count == 0
        if first:
            self.symbol_moves = (a[2], b[2])
        self.events['pairs'].append(a[:2] + b[:2] + (int(first),))
        self.pair_count += 1
        if self.pair_count == self.fft:
            # the tag goes out with the last pair of its symbol
            self.events['tags'].append(self.make_tag())
            self.pair_count = 0
            self.symbol_index += 1
            if self.symbol_index == self.symbols or self.padding:
                self.state = IDLE

    def available(self, branch, padding):
        if self.fifos[branch]:
            return True
        return padding or not self.correlators[branch].window_open

    def take(self, branch):
        if self.fifos[branch]:
            return self.fifos[branch].popleft()
        return (0, 0, 0)

    def drain(self, padding=False):
        while self.state == RUN:
            if not (self.available(0, padding) and self.available(1, padding)):
                break
            a = self.take(0)
            b = self.take(1)
            self.pop(a, b)

    # per pair

    def push(self, n, a, b, p1_a=None, p1_b=None):
        """One sample pair: a and b are (re, im), p1_x is None or the P1 index.

        Returns a dict with the pairs (a_re, a_im, b_re, b_im, symbol) that
        became ready for the FFT, the tags pushed with them, the gi vectors
        (branch, gi_n, re, im) and the status events."""
        self.reset_events()
        n &= INDEX_MASK

        for branch, sample in ((0, a), (1, b)):
            in_window, move, gi = self.correlators[branch].push(n, *sample)
            if in_window:
                self.fifos[branch].append(tuple(sample) + (move,))
            if gi is not None:
                self.events['gi'].append((branch,) + gi)

        # a P1 reported with this pair times the samples after it
        self.p1_events(p1_a, p1_b)

        if self.state == WAIT:
            if (n - self.first_index) & INDEX_MASK >= TIMEOUT_SAMPLES:
                self.events['branch_missing'] = True
                self.state = RUN

        self.drain()
        self.max_fill = max(self.max_fill, len(self.fifos[0]), len(self.fifos[1]))
        return self.events

    def sample_reset(self):
        """Sample domain enters reset after the last pushed pair.

        The cut symbol is drained and padded here at once. The RTL may still
        be padding behind a held-off port when the next P1 is found, and it
        accepts that P1 all the same and sends its frame after the last pad
        pair, so the order of pairs, tags and events is the one given here."""
        self.reset_events()
        for correlator in self.correlators:
            correlator.stop()
        if self.state == WAIT:
            self.state = IDLE
        elif self.state == RUN:
            # every pair with data on both sides has already gone out
            if self.pair_count != 0 or self.fifos[0] or self.fifos[1]:
                self.events['void_symbol'] = True
                self.padding = True
                self.drain(padding=True)
            else:
                self.state = IDLE
        return self.events
