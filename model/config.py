# ============================================================================
# config.py
# Configuration packets, registers and cycle model of dcf_cfg
# ============================================================================

import random
import sys
from pathlib import Path

# ============================================================================
# Packet format
# ============================================================================

OP_WRITE     = 0x1
OP_READ      = 0x2
OP_READ_DATA = 0x8
OP_EVENT     = 0x9

ADDR_MODE            = 0x0
ADDR_SYMBOLS         = 0x1
ADDR_THRESHOLD       = 0x2
ADDR_APPLIED_MODE    = 0x3
ADDR_APPLIED_SYMBOLS = 0x4
ADDR_STATUS          = 0x5
ADDR_OFFSET_A        = 0x6
ADDR_OFFSET_B        = 0x7

CONFIG_REGISTERS = (ADDR_MODE, ADDR_SYMBOLS, ADDR_THRESHOLD,
                    ADDR_APPLIED_MODE, ADDR_APPLIED_SYMBOLS, ADDR_STATUS)
OFFSET_REGISTERS = (ADDR_OFFSET_A, ADDR_OFFSET_B)
READABLE = CONFIG_REGISTERS + OFFSET_REGISTERS
WRITABLE = (ADDR_MODE, ADDR_SYMBOLS, ADDR_THRESHOLD)

# A read of an unknown address is answered with this value, in its turn, and
# still raises bad_packet.
UNKNOWN_READ_VALUE = 0x0000

# ============================================================================
# Codes and defaults
# ============================================================================

FFT_1K, FFT_2K, FFT_4K, FFT_8K = 0, 1, 2, 3
GI_1_128, GI_1_32, GI_1_16, GI_19_256, GI_1_8, GI_19_128, GI_1_4 = range(7)

# pilot code is the pattern number less one (PP1 = 0 ... PP8 = 7)
PP1, PP2, PP3, PP4, PP5, PP6, PP7, PP8 = range(8)

GUARDS_SERVED = {
    FFT_1K: (GI_1_16, GI_1_8, GI_1_4),
    FFT_2K: (GI_1_32, GI_1_16, GI_1_8, GI_1_4),
    FFT_4K: (GI_1_32, GI_1_16, GI_1_8, GI_1_4),
    FFT_8K: (GI_1_128, GI_1_32, GI_1_16, GI_19_256, GI_1_8, GI_19_128, GI_1_4),
}

# 16 P2 symbols in 1K and this many data symbols fill the 2,624 chips of pn(l)
MAX_DATA_SYMBOLS    = 2608

DEFAULT_FFT_SIZE    = FFT_8K
DEFAULT_GUARD       = GI_1_8
DEFAULT_PILOT       = PP2
DEFAULT_SYMBOLS     = 60
DEFAULT_THRESHOLD   = 96
DEFAULT_GENERATION  = 0
DEFAULT_OFFSET      = 0

DEFAULT_FRAME_CFG = dict(fft_size=DEFAULT_FFT_SIZE, guard=DEFAULT_GUARD,
                         pilot=DEFAULT_PILOT, data_symbols=DEFAULT_SYMBOLS,
                         generation=DEFAULT_GENERATION)

# ============================================================================
# Event and status bits
# ============================================================================

EV_P1_FOUND_A     = 0
EV_P1_FOUND_B     = 1
EV_P1_ACCEPT      = 2
EV_CFG_APPLIED    = 3
EV_BRANCH_MISSING = 4
EV_VOID_SYMBOL    = 5
EV_TAG_MISSING    = 6
EV_FIFO_OVERFLOW_A = 7
EV_FIFO_OVERFLOW_B = 8
EV_FFT_OVERRUN    = 9
EV_TAG_OVERFLOW   = 10
EV_CFG_REFUSED    = 11
EV_BAD_PACKET     = 12

STATUS_UPDATE_WAITING = 15

# status inputs in the order of the bench stimulus word, with their kind
PULSE_INPUTS = ("p1_found_a", "p1_found_b", "branch_missing",
                "void_symbol", "tag_missing")
LEVEL_INPUTS = ("fifo_overflow_a", "fifo_overflow_b", "fft_overrun",
                "tag_overflow")

PULSE_EVENT = dict(p1_found_a=EV_P1_FOUND_A, p1_found_b=EV_P1_FOUND_B,
                   branch_missing=EV_BRANCH_MISSING,
                   void_symbol=EV_VOID_SYMBOL, tag_missing=EV_TAG_MISSING)
LEVEL_EVENT = dict(fifo_overflow_a=EV_FIFO_OVERFLOW_A,
                   fifo_overflow_b=EV_FIFO_OVERFLOW_B,
                   fft_overrun=EV_FFT_OVERRUN, tag_overflow=EV_TAG_OVERFLOW)

# ============================================================================
# Encode and decode helpers
# ============================================================================


def header(opcode, address):
    return ((opcode & 0xF) << 12) | ((address & 0xF) << 8)


def mode_word(fft_size, guard, pilot):
    return (fft_size & 0x3) | ((guard & 0x7) << 4) | ((pilot & 0x7) << 8)


def split_mode(word):
    return word & 0x3, (word >> 4) & 0x7, (word >> 8) & 0x7


def mode_served(fft_size, guard, pilot):
    return guard in GUARDS_SERVED[fft_size]


def symbols_legal(value):
    return 0 < (value & 0xFFF) <= MAX_DATA_SYMBOLS


def write_packet(address, value):
    return [header(OP_WRITE, address), value & 0xFFFF]


def read_packet(address):
    return [header(OP_READ, address)]


def config_packets(fft_size, guard, pilot, data_symbols, threshold=None):
    """Words that set a whole frame configuration, and the threshold if given."""
    words = write_packet(ADDR_MODE, mode_word(fft_size, guard, pilot))
    words += write_packet(ADDR_SYMBOLS, data_symbols)
    if threshold is not None:
        words += write_packet(ADDR_THRESHOLD, threshold)
    return words


def read_response(address, value):
    return [header(OP_READ_DATA, address), value & 0xFFFF]


def event_packet(flags):
    return [header(OP_EVENT, 0), flags & 0xFFFF]


def decode_status(words):
    """Split a status word stream into packets.

    Returns a list of dicts with kind 'read' (address, value) or 'event'
    (flags). A word that cannot start a packet raises ValueError.
    """
    packets = []
    position = 0
    while position < len(words):
        word = words[position]
        opcode = word >> 12
        address = (word >> 8) & 0xF
        if word & 0xFF:
            raise ValueError(f"word {position}: reserved bits set in {word:04x}")
        if position + 1 >= len(words):
            raise ValueError(f"word {position}: packet {word:04x} cut short")
        value = words[position + 1]
        if opcode == OP_READ_DATA:
            packets.append(dict(kind="read", address=address, value=value))
        elif opcode == OP_EVENT and address == 0:
            packets.append(dict(kind="event", flags=value))
        else:
            raise ValueError(f"word {position}: bad header {word:04x}")
        position += 2
    return packets


def frame_cfg_bits(cfg):
    """frame_cfg as the packed dcf_pkg::frame_cfg_t."""
    return ((cfg["fft_size"] << 19) | (cfg["guard"] << 16) |
            (cfg["pilot"] << 13) | (cfg["data_symbols"] << 1) |
            cfg["generation"])


# ============================================================================
# Cycle model
# ============================================================================


class ConfigUnit:
    """Cycle model of dcf_cfg.

    step() takes the inputs held during one cycle and returns the outputs seen
    in that cycle, then takes the rising edge that ends it.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.word_valid = 0
        self.word_data = 0
        self.word_ready = 0
        self.cfg_in_ready = 0
        self.expect_data = 0
        self.write_address = 0
        self.pending = dict(fft_size=DEFAULT_FFT_SIZE, guard=DEFAULT_GUARD,
                            pilot=DEFAULT_PILOT, data_symbols=DEFAULT_SYMBOLS)
        self.applied = dict(DEFAULT_FRAME_CFG)
        self.threshold = DEFAULT_THRESHOLD
        self.queue = []
        self.level_seen = {name: 0 for name in LEVEL_INPUTS}
        self.events = 0
        self.packet_state = 0
        self.packet_opcode = OP_READ_DATA
        self.packet_address = 0
        self.packet_data = 0
        self.last_event = 1
        self.skid_valid = 0
        self.skid_data = 0
        self.out_valid = 0
        self.out_data = 0

    # register values

    def update_waiting(self):
        return any(self.pending[key] != self.applied[key] for key in self.pending)

    def read_value(self, address, inputs):
        if address not in READABLE:
            return UNKNOWN_READ_VALUE
        if address == ADDR_MODE:
            return mode_word(self.pending["fft_size"], self.pending["guard"],
                             self.pending["pilot"])
        if address == ADDR_SYMBOLS:
            return self.pending["data_symbols"]
        if address == ADDR_THRESHOLD:
            return self.threshold
        if address == ADDR_APPLIED_MODE:
            return (mode_word(self.applied["fft_size"], self.applied["guard"],
                              self.applied["pilot"]) |
                    (self.applied["generation"] << 15))
        if address == ADDR_APPLIED_SYMBOLS:
            return self.applied["data_symbols"]
        if address == ADDR_OFFSET_A:
            return inputs["offset_a"]
        if address == ADDR_OFFSET_B:
            return inputs["offset_b"]
        value = self.update_waiting() << STATUS_UPDATE_WAITING
        for name in LEVEL_INPUTS:
            value |= inputs[name] << LEVEL_EVENT[name]
        return value

    def outputs(self):
        return dict(cfg_in_ready=self.cfg_in_ready, cfg_out_valid=self.out_valid,
                    cfg_out_data=self.out_data,
                    frame_cfg=frame_cfg_bits(self.applied),
                    p1_threshold=self.threshold)

    def step(self, inputs):
        if not inputs["rst_n"]:
            self.reset()
            return self.outputs()
        seen = self.outputs()
        self.edge(inputs)
        return seen

    def edge(self, inputs):
        new_events = 0

        # word decode
        word = self.word_valid and self.word_ready
        opcode = self.word_data >> 12
        address = (self.word_data >> 8) & 0xF
        read_push = None
        pending = dict(self.pending)
        threshold = self.threshold
        expect_data = self.expect_data
        write_address = self.write_address
        if word and not self.expect_data:
            if opcode == OP_WRITE:
                expect_data = 1
                write_address = address
            elif opcode == OP_READ:
                read_push = (address, self.read_value(address, inputs))
                if address not in READABLE:
                    new_events |= 1 << EV_BAD_PACKET
            else:
                new_events |= 1 << EV_BAD_PACKET
        elif word:
            expect_data = 0
            if self.write_address == ADDR_MODE:
                fft_size, guard, pilot = split_mode(self.word_data)
                if mode_served(fft_size, guard, pilot):
                    pending.update(fft_size=fft_size, guard=guard, pilot=pilot)
                else:
                    new_events |= 1 << EV_CFG_REFUSED
            elif self.write_address == ADDR_SYMBOLS:
                if symbols_legal(self.word_data):
                    pending["data_symbols"] = self.word_data & 0xFFF
                else:
                    new_events |= 1 << EV_CFG_REFUSED
            elif self.write_address == ADDR_THRESHOLD:
                threshold = self.word_data & 0xFF
            else:
                new_events |= 1 << EV_BAD_PACKET

        # apply at an accepted P1
        applied = dict(self.applied)
        if inputs["p1_accept"]:
            new_events |= 1 << EV_P1_ACCEPT
            if self.update_waiting():
                new_events |= 1 << EV_CFG_APPLIED
                applied.update(self.pending)
                applied["generation"] = self.applied["generation"] ^ 1

        # status events
        for name in PULSE_INPUTS:
            if inputs[name]:
                new_events |= 1 << PULSE_EVENT[name]
        for name in LEVEL_INPUTS:
            if inputs[name] and not self.level_seen[name]:
                new_events |= 1 << LEVEL_EVENT[name]

        # packet builder
        up_valid = self.packet_state != 0
        if self.packet_state == 1:
            up_data = header(self.packet_opcode, self.packet_address)
        else:
            up_data = self.packet_data
        push = up_valid and not self.skid_valid
        load = self.packet_state == 0 or (self.packet_state == 2 and push)
        read_waiting = len(self.queue) > 0
        event_waiting = self.events != 0
        take_read = load and read_waiting and (not event_waiting or self.last_event)
        take_event = load and event_waiting and not take_read

        queue = list(self.queue)
        packet_state = self.packet_state
        packet_opcode = self.packet_opcode
        packet_address = self.packet_address
        packet_data = self.packet_data
        last_event = self.last_event
        events = self.events
        if take_read:
            packet_state = 1
            packet_opcode = OP_READ_DATA
            packet_address, packet_data = queue.pop(0)
            last_event = 0
        elif take_event:
            packet_state = 1
            packet_opcode = OP_EVENT
            packet_address = 0
            packet_data = self.events
            last_event = 1
            events = 0
        elif push:
            packet_state = 2 if self.packet_state == 1 else 0
        if read_push is not None:
            if len(queue) >= 2:
                raise AssertionError("read queue overrun")
            queue.append(read_push)
        events |= new_events

        # skid and output register
        advance = (not self.out_valid) or inputs["cfg_out_ready"]
        skid_valid, skid_data = self.skid_valid, self.skid_data
        out_valid, out_data = self.out_valid, self.out_data
        if advance:
            if self.skid_valid:
                out_valid, out_data = 1, self.skid_data
                skid_valid = 0
            elif push:
                out_valid, out_data = 1, up_data
            else:
                out_valid = 0
        elif push:
            skid_valid, skid_data = 1, up_data

        # commit
        self.word_valid = inputs["cfg_in_valid"]
        self.word_data = inputs["cfg_in_data"]
        self.word_ready = self.cfg_in_ready
        self.cfg_in_ready = int(len(queue) == 0)
        self.expect_data = expect_data
        self.write_address = write_address
        self.pending = pending
        self.applied = applied
        self.threshold = threshold
        self.queue = queue
        self.level_seen = {name: inputs[name] for name in LEVEL_INPUTS}
        self.events = events
        self.packet_state = packet_state
        self.packet_opcode = packet_opcode
        self.packet_address = packet_address
        self.packet_data = packet_data
        self.last_event = last_event
        self.skid_valid, self.skid_data = skid_valid, skid_data
        self.out_valid, self.out_data = out_valid, out_data


# ============================================================================
# Unit bench cases
# ============================================================================

STIMULUS_FIELDS = (("rst_n", 1), ("cfg_in_valid", 1), ("cfg_in_data", 16),
                   ("cfg_out_ready", 1), ("p1_accept", 1),
                   ("fifo_overflow_a", 1), ("fifo_overflow_b", 1),
                   ("p1_found_a", 1), ("p1_found_b", 1),
                   ("branch_missing", 1), ("fft_overrun", 1),
                   ("void_symbol", 1), ("tag_missing", 1),
                   ("tag_overflow", 1), ("offset_a", 16), ("offset_b", 16))

EXPECTED_FIELDS = (("cfg_in_ready", 1), ("cfg_out_valid", 1),
                   ("cfg_out_data", 16), ("frame_cfg", 21),
                   ("p1_threshold", 8))


def pack(fields, values):
    word = 0
    for name, width in fields:
        word = (word << width) | (values[name] & ((1 << width) - 1))
    return word


class Host:
    """Packet source and status sink seen from the pins.

    A word is held on cfg_in with valid high until it is taken. Words sent and
    received are kept in segments, and a core reset starts a new segment.
    """

    def __init__(self, rng):
        self.rng = rng
        self.words = []
        self.offered = None
        self.segments = []
        self.offer_rate = 1.0
        self.ready_rate = 1.0
        self.cycle = 0
        self.start_segment()

    def start_segment(self):
        self.segments.append(dict(sent=[], sent_cycles=[], received=[],
                                  received_cycles=[], events=[], drained=False))
        self.levels = {name: 0 for name in LEVEL_INPUTS}

    def queue(self, words):
        self.words.extend(words)

    def drive(self, inputs):
        if self.offered is None and self.words and self.rng.random() < self.offer_rate:
            self.offered = self.words.pop(0)
        inputs["cfg_in_valid"] = int(self.offered is not None)
        inputs["cfg_in_data"] = self.offered if self.offered is not None else \
            self.rng.getrandbits(16)
        inputs["cfg_out_ready"] = int(self.rng.random() < self.ready_rate)

    def observe(self, inputs, seen):
        segment = self.segments[-1]
        self.cycle += 1
        if not inputs["rst_n"]:
            return
        if inputs["cfg_in_valid"] and seen["cfg_in_ready"]:
            segment["sent"].append(self.offered)
            segment["sent_cycles"].append(self.cycle)
            self.offered = None
        if seen["cfg_out_valid"] and inputs["cfg_out_ready"]:
            segment["received"].append(seen["cfg_out_data"])
            segment["received_cycles"].append(self.cycle)
        flags = inputs["p1_accept"] << EV_P1_ACCEPT
        for name in PULSE_INPUTS:
            flags |= inputs[name] << PULSE_EVENT[name]
        for name in LEVEL_INPUTS:
            flags |= (inputs[name] & ~self.levels[name] & 1) << LEVEL_EVENT[name]
            self.levels[name] = inputs[name]
        if flags:
            segment["events"].append((self.cycle, flags))

    def drop(self):
        self.words = []
        self.offered = None
        self.start_segment()


def random_word(rng):
    choice = rng.random()
    if choice < 0.35:
        return write_packet(ADDR_MODE, mode_word(rng.randrange(4), rng.randrange(8),
                                                 rng.randrange(8)) |
                            (rng.getrandbits(16) & 0xF88C))
    if choice < 0.5:
        return write_packet(ADDR_SYMBOLS, rng.choice((0, 1, MAX_DATA_SYMBOLS, MAX_DATA_SYMBOLS + 1,
                                                      4095, rng.getrandbits(16))))
    if choice < 0.6:
        return write_packet(ADDR_THRESHOLD, rng.getrandbits(16))
    if choice < 0.85:
        return [header(OP_READ, rng.randrange(8)) | rng.getrandbits(8)]
    if choice < 0.92:
        return write_packet(rng.randrange(16), rng.getrandbits(16))
    return [rng.getrandbits(16)]


def make_unit_cases(seed=1):
    rng = random.Random(seed)
    unit = ConfigUnit()
    host = Host(rng)
    stimulus = []
    expected = []
    levels = {name: 0 for name in LEVEL_INPUTS}
    offsets = dict(offset_a=DEFAULT_OFFSET, offset_b=DEFAULT_OFFSET)

    def cycle(rst_n=1, p1_accept=0, pulses=(), rate=0.0):
        inputs = dict(rst_n=rst_n, p1_accept=p1_accept)
        for name in PULSE_INPUTS:
            inputs[name] = int(name in pulses or rng.random() < rate)
        for name in LEVEL_INPUTS:
            if rng.random() < rate / 4:
                levels[name] = 1
            inputs[name] = levels[name]

        # the frequency words are the estimators' registers, cleared by the same reset
        if not rst_n:
            offsets.update(offset_a=DEFAULT_OFFSET, offset_b=DEFAULT_OFFSET)
        elif rng.random() < rate:
            offsets[rng.choice(("offset_a", "offset_b"))] = rng.getrandbits(16)
        inputs.update(offsets)
        host.drive(inputs)
        seen = unit.step(inputs)
        host.observe(inputs, seen)
        stimulus.append(pack(STIMULUS_FIELDS, inputs))
        expected.append(pack(EXPECTED_FIELDS, seen))

    def idle():
        return (not host.words and host.offered is None and unit.packet_state == 0
                and not unit.queue and not unit.out_valid and not unit.skid_valid
                and not unit.events and not unit.word_valid)

    def reset(length):
        host.segments[-1]["drained"] = idle()
        host.drop()
        for name in LEVEL_INPUTS:
            levels[name] = 0
        for _ in range(length):
            cycle(rst_n=0)

    def run(length, **options):
        for _ in range(length):
            cycle(**options)

    def drain(limit=400):
        for _ in range(limit):
            if idle():
                return
            cycle()
        raise RuntimeError("host did not drain")

    # defaults after reset, then an access in the first cycle after release
    reset(3)
    for address in range(8):
        host.queue(read_packet(address))
    drain()

    # served and refused writes, read back
    host.queue(config_packets(FFT_1K, GI_1_16, PP3, 24, threshold=0x5A))
    host.queue(write_packet(ADDR_MODE, mode_word(FFT_4K, GI_19_128, PP1)))
    host.queue(write_packet(ADDR_MODE, mode_word(FFT_2K, GI_1_128, PP2)))
    host.queue(write_packet(ADDR_MODE, mode_word(FFT_8K, 7, PP4)))
    host.queue(write_packet(ADDR_SYMBOLS, 0))
    host.queue(write_packet(ADDR_APPLIED_MODE, 0x1234))
    host.queue([0x7000, 0x0000])
    for address in range(6):
        host.queue(read_packet(address))
    drain()

    # PP1 in 8K taken, then every guard that its FFT size does not serve
    host.queue(write_packet(ADDR_MODE, mode_word(FFT_8K, GI_1_4, PP1)) + read_packet(ADDR_MODE))
    for fft_size in (FFT_1K, FFT_2K, FFT_4K, FFT_8K):
        for guard in range(8):
            if guard not in GUARDS_SERVED[fft_size]:
                host.queue(write_packet(ADDR_MODE, mode_word(fft_size, guard, PP1)))
                host.queue(write_packet(ADDR_MODE, mode_word(fft_size, guard, PP8)))
    host.queue(read_packet(ADDR_MODE))
    drain()

    # longest data part taken, one more and the largest field refused
    host.queue(write_packet(ADDR_SYMBOLS, MAX_DATA_SYMBOLS) + read_packet(ADDR_SYMBOLS))
    host.queue(write_packet(ADDR_SYMBOLS, MAX_DATA_SYMBOLS + 1) + read_packet(ADDR_SYMBOLS))
    host.queue(write_packet(ADDR_SYMBOLS, 4095) + read_packet(ADDR_SYMBOLS))
    host.queue(write_packet(ADDR_SYMBOLS, 0xF000 | MAX_DATA_SYMBOLS) + read_packet(ADDR_SYMBOLS))
    host.queue(write_packet(ADDR_SYMBOLS, 24))
    host.queue([0x7000, 0x0000])
    for address in range(6):
        host.queue(read_packet(address))
    drain()

    # apply at P1, then a P1 with nothing new
    run(5, p1_accept=1)
    for address in range(6):
        host.queue(read_packet(address))
    drain()
    run(3)
    run(1, p1_accept=1)
    drain()

    # a write and a P1 at the same edge
    host.queue(write_packet(ADDR_SYMBOLS, 100))
    for _ in range(40):
        cycle(p1_accept=int(unit.word_valid and unit.word_ready and unit.expect_data))
    host.queue(read_packet(ADDR_APPLIED_SYMBOLS) + read_packet(ADDR_SYMBOLS))
    drain()

    # events while the status port is stalled
    host.ready_rate = 0.0
    host.queue(read_packet(ADDR_STATUS) + read_packet(ADDR_MODE) + read_packet(ADDR_SYMBOLS))
    for name in PULSE_INPUTS:
        run(7, pulses=(name,))
    levels["fifo_overflow_b"] = 1
    run(5)
    run(3, p1_accept=1)
    run(200)
    host.ready_rate = 1.0
    drain()

    # frequency words read back, sampled in the cycle their header is decoded
    offsets.update(offset_a=0x000D, offset_b=0xFFF7)
    host.queue(read_packet(ADDR_OFFSET_A) + read_packet(ADDR_OFFSET_B))
    drain()
    host.queue(read_packet(ADDR_OFFSET_A) + read_packet(ADDR_OFFSET_B) + read_packet(ADDR_OFFSET_A))
    for step in range(24):
        offsets.update(offset_a=0x8000 | (step << 8) | step, offset_b=0x7F00 - (step << 4))
        cycle()
    drain()

    # reads above the last register are bad packets and are answered with 0
    host.queue(read_packet(8) + read_packet(ADDR_OFFSET_B) + read_packet(15) + read_packet(ADDR_OFFSET_A))
    drain()

    # random traffic at several rates
    for offer, ready, rate in ((1.0, 1.0, 0.02), (0.5, 0.5, 0.05), (1.0, 0.2, 0.1),
                               (0.3, 0.9, 0.01), (1.0, 0.05, 0.2)):
        host.offer_rate, host.ready_rate = offer, ready
        for _ in range(60):
            host.queue(random_word(rng))
        for _ in range(300):
            cycle(p1_accept=int(rng.random() < 0.02), rate=rate)
    host.offer_rate, host.ready_rate = 1.0, 1.0
    drain()
    reset(2)

    # core reset in mid-traffic, then an access in the first cycle after it
    host.ready_rate = 0.5
    for _ in range(30):
        host.queue(random_word(rng))
    run(60, rate=0.1)
    reset(4)
    host.ready_rate = 1.0
    host.queue(read_packet(ADDR_MODE) + read_packet(ADDR_STATUS))
    drain()

    # frequency words cleared by a core reset, read from the first cycle after it
    offsets.update(offset_a=0x1234, offset_b=0xEDCB)
    host.queue(read_packet(ADDR_OFFSET_A) + read_packet(ADDR_OFFSET_B))
    drain()
    reset(3)
    host.queue(read_packet(ADDR_OFFSET_A) + read_packet(ADDR_OFFSET_B))
    drain()

    # a reset that cuts a write packet between header and data
    host.queue([header(OP_WRITE, ADDR_THRESHOLD)])
    drain()
    reset(2)
    host.queue([0x2200] + read_packet(ADDR_THRESHOLD))
    drain()

    # Unknown reads between known ones while cfg_out_ready is low, then
    # toggling. Every unknown read holds a queue entry until its response is
    # built, so the queue fills behind it and the write after it waits. The
    # overflow flags and update waiting are high, which the response of an
    # unknown read must not show.
    levels.update(fft_overrun=1, tag_overflow=1)
    host.ready_rate = 0.0
    host.queue(read_packet(ADDR_MODE) + read_packet(9) + read_packet(ADDR_SYMBOLS))
    host.queue(write_packet(ADDR_SYMBOLS, 200) + read_packet(12) + read_packet(ADDR_STATUS))
    host.queue(read_packet(13) + read_packet(14) + read_packet(ADDR_SYMBOLS))
    run(80)
    for step in range(160):
        host.ready_rate = float(step % 2)
        cycle()
    host.ready_rate = 1.0
    drain()

    # unknown reads back to back, with the queue full and the port toggling
    for step in range(8, 16):
        host.queue(read_packet(step) + read_packet(step - 8))
    host.queue(write_packet(ADDR_THRESHOLD, 0x3C) + read_packet(ADDR_THRESHOLD))
    for step in range(200):
        host.ready_rate = float(step % 2)
        cycle()
    host.ready_rate = 1.0
    drain()
    reset(2)

    # an unknown read in the first cycle after a core reset
    host.queue(read_packet(10) + read_packet(ADDR_THRESHOLD) + read_packet(11))
    drain()

    # a core reset while unknown reads wait in the queue
    host.ready_rate = 0.0
    host.queue(read_packet(15) + read_packet(ADDR_MODE) + read_packet(8) + read_packet(ADDR_STATUS))
    run(30)
    reset(3)
    host.ready_rate = 1.0
    host.queue(read_packet(9) + read_packet(ADDR_SYMBOLS))
    drain()

    # random traffic with unknown reads at several rates
    for offer, ready, rate in ((1.0, 0.5, 0.05), (1.0, 0.1, 0.1), (0.6, 0.7, 0.02)):
        host.offer_rate, host.ready_rate = offer, ready
        for _ in range(60):
            if rng.random() < 0.3:
                host.queue(read_packet(rng.randrange(8, 16)))
            else:
                host.queue(random_word(rng))
        for _ in range(300):
            cycle(p1_accept=int(rng.random() < 0.02), rate=rate)
    host.offer_rate, host.ready_rate = 1.0, 1.0
    drain()
    run(10)
    host.segments[-1]["drained"] = idle()

    check_transactions(host)
    return stimulus, expected


def expected_reads(sent):
    """Read addresses in order, with the value where it follows from the words alone."""
    registers = {ADDR_MODE: mode_word(DEFAULT_FFT_SIZE, DEFAULT_GUARD, DEFAULT_PILOT),
                 ADDR_SYMBOLS: DEFAULT_SYMBOLS, ADDR_THRESHOLD: DEFAULT_THRESHOLD}
    reads = []
    flagged = []
    position = 0
    while position < len(sent):
        word = sent[position]
        opcode = word >> 12
        address = (word >> 8) & 0xF
        position += 1
        if opcode == OP_READ and address in READABLE:
            reads.append((address, registers.get(address)))
        elif opcode == OP_READ:
            reads.append((address, UNKNOWN_READ_VALUE))
            flagged.append((position - 1, EV_BAD_PACKET))
        elif opcode == OP_WRITE and position < len(sent):
            value = sent[position]
            position += 1
            if address == ADDR_MODE and mode_served(*split_mode(value)):
                registers[address] = value & 0x773
            elif address == ADDR_SYMBOLS and symbols_legal(value):
                registers[address] = value & 0xFFF
            elif address == ADDR_THRESHOLD:
                registers[address] = value & 0xFF
            elif address in (ADDR_MODE, ADDR_SYMBOLS):
                flagged.append((position - 1, EV_CFG_REFUSED))
            else:
                flagged.append((position - 1, EV_BAD_PACKET))
        elif opcode != OP_WRITE:
            flagged.append((position - 1, EV_BAD_PACKET))
    return reads, flagged


def check_transactions(host):
    """Check the status stream of every drained segment at packet level.

    The rules checked do not depend on timing: every packet is whole, read
    responses come in request order with the address asked for, the writable
    registers read back what was written or refused, no event packet is empty,
    and every event, refused write and bad packet is reported by an event
    packet that arrives after it.
    """
    checked = 0
    for number, segment in enumerate(host.segments):
        if not segment["drained"]:
            continue
        packets = decode_status(segment["received"])
        reads, flagged = expected_reads(segment["sent"])
        responses = [packet for packet in packets if packet["kind"] == "read"]
        last_report = [-1] * 16
        for index, packet in enumerate(packets):
            if packet["kind"] == "event":
                if packet["flags"] == 0:
                    raise AssertionError(f"segment {number}: empty event packet")
                arrival = segment["received_cycles"][2 * index + 1]
                for bit in range(16):
                    if packet["flags"] >> bit & 1:
                        last_report[bit] = arrival
        occurrences = list(segment["events"])
        occurrences += [(segment["sent_cycles"][index], 1 << bit) for index, bit in flagged]
        for cycle, flags in occurrences:
            for bit in range(16):
                if flags >> bit & 1 and last_report[bit] <= cycle:
                    raise AssertionError(f"segment {number}: event {bit} of cycle "
                                         f"{cycle} not reported")
        if len(responses) != len(reads):
            raise AssertionError(f"segment {number}: {len(responses)} responses "
                                 f"for {len(reads)} reads")
        for (address, value), packet in zip(reads, responses):
            if packet["address"] != address:
                raise AssertionError(f"segment {number}: response to {address} "
                                     f"has address {packet['address']}")
            if value is not None and packet["value"] != value:
                raise AssertionError(f"segment {number}: register {address} read "
                                     f"{packet['value']:04x}, expected {value:04x}")
        checked += len(packets)
    if checked == 0:
        raise AssertionError("no packet checked")
    return checked


def write_cases(directory, seed=1):
    stimulus, expected = make_unit_cases(seed)
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    note = "// generated by model/config.py, do not edit\n"
    (directory / "cfg_unit_stimulus.mem").write_text(
        note + "".join(f"{word:016x}\n" for word in stimulus))
    (directory / "cfg_unit_expected.mem").write_text(
        note + "".join(f"{word:012x}\n" for word in expected))
    return len(stimulus)


if __name__ == "__main__":
    target = sys.argv[1] if len(sys.argv) > 1 else "tests/cases"
    count = write_cases(target)
    print(f"{count} cycles written to {target}")
