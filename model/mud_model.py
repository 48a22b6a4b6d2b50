METRIC_BITS = 12
METRIC_MODULUS = 1 << METRIC_BITS
METRIC_MASK = METRIC_MODULUS - 1
METRIC_HALF = METRIC_MODULUS >> 1

STATES = 16
HYPOTHESES = 256
MAX_BEATS = 256
MAX_SYMBOLS = 512
LLR_LIMIT = 127

# scale code -> (first term shift, second term shift or None), coefficient c / 16
SCALE_TERMS = (
    (1, None),
    (1, 0),
    (2, None),
    (2, 0),
    (2, 1),
    (3, None),
    (3, 2),
    (4, None),
)
SCALE_COEFFICIENTS = (2, 3, 4, 5, 6, 8, 12, 16)

# quadrant index of the symbol codes 0 to 3
QUADRANT = (0, 1, 3, 2)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def symbol(code):
    return 1 - 2 * (code & 1), 1 - 2 * ((code >> 1) & 1)


def hypothesis_symbols(hypothesis):
    a = hypothesis & 3
    b = (hypothesis >> 2) & 3
    a_previous = (hypothesis >> 4) & 3
    b_previous = (hypothesis >> 6) & 3
    return a, b, a_previous, b_previous


def unpack_taps(word):
    parts = [signed(word >> (8 * i), 8) for i in range(8)]
    return tuple((parts[2 * t], parts[2 * t + 1]) for t in range(4))


def pack_taps(taps):
    word = 0
    for t, (real, imag) in enumerate(taps):
        word |= (real & 0xFF) << (16 * t)
        word |= (imag & 0xFF) << (16 * t + 8)
    return word


def unpack_sample(half):
    return signed(half, 8), signed(half >> 8, 8)


def pack_sample(sample):
    return (sample[0] & 0xFF) | ((sample[1] & 0xFF) << 8)


def unpack_beat(tdata):
    return unpack_sample(tdata & 0xFFFF), unpack_sample(tdata >> 16)


def pack_beat(first, second):
    return pack_sample(first) | (pack_sample(second) << 16)


def saturate_sample(value):
    return min(127, max(-128, value))


# hypothesis arithmetic

def hypothesis_point(taps, hypothesis):
    a, b, a_previous, b_previous = hypothesis_symbols(hypothesis)
    real = 0
    imag = 0
    for (tap_real, tap_imag), code in zip(taps, (a, a_previous, b, b_previous)):
        s_real, s_imag = symbol(code)
        real += tap_real * s_real - tap_imag * s_imag
        imag += tap_real * s_imag + tap_imag * s_real
    return real, imag


def energy(taps, hypothesis):
    real, imag = hypothesis_point(taps, hypothesis)
    return real * real + imag * imag


def distance(sample, taps, hypothesis):
    real, imag = hypothesis_point(taps, hypothesis)
    return (sample[0] - real) ** 2 + (sample[1] - imag) ** 2


def rotate_hypothesis(hypothesis):
    rotated = 0
    for position, code in enumerate(hypothesis_symbols(hypothesis)):
        quadrant = (QUADRANT[code] + 1) & 3
        rotated |= QUADRANT.index(quadrant) << (2 * position)
    return rotated


def energy_index(hypothesis):
    a, b, a_previous, b_previous = hypothesis_symbols(hypothesis)
    base = QUADRANT[a]
    return (
        (((QUADRANT[b_previous] - base) & 3) << 4)
        | (((QUADRANT[a_previous] - base) & 3) << 2)
        | ((QUADRANT[b] - base) & 3)
    )


def energy_table(taps, shift):
    table = [0] * 64
    for index in range(64):
        b = QUADRANT.index(index & 3)
        a_previous = QUADRANT.index((index >> 2) & 3)
        b_previous = QUADRANT.index((index >> 4) & 3)
        hypothesis = (b_previous << 6) | (a_previous << 4) | (b << 2)
        table[index] = energy(taps, hypothesis) >> shift
    return table


ENERGY_INDEX = tuple(energy_index(h) for h in range(HYPOTHESES))
USER_A_INDEX = tuple(((h >> 4) & 3) << 2 | (h & 3) for h in range(HYPOTHESES))
USER_B_INDEX = tuple(((h >> 6) & 3) << 2 | ((h >> 2) & 3) for h in range(HYPOTHESES))


# branch metrics

def projection(tap, sample):
    return (
        tap[0] * sample[0] + tap[1] * sample[1],
        tap[0] * sample[1] - tap[1] * sample[0],
    )


def correlation(z, code):
    s_real, s_imag = symbol(code)
    return s_real * z[0] + s_imag * z[1]


def user_terms(sample, taps):
    z = [projection(tap, sample) for tap in taps]
    power = sample[0] * sample[0] + sample[1] * sample[1]
    user_a = [0] * 16
    user_b = [0] * 16
    for current in range(4):
        for previous in range(4):
            index = (previous << 2) | current
            user_a[index] = power - 2 * (correlation(z[0], current) + correlation(z[1], previous))
            user_b[index] = -2 * (correlation(z[2], current) + correlation(z[3], previous))
    return user_a, user_b


def metric_distances(sample, taps, shift, table=None):
    if table is None:
        table = energy_table(taps, shift)
    user_a, user_b = user_terms(sample, taps)
    shifted_a = [term >> shift for term in user_a]
    shifted_b = [term >> shift for term in user_b]
    return [
        shifted_a[USER_A_INDEX[h]] + shifted_b[USER_B_INDEX[h]] + table[ENERGY_INDEX[h]]
        for h in range(HYPOTHESES)
    ]


def clip_metric(d):
    return 255 - min(255, max(0, d))


def branch_metrics(sample, taps, shift, table=None):
    return [clip_metric(d) for d in metric_distances(sample, taps, shift, table)]


# modular metrics

def metric_at_least(x, y):
    return ((x - y) & METRIC_MASK) < METRIC_HALF


def metric_max(values):
    best = values[0]
    for value in values[1:]:
        if metric_at_least(value, best):
            best = value
    return best


def metric_difference(x, y):
    return signed(x - y, METRIC_BITS)


def forward_step(alpha, metrics):
    return [
        metric_max([(alpha[s] + metrics[(s << 4) | target]) & METRIC_MASK for s in range(STATES)])
        for target in range(STATES)
    ]


def backward_step(beta_next, metrics):
    return [
        metric_max([(beta_next[t] + metrics[(s << 4) | t]) & METRIC_MASK for t in range(STATES)])
        for s in range(STATES)
    ]


def offsets(alpha_next):
    best = metric_max(alpha_next)
    return [(best - value) & METRIC_MASK for value in alpha_next]


def offset_word(step_offsets):
    word = 0
    for state, value in enumerate(step_offsets):
        word |= value << (8 * state)
    return word


def forward_pass(step_metrics):
    alpha = [0] * STATES
    store = []
    for metrics in step_metrics:
        alpha = forward_step(alpha, metrics)
        store.append(offsets(alpha))
    return store


def llr_differences(beta_next, step_offsets):
    sums = [(beta_next[s] - step_offsets[s]) & METRIC_MASK for s in range(STATES)]
    result = []
    for bit in range(4):
        zero = metric_max([sums[s] for s in range(STATES) if not (s >> bit) & 1])
        one = metric_max([sums[s] for s in range(STATES) if (s >> bit) & 1])
        result.append(metric_difference(zero, one))
    return result


def backward_pass(step_metrics, store):
    beta = [0] * STATES
    differences = [None] * len(step_metrics)
    for k in range(len(step_metrics) - 1, -1, -1):
        differences[k] = llr_differences(beta, store[k])
        beta = backward_step(beta, step_metrics[k])
    return differences


def burst_metrics(samples, taps, shift):
    table = energy_table(taps, shift)
    return [branch_metrics(sample, taps, shift, table) for sample in samples]


def detect(samples, taps, shift):
    step_metrics = burst_metrics(samples, taps, shift)
    return backward_pass(step_metrics, forward_pass(step_metrics))


# 256-branch max-log over unbounded metrics, for comparison only

def detect_reference(samples, taps, shift):
    step_metrics = burst_metrics(samples, taps, shift)
    count = len(samples)
    alpha = [[0] * STATES]
    for k in range(count):
        alpha.append([
            max(alpha[k][s] + step_metrics[k][(s << 4) | t] for s in range(STATES))
            for t in range(STATES)
        ])
    beta = [None] * (count + 1)
    beta[count] = [0] * STATES
    for k in range(count - 1, -1, -1):
        beta[k] = [
            max(beta[k + 1][t] + step_metrics[k][(s << 4) | t] for t in range(STATES))
            for s in range(STATES)
        ]
    differences = []
    for k in range(count):
        best = [[None, None] for _ in range(4)]
        for h in range(HYPOTHESES):
            source = h >> 4
            target = h & 15
            total = alpha[k][source] + step_metrics[k][h] + beta[k + 1][target]
            for bit in range(4):
                value = (target >> bit) & 1
                if best[bit][value] is None or total > best[bit][value]:
                    best[bit][value] = total
        differences.append([best[bit][0] - best[bit][1] for bit in range(4)])
    return differences


# scale, rounding, saturation

def scale(difference, code):
    first, second = SCALE_TERMS[code]
    value = difference << first
    if second is not None:
        value += difference << second
    return value


def round_saturate(value):
    magnitude = (abs(value) + 8) >> 4
    rounded = -magnitude if value < 0 else magnitude
    return min(LLR_LIMIT, max(-LLR_LIMIT, rounded))


def llr(difference, code):
    return round_saturate(scale(difference, code))


# bursts and stream

def descriptor_fields(tuser):
    return {
        "pair": tuser & 0x7F,
        "scale": (tuser >> 7) & 7,
        "odd": (tuser >> 10) & 1,
        "shift": (tuser >> 11) & 15,
    }


def make_descriptor(pair, scale_code, odd, shift, reserved=0):
    return pair | (scale_code << 7) | (odd << 10) | (shift << 11) | (reserved << 15)


def output_beat(llrs, pair, error, last):
    tdata = 0
    for position, value in enumerate(llrs):
        tdata |= (value & 0xFF) << (8 * position)
    return tdata, pair | (error << 7), int(last)


def decode_burst(samples, tap_word, descriptor, error=False):
    fields = descriptor_fields(descriptor)
    taps = unpack_taps(tap_word)
    differences = detect(samples, taps, fields["shift"])
    beats = []
    for k in range(len(samples) - 1, -1, -1):
        llrs = [llr(d, fields["scale"]) for d in differences[k]]
        beats.append(output_beat(llrs, fields["pair"], int(error), k == 0))
    return beats


def split_bursts(beats):
    bursts = []
    first = 0
    for index, (_, _, last) in enumerate(beats):
        if last:
            bursts.append((first, beats[first:index + 1]))
            first = index + 1
    return bursts


def burst_samples(burst_beats):
    fields = descriptor_fields(burst_beats[0][1])
    error = len(burst_beats) > MAX_BEATS
    samples = []
    for tdata, _, _ in burst_beats[:MAX_BEATS]:
        samples.extend(unpack_beat(tdata))
    if error:
        count = MAX_SYMBOLS
    else:
        count = 2 * len(burst_beats) - fields["odd"]
    return samples[:count], error


def burst_records(beats):
    records = []
    for first, burst_beats in split_bursts(beats):
        fields = descriptor_fields(burst_beats[0][1])
        samples, error = burst_samples(burst_beats)
        records.append({
            "first": first,
            "beats": len(burst_beats),
            "symbols": len(samples),
            "error": int(error),
            **fields,
        })
    return records


def stream_model(beats, tap_memory):
    output = []
    for _, burst_beats in split_bursts(beats):
        descriptor = burst_beats[0][1]
        samples, error = burst_samples(burst_beats)
        tap_word = tap_memory[descriptor_fields(descriptor)["pair"]]
        output.extend(decode_burst(samples, tap_word, descriptor, error))
    return output
