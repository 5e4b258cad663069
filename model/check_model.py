"""Self-checks of the Hailsham-SBC reference model against direct, slow formulas."""

import argparse
import importlib.util
import math
import os
import random
import sys

import prototype

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(os.path.dirname(HERE), "tests", "cases")


def load_model(path):
    spec = importlib.util.spec_from_file_location("sbc_model", path)
    module = importlib.util.module_from_spec(spec)
    sys.modules["sbc_model"] = module
    spec.loader.exec_module(module)
    return module


def check_tables(model):
    errors = []
    for n in range(-256, 256):
        direct = math.floor(16384 * math.cos(math.pi * n / 64) + 0.5)
        if model.cosine(n) != direct:
            errors.append(f"C({n}) = {model.cosine(n)}, direct {direct}")
    steps = model.SCALE_STEPS
    if len(steps) != 64 or steps[0] != 1 or steps[63] != 8511380:
        errors.append(f"T runs from {steps[0]} to {steps[-1]}")
    if any(b < a for a, b in zip(steps, steps[1:])):
        errors.append("T is not monotonic")
    for i, step in enumerate(steps):
        exponent = model.EXPONENTS[i]
        if not (exponent == 0 and step == 1) and not (1 << (exponent - 1)) < step <= (1 << exponent):
            errors.append(f"e[{i}] = {exponent} for T = {step}")
        if not 32768 <= model.RECIPROCALS[i] <= 65471:
            errors.append(f"R[{i}] = {model.RECIPROCALS[i]}")
        if abs(model.RECIPROCALS[i] * step - (1 << (15 + exponent))) * 2 > step:
            errors.append(f"R[{i}] = {model.RECIPROCALS[i]} is not rounded")
    return errors, "C(n), T[i], e[i] and R[i] against their formulas"


def check_transform(model, count=3000):
    generator = random.Random(1)
    matrix = [[model.cosine((2 * k + 1) * (i - 16)) for i in range(64)] for k in range(32)]
    errors = []
    worst = 0.0
    for trial in range(count):
        if trial % 3 == 0:
            sums = [generator.randrange(-(1 << 23), 1 << 23) for _ in range(64)]
        elif trial % 3 == 1:
            sums = [generator.randrange(-4096, 4096) for _ in range(64)]
        else:
            sums = [generator.choice((-(1 << 23), (1 << 23) - 1)) for _ in range(64)]
        folded = model.transform(sums)
        for k in range(32):
            exact = sum(matrix[k][i] * sums[i] for i in range(64))

            # each of the 63 products is floored before the sum, so the lower
            # bands can only lose, while the upper bands subtract the 32 odd
            # products and can land on either side of the exact value
            if k < 16:
                low, high = exact - 63 * 1023, exact
            else:
                low, high = exact - 31 * 1023, exact + 32 * 1023
            low = model.saturate24(low // 32768)
            high = model.saturate24(high // 32768)
            if not low <= folded[k] <= high:
                errors.append(f"trial {trial} band {k}: {folded[k]} outside {low} to {high}")

            true = sum(sums[i] * math.cos(math.pi * (2 * k + 1) * (i - 16) / 64) for i in range(64)) / 2
            slack = sum(abs(value) for value in sums) * 0.5 / 32768 + 3
            true = min(max(true, model.SUBBAND_MIN), model.SUBBAND_MAX)
            worst = max(worst, abs(folded[k] - true) / slack)
            if abs(folded[k] - true) > slack:
                errors.append(f"trial {trial} band {k}: {folded[k]}, true cosine gives {true:.1f}")
    return errors, (f"folded transform against the 32x64 cosine matrix, {count} vectors, "
                    f"largest error from the true cosine {worst:.2f} of its bound")


def check_threshold(model, count=20000):
    generator = random.Random(2)
    errors = []
    for trial in range(count):
        factors = [generator.randrange(64) for _ in range(32)]
        mask = generator.choice((0, 0xFFFFFFFF, generator.getrandbits(32), 1 << generator.randrange(32)))
        bias = generator.randrange(64)
        pool = generator.choice((0, 8191, generator.randrange(8192), generator.randrange(512)))
        exhaustive = next(t for t in range(128)
                          if model.code_bits(model.allocations(factors, mask, bias, t)) <= pool)
        searched = model.threshold_search(factors, mask, bias, pool)
        if searched != exhaustive:
            errors.append(f"trial {trial}: search gives {searched}, exhaustive {exhaustive}")
    return errors, f"seven-step threshold search against an exhaustive search, {count} frames"


def check_quantizer(model, count=200000):
    generator = random.Random(3)
    errors = []
    drift = 0.0
    for trial in range(count):
        factor = generator.randrange(64)
        allocation = generator.randrange(1, 16)
        step = model.SCALE_STEPS[factor]
        sample = generator.randint(-step, step)
        levels = (1 << allocation) - 1
        reference = min(max(round(sample * levels / step), -levels), levels)
        code = model.quantize(sample, factor, allocation)
        drift += code - sample * levels / step
        if abs(code - reference) > 1 or abs(code) > levels:
            errors.append(f"s = {sample}, i = {factor}, a = {allocation}: {code}, floating point {reference}")

    # rounding toward minus infinity would still stay within one code, but not
    # near zero on average
    drift /= count
    if abs(drift) > 0.05:
        errors.append(f"mean error {drift:.3f} codes")

    for factor in range(64):
        for allocation in range(1, 16):
            step = model.SCALE_STEPS[factor]
            levels = (1 << allocation) - 1
            for sample, wanted in ((step, levels), (-step, -levels), (0, 0)):
                if model.quantize(sample, factor, allocation) != wanted:
                    errors.append(f"s = {sample}, i = {factor}, a = {allocation} does not give {wanted}")
    return errors, (f"quantizer against a floating-point quantizer, {count} samples, "
                    f"within one code, mean error {drift:+.4f}")


def check_frames(model, count=400):
    generator = random.Random(4)
    errors = []
    longest = 0
    for trial in range(count):
        levels = [generator.randrange(24) for _ in range(32)]
        blocks = [[generator.randint(-(1 << levels[band]), (1 << levels[band]) - 1) for band in range(32)]
                  for _ in range(8)]
        mask = generator.choice((0, 0xFFFFFFFF, generator.getrandbits(32)))
        frame_class = generator.randrange(4)
        pool = generator.choice((8191, generator.randrange(8192)))
        if trial == 0:
            blocks = [[(1 << 23) - 1] * 32 for _ in range(8)]
            mask, pool = 0xFFFFFFFF, 8191
        frame = model.encode_frame(blocks, trial, mask, frame_class, generator.randrange(64), pool,
                                   generator.randrange(2), generator.randrange(2))
        bands = bin(mask).count("1")
        widths = sum(a + 1 for a in frame.allocations if a)
        layout = 4 + math.ceil(10 * bands / 32) + math.ceil(8 * widths / 32)
        longest = max(longest, layout)
        if not (frame.length == layout == len(frame.words) == frame.words[1] & 0xFFFF):
            errors.append(f"trial {trial}: length {frame.length}, {len(frame.words)} words, layout {layout}")
        if not 4 <= layout <= 142 or (mask == 0 and layout != 4):
            errors.append(f"trial {trial}: length {layout} with mask {mask:08x}")
        if 8 * widths > pool:
            errors.append(f"trial {trial}: {8 * widths} code bits in a pool of {pool}")
        decoded = model.decode_frame(frame.words, 0)
        found = decoded.errors + model.differences(frame, decoded)
        if found:
            errors.append(f"trial {trial}: decoded frame differs, {found[0]}")
    if longest != 142:
        errors.append(f"longest frame {longest} words, 142 expected")
    return errors, f"frame lengths against the layout and decoding, {count} frames, longest {longest} words"


def check_tones(model):
    taps = prototype.prototype_taps()
    errors = []
    loudest = 0
    leakage = -1e9
    frames = 4
    for band in range(32):
        frequency = (band + 0.5) / 64
        samples = [math.floor(2047 * math.cos(2 * math.pi * frequency * n) + 0.5)
                   for n in range(frames * model.FRAME_SAMPLES)]

        # frames 0 and 1 still read history from before sample 0
        peaks = [0] * 32
        for frame in range(2, frames):
            for block in model.analyse_frame(samples, taps, frame):
                peaks = [max(peak, abs(value)) for peak, value in zip(peaks, block)]
        others = max(peak for other, peak in enumerate(peaks) if other != band)
        loudest = max(loudest, peaks[band])
        leakage = max(leakage, 20 * math.log10(max(others, 1) / peaks[band]))
        if peaks[band] >= model.SUBBAND_MAX:
            errors.append(f"band {band}: peak {peaks[band]} reaches saturation")
        if others * 1000 > peaks[band]:
            errors.append(f"band {band}: peak {peaks[band]}, another band reaches {others}")
    margin = 20 * math.log10(model.SUBBAND_MAX / loudest)
    return errors, (f"full-scale tone at each band centre, largest peak 2^{math.log2(loudest):.2f}, "
                    f"{margin:.2f} dB below saturation, other bands {-leakage:.1f} dB down or more")


def check_prototype(model):
    taps = prototype.prototype_taps()
    errors = []
    if len(taps) != 512 or max(abs(tap) for tap in taps) != round(0.95 * 32767):
        errors.append("prototype size or peak is wrong")
    if prototype.taps_from_words(prototype.coefficient_words(taps)) != taps:
        errors.append("coefficient words do not give the taps back")
    figures = prototype.response_figures(taps)
    if figures["stopband_attenuation_db"] < 80 or figures["passband_ripple_db"] > 0.01:
        errors.append(f"response {figures}")
    return errors, (f"prototype, ripple {figures['passband_ripple_db']:.5f} dB, "
                    f"stopband {figures['stopband_attenuation_db']:.1f} dB")


def check_cases(model):
    import make_cases

    errors = []
    for name, lines in make_cases.case_files().items():
        path = os.path.join(CASES, name)
        with open(path) as handle:
            if handle.read() != "".join(line + "\n" for line in lines):
                errors.append(f"{name} differs from the generator")
    return errors, "case files in tests/cases match the generator"


CHECKS = (check_tables, check_transform, check_threshold, check_quantizer, check_frames,
          check_tones, check_prototype, check_cases)


def main():
    parser = argparse.ArgumentParser(description="Check the Hailsham-SBC reference model.")
    parser.add_argument("--model", default=os.path.join(HERE, "sbc_model.py"), help="model file to check")
    parser.add_argument("--quick", action="store_true", help="fewer random trials")
    arguments = parser.parse_args()

    model = load_model(arguments.model)
    failures = 0
    for check in CHECKS:
        if arguments.quick and check in (check_transform, check_threshold, check_frames):
            errors, name = check(model, 100)
        elif arguments.quick and check is check_quantizer:
            # the mean-error bound needs a few thousand samples to be steady
            errors, name = check(model, 5000)
        else:
            errors, name = check(model)
        failures += bool(errors)
        print(f"{'FAIL' if errors else 'PASS'}  {name}")
        for error in errors[:5]:
            print(f"      {error}")
        if len(errors) > 5:
            print(f"      and {len(errors) - 5} more")
    print(f"{len(CHECKS) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
