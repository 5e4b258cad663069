import argparse
import math
import os
import sys
import time

# single thread
for name in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(name, "1")

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import prototype
import sbc_model as model

AMPLITUDE = 2047
PERIOD = 128
HALF = PERIOD // 2
WINDOW_DB = 1.0
CHUNK = 16384

# first full-history frame
FRAME = 2
SAMPLES = (FRAME + 1) * model.FRAME_SAMPLES
OUTPUTS = model.FRAME_BLOCKS * model.BANDS


def band_weights():
    weights = numpy.zeros((model.BANDS, model.TERMS))
    for k in range(model.BANDS // 2):
        for i in range(model.TERMS):
            m = model.FOLD[i][0]
            if m is None:
                continue
            weights[k, i] = model.TRANSFORM_COEFFICIENTS[k][i]
            weights[model.BANDS - 1 - k, i] = -weights[k, i] if m & 1 else weights[k, i]
    return weights


def linear_bank(taps):
    # bank shifts without flooring
    weights = band_weights() / (1 << 22)
    bank = numpy.zeros((OUTPUTS, SAMPLES))
    for block in range(model.FRAME_BLOCKS):
        rows = slice(block * model.BANDS, (block + 1) * model.BANDS)
        newest = model.BLOCK * (model.FRAME_BLOCKS * FRAME + block) + model.BLOCK - 1
        for j in range(model.TERMS):
            for k in range(8):
                bank[rows, newest - 64 * k - j] += weights[:, j] * taps[64 * k + j]
    return bank


def error_bounds():
    # Each floor loses less than one of its own steps: the partial sum's, taken
    # through the coefficient, each product's and the final shift's.
    weights = numpy.abs(band_weights())
    terms = numpy.count_nonzero(weights, axis=1)
    return weights.sum(axis=1) / (1 << 15) + terms / 32 + 1


def linear_outputs(bank, samples):
    outputs = bank @ numpy.asarray(samples, dtype=float)
    return numpy.clip(outputs, model.SUBBAND_MIN, model.SUBBAND_MAX)


def exact_outputs(samples, taps):
    return numpy.array(model.analyse_frame(samples, taps, FRAME), dtype=float).reshape(OUTPUTS)


def band_peaks(outputs):
    return numpy.abs(outputs).reshape(-1, model.FRAME_BLOCKS, model.BANDS).max(axis=1)


def tone(band, phase):
    steps = ((2 * band + 1) * numpy.arange(SAMPLES)) % PERIOD
    return [math.floor(AMPLITUDE * math.cos(math.pi * int(p) / HALF + phase) + 0.5) for p in steps]


def breakpoints():
    # rounding thresholds
    levels = numpy.arange(-AMPLITUDE + 1, AMPLITUDE + 1) - 0.5
    angles = numpy.arccos(levels / AMPLITUDE)

    # Sample phase p + 64 is the negation of p and crosses its thresholds at the
    # same tone phases, so the two change together, in opposite senses.
    phases, columns, steps = [], [], []
    for p in range(HALF):
        offset = math.pi * p / HALF
        phases += [(angles - offset) % (2 * math.pi), (-angles - offset) % (2 * math.pi)]
        columns += [numpy.full(levels.size, p)] * 2
        steps += [numpy.full(levels.size, -1.0), numpy.full(levels.size, 1.0)]
    phases = numpy.concatenate(phases)
    order = numpy.argsort(phases, kind="stable")
    return phases[order], numpy.concatenate(columns)[order], numpy.concatenate(steps)[order]


def sweep(bank, band, phases, columns, steps):
    # A band-centre tone repeats every 128 samples, so its frame changes only
    # at a breakpoint, and the bank's output moves by one column pair there.
    positions = ((2 * band + 1) * numpy.arange(SAMPLES)) % PERIOD
    gathered = numpy.zeros((PERIOD, OUTPUTS))
    numpy.add.at(gathered, positions, bank.T)
    pairs = gathered[:HALF] - gathered[HALF:]

    # state at phase zero
    start = [math.floor(AMPLITUDE * math.cos(math.pi * p / HALF) + 0.5) for p in range(PERIOD)]
    state = gathered.T @ numpy.array(start, dtype=float)
    first = state.copy()

    # walk the breakpoints
    count = phases.size
    peak = numpy.empty(count)
    other = numpy.empty(count)
    other_band = numpy.empty(count, dtype=int)
    for begin in range(0, count, CHUNK):
        end = min(begin + CHUNK, count)
        walk = numpy.cumsum(pairs[columns[begin:end]] * steps[begin:end, None], axis=0)
        walk += state
        state = walk[-1].copy()
        peaks = band_peaks(numpy.clip(walk, model.SUBBAND_MIN, model.SUBBAND_MAX))
        peak[begin:end] = peaks[:, band]
        peaks[:, band] = -1
        other_band[begin:end] = peaks.argmax(axis=1)
        other[begin:end] = peaks[numpy.arange(end - begin), other_band[begin:end]]

    # drift over a turn
    drift = float(numpy.abs(state - first).max())

    # interval midpoints
    following = numpy.append(phases[1:], phases[0] + 2 * math.pi)
    middle = ((phases + following) / 2) % (2 * math.pi)
    return middle, peak, other, other_band, drift


def leakage(peak, other):
    return 20 * math.log10(peak / other)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Leakage and peaks of a full-scale band-centre tone "
                                                 "over every phase, linear model checked by the exact one.")
    parser.add_argument("--bands", type=int, nargs="+", default=list(range(model.BANDS)),
                        help="tone bands (default: all)")
    parser.add_argument("--window", type=float, default=WINDOW_DB,
                        help="phases rerun exactly: those within this many dB of the band's worst")
    arguments = parser.parse_args(argv)

    started = time.perf_counter()
    taps = prototype.prototype_taps()
    bank = linear_bank(taps)
    bounds = error_bounds()
    phases, columns, steps = breakpoints()
    print(f"{phases.size} breakpoints per band, linear model within {bounds.max():.2f} LSB of the exact one")
    print()
    print("band  other  leakage dB  phase rad   peak     other  checked  peak min  peak max  rest from")

    failures = []
    worst = None
    lowest = highest = None
    largest_error = 0.0
    checked_total = 0
    for band in arguments.bands:
        middle, peak, other, other_band, drift = sweep(bank, band, phases, columns, steps)
        if drift > 0.01:
            failures.append(f"band {band}: the sweep drifts by {drift:.3g} LSB over a turn")
        ratio = 20 * numpy.log10(peak / other)
        chosen = numpy.nonzero(ratio <= ratio.min() + arguments.window)[0]
        extremes = [int(peak.argmin()), int(peak.argmax())]

        # exact reruns
        exact = {}
        for index in list(chosen) + extremes:
            if index in exact:
                continue
            samples = tone(band, middle[index])
            outputs = exact_outputs(samples, taps)
            linear = linear_outputs(bank, samples)
            error = numpy.abs(outputs - linear).reshape(model.FRAME_BLOCKS, model.BANDS)
            largest_error = max(largest_error, float(error.max()))
            if (error > bounds).any():
                failures.append(f"band {band} phase {middle[index]:.9f}: exact and linear "
                                f"{error.max():.2f} LSB apart, bound {bounds.max():.2f}")
            # sweep against samples
            peaks = band_peaks(linear)[0]
            found = numpy.delete(peaks, band).max()
            if abs(peaks[band] - peak[index]) > 0.01 or abs(found - other[index]) > 0.01:
                failures.append(f"band {band} phase {middle[index]:.9f}: the sweep gives "
                                f"{peak[index]:.2f} and {other[index]:.2f}, the samples "
                                f"{peaks[band]:.2f} and {found:.2f}")
            peaks = band_peaks(outputs)[0]
            rival = int(numpy.delete(peaks, band).argmax())
            rival += rival >= band
            exact[index] = (leakage(peaks[band], peaks[rival]), rival, int(peaks[band]), int(peaks[rival]))
        checked_total += len(exact)

        # unchecked phases
        index = min(chosen, key=lambda i: exact[i][0])
        band_worst, rival, tone_peak, rival_peak = exact[index]
        rest = numpy.ones(peak.size, dtype=bool)
        rest[chosen] = False
        rest_least = (20 * numpy.log10((peak[rest] - bounds[band]) / (other[rest] + bounds.max())).min()
                      if rest.any() else math.inf)
        if rest_least <= band_worst:
            failures.append(f"band {band}: an unchecked phase may reach {rest_least:.3f} dB, "
                            f"the worst checked is {band_worst:.3f} dB")

        low = exact[extremes[0]][2]
        high = exact[extremes[1]][2]
        print(f"{band:4d}  {rival:5d}  {band_worst:10.3f}  {middle[index]:9.6f}  {tone_peak:8d}  "
              f"{rival_peak:5d}  {len(chosen):7d}  {math.log2(low):8.4f}  {math.log2(high):8.4f}  "
              f"{rest_least:9.3f}", flush=True)
        if worst is None or band_worst < worst[0]:
            worst = (band_worst, band, rival, middle[index], tone_peak, rival_peak)
        lowest = low if lowest is None else min(lowest, low)
        highest = high if highest is None else max(highest, high)

    # summary
    band_worst, band, rival, phase, tone_peak, rival_peak = worst
    margin = 20 * math.log10(model.SUBBAND_MAX / highest)
    print()
    print(f"worst leakage    {band_worst:.3f} dB, band {rival} with the tone at band {band}'s centre, "
          f"phase {phase:.6f} rad (peak {tone_peak:,}, other {rival_peak:,})")
    print(f"peaks            2^{math.log2(lowest):.4f} to 2^{math.log2(highest):.4f} "
          f"({lowest:,} to {highest:,}), {margin:.3f} dB below saturation ({model.SUBBAND_MAX:,})")
    print(f"exact reruns     {checked_total}, linear and exact at most {largest_error:.2f} LSB apart "
          f"(bound {bounds.max():.2f})")
    print(f"time             {time.perf_counter() - started:.1f} s")

    for text in failures[:20]:
        print(f"FAIL {text}")
    if failures:
        print(f"{len(failures)} failures")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
