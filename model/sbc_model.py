"""Bit-exact reference model of Hailsham-SBC.

The analysis bank follows An Overview of the Coherent Acoustics Coding System,
"Filtering the input audio signal", and the DTS Coherent Acoustics encoder
project page, "The Quadrature Mirror Filter (QMF)". Scale factors and the
quantizer follow the Overview, "Transient analysis and scale factor
calculation", and the encoder page, "Quantization". The pooled allocation
follows the Overview, "Global bit management". The frame follows the Overview,
"Bit-stream multiplexer and syntax", the encoder page, "Frame structure", and
the DTS stream format overview, "Structure".

The arithmetic is the block's own, as the Hailsham-SBC specification gives it.
Everything the hardware computes is done here in Python integers. Floating
point is used only to build the constant tables from their formulas.
"""

import argparse
import decimal
import math
import os
import sys

SYNC = 0x7FFE8001
BANDS = 32
BLOCK = 32
TAPS = 512
TERMS = 64
FRAME_BLOCKS = 8
FRAME_SAMPLES = BLOCK * FRAME_BLOCKS
SAMPLE_BITS = 12
SUBBAND_MAX = (1 << 23) - 1
SUBBAND_MIN = -(1 << 23)
POOL_MAX = 8191
HEADER_WORDS = 4

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")


# constant tables

def _cosine_table():
    return [math.floor(16384 * math.cos(math.pi * n / 64) + 0.5) for n in range(33)]


COSINE_TABLE = _cosine_table()


def cosine(n):
    n %= 128
    if n > 64:
        n = 128 - n
    if n > 32:
        return -COSINE_TABLE[64 - n]
    return COSINE_TABLE[n]


def _fold(i):
    if i < 16:
        return 16 - i, 1
    if i < 48:
        return i - 16, 1
    if i == 48:
        return None, 0
    return 80 - i, -1


FOLD = [_fold(i) for i in range(TERMS)]

# coefficient of partial sum i in E[k] or O[k], sign included
TRANSFORM_COEFFICIENTS = [
    [FOLD[i][1] * cosine((2 * k + 1) * FOLD[i][0]) if FOLD[i][1] else 0 for i in range(TERMS)]
    for k in range(BANDS // 2)
]


def _scale_steps():
    context = decimal.Context(prec=50, rounding=decimal.ROUND_HALF_UP)
    steps = []
    for i in range(64):
        exponent = context.divide(decimal.Decimal(11 * i), decimal.Decimal(100))
        value = context.power(decimal.Decimal(10), exponent)
        steps.append(int(value.quantize(decimal.Decimal(1), rounding=decimal.ROUND_HALF_UP)))
    return steps


SCALE_STEPS = _scale_steps()
EXPONENTS = [(step - 1).bit_length() for step in SCALE_STEPS]
RECIPROCALS = [((1 << (16 + e)) + step) // (2 * step) for step, e in zip(SCALE_STEPS, EXPONENTS)]


# analysis bank

def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate24(value):
    return min(max(value, SUBBAND_MIN), SUBBAND_MAX)


def partial_sums(samples, taps, block):
    newest = BLOCK * block + BLOCK - 1
    if newest >= len(samples):
        raise ValueError(f"block {block} needs sample {newest}, only {len(samples)} given")
    sums = []
    for j in range(TERMS):
        total = 0
        for k in range(8):
            n = newest - 64 * k - j
            if n >= 0:
                total += taps[64 * k + j] * samples[n]
        sums.append(total >> 7)
    return sums


def transform(sums):
    output = [0] * BANDS
    for k in range(BANDS // 2):
        even = odd = 0
        row = TRANSFORM_COEFFICIENTS[k]
        for i in range(TERMS):
            m = FOLD[i][0]
            if m is None:
                continue
            product = (row[i] * sums[i]) >> 10
            if m & 1:
                odd += product
            else:
                even += product
        output[k] = saturate24((even + odd) >> 5)
        output[BANDS - 1 - k] = saturate24((even - odd) >> 5)
    return output


def analyse_block(samples, taps, block):
    return transform(partial_sums(samples, taps, block))


def analyse_frame(samples, taps, frame):
    return [analyse_block(samples, taps, FRAME_BLOCKS * frame + b) for b in range(FRAME_BLOCKS)]


# scale factors and allocation

def scale_factor(peak):
    for i, step in enumerate(SCALE_STEPS):
        if peak <= step:
            return i
    raise ValueError(f"peak {peak} is beyond the scale factor table")


def scale_factors(blocks):
    return [scale_factor(max(abs(block[band]) for block in blocks)) for band in range(BANDS)]


def pool(budget, target=0, gain=0, fill=0):
    if gain == 0:
        return budget
    return min(max(budget + (target - fill) * (1 << (gain - 1)), 0), POOL_MAX)


def class_bias(register, frame_class):
    return (register >> (8 * frame_class)) & 0x3F


def allocations(factors, mask, bias, threshold):
    return [
        min(max(factors[band] + bias - threshold, 0), 15) if (mask >> band) & 1 else 0
        for band in range(BANDS)
    ]


def code_width(allocation):
    return allocation + 1 if allocation else 0


def code_bits(allocation_list):
    return 8 * sum(code_width(a) for a in allocation_list)


def threshold_search(factors, mask, bias, frame_pool):
    threshold = 0
    for step in (64, 32, 16, 8, 4, 2, 1):
        if code_bits(allocations(factors, mask, bias, threshold + step - 1)) > frame_pool:
            threshold += step
    return threshold


# quantizer

def quantize(sample, factor, allocation):
    levels = (1 << allocation) - 1
    shift = 15 + EXPONENTS[factor]
    value = (sample * RECIPROCALS[factor] * levels + (1 << (shift - 1))) >> shift
    return min(max(value, -levels), levels)


# frame

class BitWriter:
    def __init__(self):
        self.value = 0
        self.count = 0

    def put(self, value, bits):
        self.value = (self.value << bits) | (value & ((1 << bits) - 1))
        self.count += bits

    def words(self):
        padding = -self.count % 32
        value = self.value << padding
        total = (self.count + padding) // 32
        return [(value >> (32 * (total - 1 - n))) & 0xFFFFFFFF for n in range(total)]


class BitReader:
    def __init__(self, words):
        self.words = words
        self.position = 0

    def get(self, bits):
        value = 0
        for _ in range(bits):
            word = self.words[self.position // 32]
            value = (value << 1) | ((word >> (31 - self.position % 32)) & 1)
            self.position += 1
        return value

    def rest_is_zero(self):
        total = 32 * len(self.words)
        return all(self.get(1) == 0 for _ in range(total - self.position))


class Frame:
    FIELDS = ("number", "length", "mask", "frame_class", "bands", "threshold", "pool",
              "dropped", "overrun", "factors", "allocations", "codes")

    def __init__(self, **fields):
        self.number = 0
        self.length = HEADER_WORDS
        self.mask = 0
        self.frame_class = 0
        self.bands = 0
        self.threshold = 0
        self.pool = 0
        self.dropped = 0
        self.overrun = 0
        self.factors = [0] * BANDS
        self.allocations = [0] * BANDS
        self.codes = [[None] * BANDS for _ in range(FRAME_BLOCKS)]
        self.words = []
        self.start = 0
        self.errors = []
        for name, value in fields.items():
            setattr(self, name, value)

    def occupied(self):
        return [band for band in range(BANDS) if (self.mask >> band) & 1]

    def summary(self):
        return (f"frame {self.number:5d} length {self.length:3d} mask {self.mask:08x} "
                f"class {self.frame_class} bands {self.bands:2d} threshold {self.threshold:3d} "
                f"pool {self.pool:4d} dropped {self.dropped} overrun {self.overrun}")


def encode_frame(blocks, number, mask, frame_class, bias, frame_pool, dropped=0, overrun=0):
    factors = scale_factors(blocks)
    threshold = threshold_search(factors, mask, bias, frame_pool)
    allocation_list = allocations(factors, mask, bias, threshold)
    occupied = [band for band in range(BANDS) if (mask >> band) & 1]

    side = BitWriter()
    for band in occupied:
        side.put(factors[band], 6)
        side.put(allocation_list[band], 4)

    code_writer = BitWriter()
    codes = [[None] * BANDS for _ in range(FRAME_BLOCKS)]
    for b, block in enumerate(blocks):
        for band in range(BANDS):
            if allocation_list[band]:
                code = quantize(block[band], factors[band], allocation_list[band])
                codes[b][band] = code
                code_writer.put(code, code_width(allocation_list[band]))

    side_words = side.words()
    code_words = code_writer.words()
    length = HEADER_WORDS + len(side_words) + len(code_words)
    header = [
        SYNC,
        ((number & 0xFFFF) << 16) | length,
        mask,
        (frame_class << 30) | (len(occupied) << 24) | (threshold << 17) | (frame_pool << 4)
        | ((1 if dropped else 0) << 1) | (1 if overrun else 0),
    ]
    return Frame(number=number & 0xFFFF, length=length, mask=mask, frame_class=frame_class,
                 bands=len(occupied), threshold=threshold, pool=frame_pool,
                 dropped=1 if dropped else 0, overrun=1 if overrun else 0,
                 factors=[factors[band] if (mask >> band) & 1 else 0 for band in range(BANDS)],
                 allocations=allocation_list, codes=codes,
                 words=header + side_words + code_words)


def expected_frame(samples, taps, frame, mask, frame_class, bias_register, frame_pool,
                   dropped=0, overrun=0):
    blocks = analyse_frame(samples, taps, frame)
    return encode_frame(blocks, frame, mask, frame_class, class_bias(bias_register, frame_class),
                        frame_pool, dropped, overrun)


def encode_stream(samples, taps, map_entries, budget, bias_register, frames,
                  target=0, gain=0, fill=0):
    words = []
    for frame in range(frames):
        mask, frame_class = map_entries[frame % len(map_entries)]
        frame_pool = pool(budget, target, gain, fill)
        words += expected_frame(samples, taps, frame, mask, frame_class, bias_register,
                                frame_pool).words
    return words


# stream decoding

def decode_frame(words, start):
    frame = Frame(start=start)
    if len(words) - start < HEADER_WORDS:
        frame.errors.append(f"{len(words) - start} words left, too few for a header")
        frame.words = words[start:]
        frame.length = len(frame.words)
        return frame

    header = words[start:start + HEADER_WORDS]
    frame.number = header[1] >> 16
    frame.length = header[1] & 0xFFFF
    frame.mask = header[2]
    frame.frame_class = header[3] >> 30
    frame.bands = (header[3] >> 24) & 0x3F
    frame.threshold = (header[3] >> 17) & 0x7F
    frame.pool = (header[3] >> 4) & 0x1FFF
    frame.dropped = (header[3] >> 1) & 1
    frame.overrun = header[3] & 1
    if (header[3] >> 2) & 3:
        frame.errors.append("header bits 3:2 are not zero")

    occupied = frame.occupied()
    if frame.bands != len(occupied):
        frame.errors.append(f"{frame.bands} bands in the header, {len(occupied)} in the mask")
    side_count = -(-10 * len(occupied) // 32)
    if frame.length < HEADER_WORDS + side_count or start + frame.length > len(words):
        frame.errors.append(f"length {frame.length} does not fit the stream")
        frame.words = words[start:start + max(frame.length, HEADER_WORDS)]
        return frame
    frame.words = words[start:start + frame.length]

    side = BitReader(frame.words[HEADER_WORDS:HEADER_WORDS + side_count])
    for band in occupied:
        frame.factors[band] = side.get(6)
        frame.allocations[band] = side.get(4)
    if not side.rest_is_zero():
        frame.errors.append("side information padding is not zero")

    code_count = -(-code_bits(frame.allocations) // 32)
    if frame.length != HEADER_WORDS + side_count + code_count:
        frame.errors.append(f"length {frame.length}, the layout gives "
                            f"{HEADER_WORDS + side_count + code_count}")
        return frame
    reader = BitReader(frame.words[HEADER_WORDS + side_count:])
    for b in range(FRAME_BLOCKS):
        for band in range(BANDS):
            width = code_width(frame.allocations[band])
            if width:
                frame.codes[b][band] = sign_extend(reader.get(width), width)
    if not reader.rest_is_zero():
        frame.errors.append("code padding is not zero")
    return frame


def decode_stream(words):
    frames = []
    skipped = []
    position = 0
    while position < len(words):
        if words[position] != SYNC:
            first = position
            while position < len(words) and words[position] != SYNC:
                position += 1
            skipped.append((first, position))
            continue
        frame = decode_frame(words, position)
        frames.append(frame)
        position += max(len(frame.words), 1)
    return frames, skipped


def differences(expected, actual):
    found = []
    for name in Frame.FIELDS:
        if getattr(expected, name) != getattr(actual, name):
            if name == "codes":
                for b in range(FRAME_BLOCKS):
                    for band in range(BANDS):
                        if expected.codes[b][band] != actual.codes[b][band]:
                            found.append(f"code block {b} band {band}: expected "
                                         f"{expected.codes[b][band]}, got {actual.codes[b][band]}")
            elif name in ("factors", "allocations"):
                for band in range(BANDS):
                    if getattr(expected, name)[band] != getattr(actual, name)[band]:
                        found.append(f"{name[:-1]} band {band}: expected "
                                     f"{getattr(expected, name)[band]}, got {getattr(actual, name)[band]}")
            else:
                found.append(f"{name}: expected {getattr(expected, name)}, got {getattr(actual, name)}")
    if not found and expected.words != actual.words:
        found.append("words differ")
    return found


# files

def read_hex(path, bits=None):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            for token in line.split("//")[0].split():
                try:
                    value = int(token.replace("_", ""), 16)
                except ValueError:
                    raise ValueError(f"{path} line {number}: '{token}' is not a hex value") from None
                values.append(sign_extend(value, bits) if bits else value)
    return values


def read_samples(path):
    return read_hex(path, SAMPLE_BITS)


def read_map(path):
    return [(value & 0xFFFFFFFF, (value >> 32) & 3) for value in read_hex(path)]


def read_prototype(path=None):
    if path is None:
        sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
        import prototype
        return prototype.prototype_taps()
    words = read_hex(path)
    if len(words) != TAPS // 4:
        raise ValueError(f"{path}: {len(words)} coefficient words, expected {TAPS // 4}")
    taps = []
    for value in words:
        for lane in range(4):
            taps.append(sign_extend(value >> (16 * lane), 16))
    return taps


def write_words(path, words, digits=8):
    with open(path, "w") as handle:
        for value in words:
            handle.write(f"{value:0{digits}x}\n")


# command line

def print_frame(frame, detail):
    note = f" at word {frame.start}"
    print(frame.summary() + note)
    for error in frame.errors:
        print(f"  error: {error}")
    if not detail:
        return
    for band in frame.occupied():
        print(f"  band {band:2d} factor {frame.factors[band]:2d} allocation {frame.allocations[band]:2d}")
    for b in range(FRAME_BLOCKS):
        codes = [frame.codes[b][band] for band in range(BANDS) if frame.codes[b][band] is not None]
        if codes:
            print(f"  block {b} codes " + " ".join(str(code) for code in codes))


def command_decode(arguments):
    frames, skipped = decode_stream(read_hex(arguments.stream))
    for first, end in skipped:
        print(f"words {first} to {end - 1} hold no sync word, skipped")
    for frame in frames:
        print_frame(frame, arguments.detail)
    errors = sum(len(frame.errors) for frame in frames) + len(skipped)
    print(f"{len(frames)} frames, {errors} errors")
    return 1 if errors else 0


def command_expect(arguments):
    samples = read_samples(arguments.samples)
    taps = read_prototype(arguments.prototype)
    frame = expected_frame(samples, taps, arguments.frame, int(arguments.mask, 16), arguments.frame_class,
                           int(arguments.bias, 16), arguments.pool, arguments.dropped, arguments.overrun)
    if arguments.detail:
        print_frame(frame, True)
    else:
        for value in frame.words:
            print(f"{value:08x}")
    return 0


def command_encode(arguments):
    samples = read_samples(arguments.samples)
    taps = read_prototype(arguments.prototype)
    frames = arguments.frames if arguments.frames is not None else len(samples) // FRAME_SAMPLES
    words = encode_stream(samples, taps, read_map(arguments.map), arguments.budget,
                          int(arguments.bias, 16), frames, arguments.target, arguments.gain, arguments.fill)
    write_words(arguments.output, words)
    print(f"{frames} frames, {len(words)} words written to {arguments.output}")
    return 0


def command_verify(arguments):
    samples = read_samples(arguments.samples)
    taps = read_prototype(arguments.prototype)
    entries = read_map(arguments.map)
    bias_register = int(arguments.bias, 16)
    frames, skipped = decode_stream(read_hex(arguments.stream))
    failures = len(skipped)
    for first, end in skipped:
        print(f"words {first} to {end - 1} hold no sync word")

    # frame numbers wrap at 16 bits, so count wraps to find the sample range
    previous = -1
    epoch = 0
    for actual in frames:
        if actual.number <= previous:
            epoch += 1
        previous = actual.number
        index = (epoch << 16) + actual.number
        if FRAME_SAMPLES * (index + 1) > len(samples):
            print(f"frame {actual.number}: no samples for it, not checked")
            continue
        mask, frame_class = entries[index % len(entries)]
        expected = expected_frame(samples, taps, index, mask, frame_class, bias_register,
                                  actual.pool, actual.dropped, actual.overrun)
        found = actual.errors + differences(expected, actual)
        if actual.overrun:
            print(f"frame {actual.number}: overrun, not exact, not checked")
        elif found:
            failures += 1
            print(f"frame {actual.number}: FAIL")
            for text in found[:arguments.limit]:
                print(f"  {text}")
        else:
            print(f"frame {actual.number}: pass, pool {actual.pool}, {actual.length} words")
    print(f"{len(frames)} frames, {failures} failed")
    return 1 if failures else 0


def command_compare(arguments):
    expected_frames, _ = decode_stream(read_hex(arguments.expected))
    actual_frames, skipped = decode_stream(read_hex(arguments.actual))
    failures = len(skipped)
    by_number = {frame.number: frame for frame in expected_frames}
    for actual in actual_frames:
        expected = by_number.get(actual.number)
        if expected is None:
            failures += 1
            print(f"frame {actual.number}: not in {arguments.expected}")
            continue
        found = actual.errors + differences(expected, actual)
        if found:
            failures += 1
            print(f"frame {actual.number}: FAIL")
            for text in found[:arguments.limit]:
                print(f"  {text}")
    missing = sorted(set(by_number) - {frame.number for frame in actual_frames})
    if missing:
        failures += len(missing)
        print("missing frames: " + " ".join(str(number) for number in missing))
    print(f"{len(actual_frames)} frames compared, {failures} failed")
    return 1 if failures else 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Hailsham-SBC reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    decode = commands.add_parser("decode", help="split a stream of 32-bit words into frames")
    decode.add_argument("stream")
    decode.add_argument("--detail", action="store_true", help="print side information and codes")
    decode.set_defaults(run=command_decode)

    def add_inputs(command):
        command.add_argument("--samples", required=True, help="12-bit samples, one per line")
        command.add_argument("--prototype", help="coefficient SRAM image (default: the project's prototype)")
        command.add_argument("--bias", default="0", help="CLASS_BIAS register, hex")

    expect = commands.add_parser("expect", help="expected words of one frame for a given pool")
    add_inputs(expect)
    expect.add_argument("--frame", type=int, required=True)
    expect.add_argument("--mask", default="ffffffff", help="occupancy mask, hex")
    expect.add_argument("--class", dest="frame_class", type=int, default=0)
    expect.add_argument("--pool", type=int, required=True)
    expect.add_argument("--dropped", type=int, default=0)
    expect.add_argument("--overrun", type=int, default=0)
    expect.add_argument("--detail", action="store_true", help="print fields instead of words")
    expect.set_defaults(run=command_expect)

    encode = commands.add_parser("encode", help="expected stream with a fixed buffer fill")
    add_inputs(encode)
    encode.add_argument("--map", required=True, help="map entries {class, mask}, one per line")
    encode.add_argument("--budget", type=int, default=2048)
    encode.add_argument("--target", type=int, default=0)
    encode.add_argument("--gain", type=int, default=0)
    encode.add_argument("--fill", type=int, default=0)
    encode.add_argument("--frames", type=int)
    encode.add_argument("--output", required=True)
    encode.set_defaults(run=command_encode)

    verify = commands.add_parser("verify", help="check a simulated stream using the pool in each header")
    add_inputs(verify)
    verify.add_argument("--map", required=True, help="map entries {class, mask}, one per line")
    verify.add_argument("--stream", required=True)
    verify.add_argument("--limit", type=int, default=10, help="differences printed per frame")
    verify.set_defaults(run=command_verify)

    compare = commands.add_parser("compare", help="compare two streams frame by frame")
    compare.add_argument("expected")
    compare.add_argument("actual")
    compare.add_argument("--limit", type=int, default=10, help="differences printed per frame")
    compare.set_defaults(run=command_compare)

    arguments = parser.parse_args(argv)
    try:
        return arguments.run(arguments)
    except (OSError, ValueError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
