#!/usr/bin/env python3
# ============================================================================
# front_end_case.py
# Stimulus and expected results for the front-end unit testbench
# ============================================================================

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))
import front_end  # noqa: E402


# ----------------------------------------------------------------------------
# Test signal
# ----------------------------------------------------------------------------

CUT_NOISE = 2500


def p1_symbol(rng, rms):
    # 384 random BPSK carriers in part A, C and B shifted up by fSH with the
    # phase referenced to the first sample of the P1 symbol
    carriers = rng.choice(np.arange(-426, 427), 384, replace=False)
    spectrum = np.zeros(1024, complex)
    spectrum[carriers % 1024] = rng.choice([-1.0, 1.0], 384)
    part_a = np.fft.ifft(spectrum)
    part_a *= rms / np.sqrt(np.mean(np.abs(part_a) ** 2))
    shift = np.exp(2j * np.pi * np.arange(2048) / 1024)
    symbol = np.empty(2048, complex)
    symbol[:542] = part_a[:542] * shift[:542]
    symbol[542:1566] = part_a
    symbol[1566:] = part_a[542:] * shift[1566:]
    return symbol


def ofdm_like(rng, length, rms):
    return (rng.normal(size=length) + 1j * rng.normal(size=length)) * rms / np.sqrt(2)


def make_signal(rng, layout, rms, offset, snr_db):
    parts = []
    p1_ends = []
    position = 0
    for kind, length in layout:
        if kind == "p1":
            parts.append(p1_symbol(rng, rms))
            position += 2048
            p1_ends.append(position)
        else:
            parts.append(ofdm_like(rng, length, rms))
            position += length
    signal = np.concatenate(parts)
    signal = signal * np.exp(2j * np.pi * offset * np.arange(len(signal)))
    signal += ofdm_like(rng, len(signal), rms * 10 ** (-snr_db / 20))
    samples_i = np.clip(np.round(signal.real), -2048, 2047).astype(int)
    samples_q = np.clip(np.round(signal.imag), -2048, 2047).astype(int)
    return samples_i, samples_q, p1_ends


def quantized(signal):
    return (np.clip(np.round(signal.real), -2048, 2047).astype(int),
            np.clip(np.round(signal.imag), -2048, 2047).astype(int))


class CutSignal:
    """Two branches, b lag samples behind a, that a sample reset cuts in the
    second P1, step_db louder than after the gap. After the gap come noise
    and a third P1. No sample before the cut depends on where it falls."""

    SECOND_P1 = 1500 + 2048 + 3100

    def __init__(self, rng, rms, offset, snr_db, lag, step_db):
        before = np.concatenate([ofdm_like(rng, 1500, rms), p1_symbol(rng, rms), ofdm_like(rng, 3100, rms),
                                 p1_symbol(rng, rms), ofdm_like(rng, 2300 + lag, rms)])
        before *= 10 ** (step_db / 20)
        after = np.concatenate([ofdm_like(rng, CUT_NOISE, rms), p1_symbol(rng, rms),
                                ofdm_like(rng, 900 + lag, rms)])
        self.offset = offset
        self.tail = len(after) - lag
        self.sources = [(np.concatenate([ofdm_like(rng, delay, rms), before]),
                         np.concatenate([ofdm_like(rng, delay, rms), after])) for delay in (0, lag)]
        self.noise = [ofdm_like(rng, len(before) + len(after), rms * 10 ** (-snr_db / 20)) for _ in (0, 1)]

    def samples(self, cut):
        """Samples of both branches with the gap after sample cut - 1, and
        the ends of the three P1 symbols on branch a."""
        n = np.arange(cut + self.tail)
        branches = []
        for (earlier, later), noise in zip(self.sources, self.noise):
            stream = np.concatenate([earlier[:cut], later[:self.tail]])
            stream = stream * np.exp(2j * np.pi * self.offset * n) + noise[:len(n)]
            branches.append(quantized(stream))
        p1_ends = [1500 + 2048, self.SECOND_P1 + 2048, cut + CUT_NOISE + 2048]
        return branches, p1_ends


# ----------------------------------------------------------------------------
# Case writer
# ----------------------------------------------------------------------------

def hex_field(value, bits):
    return format(value & ((1 << bits) - 1), "0{}x".format((bits + 3) // 4))


def run_branch(args, samples_i, samples_q, cut, gi_events, drop_at_cut=False):
    """Derotated samples and P1 events of one branch, restarted at the cut."""
    branch = front_end.BranchFrontEnd(p1_threshold=args.threshold, fft_size=args.fft_size)
    drot_lines = []
    p1_events = []
    for n in range(len(samples_i)):
        if n == cut:
            branch.sample_reset()
        estimate = (branch.estimator.target, branch.estimator.apply_index)
        result = branch.push(n & 0xFFFF, int(samples_i[n]), int(samples_q[n]))
        index, real, imag = result["drot"]
        drot_lines.append(hex_field(index, 16) + hex_field(real, 12) + hex_field(imag, 12))
        if result["p1"] is not None:
            if drop_at_cut and n == cut - 1:
                # the reset reaches the detector before this vector is out
                branch.estimator.target, branch.estimator.apply_index = estimate
            else:
                p1_events.append((n,) + result["p1"])
        if n in gi_events:
            branch.gi_vector(n, *gi_events[n])
    return drot_lines, p1_events


def check_cut(name, events, cut, found_before, next_end):
    # the case must stop the P1 where intended and leave the next one to find
    before = [index for n, index, _, _ in events if n < cut and index > cut - 2048]
    after = [index for n, index, _, _ in events if n >= cut]
    if bool(before) != found_before:
        raise SystemExit("{}: P1 before the cut {}, expected {}".format(name, before, found_before))
    if len(after) != 1 or abs(after[0] - next_end) > 3:
        raise SystemExit("{}: P1 after the cut at {}, expected one at {}".format(name, after, next_end))


def p1_line(event):
    _, index, real, imag = event
    return hex_field(index, 16) + hex_field(real, 16) + hex_field(imag, 16)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--offset", type=float, default=0.31 / 1024)
    parser.add_argument("--snr", type=float, default=25.0)
    parser.add_argument("--rms", type=float, default=400.0)
    parser.add_argument("--threshold", type=int, default=front_end.P1_THRESHOLD_DEFAULT)
    parser.add_argument("--fft-size", type=int, default=0)
    parser.add_argument("--cut", type=int, default=None,
                        help="samples of the second P1 on branch a before a sample reset")
    parser.add_argument("--cut-at-declare", action="store_true",
                        help="sample reset right after the sample that declares that P1 on branch a")
    parser.add_argument("--lag", type=int, default=300, help="samples by which branch b follows a cut")
    parser.add_argument("--step", type=float, default=0.0, help="dB by which a cut signal drops at the gap")
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    cutting = args.cut is not None or args.cut_at_declare
    if not cutting:
        layout = [("data", 1500), ("p1", 2048), ("data", 3100), ("p1", 2048), ("data", 900)]
        samples_i, samples_q, p1_ends = make_signal(rng, layout, args.rms, args.offset, args.snr)
        samples_b = (samples_i, samples_q)
        cut = 0
        last_end = p1_ends[1]
    else:
        signal = CutSignal(rng, args.rms, args.offset, args.snr, args.lag, args.step)
        if args.cut_at_declare:
            branches, _ = signal.samples(CutSignal.SECOND_P1 + 2048 + 100)
            _, events = run_branch(args, *branches[0], -1, {})
            declared = [n for n, index, _, _ in events if abs(index - CutSignal.SECOND_P1 - 2048) <= 3]
            cut = declared[0] + 1
        else:
            cut = CutSignal.SECOND_P1 + args.cut
        ((samples_i, samples_q), samples_b), p1_ends = signal.samples(cut)
        last_end = p1_ends[2]

    # guard vectors injected at chosen sample indices, two of them small and
    # drawn across the 1/32-cycle step of the loop gain
    gi_events = {}
    for index, span in ((p1_ends[0] + 1300, 0.4), (p1_ends[0] + 1900, 0.03),
                        (p1_ends[0] + 2500, 0.4), (last_end + 400, 0.03)):
        angle = rng.uniform(-span, span) * 2 * np.pi
        gi_events[index] = (int(3000 * np.cos(angle)), int(3000 * np.sin(angle)))

    drot_lines, p1_events = run_branch(args, samples_i, samples_q, cut, gi_events, args.cut_at_declare)
    if not cutting:
        p1_b_events = p1_events
    else:
        _, p1_b_events = run_branch(args, samples_b[0], samples_b[1], cut, {})
        received = cut - CutSignal.SECOND_P1
        check_cut("branch a", p1_events, cut, received > 2048 + 32 and not args.cut_at_declare, p1_ends[2])
        check_cut("branch b", p1_b_events, cut, received - args.lag > 2048 + 32, p1_ends[2] + args.lag)

    os.makedirs(args.out, exist_ok=True)
    for name, (real_part, imag_part) in (("samples.hex", (samples_i, samples_q)), ("samples_b.hex", samples_b)):
        with open(os.path.join(args.out, name), "w") as handle:
            for real, imag in zip(real_part, imag_part):
                handle.write(hex_field(int(real), 12) + hex_field(int(imag), 12) + "\n")
    with open(os.path.join(args.out, "drot.hex"), "w") as handle:
        handle.write("\n".join(drot_lines) + "\n")
    with open(os.path.join(args.out, "p1.hex"), "w") as handle:
        handle.write("".join(p1_line(event) + "\n" for event in p1_events))
    with open(os.path.join(args.out, "p1_b.hex"), "w") as handle:
        handle.write("".join(p1_line(event) + "\n" for event in p1_b_events))
    with open(os.path.join(args.out, "gi.hex"), "w") as handle:
        for index in sorted(gi_events):
            real, imag = gi_events[index]
            handle.write(hex_field(index, 16) + hex_field(real, 16) + hex_field(imag, 16) + "\n")
    with open(os.path.join(args.out, "counts.hex"), "w") as handle:
        handle.write("{:08x}\n{:08x}\n{:08x}\n{:08x}\n{:08x}\n".format(
            len(samples_i), len(p1_events), len(gi_events), cut, len(p1_b_events)))
    with open(os.path.join(args.out, "counts.txt"), "w") as handle:
        handle.write("samples {}\np1 {}\ngi {}\ncut {}\np1_b {}\n".format(
            len(samples_i), len(p1_events), len(gi_events), cut, len(p1_b_events)))
        handle.write("p1_true {}\n".format(" ".join(str(end) for end in p1_ends)))
        handle.write("p1_model {}\n".format(" ".join(str(event[1]) for event in p1_events)))
        handle.write("p1_b_model {}\n".format(" ".join(str(event[1]) for event in p1_b_events)))


if __name__ == "__main__":
    main()
