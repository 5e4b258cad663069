"""Prototype filter of the Hailsham-SBC analysis bank.

The low-pass design follows the DTS Coherent Acoustics encoder project page,
"The Quadrature Mirror Filter (QMF)", and An Overview of the Coherent Acoustics
Coding System, "Filtering the input audio signal".
"""

import argparse
import math
import sys

import numpy

TAPS = 512
SEGMENT = 64
CUTOFF = 1 / 128
KAISER_BETA = 9.0
PEAK = 0.95 * 32767


def bessel_i0(x):
    total = term = 1.0
    k = 1
    while term > 1e-17 * total:
        term *= (x / (2 * k)) ** 2
        total += term
        k += 1
    return total


def low_pass():
    centre = (TAPS - 1) / 2
    taps = []
    for n in range(TAPS):
        offset = n - centre
        sinc = math.sin(2 * math.pi * CUTOFF * offset) / (math.pi * offset)
        ratio = 2 * n / (TAPS - 1) - 1
        window = bessel_i0(KAISER_BETA * math.sqrt(1 - ratio * ratio)) / bessel_i0(KAISER_BETA)
        taps.append(sinc * window)
    return taps


def prototype_taps():
    design = low_pass()
    scale = PEAK / max(abs(value) for value in design)
    taps = []
    for n, value in enumerate(design):
        tap = int(math.copysign(math.floor(abs(value) * scale + 0.5), value))

        # negate every odd 64-tap segment, because the bank folds the 512 taps
        # onto 64 partial sums and its cosine repeats every 64 terms
        if (n // SEGMENT) % 2:
            tap = -tap
        taps.append(tap)
    return taps


def unfolded(taps):
    return [-tap if (n // SEGMENT) % 2 else tap for n, tap in enumerate(taps)]


def coefficient_words(taps):
    words = []
    for word in range(TAPS // 4):
        value = 0
        for lane in range(4):
            value |= (taps[4 * word + lane] & 0xFFFF) << (16 * lane)
        words.append(value)
    return words


def taps_from_words(words):
    taps = []
    for value in words:
        for lane in range(4):
            tap = (value >> (16 * lane)) & 0xFFFF
            taps.append(tap - 0x10000 if tap & 0x8000 else tap)
    return taps


def response_figures(taps, passband_edge=1 / 512, stopband_edge=1 / 64, points=1 << 18):
    low = numpy.array(unfolded(taps), dtype=float)
    magnitude = numpy.abs(numpy.fft.rfft(low, points))
    frequency = numpy.arange(magnitude.size) / points
    gain = 20 * numpy.log10(numpy.maximum(magnitude / magnitude[0], 1e-300))
    passband = gain[frequency <= passband_edge]
    stopband = gain[frequency >= stopband_edge]
    return {
        "dc_gain": int(sum(low)),
        "passband_edge": passband_edge,
        "passband_ripple_db": float(passband.max() - passband.min()),
        "stopband_edge": stopband_edge,
        "stopband_attenuation_db": float(-stopband.max()),
        "minus_3db": float(frequency[numpy.argmax(gain < -3.0103)]),
        "minus_6db": float(frequency[numpy.argmax(gain < -6.0206)]),
    }


def write_hex(path, taps):
    with open(path, "w") as handle:
        for value in coefficient_words(taps):
            handle.write(f"{value:016x}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the Hailsham-SBC prototype and report its response.")
    parser.add_argument("output", nargs="?", help="coefficient SRAM image, 128 words of 64 bits")
    arguments = parser.parse_args()

    taps = prototype_taps()
    if arguments.output:
        write_hex(arguments.output, taps)

    figures = response_figures(taps)
    print(f"largest tap        {max(abs(tap) for tap in taps)}")
    print(f"dc gain            {figures['dc_gain']}")
    print(f"-3 dB point        {figures['minus_3db'] * 409.6:.3f} MHz ({figures['minus_3db']:.6f} fs)")
    print(f"-6 dB point        {figures['minus_6db'] * 409.6:.3f} MHz ({figures['minus_6db']:.6f} fs)")
    print(f"passband ripple    {figures['passband_ripple_db']:.5f} dB peak to peak, 0 to fs/512")
    print(f"stopband           {figures['stopband_attenuation_db']:.1f} dB below dc, fs/64 to fs/2")
    return 0


if __name__ == "__main__":
    sys.exit(main())
