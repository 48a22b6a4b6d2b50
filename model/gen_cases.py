import math
import random
import sys
from pathlib import Path

import mud_model as model

REPOSITORY = Path(__file__).resolve().parents[1]
CASES_DIRECTORY = REPOSITORY / "tests" / "cases"
PAIRS = 128


class Source:
    # Only getrandbits is used, so that the vectors do not depend on how a
    # Python release maps random bits to ranges or to floating point.
    def __init__(self, seed):
        self.generator = random.Random(seed)

    def below(self, limit):
        bits = max(1, (limit - 1).bit_length())
        while True:
            value = self.generator.getrandbits(bits)
            if value < limit:
                return value

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def choice(self, items):
        return items[self.below(len(items))]

    def shuffled(self, items):
        items = list(items)
        for i in range(len(items) - 1, 0, -1):
            j = self.below(i + 1)
            items[i], items[j] = items[j], items[i]
        return items

    def gaussian(self, sigma):
        total = sum(self.generator.getrandbits(16) for _ in range(12)) - 6 * 65535
        return (total * sigma * 2 + 65536) // 131072

    def word(self, bits):
        return self.generator.getrandbits(bits)


# taps and signal

def tap_in_ring(source, low, high):
    while True:
        real = source.between(-high, high)
        imag = source.between(-high, high)
        if low * low <= real * real + imag * imag <= high * high:
            return real, imag


def moderate_taps(source):
    return (
        tap_in_ring(source, 30, 60),
        tap_in_ring(source, 8, 30),
        tap_in_ring(source, 30, 60),
        tap_in_ring(source, 8, 30),
    )


def extreme_taps(source):
    return tuple((source.choice((-128, 127)), source.choice((-128, 127))) for _ in range(4))


def mixed_extreme_taps(source):
    taps = []
    for _ in range(4):
        limit = source.choice((-128, 127))
        other = source.between(-128, 127)
        taps.append((limit, other) if source.below(2) else (other, limit))
    return tuple(taps)


def tap_memory(source):
    return [model.pack_taps(moderate_taps(source)) for _ in range(PAIRS)]


def noise_for_shift(shift):
    # noise at which the right hypothesis gives D of about 3, at most 16
    return min(16, max(1, math.isqrt(3 * (1 << shift) // 2)))


def signal(source, taps, count, sigma):
    codes = [(source.below(4), source.below(4)) for _ in range(count + 1)]
    samples = []
    for k in range(1, count + 1):
        a, b = codes[k]
        a_previous, b_previous = codes[k - 1]
        hypothesis = (b_previous << 6) | (a_previous << 4) | (b << 2) | a
        real, imag = model.hypothesis_point(taps, hypothesis)
        samples.append((
            model.saturate_sample(real + source.gaussian(sigma)),
            model.saturate_sample(imag + source.gaussian(sigma)),
        ))
    return samples


def full_scale_samples(source, count):
    return [(source.choice((-128, 127)), source.choice((-128, 127))) for _ in range(count)]


def random_samples(source, count):
    return [(model.signed(source.word(8), 8), model.signed(source.word(8), 8)) for _ in range(count)]


# beats

def burst_beats(source, samples, pair, scale, shift, noisy, extra_beats=0, odd=None):
    if odd is None:
        odd = len(samples) & 1
    reserved = source.below(2) if noisy else 0
    descriptor = model.make_descriptor(pair, scale, odd, shift, reserved)
    padded = list(samples)
    if len(padded) & 1:
        padded.append((model.signed(source.word(8), 8), model.signed(source.word(8), 8)))
    count = len(padded) // 2 + extra_beats
    beats = []
    for index in range(count):
        if index < len(padded) // 2:
            tdata = model.pack_beat(padded[2 * index], padded[2 * index + 1])
        else:
            tdata = source.word(32)
        if index == 0:
            tuser = descriptor
        elif noisy:
            tuser = source.word(16)
        else:
            tuser = 0
        beats.append((tdata, tuser, int(index == count - 1)))
    return beats


class Case:
    def __init__(self, name, seed, noisy=True, memory_seed=None):
        self.name = name
        self.source = Source(seed)
        if memory_seed is None:
            memory_seed = seed + 1000
        self.taps = tap_memory(Source(memory_seed))
        self.new_taps = None
        self.noisy = noisy
        self.beats = []

    def add(self, samples, pair, scale, shift, **options):
        self.beats.extend(burst_beats(self.source, samples, pair, scale, shift, self.noisy, **options))

    def add_signal(self, count, pair, scale, shift, sigma=None, taps=None):
        if taps is None:
            taps = model.unpack_taps(self.taps[pair])
        if sigma is None:
            sigma = noise_for_shift(shift)
        self.add(signal(self.source, taps, count, sigma), pair, scale, shift)

    def pairs(self, count):
        return self.source.shuffled(range(PAIRS))[:count]


# cases

def workload_case():
    case = Case("workload", 101, noisy=False)
    pairs = case.pairs(10)
    scales = case.source.shuffled(range(8)) + [case.source.below(8), case.source.below(8)]
    shifts = case.source.shuffled(range(10))
    for pair, scale, shift in zip(pairs, scales, shifts):
        case.add_signal(512, pair, scale, shift)
    return case


def short_case():
    case = Case("short", 102)
    lengths = [16] * 24 + [1, 2, 3, 5, 8]
    lengths = case.source.shuffled(lengths)
    for count, pair in zip(lengths, case.pairs(len(lengths))):
        case.add_signal(count, pair, case.source.below(8), case.source.between(2, 8))
    return case


def bank_case(name, seed, middle):
    case = Case(name, seed, noisy=False)
    for count, pair in zip((512, middle, 512), case.pairs(3)):
        case.add_signal(count, pair, case.source.below(8), case.source.between(3, 7))
    return case


def tap_race_case():
    case = Case("tap_race", 104)
    first, second = case.pairs(2)
    old = model.unpack_taps(case.taps[first])
    new = moderate_taps(case.source)
    case.new_taps = list(case.taps)
    case.new_taps[first] = model.pack_taps(new)
    # the last burst of pair p is sent with the new taps
    for index in range(6):
        if index % 2:
            pair, taps = second, None
        else:
            pair, taps = first, new if index == 4 else old
        case.add_signal(64, pair, case.source.below(8), case.source.between(3, 7), taps=taps)
    return case


def context_case():
    case = Case("context", 105)
    scales = case.source.shuffled(range(8))
    for pair, scale in zip(case.pairs(8), scales):
        case.add_signal(case.source.between(32, 128), pair, scale, case.source.between(1, 9))
    return case


def extremes_case():
    case = Case("extremes", 106)
    source = case.source
    pairs = case.pairs(12)
    moderate = [model.unpack_taps(case.taps[pair]) for pair in pairs]
    low = ((-128, -128),) * 4
    high = ((127, 127),) * 4
    tiny = tuple(tap_in_ring(source, 2, 6) for _ in range(4))
    zero = ((0, 0),) * 4
    full = extreme_taps(source)
    mixed = [mixed_extreme_taps(source) for _ in range(2)]
    for pair, taps in zip(pairs[3:], (full, mixed[0], low, high, tiny, zero, mixed[1], None, full)):
        if taps is not None:
            case.taps[pair] = model.pack_taps(taps)

    with_zeros = signal(source, moderate[1], 48, noise_for_shift(5))
    with_full_scale = signal(source, moderate[2], 48, noise_for_shift(5))
    full_scale = full_scale_samples(source, 48)
    for k in range(0, 48, 3):
        with_zeros[k] = (0, 0)
    for k in range(1, 48, 4):
        with_full_scale[k] = full_scale[k]
    runs = [(127, 127)] * 16 + [(-128, -128)] * 16 + signal(source, high, 32, 64)

    case.add([(0, 0)] * 32, pairs[0], 7, 6)
    case.add(with_zeros, pairs[1], 7, 5)
    case.add(with_full_scale, pairs[2], 0, 5)
    case.add(full_scale_samples(source, 40), pairs[3], 7, 15)
    case.add(full_scale_samples(source, 48), pairs[4], 7, 10)
    case.add_signal(33, pairs[5], 7, 13, sigma=64)
    case.add(runs, pairs[6], 0, 15)
    case.add_signal(48, pairs[7], 7, 0, sigma=1)
    case.add(random_samples(source, 32), pairs[8], 7, 0)
    case.add_signal(64, pairs[9], 7, 12, sigma=64)
    case.add(random_samples(source, 48), pairs[10], 0, 7)
    case.add_signal(40, pairs[11], 7, 11, sigma=64)
    return case


def odd_case():
    case = Case("odd", 107)
    pairs = case.pairs(6)
    for count, pair in zip((1, 3, 17), pairs):
        case.add_signal(count, pair, case.source.below(8), case.source.between(2, 8))
    error_pair = pairs[3]
    samples = signal(case.source, model.unpack_taps(case.taps[error_pair]), 512, noise_for_shift(5))
    case.add(samples, error_pair, case.source.below(8), 5, extra_beats=4, odd=1)
    for count, pair in zip((63, 511), pairs[4:]):
        case.add_signal(count, pair, case.source.below(8), case.source.between(2, 8))
    return case


def reset_cases():
    source = Source(108)
    pairs = source.shuffled(range(PAIRS))[:8]
    cases = []
    for index, name in enumerate(("reset_pre", "reset_post")):
        case = Case(name, 109 + index, memory_seed=111)
        for pair in pairs[4 * index:4 * index + 4]:
            case.add_signal(64, pair, case.source.below(8), case.source.between(2, 8))
        cases.append(case)
    return cases


def random_case():
    case = Case("random", 112)
    for pair in case.pairs(12):
        count = case.source.between(1, 300)
        sigma = case.source.between(1, 24)
        case.add_signal(count, pair, case.source.below(8), case.source.below(12), sigma=sigma)
    return case


def all_cases():
    return [
        workload_case(),
        short_case(),
        bank_case("bank_a", 103, 2),
        bank_case("bank_b", 113, 64),
        tap_race_case(),
        context_case(),
        extremes_case(),
        odd_case(),
        *reset_cases(),
        random_case(),
    ]


# files

def hex_lines(values, digits):
    lines = ["%0*X" % (digits, value) for value in values]
    return "\n".join(lines) + "\n"


def input_lines(beats):
    values = [(last << 48) | (tuser << 32) | tdata for tdata, tuser, last in beats]
    return hex_lines(values + [(1 << 52) - 1], 13)


def output_lines(beats):
    values = [(last << 40) | (tuser << 32) | tdata for tdata, tuser, last in beats]
    return hex_lines(values + [(1 << 44) - 1], 11)


def burst_lines(beats):
    lines = []
    for record in model.burst_records(beats):
        fields = ("first", "beats", "symbols", "pair", "scale", "shift", "odd", "error")
        lines.append(" ".join(str(record[field]) for field in fields))
    return "\n".join(lines) + "\n"


README = """\
Test cases
==========

This file and the case directories listed below are generated by
``model/gen_cases.py`` from fixed seeds, and ``python3 model/gen_cases.py``
rewrites them byte for byte. The expected outputs come from the
reference model ``model/mud_model.py``. Each case is a directory with the
files below. Hex files hold one value per line, upper-case digits without
a prefix, and can be read with ``$readmemh``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``taps.hex``
     - 128 lines, line p is the 64-bit tap word of terminal pair p
       (16 digits)
   * - ``in.hex``
     - one line per input beat, 13 digits holding
       ``{3'b000, tlast, tuser[15:0], tdata[31:0]}``, ended by a line of
       13 F digits
   * - ``out.hex``
     - one line per expected output beat in port order, 11 digits holding
       ``{3'b000, tlast, tuser[7:0], tdata[31:0]}``, ended by a line of
       11 F digits
   * - ``bursts.txt``
     - one line per input burst in decimal: index of its first input beat,
       input beats, symbols N, pair, scale code, shift, odd flag as sent,
       length error
   * - ``taps_new.hex``
     - tap memory after a tap update, where a case has one
   * - ``out_new.hex``
     - expected output if every burst of the updated pair uses the new
       taps; bursts of other pairs are the same as in ``out.hex``

Bursts follow each other back to back and the output beats of a burst run
from symbol N-1 to symbol 0. Unless noted, the samples are noisy QPSK
signals of both users through moderate taps, with the shift chosen so
that the right hypothesis gives a distance D of a few units. The sample
after the last symbol of an odd burst is random. In the cases marked
noisy, ``s_axis_tuser`` of the beats after the first holds random bits
and the reserved descriptor bit is random.

.. list-table::
   :header-rows: 1

   * - Case
     - Bursts
     - Noisy
   * - ``workload``
     - 10 bursts of 512 symbols, different pairs, scale codes and shifts
     - no
   * - ``short``
     - 24 bursts of 16 symbols and bursts of 1, 2, 3, 5 and 8 symbols
     - yes
   * - ``bank_a``
     - 512, 2 and 512 symbols
     - no
   * - ``bank_b``
     - 512, 64 and 512 symbols
     - no
   * - ``tap_race``
     - 6 bursts of 64 symbols alternating pairs p and q, with
       ``taps_new.hex`` changing pair p only
     - yes
   * - ``context``
     - 8 bursts of 32 to 128 symbols, each with its own pair and scale code
     - yes
   * - ``extremes``
     - samples at 0 and at full scale, taps at -128 and 127 and at 0,
       shifts 0 and 15, scale codes 0 and 7
     - yes
   * - ``odd``
     - 1, 3, 17, 512 (a burst of 260 beats with a length error), 63 and
       511 symbols
     - yes
   * - ``reset_pre``
     - 4 bursts of 64 symbols, sent before a compute reset
     - yes
   * - ``reset_post``
     - 4 bursts of 64 symbols, sent after the reset and checked in full
     - yes
   * - ``random``
     - 12 bursts of 1 to 300 symbols with random descriptors
     - yes

``reset_pre`` and ``reset_post`` share one ``taps.hex``, since a compute
reset keeps the tap memory.
"""


def write_case(case, directory):
    directory.mkdir(parents=True, exist_ok=True)
    files = {
        "taps.hex": hex_lines(case.taps, 16),
        "in.hex": input_lines(case.beats),
        "out.hex": output_lines(model.stream_model(case.beats, case.taps)),
        "bursts.txt": burst_lines(case.beats),
    }
    if case.new_taps is not None:
        files["taps_new.hex"] = hex_lines(case.new_taps, 16)
        files["out_new.hex"] = output_lines(model.stream_model(case.beats, case.new_taps))
    for name, text in files.items():
        (directory / name).write_text(text, newline="\n")


def write_all(directory):
    directory.mkdir(parents=True, exist_ok=True)
    (directory / "README.rst").write_text(README, newline="\n")
    for case in all_cases():
        write_case(case, directory / case.name)


def main(arguments):
    directory = Path(arguments[1]) if len(arguments) > 1 else CASES_DIRECTORY
    write_all(directory)


if __name__ == "__main__":
    main(sys.argv)
