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


# ----------------------------------------------------------------------------
# Case writer
# ----------------------------------------------------------------------------

def hex_field(value, bits):
    return format(value & ((1 << bits) - 1), "0{}x".format((bits + 3) // 4))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--offset", type=float, default=0.31 / 1024)
    parser.add_argument("--snr", type=float, default=25.0)
    parser.add_argument("--rms", type=float, default=400.0)
    parser.add_argument("--threshold", type=int, default=front_end.P1_THRESHOLD_DEFAULT)
    parser.add_argument("--fft-size", type=int, default=0)
    args = parser.parse_args()

    rng = np.random.default_rng(args.seed)
    layout = [("data", 1500), ("p1", 2048), ("data", 3100), ("p1", 2048), ("data", 900)]
    samples_i, samples_q, p1_ends = make_signal(rng, layout, args.rms, args.offset, args.snr)

    # guard vectors injected at chosen sample indices, two of them small and
    # drawn across the 1/32-cycle step of the loop gain
    gi_events = {}
    for index, span in ((p1_ends[0] + 1300, 0.4), (p1_ends[0] + 1900, 0.03),
                        (p1_ends[0] + 2500, 0.4), (p1_ends[1] + 400, 0.03)):
        angle = rng.uniform(-span, span) * 2 * np.pi
        gi_events[index] = (int(3000 * np.cos(angle)), int(3000 * np.sin(angle)))

    branch = front_end.BranchFrontEnd(p1_threshold=args.threshold, fft_size=args.fft_size)
    drot_lines = []
    p1_lines = []
    for n in range(len(samples_i)):
        result = branch.push(n & 0xFFFF, int(samples_i[n]), int(samples_q[n]))
        index, real, imag = result["drot"]
        drot_lines.append(hex_field(index, 16) + hex_field(real, 12) + hex_field(imag, 12))
        if result["p1"] is not None:
            p1_index, corr_re, corr_im = result["p1"]
            p1_lines.append(hex_field(p1_index, 16) + hex_field(corr_re, 16) + hex_field(corr_im, 16))
        if n in gi_events:
            branch.gi_vector(n, *gi_events[n])

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "samples.hex"), "w") as handle:
        for real, imag in zip(samples_i, samples_q):
            handle.write(hex_field(int(real), 12) + hex_field(int(imag), 12) + "\n")
    with open(os.path.join(args.out, "drot.hex"), "w") as handle:
        handle.write("\n".join(drot_lines) + "\n")
    with open(os.path.join(args.out, "p1.hex"), "w") as handle:
        handle.write("\n".join(p1_lines) + "\n")
    with open(os.path.join(args.out, "gi.hex"), "w") as handle:
        for index in sorted(gi_events):
            real, imag = gi_events[index]
            handle.write(hex_field(index, 16) + hex_field(real, 16) + hex_field(imag, 16) + "\n")
    with open(os.path.join(args.out, "counts.hex"), "w") as handle:
        handle.write("{:08x}\n{:08x}\n{:08x}\n".format(len(samples_i), len(p1_lines), len(gi_events)))
    with open(os.path.join(args.out, "counts.txt"), "w") as handle:
        handle.write("samples {}\np1 {}\ngi {}\n".format(len(samples_i), len(p1_lines), len(gi_events)))
        handle.write("p1_true {}\n".format(" ".join(str(end) for end in p1_ends)))
        handle.write("p1_model {}\n".format(" ".join(str(int(line[:4], 16)) for line in p1_lines)))


if __name__ == "__main__":
    main()
