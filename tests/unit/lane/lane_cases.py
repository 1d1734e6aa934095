#!/usr/bin/env python3
"""Writes the lane testbench's capture buffers and searches, with the results
that the interface manual's arithmetic gives for them."""

import argparse
import math
import pathlib
import random

SAMPLES = 1024
TAPS = 32
LANES = 2
MAX_PASSES = 4

COSINE = [math.floor(2047 * math.cos(2 * math.pi * a / 256) + 0.5) for a in range(256)]
SINE = [math.floor(2047 * math.sin(2 * math.pi * a / 256) + 0.5) for a in range(256)]


def rotate(samples, inc):
    rotated = []
    for k, (x_i, x_q) in enumerate(samples):
        angle = ((k * inc) % 2**32) >> 24
        c = COSINE[angle]
        s = SINE[angle]
        rotated.append(((x_i * c + x_q * s + 1024) >> 11, (x_q * c - x_i * s + 1024) >> 11))
    return rotated


def peak(capture, taps, window_start, length, inc):
    samples = capture[window_start:window_start + length + TAPS - 1]
    y = rotate(samples, inc)
    signs = [(1 - 2 * ((taps >> (2 * k)) & 1), 1 - 2 * ((taps >> (2 * k + 1)) & 1)) for k in range(TAPS)]
    best_metric = 0
    best_timing = window_start
    for offset in range(length):
        corr_i = 0
        corr_q = 0
        for k, (a, b) in enumerate(signs):
            y_i, y_q = y[offset + k]
            corr_i += a * y_i + b * y_q
            corr_q += a * y_q - b * y_i
        metric = (corr_i >> 3) ** 2 + (corr_q >> 3) ** 2
        assert 0 <= metric < 2**32
        if metric > best_metric:
            best_metric = metric
            best_timing = window_start + offset
    return best_metric, best_timing


def random_capture(rng):
    return [(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(SAMPLES)]


def corner_capture(rng):
    # extremes for the widest sums, a zero run for an all-zero window, and a
    # constant run for ties
    capture = random_capture(rng)[:512]
    for corner in [(-2048, -2048), (-2048, 2047), (2047, -2048), (2047, 2047)]:
        capture += [corner] * 64
    capture += [(0, 0)] * 128
    capture += [(300, -700)] * 128
    return capture


def word(sample):
    x_i, x_q = sample
    return ((x_i & 0xFFFF) << 16) | (x_q & 0xFFFF)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    captures = [random_capture(rng), corner_capture(rng)]

    def random_inc():
        return rng.choice([0, 0x01000000, 0xFFFFFFFF, 0x80000000, rng.getrandbits(32), rng.getrandbits(24)])

    # buffer, window start, length, passes (0 stands for four), taps, increments or None
    searches = [
        (0, 0, 993, 2, rng.getrandbits(64), None),
        (1, rng.randint(0, 950), 7, 3, rng.getrandbits(64), None),
        (0, 992, 1, 2, rng.getrandbits(64), None),
        (1, 512, 33, 1, 0, [[0, 0]]),
        (1, 576, 33, 1, 0xAAAAAAAAAAAAAAAA, [[0, 0x40000000]]),
        (1, 640, 33, 1, 0x5555555555555555, [[0x01000000, 0]]),
        (1, 768, 20, 1, rng.getrandbits(64), None),
        (1, 896, 97, 2, 0, [[0, 0x00400000], [0x00100000, 0]]),
        (0, 5, 3, 0, rng.getrandbits(64), None),
        (0, rng.randint(0, 500), 493, 1, rng.getrandbits(64), None),
    ]

    words = [len(searches)]
    for buffer, window_start, length, passes, taps, incs in searches:
        count = passes if passes else MAX_PASSES
        if incs is None:
            incs = [[random_inc() for _ in range(LANES)] for _ in range(count)]
        words += [buffer, window_start, length, passes, taps & 0xFFFFFFFF, taps >> 32]
        for pass_number in range(count):
            for lane in range(LANES):
                inc = incs[pass_number][lane]
                metric, timing = peak(captures[buffer], taps, window_start, length, inc)
                words += [inc, metric, timing]

    args.folder.mkdir(parents=True, exist_ok=True)
    for buffer, capture in enumerate(captures):
        text = "".join(f"{word(sample):08x}\n" for sample in capture)
        (args.folder / f"capture{buffer}.hex").write_text(text)
    (args.folder / "searches.hex").write_text("".join(f"{value:08x}\n" for value in words))


if __name__ == "__main__":
    main()
