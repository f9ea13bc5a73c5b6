import math

RHO = 6408326
LINES = 8
POINTS = 256
BUTTERFLIES = 64
PASSES = 4
GROUP_LINES = 4


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def pack(re, im):
    return (re & 0xFFFF) | (im & 0xFFFF) << 16


def unpack(word):
    return to_signed(word, 16), to_signed(word >> 16, 16)


def standard_table():
    table = []
    for i in range(256):
        angle = 2 * math.pi * i / 1024
        cos_value = min(round(32768 * math.cos(angle)), 32767)
        sin_value = min(round(32768 * math.sin(angle)), 32767)
        table.append(pack(cos_value, sin_value))
    return table


# position digits

def digit_sum(position):
    return (position & 3) + (position >> 2 & 3) + (position >> 4 & 3) + (position >> 6 & 3)


def rev3(index):
    return (index & 3) << 4 | (index & 12) | index >> 4


# phase generators

def phasor_phase(bin_index, rate):
    g = bin_index - 256 if bin_index >= 128 else bin_index
    v = rate * g * g % (1 << 32)
    return ((v + (1 << 21)) >> 22) % 1024


def twiddle_phase(point, offset, pass_index):
    return 4 * (point * offset * 4 ** (3 - pass_index) % 256)


# lane

def lookup(table, phase):
    quadrant = phase >> 8
    cos_value, sin_value = unpack(table[phase & 255])
    return quadrant, cos_value, sin_value


def lane(sample, phase, table):
    xr, xi = sample
    quadrant, c, s = lookup(table, phase)
    pr = xr * c - xi * s
    pi = xr * s + xi * c
    if quadrant == 1:
        pr, pi = -pi, pr
    elif quadrant == 2:
        pr, pi = -pr, -pi
    elif quadrant == 3:
        pr, pi = pi, -pr
    return (pr + (1 << 12)) >> 13, (pi + (1 << 12)) >> 13


# butterfly

class Probe:
    def __init__(self):
        self.peak = 0
        self.saturated = 0

    def observe(self, zr, zi):
        self.peak = max(self.peak, abs(zr), abs(zi))
        if not (-32768 <= zr <= 32767 and -32768 <= zi <= 32767):
            self.saturated += 1


def saturate(value):
    if value > 32767:
        return 32767
    if value < -32768:
        return -32768
    return value


def butterfly(lanes, shift, probe=None):
    (ar, ai), (br, bi), (cr, ci), (dr, di) = lanes
    sums = (
        (ar + br + cr + dr, ai + bi + ci + di),
        (ar - bi - cr + di, ai + br - ci - dr),
        (ar - br + cr - dr, ai - bi + ci - di),
        (ar + bi - cr - di, ai - br - ci + dr),
    )
    half = 1 << (shift - 1)
    outputs = []
    for yr, yi in sums:
        zr = (yr + half) >> shift
        zi = (yi + half) >> shift
        if probe is not None:
            probe.observe(zr, zi)
        outputs.append((saturate(zr), saturate(zi)))
    return outputs


# memories

def spectrum_bank(bin_index):
    return bin_index >> 6


def spectrum_address(line, bin_index):
    return line << 6 | bin_index & 63


def work_bank(position):
    return digit_sum(position) % 4


def work_address(line, position):
    return (line % GROUP_LINES) << 6 | position >> 2


def load_spectrum(block):
    banks = [[0] * 512 for _ in range(4)]
    for beat, word in enumerate(block):
        line, bin_index = beat >> 8, beat & 255
        banks[spectrum_bank(bin_index)][spectrum_address(line, bin_index)] = word & 0xFFFFFFFF
    return banks


# schedule

def butterfly_positions(pass_index, index):
    quarter = 4 ** pass_index
    offset = index % quarter
    base = index // quarter * 4 * quarter + offset
    return offset, [base + point * quarter for point in range(4)]


def build_schedule():
    schedule = []
    for pass_index in range(PASSES):
        steps = []
        for index in range(BUTTERFLIES):
            offset, positions = butterfly_positions(pass_index, index)
            banks = [work_bank(position) for position in positions]

            # the four points sit in four banks, so both crossbars are a rotation
            rotation = digit_sum(positions[0]) % 4
            assert banks == [(rotation + point) % 4 for point in range(4)]

            # pass 1 reads digit-reversed bins, point j from spectrum bank j
            if pass_index == 0:
                bins = [64 * point + rev3(index) for point in range(4)]
                assert positions == [4 * index + point for point in range(4)]
                assert [spectrum_bank(n) for n in bins] == [0, 1, 2, 3]
            steps.append((index, offset, positions, banks))
        covered = sorted(position for step in steps for position in step[2])
        assert covered == list(range(POINTS))
        schedule.append(steps)

    # one word per position of a group
    words = set()
    for line in range(GROUP_LINES):
        for position in range(POINTS):
            words.add((work_bank(position), work_address(line, position)))
    assert len(words) == GROUP_LINES * POINTS
    return schedule


SCHEDULE = build_schedule()


# metric

def metric_term(re, im):
    intensity = re * re + im * im
    return (intensity >> 8) ** 2


# candidate

def evaluate(block, table, rate, probe=None):
    rate = to_signed(rate, 32)
    phasors = [phasor_phase(n, rate) for n in range(POINTS)]
    spectrum = load_spectrum(block)
    work = [[0] * 256 for _ in range(4)]
    image_lines = [[None] * POINTS for _ in range(LINES)]
    total = 0

    for group in range(LINES // GROUP_LINES):
        for pass_index in range(PASSES):
            for line in range(group * GROUP_LINES, (group + 1) * GROUP_LINES):
                for index, offset, positions, banks in SCHEDULE[pass_index]:
                    if pass_index == 0:
                        bins = [64 * point + rev3(index) for point in range(4)]
                        samples = [unpack(spectrum[spectrum_bank(n)][spectrum_address(line, n)]) for n in bins]
                        phases = [phasors[n] for n in bins]
                        shift = 5
                    else:
                        samples = [unpack(work[banks[point]][work_address(line, positions[point])]) for point in range(4)]
                        phases = [twiddle_phase(point, offset, pass_index) for point in range(4)]
                        shift = 4

                    products = [lane(samples[point], phases[point], table) for point in range(4)]
                    outputs = butterfly(products, shift, probe)

                    if pass_index < PASSES - 1:
                        for k in range(4):
                            work[banks[k]][work_address(line, positions[k])] = pack(*outputs[k])
                    else:
                        for k in range(4):
                            re, im = outputs[k]
                            image_lines[line][positions[k]] = (re, im)
                            total += metric_term(re, im)

    return image_lines, total


def image(block, table, rate):
    return evaluate(block, table, rate)[0]


def metric(block, table, rate):
    return evaluate(block, table, rate)[1]


# golden-section search

def golden_step(width):
    return (width * RHO + (1 << 23)) >> 24


def golden_search(rate_lo, rate_hi, count, measure):
    if not 1 <= count <= 16:
        raise ValueError("count must be 1 to 16")

    low, high = to_signed(rate_lo, 32), to_signed(rate_hi, 32)
    a, b = min(low, high), max(low, high)
    step = golden_step(b - a)
    x1 = a + step
    x2 = b - step

    evals = []
    f1 = measure(x1)
    evals.append((x1, f1, a, b))
    if count >= 2:
        f2 = measure(x2)
        evals.append((x2, f2, a, b))

    for _ in range(3, count + 1):
        if f1 >= f2:
            b = x2
            x2 = x1
            f2 = f1
            x1 = a + golden_step(b - a)
            f1 = measure(x1)
            evals.append((x1, f1, a, b))
        else:
            a = x1
            x1 = x2
            f1 = f2
            x2 = b - golden_step(b - a)
            f2 = measure(x2)
            evals.append((x2, f2, a, b))

    best_rate, best_metric = evals[0][0], evals[0][1]
    for rate, value, _, _ in evals[1:]:
        if value > best_metric:
            best_rate, best_metric = rate, value
    return evals, best_rate, best_metric


def search(block, table, rate_lo, rate_hi, count, memo=None):
    # a rate met again on the same block and table gives the same metric, so it is looked up
    if memo is None:
        memo = {}

    def measure(rate):
        if rate not in memo:
            memo[rate] = metric(block, table, rate)
        return memo[rate]

    return golden_search(rate_lo, rate_hi, count, measure)


def candidate_cycles(lanes, lb, turnaround):
    if lanes == 4:
        return 2047 + lb + turnaround
    if lanes == 2:
        return 4095 + lb + turnaround
    raise ValueError("lanes must be 2 or 4")
