"""Writes the Hailsham-SBC test cases into tests/cases."""

import argparse
import math
import os
import sys

import prototype
import sbc_model

WORKLOAD_FRAMES = 16
WORKLOAD_BUDGET = 3072
WORKLOAD_BIAS = 0x0C080400
WORKLOAD_PEAK = 1900


def noise(count, seed=0x2545F491):
    state = seed
    values = []
    for _ in range(count):
        state = (state * 1103515245 + 12345) & 0x7FFFFFFF
        values.append((state >> 16) % 7 - 3)
    return values


def workload_samples():
    count = WORKLOAD_FRAMES * sbc_model.FRAME_SAMPLES
    carriers = []
    for band in range(sbc_model.BANDS):
        offset = ((7 * band) % 11 - 5) / 16
        frequency = (band + 0.5 + offset) / 64
        level = 10 ** (-2 * ((13 * band) % 32) / 20)
        phase = 2 * math.pi * ((band * 0.618034) % 1)
        swing = 1 + band % 3
        carriers.append((frequency, level, phase, swing))

    # each carrier swells and fades over the run, so scale factors move from frame to frame
    signal = []
    for n in range(count):
        total = 0.0
        for frequency, level, phase, swing in carriers:
            envelope = 1 + 0.5 * math.sin(2 * math.pi * swing * n / count + phase)
            total += level * envelope * math.cos(2 * math.pi * frequency * n + phase)
        signal.append(total)

    scale = WORKLOAD_PEAK / max(abs(value) for value in signal)
    samples = []
    for value, dither in zip(signal, noise(count)):
        sample = math.floor(value * scale + 0.5) + dither
        samples.append(min(max(sample, -2048), 2047))
    return samples


def workload_map():
    return [(0xFFFFFFFF, entry % 4) for entry in range(256)]


def case_files():
    taps = prototype.prototype_taps()
    samples = workload_samples()
    entries = workload_map()
    expected = sbc_model.encode_stream(samples, taps, entries, WORKLOAD_BUDGET, WORKLOAD_BIAS,
                                       WORKLOAD_FRAMES)
    return {
        "prototype.hex": [f"{word:016x}" for word in prototype.coefficient_words(taps)],
        "workload_input.hex": [f"{sample & 0xFFF:03x}" for sample in samples],
        "workload_map.hex": [f"{(frame_class << 32) | mask:09x}" for mask, frame_class in entries],
        "workload_expected.hex": [f"{word:08x}" for word in expected],
    }


def main():
    parser = argparse.ArgumentParser(description="Write the Hailsham-SBC case files.")
    parser.add_argument("--output", default=sbc_model.CASES, help="folder for the case files")
    parser.add_argument("--check", action="store_true", help="compare with the files there instead of writing")
    arguments = parser.parse_args()

    failures = 0
    for name, lines in case_files().items():
        path = os.path.join(arguments.output, name)
        text = "".join(line + "\n" for line in lines)
        if arguments.check:
            with open(path) as handle:
                same = handle.read() == text
            failures += not same
            print(f"{name:24s} {len(lines):5d} lines {'same' if same else 'DIFFERENT'}")
        else:
            with open(path, "w") as handle:
                handle.write(text)
            print(f"{name:24s} {len(lines):5d} lines written")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
