import random
import sys
from fractions import Fraction
from pathlib import Path

import pytest

REPOSITORY = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(REPOSITORY / "model"))

import gen_cases
import mud_model as model

CASES = REPOSITORY / "tests" / "cases"

# symbol points and quadrants, kept apart from the model
POINTS = {0: (1, 1), 1: (-1, 1), 3: (-1, -1), 2: (1, -1)}
CODES = {point: code for code, point in POINTS.items()}
QUADRANTS = {0: 0, 1: 1, 3: 2, 2: 3}

REPRESENTATIVE_TAPS = [
    (((45, -20), (12, 18), (-30, 38), (-9, -14)), (5, 6, 7, 8)),
    (((-52, 31), (-20, 7), (18, -41), (11, 22)), (5, 6, 7, 8)),
    (((127, -128), (-128, 40), (90, 127), (-128, -128)), (9, 10, 11, 12)),
]


# independent arithmetic

def split(hypothesis):
    return (
        hypothesis & 3,
        (hypothesis >> 2) & 3,
        (hypothesis >> 4) & 3,
        (hypothesis >> 6) & 3,
    )


def point(taps, hypothesis):
    a, b, a_previous, b_previous = split(hypothesis)
    real = 0
    imag = 0
    for tap, code in zip(taps, (a, a_previous, b, b_previous)):
        s_real, s_imag = POINTS[code]
        real += tap[0] * s_real - tap[1] * s_imag
        imag += tap[0] * s_imag + tap[1] * s_real
    return real, imag


def squared_distance(sample, taps, hypothesis):
    real, imag = point(taps, hypothesis)
    return (sample[0] - real) ** 2 + (sample[1] - imag) ** 2


def rotated(hypothesis):
    result = 0
    for position, code in enumerate(split(hypothesis)):
        s_real, s_imag = POINTS[code]
        result |= CODES[(-s_imag, s_real)] << (2 * position)
    return result


def table_index(hypothesis):
    a, b, a_previous, b_previous = split(hypothesis)
    q = QUADRANTS
    return (
        ((q[b_previous] - q[a]) % 4) * 16
        + ((q[a_previous] - q[a]) % 4) * 4
        + (q[b] - q[a]) % 4
    )


def unbounded_alphas(step_metrics):
    alphas = [[0] * 16]
    for metrics in step_metrics:
        alphas.append([
            max(alphas[-1][s] + metrics[16 * s + t] for s in range(16))
            for t in range(16)
        ])
    return alphas


def round_half_away(value):
    magnitude = abs(value)
    whole = int(magnitude)
    if magnitude - whole >= Fraction(1, 2):
        whole += 1
    return whole if value >= 0 else -whole


# random bursts

def random_taps(generator, kind):
    if kind == "moderate":
        return tuple((generator.randint(-60, 60), generator.randint(-60, 60)) for _ in range(4))
    if kind == "limit":
        return tuple((generator.choice((-128, 127)), generator.choice((-128, 127))) for _ in range(4))
    if kind == "mixed":
        return tuple(
            (generator.choice((-128, 127, generator.randint(-128, 127))),
             generator.choice((-128, 127, generator.randint(-128, 127))))
            for _ in range(4)
        )
    return tuple((generator.randint(-128, 127), generator.randint(-128, 127)) for _ in range(4))


def random_samples(generator, taps, count, kind):
    if kind == "zero":
        return [(0, 0)] * count
    if kind == "limit":
        return [(generator.choice((-128, 127)), generator.choice((-128, 127))) for _ in range(count)]
    if kind == "uniform":
        return [(generator.randint(-128, 127), generator.randint(-128, 127)) for _ in range(count)]
    sigma = generator.choice((1, 4, 12, 40))
    codes = [generator.randrange(256) for _ in range(count)]
    samples = []
    for k in range(count):
        hypothesis = codes[k]
        if k:
            hypothesis = (hypothesis & 0x0F) | ((codes[k - 1] & 0x0F) << 4)
        real, imag = point(taps, hypothesis)
        real += round(generator.gauss(0, sigma))
        imag += round(generator.gauss(0, sigma))
        samples.append((min(127, max(-128, real)), min(127, max(-128, imag))))
    if kind == "mixed":
        for k in range(0, count, 3):
            samples[k] = generator.choice(((0, 0), (127, 127), (-128, -128), (127, -128)))
    return samples


def random_burst(seed, count=None):
    generator = random.Random(seed)
    taps = random_taps(generator, generator.choice(("moderate", "moderate", "uniform", "limit", "mixed")))
    if count is None:
        count = generator.choice((1, 2, 3, generator.randint(4, 24), generator.randint(25, 80)))
    kind = generator.choice(("signal", "signal", "mixed", "zero", "limit", "uniform"))
    samples = random_samples(generator, taps, count, kind)
    shift = generator.choice((0, 15, generator.randint(0, 15), generator.randint(3, 9)))
    return samples, taps, shift


# LLR over 16 states against 256 branches

@pytest.mark.parametrize("seed", range(60))
def test_llr_states_equal_branches(seed):
    samples, taps, shift = random_burst(seed)
    states = model.detect(samples, taps, shift)
    branches = model.detect_reference(samples, taps, shift)
    assert states == branches
    for code in range(8):
        assert [[model.llr(d, code) for d in step] for step in states] == \
            [[model.llr(d, code) for d in step] for step in branches]


@pytest.mark.parametrize("seed", range(1000, 1003))
def test_llr_states_equal_branches_full_burst(seed):
    generator = random.Random(seed)
    taps = random_taps(generator, "moderate")
    samples = random_samples(generator, taps, 512, "signal")
    shift = 2 + seed % 3
    assert model.detect(samples, taps, shift) == model.detect_reference(samples, taps, shift)


# branch metrics

@pytest.mark.parametrize("seed", range(20))
def test_metric_distance_bound(seed):
    generator = random.Random(seed)
    taps = random_taps(generator, generator.choice(("moderate", "uniform", "limit")))
    for _ in range(20):
        sample = (generator.randint(-128, 127), generator.randint(-128, 127))
        shift = generator.randint(0, 15)
        distances = model.metric_distances(sample, taps, shift)
        metrics = model.branch_metrics(sample, taps, shift)
        for hypothesis in range(256):
            exact = squared_distance(sample, taps, hypothesis) >> shift
            assert exact - 2 <= distances[hypothesis] <= exact
            assert metrics[hypothesis] == 255 - min(255, max(0, distances[hypothesis]))


def test_metric_exact_hypothesis_is_best():
    taps = REPRESENTATIVE_TAPS[0][0]
    for hypothesis in range(256):
        sample = point(taps, hypothesis)
        if max(abs(part) for part in sample) > 127:
            continue
        for shift in (0, 4, 8):
            assert model.branch_metrics(sample, taps, shift)[hypothesis] == 255


@pytest.mark.parametrize("taps,shifts", REPRESENTATIVE_TAPS)
def test_metric_spread_at_zero_and_full_scale(taps, shifts):
    for shift in shifts:
        for sample in ((0, 0), (127, 127), (-128, -128), (127, -128), (-128, 127)):
            metrics = model.branch_metrics(sample, taps, shift)
            assert max(metrics) >= 192
            assert max(metrics) - min(metrics) >= 96
            assert len(set(metrics)) >= 16


def test_user_terms_floor_division():
    taps = REPRESENTATIVE_TAPS[1][0]
    sample = (-77, 93)
    user_a, user_b = model.user_terms(sample, taps)
    assert any(term < 0 and term % 8 for term in user_a + user_b)
    table = model.energy_table(taps, 3)
    distances = model.metric_distances(sample, taps, 3)
    for hypothesis in range(256):
        a, b, a_previous, b_previous = split(hypothesis)
        expected = (
            user_a[4 * a_previous + a] // 8
            + user_b[4 * b_previous + b] // 8
            + table[table_index(hypothesis)]
        )
        assert distances[hypothesis] == expected


# modular metrics

@pytest.mark.parametrize("base", (0, 1, 1000, 2047, 2048, 3585, 3586, 3840, 4095))
@pytest.mark.parametrize("spread", (1, 255, 509, 510))
def test_metric_compare_at_spread_bounds(base, spread):
    high = (base + spread) % 4096
    assert model.metric_at_least(high, base)
    assert not model.metric_at_least(base, high)
    assert model.metric_at_least(base, base)
    assert model.metric_max([base, high]) == high
    assert model.metric_max([high, base]) == high
    assert model.metric_difference(high, base) == spread
    assert model.metric_difference(base, high) == -spread


@pytest.mark.parametrize("seed", range(10))
def test_metric_max_across_wrap(seed):
    generator = random.Random(seed)
    base = generator.choice((3586, 3900, 4095, generator.randrange(4096)))
    spreads = [0, 510] + [generator.randint(0, 510) for _ in range(14)]
    generator.shuffle(spreads)
    values = [(base + spread) % 4096 for spread in spreads]
    assert model.metric_max(values) == (base + 510) % 4096


def test_metric_margin():
    for base in (0, 2000, 4095):
        assert model.metric_at_least((base + 2047) % 4096, base)
        assert not model.metric_at_least((base + 2048) % 4096, base)


@pytest.mark.parametrize("seed", range(30))
def test_spreads_and_offsets(seed):
    samples, taps, shift = random_burst(seed + 500, count=120 if seed < 5 else None)
    step_metrics = model.burst_metrics(samples, taps, shift)
    alphas = unbounded_alphas(step_metrics)
    store = model.forward_pass(step_metrics)
    alpha = [0] * 16
    for k, metrics in enumerate(step_metrics):
        alpha = model.forward_step(alpha, metrics)
        assert alpha == [value % 4096 for value in alphas[k + 1]]
        best = max(alphas[k + 1])
        assert store[k] == [best - value for value in alphas[k + 1]]
        assert all(0 <= value <= 255 for value in store[k])
        word = model.offset_word(store[k])
        assert [(word >> (8 * s)) & 0xFF for s in range(16)] == store[k]
    beta = [0] * 16
    for k in range(len(samples) - 1, -1, -1):
        top = model.metric_max(beta)
        assert all(0 <= (top - value) % 4096 <= 255 for value in beta)
        sums = [(beta[s] - store[k][s]) % 4096 for s in range(16)]
        peak = model.metric_max(sums)
        assert all(0 <= (peak - value) % 4096 <= 510 for value in sums)
        assert all(-510 <= d <= 510 for d in model.llr_differences(beta, store[k]))
        beta = model.backward_step(beta, step_metrics[k])


# scale, rounding, saturation

def test_scale_table():
    coefficients = (2, 3, 4, 5, 6, 8, 12, 16)
    assert model.SCALE_COEFFICIENTS == coefficients
    for code, coefficient in enumerate(coefficients):
        first, second = model.SCALE_TERMS[code]
        assert (1 << first) + (0 if second is None else 1 << second) == coefficient
        for difference in range(-510, 511):
            assert model.scale(difference, code) == coefficient * difference


def test_rounding_and_saturation():
    for value in range(-16 * 510, 16 * 510 + 1):
        expected = max(-127, min(127, round_half_away(Fraction(value, 16))))
        assert model.round_saturate(value) == expected
    examples = {8: 1, -8: -1, 7: 0, -7: 0, 24: 2, -24: -2, 23: 1, -23: -1, 40: 3, -40: -3,
                2039: 127, 2040: 127, -2040: -127, -2039: -127, -8160: -127}
    for value, expected in examples.items():
        assert model.round_saturate(value) == expected
    assert model.llr(510, 7) == 127
    assert model.llr(-510, 7) == -127
    assert model.llr(-4, 0) == -1
    assert model.llr(-3, 0) == 0
    assert all(model.llr(d, code) != -128 for d in range(-510, 511) for code in range(8))


# energy table

@pytest.mark.parametrize("seed", range(8))
def test_energy_rotation_invariance(seed):
    generator = random.Random(seed)
    taps = random_taps(generator, ("moderate", "uniform", "limit", "mixed")[seed % 4])
    for hypothesis in range(256):
        turned = rotated(hypothesis)
        assert turned != hypothesis
        assert model.rotate_hypothesis(hypothesis) == turned
        real, imag = point(taps, hypothesis)
        assert model.energy(taps, hypothesis) == real * real + imag * imag
        assert model.energy(taps, turned) == model.energy(taps, hypothesis)


@pytest.mark.parametrize("seed", range(8))
def test_energy_table_index(seed):
    generator = random.Random(seed + 100)
    taps = random_taps(generator, ("moderate", "uniform", "limit", "mixed")[seed % 4])
    shift = generator.randint(0, 15)
    table = model.energy_table(taps, shift)
    assert len(table) == 64
    assert sorted({table_index(h) for h in range(256)}) == list(range(64))
    for hypothesis in range(256):
        real, imag = point(taps, hypothesis)
        assert model.energy_index(hypothesis) == table_index(hypothesis)
        assert table[table_index(hypothesis)] == (real * real + imag * imag) >> shift
        if hypothesis & 3 == 0:
            assert table_index(hypothesis) == \
                (QUADRANTS[hypothesis >> 6] << 4) | (QUADRANTS[(hypothesis >> 4) & 3] << 2) \
                | QUADRANTS[(hypothesis >> 2) & 3]


# bursts and stream

def make_beats(samples, descriptor, junk=0):
    if len(samples) % 2:
        samples = samples + [(-77, 55)]
    beats = []
    for index in range(0, len(samples), 2):
        tuser = descriptor if index == 0 else junk
        tdata = model.pack_beat(samples[index], samples[index + 1])
        beats.append((tdata, tuser, int(index + 2 >= len(samples))))
    return beats


def expected_beats(samples, taps, pair, scale, shift, error=0):
    differences = model.detect_reference(samples, taps, shift)
    beats = []
    for k in range(len(samples) - 1, -1, -1):
        tdata = 0
        for j, difference in enumerate(differences[k]):
            tdata |= (model.llr(difference, scale) & 0xFF) << (8 * j)
        beats.append((tdata, pair | (error << 7), int(k == 0)))
    return beats


def burst_setup(seed, count):
    generator = random.Random(seed)
    taps = random_taps(generator, "moderate")
    samples = random_samples(generator, taps, count, "signal")
    memory = [generator.getrandbits(64) for _ in range(128)]
    pair = generator.randrange(128)
    memory[pair] = model.pack_taps(taps)
    return samples, taps, memory, pair


def test_beat_layout():
    assert model.unpack_beat(0x80_7F_01_FF) == ((-1, 1), (127, -128))
    word = model.pack_taps(((1, -1), (2, -2), (3, -3), (-128, 127)))
    assert word == 0x7F80_FD03_FE02_FF01
    assert model.unpack_taps(word) == ((1, -1), (2, -2), (3, -3), (-128, 127))
    assert model.output_beat([1, -1, 127, -127], 5, 1, True) == (0x817FFF01, 0x85, 1)
    fields = model.descriptor_fields(0xFFFF)
    assert fields == {"pair": 127, "scale": 7, "odd": 1, "shift": 15}
    assert model.descriptor_fields(model.make_descriptor(9, 3, 0, 6)) == \
        {"pair": 9, "scale": 3, "odd": 0, "shift": 6}


@pytest.mark.parametrize("count", (1, 3, 17))
def test_odd_length_burst(count):
    samples, taps, memory, pair = burst_setup(count, count)
    descriptor = model.make_descriptor(pair, 5, 1, 4)
    beats = make_beats(samples, descriptor)
    assert len(beats) == (count + 1) // 2
    output = model.stream_model(beats, memory)
    assert output == expected_beats(samples, taps, pair, 5, 4)
    padded = beats[:-1] + [(beats[-1][0] ^ 0xFFFF0000, beats[-1][1], 1)]
    assert model.stream_model(padded, memory) == output
    even = model.stream_model(make_beats(samples + [(3, -9)], descriptor & ~(1 << 10)), memory)
    assert len(even) == count + 1


def test_length_error():
    samples, taps, memory, pair = burst_setup(7, 520)
    descriptor = model.make_descriptor(pair, 6, 1, 5)
    beats = make_beats(samples, descriptor)
    assert len(beats) == 260
    output = model.stream_model(beats, memory)
    assert output == expected_beats(samples[:512], taps, pair, 6, 5, error=1)
    changed = beats[:256] + [(tdata ^ 0x5A5A5A5A, tuser, last) for tdata, tuser, last in beats[256:]]
    assert model.stream_model(changed, memory) == output
    assert model.burst_records(beats)[0]["symbols"] == 512
    assert model.burst_records(beats)[0]["error"] == 1

    full = beats[:255] + [(beats[255][0], 0, 1)]
    output = model.stream_model(full, memory)
    assert output == expected_beats(samples[:511], taps, pair, 6, 5)
    assert all(tuser >> 7 == 0 for _, tuser, _ in output)
    full[0] = (full[0][0], descriptor & ~(1 << 10), 0)
    assert len(model.stream_model(full, memory)) == 512


def test_stream_order_and_context():
    generator = random.Random(77)
    memory = [model.pack_taps(random_taps(generator, "moderate")) for _ in range(128)]
    beats = []
    expected = []
    for count, pair, scale, shift in ((6, 3, 0, 4), (1, 90, 7, 6), (12, 45, 3, 5), (2, 3, 6, 2)):
        taps = model.unpack_taps(memory[pair])
        samples = random_samples(generator, taps, count, "signal")
        descriptor = model.make_descriptor(pair, scale, count & 1, shift, reserved=1)
        beats += make_beats(samples, descriptor, junk=0xFFFF)
        expected += expected_beats(samples, taps, pair, scale, shift)
    output = model.stream_model(beats, memory)
    assert output == expected
    assert [last for _, _, last in output].count(1) == 4
    assert model.stream_model(beats + [(0, 0x1234, 0)], memory) == output


def test_decode_burst_order():
    samples, taps, memory, pair = burst_setup(11, 9)
    descriptor = model.make_descriptor(pair, 7, 1, 5)
    output = model.decode_burst(samples, memory[pair], descriptor)
    differences = model.detect(samples, taps, 5)
    for index, (tdata, tuser, last) in enumerate(output):
        k = len(samples) - 1 - index
        assert [model.signed(tdata >> (8 * j), 8) for j in range(4)] == \
            [model.llr(d, 7) for d in differences[k]]
        assert tuser == pair
        assert last == (k == 0)


# generated vectors

def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


@pytest.mark.parametrize("name", ("short", "extremes", "context", "odd"))
def test_case_vectors_match_reference(name):
    directory = CASES / name
    memory = read_hex(directory / "taps.hex")
    inputs = read_hex(directory / "in.hex")
    outputs = read_hex(directory / "out.hex")
    assert len(memory) == 128
    assert inputs[-1] == (1 << 52) - 1 and outputs[-1] == (1 << 44) - 1
    beats = [(value & 0xFFFFFFFF, (value >> 32) & 0xFFFF, value >> 48) for value in inputs[:-1]]
    expected = []
    for _, burst in model.split_bursts(beats):
        fields = model.descriptor_fields(burst[0][1])
        samples, error = model.burst_samples(burst)
        taps = model.unpack_taps(memory[fields["pair"]])
        expected += expected_beats(samples, taps, fields["pair"], fields["scale"], fields["shift"], int(error))
    assert [(value >> 40, (value >> 32) & 0xFF, value & 0xFFFFFFFF) for value in outputs[:-1]] == \
        [(last, tuser, tdata) for tdata, tuser, last in expected]
    lines = (directory / "bursts.txt").read_text().splitlines()
    bursts = model.split_bursts(beats)
    assert len(lines) == len(bursts)
    for line, (first, burst) in zip(lines, bursts):
        fields = model.descriptor_fields(burst[0][1])
        samples, error = model.burst_samples(burst)
        expected = [first, len(burst), len(samples), fields["pair"], fields["scale"],
                    fields["shift"], fields["odd"], int(error)]
        assert [int(word) for word in line.split()] == expected


def test_generator_reproduces_cases(tmp_path):
    gen_cases.write_all(tmp_path)
    generated = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*") if path.is_file())
    assert len(generated) > 40
    for relative in generated:
        committed = CASES / relative
        assert committed.is_file(), relative
        assert committed.read_bytes() == (tmp_path / relative).read_bytes(), relative
