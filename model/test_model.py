# ---------------------------------------------------------------------------
# test_model.py    Self-test of the rpe reference model
# ---------------------------------------------------------------------------

import os
import random
import subprocess
import sys
import time

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy
import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import rpe_model
from rpe_model import Block, Xorshift32, capture_path, correlate, track_gain

CASES = os.path.join(os.path.dirname(HERE), "tests", "cases")


# ===========================================================================
# Independent packing and decoding
# ===========================================================================

def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >= (1 << (bits - 1)) else value


def pair(real, imaginary, bits):
    mask = (1 << bits) - 1
    return ((int(real) & mask) << bits) | (int(imaginary) & mask)


def weight_words(weights):
    """weights[l, e] complex integers to the 512 table words."""
    words = []
    for address in range(512):
        memory, element, row = address >> 8, (address >> 2) & 0x3F, address & 3
        low = weights[8 * memory + 2 * row, element]
        high = weights[8 * memory + 2 * row + 1, element]
        words.append(pair(low.real, low.imag, 16)
                     | (pair(high.real, high.imag, 16) << 32))
    return words


def steering_halves(steering):
    """steering[d, e] complex integers to the 4,096 table halves."""
    halves = [0] * 4096
    for bank in range(8):
        for direction in range(256):
            word = 0
            for index in range(8):
                value = steering[direction, 8 * bank + index]
                word |= pair(value.real, value.imag, 8) << (16 * index)
            base = bank * 512 + direction * 2
            halves[base] = word & ((1 << 64) - 1)
            halves[base + 1] = word >> 64
    return halves


def read_hex(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                words.append(int(line, 16))
    return words


# ===========================================================================
# Floating-point reference
# ===========================================================================

def float_excitations(weights, gains):
    product = weights * gains[numpy.newaxis, :]
    real = numpy.clip(numpy.floor(product.real / 8192 + 0.5), -32768, 32767)
    imaginary = numpy.clip(numpy.floor(product.imag / 8192 + 0.5), -32768, 32767)
    return real + 1j * imaginary


def float_power(steering, excitations):
    factor = steering @ excitations.T
    assert numpy.all(factor.real == numpy.round(factor.real))
    real = [[int(v) for v in row] for row in factor.real]
    imaginary = [[int(v) for v in row] for row in factor.imag]
    power = []
    for direction in range(256):
        energy = sum(r * r + i * i for r, i in zip(real[direction], imaginary[direction]))
        power.append((energy + (1 << 14)) >> 15)
    approximate = numpy.sum(numpy.abs(factor) ** 2, axis=1) / 2 ** 15
    return power, approximate


def random_complex(rng, shape, low, high):
    real = rng.integers(low, high, size=shape, endpoint=True)
    imaginary = rng.integers(low, high, size=shape, endpoint=True)
    return (real + 1j * imaginary).astype(numpy.complex128)


def loaded_block(weights, steering, gains, window=3, threshold=None,
                 release=rpe_model.RELEASE_1_1):
    block = Block(release)
    block.configure(step=4, window=window, timeout=100,
                    threshold=rpe_model.RESET_THRESHOLD if threshold is None
                    else threshold)
    block.load_weights(weight_words(weights))
    block.load_steering(steering_halves(steering))
    block.gains = [pair(g.real, g.imag, 14) for g in gains]
    return block


# ===========================================================================
# Reset and generator
# ===========================================================================

def test_reset_state():
    block = Block()
    assert all(block.gain(e) == (4096, 0) for e in range(64))
    assert block.averages == [0] * 256
    assert block.weights == [0] * 512 and block.steering == [0] * 2048
    assert block.excitations == [0] * 128
    assert block.generator.state == 0x2545F491
    result = block.run_slot()
    assert result.power == [0] * 256 and result.averages == [0] * 256
    assert result.over_limit == 0
    assert [result.beats[2 * d] >> 56 for d in range(256)] == list(range(256))


def test_xorshift_against_numpy():
    state = numpy.array([0x2545F491], dtype=numpy.uint32)
    generator = Xorshift32()
    for _ in range(2000):
        state ^= state << numpy.uint32(13)
        state ^= state >> numpy.uint32(17)
        state ^= state << numpy.uint32(5)
        assert generator.dither() == int(state[0]) >> 13
    assert generator.state == int(state[0])


# ===========================================================================
# Arithmetic
# ===========================================================================

def test_complex_products():
    rng = random.Random(1)
    for _ in range(5000):
        a, b, c, d = (rng.randrange(-2 ** 15, 2 ** 15) for _ in range(4))
        product = complex(a, b) * complex(c, d)
        assert rpe_model.complex_product(a, b, c, d) == (int(product.real), int(product.imag))
        product = complex(a, b) * complex(c, -d)
        assert rpe_model.conjugate_product(a, b, c, d) == (int(product.real), int(product.imag))


def test_correct_against_float():
    rng = numpy.random.default_rng(2)
    weights = random_complex(rng, (16, 64), -32768, 32767)
    weights[0, :8] = -32768 - 32768j
    weights[1, :8] = 32767 - 32768j
    gains = random_complex(rng, (64,), -8192, 8191)
    gains[:4] = [-8192 - 8192j, 8191 + 8191j, 8191 - 8192j, 4096]
    block = loaded_block(weights, numpy.zeros((256, 64), complex), gains)
    block.correct()
    expected = float_excitations(weights, gains)
    for element in range(64):
        for layer in range(16):
            value = expected[layer, element]
            assert block.excitation(layer, element) == (int(value.real), int(value.imag))


def test_correct_rounds_half_up():
    gains = numpy.full(64, 4096 + 0j)
    weights = numpy.zeros((16, 64), complex)
    weights[0, 0] = 1 + 3j
    weights[1, 0] = -1 - 3j
    block = loaded_block(weights, numpy.zeros((256, 64), complex), gains)
    block.correct()
    assert block.excitation(0, 0) == (1, 2)
    assert block.excitation(1, 0) == (0, -1)


@pytest.mark.parametrize("seed,window", [(3, 0), (4, 3), (5, 16)])
def test_grid_pass_against_float(seed, window):
    rng = numpy.random.default_rng(seed)
    weights = random_complex(rng, (16, 64), -16384, 16383)
    gains = random_complex(rng, (64,), -8192, 8191)
    steering = random_complex(rng, (256, 64), -128, 127)
    threshold = int(rng.integers(0, 2 ** 52))
    block = loaded_block(weights, steering, gains, window, threshold)
    block.averages = [int(v) for v in rng.integers(0, 2 ** 62, size=256)]
    previous = list(block.averages)

    result = block.run_slot()

    power, approximate = float_power(steering, float_excitations(weights, gains))
    assert result.power == power
    assert numpy.allclose(result.power, approximate, rtol=1e-12, atol=1)
    for direction in range(256):
        target = power[direction] * 65536.0
        average = previous[direction] + (target - previous[direction]) / 2 ** window
        assert abs(result.averages[direction] - average) <= 1 + 1e-15 * average
        over = result.averages[direction] > threshold
        assert result.beats[2 * direction] == (direction << 56) | (int(over) << 48) | power[direction]
        assert result.beats[2 * direction + 1] == result.averages[direction]
    assert result.over_limit == int(any(result.over))


def test_grid_pass_extremes():
    # The largest parts give AF below 2^29 and P below 2^48.
    weights = numpy.full((16, 64), -32768 - 32768j)
    gains = numpy.full(64, -8192 + 0j)
    steering = numpy.full((256, 64), -128 - 128j)
    block = loaded_block(weights, steering, gains, window=0)
    result = block.run_slot()
    power, _ = float_power(steering, float_excitations(weights, gains))
    assert result.power == power
    assert 2 ** 46 < max(power) < 2 ** 48
    assert result.averages[0] == power[0] << 16


@pytest.mark.parametrize("window", [0, 1, 2, 4])
def test_average_settles(window):
    # constant power of about 1,000 through the model's own grid pass
    weights = numpy.zeros((16, 64), complex)
    weights[0, 0] = 114
    steering = numpy.zeros((256, 64), complex)
    steering[:, 0] = 100
    block = loaded_block(weights, steering, numpy.full(64, 4096 + 0j), window)
    value = 0.0
    for _ in range(20 * 2 ** window):
        result = block.run_slot()
        power = result.power[0]
        value += (power * 65536.0 - value) / 2 ** window
        assert abs(result.averages[0] - value) <= 2 ** window
    assert (power << 16) - 2 ** window < result.averages[0] <= power << 16


# ===========================================================================
# Capture, correlate, track
# ===========================================================================

def chain_samples(chain, count, start=0):
    return [(chain, (start + n) & 0xFFFFFFFF, (n * 7) & 0xFFFFFFFF) for n in range(count)]


def test_capture_restart_and_timeout():
    samples = chain_samples(5, 300) + chain_samples(9, 1024, 1000)
    chain, pairs = capture_path(samples, 2, 4096)
    assert chain == 9 and len(pairs) == 1024 and pairs[0][0] == 1000

    # 1,024 samples at gap 2 end at edge 2,047; the limit is inclusive
    samples = chain_samples(9, 1024)
    assert capture_path(samples, 2, 2047) is not None
    assert capture_path(samples, 2, 2046) is None
    assert capture_path(samples, 1, 1024) is not None
    assert capture_path(samples, 1, 1023) is None
    assert capture_path(chain_samples(9, 1000), 2, 65535) is None

    # a complete capture ignores later chain changes
    samples = chain_samples(9, 1024) + chain_samples(3, 10)
    assert capture_path(samples, 2, 65535)[0] == 9


def test_correlate_against_float():
    rng = numpy.random.default_rng(6)
    feedback = random_complex(rng, (1024,), -32768, 32767)
    reference = random_complex(rng, (1024,), -32768, 32767)
    pairs = [(pair(f.real, f.imag, 16), pair(r.real, r.imag, 16))
             for f, r in zip(feedback, reference)]
    correlation, power = correlate(pairs)
    expected = numpy.sum(feedback * numpy.conj(reference))
    assert correlation == (int(expected.real), int(expected.imag))
    assert power == int(numpy.sum(numpy.abs(reference) ** 2))
    assert abs(correlation[0]) < 2 ** 42 and power < 2 ** 42


def observation(rng, gain, amplitude=12000):
    reference = random_complex(rng, (1024,), -amplitude, amplitude)
    feedback = numpy.round(reference * gain / 4096)
    feedback = numpy.clip(feedback.real, -32768, 32767) + 1j * numpy.clip(feedback.imag, -32768, 32767)
    correlation = numpy.sum(feedback * numpy.conj(reference))
    power = int(numpy.sum(numpy.abs(reference) ** 2))
    return (int(correlation.real), int(correlation.imag)), power


@pytest.mark.parametrize("step", [0, 1, 2, 4, 6])
def test_tracker_converges_to_ratio(step):
    rng = numpy.random.default_rng(10 + step)
    target = 5161 + 5161j
    correlation, power = observation(rng, target)
    ratio = complex(*correlation) / power * 4096
    generator = Xorshift32()
    gain = (4096, 0)
    value = 4096 + 0j
    reference_fraction = power / 2 ** power.bit_length()
    for _ in range(60 * 2 ** step):
        gain = track_gain(gain, correlation, power, step, generator)
        value += (ratio - value) * reference_fraction / 2 ** step
        assert abs(complex(*gain) - value) < 4 + 2 ** step
    assert abs(complex(*gain) - ratio) < 2 + 2 ** (step / 2)


def test_tracker_dither_is_unbiased():
    rng = numpy.random.default_rng(20)
    correlation, power = observation(rng, 4200 - 300j)
    generator = Xorshift32()
    gain = (4096, 0)
    length = power.bit_length()
    reference_scaled = power >> (length - 16)
    error = [(c >> (length - 16)) - ((g * reference_scaled) >> 12)
             for c, g in zip(correlation, gain)]
    steps = [[], []]
    for _ in range(20000):
        new_gain = track_gain(gain, correlation, power, 15, generator)
        for part in range(2):
            steps[part].append(new_gain[part] - gain[part])
    for part in range(2):
        expected = error[part] / 2 ** 19
        mean = numpy.mean(steps[part])
        sigma = numpy.sqrt(abs(expected) * (1 - abs(expected)) / 20000) + 1e-9
        assert abs(mean - expected) < 5 * sigma


def test_tracker_zero_reference_and_saturation():
    generator = Xorshift32()
    assert track_gain((123, -456), (0, 0), 0, 0, generator) == (123, -456)
    assert generator.state == 0x2545F491

    rng = numpy.random.default_rng(21)
    correlation, power = observation(rng, 10240 - 10240j, 6000)
    gain = (4096, 0)
    for _ in range(4):
        gain = track_gain(gain, correlation, power, 0, generator)
    assert gain == (8191, -8192)

    # a ratio beyond 16 saturates the scaled correlation at 20 bits
    correlation, power = (40 * 2 ** 20, -40 * 2 ** 20), 2 ** 20
    gain = track_gain((0, 0), correlation, power, 15, Xorshift32(0x12345678))
    assert gain in [(a, b) for a in (0, 1) for b in (-1, 0)]


def test_tracker_updates_path_zero_first():
    rng = numpy.random.default_rng(22)
    block = Block()
    block.configure(step=1, timeout=4096)
    samples = []
    for gain in (3277 + 1229j, 4506 - 819j):
        reference = random_complex(rng, (1024,), -12000, 12000)
        feedback = numpy.round(reference * gain / 4096)
        samples.append([(9, pair(f.real, f.imag, 16), pair(r.real, r.imag, 16))
                        for f, r in zip(feedback, reference)])
    result = block.run_slot((samples[0], samples[1]), 2)
    generator = Xorshift32()
    expected = (4096, 0)
    for path in range(2):
        correlation, power = correlate([(f, r) for _, f, r in samples[path]])
        expected = track_gain(expected, correlation, power, 1, generator)
    assert result.gains_after[9] == expected
    assert block.generator.state == generator.state


# ===========================================================================
# Skip rules and table port
# ===========================================================================

def test_skip_keeps_excitations_gains_and_dither():
    rng = numpy.random.default_rng(30)
    weights = random_complex(rng, (16, 64), -16384, 16383)
    steering = random_complex(rng, (256, 64), -128, 127)
    block = loaded_block(weights, steering, numpy.full(64, 4096 + 0j))
    block.configure(timeout=4096)
    first = block.run_slot()
    samples = (chain_samples(3, 1024), chain_samples(4, 1024))

    block.write_table(0x0005, 0x0123456789ABCDEF)
    assert block.weight_load_open
    state = block.generator.state
    gains = list(block.gains)
    excitations = list(block.excitations)
    skipped = block.run_slot(samples, 2)
    assert skipped.skipped and block.generator.state == state
    assert block.gains == gains and block.excitations == excitations
    assert skipped.power == first.power
    assert all((skipped.beats[2 * d] >> 49) & 1 for d in range(256))

    block.write_table(0x0200, 0)
    resumed = block.run_slot()
    assert not resumed.skipped
    assert not any((resumed.beats[2 * d] >> 49) & 1 for d in range(256))

    block.write_dpd(0x900, 0)
    assert block.dpd_weights and block.run_slot().skipped
    assert block.run_slot(dpd_grant=False).skipped
    block.write_table(0x0200, 0)
    assert not block.run_slot().skipped
    assert block.run_slot(dpd_grant=True).skipped


def test_steering_halves_pair_with_last_half_zero():
    block = Block()
    block.write_table(0x1000, 0x1111)
    block.write_table(0x0300, 5)
    block.write_table(0x1003, 0x2222)
    assert block.steering[1] == (0x2222 << 64) | 0x1111
    block.write_table(0x1202, 0x3333)
    block.write_table(0x1009, 0x4444)
    assert block.steering[4] == (0x4444 << 64) | 0x3333
    assert block.steering[256 + 1] == 0


# ===========================================================================
# Over-limit status registers
# ===========================================================================

def status(block):
    return (block.read_register(rpe_model.OVER_COUNT_ADDRESS),
            block.read_register(rpe_model.OVER_SEEN_ADDRESS))


def status_block(seed=50, release=rpe_model.RELEASE_1_1):
    rng = numpy.random.default_rng(seed)
    weights = random_complex(rng, (16, 64), -16384, 16383)
    steering = random_complex(rng, (256, 64), -128, 127)
    return loaded_block(weights, steering, numpy.full(64, 4096 + 0j), window=0,
                        release=release)


def test_over_status_reset_values():
    block = Block()
    assert status(block) == (0, 0)
    with pytest.raises(ValueError):
        block.read_register(0x000C)
    block.run_slot()
    assert status(block) == (0, 0)


@pytest.mark.parametrize("rank,count", [(None, 0), (-2, 1), (0, 256)])
def test_over_count_limits(rank, count):
    block = status_block()
    first = block.run_slot()
    assert min(first.power) > 0
    averages = sorted(first.averages)
    assert averages[-1] > averages[-2]
    if rank is None:
        threshold = rpe_model.RESET_THRESHOLD
    elif rank == 0:
        threshold = 0
    else:
        threshold = averages[rank]
    block.configure(threshold=threshold)
    result = block.run_slot()
    assert result.averages == first.averages
    assert result.over_count == count == sum(result.over)
    assert status(block) == (count, int(count > 0))


def test_over_count_is_of_the_last_pass_only():
    block = status_block()
    block.configure(threshold=0)
    block.run_slot()
    assert status(block)[0] == 256
    block.configure(threshold=rpe_model.RESET_THRESHOLD)
    block.run_slot()
    assert status(block)[0] == 0
    block.configure(threshold=sorted(block.averages)[127])
    block.run_slot()
    block.run_slot()
    assert status(block)[0] == 128


def test_over_count_skipped_slot_and_ignored_strobe():
    block = status_block()
    block.configure(threshold=sorted(status_block().run_slot().averages)[199])
    counted = block.run_slot()
    assert counted.over_count == 56
    skipped = block.run_slot(dpd_grant=True)
    assert skipped.skipped and skipped.over_count == 56
    assert status(block) == (56, 1)

    block.configure(threshold=rpe_model.RESET_THRESHOLD)
    quiet = block.run_slot(ignored=True)
    assert quiet.over_count == 0 and quiet.over_limit == 1
    assert status(block) == (0, 1)
    block.write_register(rpe_model.OVER_SEEN_ADDRESS, 0)
    assert status(block) == (0, 1)
    block.run_slot()
    block.write_register(rpe_model.OVER_SEEN_ADDRESS, 0)
    assert status(block) == (0, 0) and block.over_limit == 0
    block.ignore_slot_start()
    assert status(block) == (0, 1)


def test_over_seen_sticky_and_clear():
    block = status_block()
    block.configure(threshold=0)
    block.run_slot()
    assert block.over_limit == 1 and status(block)[1] == 1

    # a clear that meets the flag high leaves the bit set
    for value in (0, 0xFFFFFFFF):
        block.write_register(rpe_model.OVER_SEEN_ADDRESS, value)
        assert status(block)[1] == 1

    # the flag falls at the end of a quiet pass, and the bit stays set
    block.configure(threshold=rpe_model.RESET_THRESHOLD)
    block.run_slot()
    assert block.over_limit == 0 and status(block) == (0, 1)
    block.write_register(rpe_model.OVER_SEEN_ADDRESS, 0x5A5A5A5A)
    assert status(block) == (0, 0)
    block.run_slot()
    assert status(block) == (0, 0)

    # a write to OVER_COUNT changes nothing
    block.configure(threshold=0)
    block.run_slot()
    block.write_register(rpe_model.OVER_COUNT_ADDRESS, 0)
    assert status(block) == (256, 1)


def test_over_status_core_reset():
    block = status_block()
    block.configure(threshold=0)
    block.run_slot()
    assert status(block) == (256, 1)
    block.reset()
    assert status(block) == (0, 0)


def test_over_count_of_committed_cases():
    import gen_cases
    for builder in gen_cases.CASE_BUILDERS:
        case = builder()
        results = gen_cases.settle_case(case)
        for index, result in enumerate(results):
            expect = case_file(case.name, "expect_%d.hex" % index)
            flags = sum((expect[2 * d] >> 48) & 1 for d in range(256))
            assert result.over_count == flags
            assert case_file(case.name, "over_%d.hex" % index) == [int(flags > 0)]


def test_case_over_count_replays_after_reset():
    import gen_cases
    case = gen_cases.case_over_count()
    results = gen_cases.settle_case(case)
    assert results[0].over_count == 256 and min(results[0].power) > 0

    block = Block()
    for _ in range(2):
        block.reset()
        slot = case.slots[0]
        block.configure(step=slot.step, window=slot.window, timeout=slot.timeout,
                        threshold=slot.threshold)
        block.load_weights(case.weight_sets[1])
        block.load_steering(case.steering_sets[1])
        assert block.run_slot().beats == case_file("over_count", "expect_0.hex")
    assert block.run_slot().beats == case_file("over_count", "expect_0.hex")


# ===========================================================================
# Over-limit force bit
# ===========================================================================

def control(block, data=None):
    if data is not None:
        block.write_register(rpe_model.CONTROL_ADDRESS, data)
    return block.read_register(rpe_model.CONTROL_ADDRESS)


def force_block(threshold=rpe_model.RESET_THRESHOLD):
    block = status_block(release=rpe_model.RELEASE_1_2)
    block.configure(threshold=threshold)
    return block


@pytest.mark.parametrize("release", [rpe_model.RELEASE_1_1, (1, 0)])
def test_control_bit_9_reserved_before_1_2(release):
    block = status_block(release=release)
    assert control(block) == 0x004
    assert control(block, 0xFFFFFFFF) == 0x10F
    assert block.over_limit == 0 and status(block) == (0, 0)
    assert block.run_slot().over_limit == 0
    with pytest.raises(ValueError):
        block.run_slot(forced=True)


def test_force_read_back_and_reserved_bits():
    block = force_block()
    assert control(block) == 0x004 and block.force_over == 0
    assert control(block, 0xFFFFFF4F) == 0x30F
    assert block.over_limit == 1 and status(block) == (0, 1)
    assert control(block, 0x00000239) == 0x239
    assert (block.step, block.window) == (9, 3)
    assert control(block, 0xFFFFFC52) == 0x052
    assert (block.step, block.window, block.force_over) == (2, 5, 0)
    assert block.over_limit == 1


def test_force_holds_the_flag_until_a_clean_pass():
    block = force_block()
    assert block.run_slot().over_limit == 0
    control(block, 0x200)
    assert block.over_limit == 1
    assert block.run_slot().over_limit == 1
    control(block, 0x000)
    assert block.over_limit == 1
    assert block.run_slot().over_limit == 0
    assert status(block) == (0, 1)


def test_force_within_one_pass():
    block = force_block()
    block.run_slot()
    assert block.run_slot(forced=True).over_limit == 1
    assert block.run_slot().over_limit == 0


@pytest.mark.parametrize("rank", [None, 127, 0])
def test_force_leaves_records_and_count(rank):
    reference = force_block()
    averages = sorted(reference.run_slot().averages)
    threshold = rpe_model.RESET_THRESHOLD if rank is None else averages[rank]
    plain = force_block(threshold)
    forced = force_block(threshold)
    control(forced, 0x203)
    control(plain, 0x003)
    for pulse in (False, True, False):
        expected = plain.run_slot()
        result = forced.run_slot(forced=pulse)
        assert result.beats == expected.beats
        assert result.over_count == expected.over_count
        assert result.over_limit == 1
        assert status(forced)[0] == status(plain)[0]


def test_force_over_seen_clear_while_forced():
    block = force_block()
    block.run_slot()
    control(block, 0x200)
    block.write_register(rpe_model.OVER_SEEN_ADDRESS, 0)
    assert status(block) == (0, 1)
    control(block, 0x000)
    block.write_register(rpe_model.OVER_SEEN_ADDRESS, 0)
    assert status(block) == (0, 1)
    block.run_slot()
    block.write_register(rpe_model.OVER_SEEN_ADDRESS, 0)
    assert status(block) == (0, 0) and block.over_limit == 0


def test_force_core_reset():
    block = force_block()
    control(block, 0x2F3)
    assert block.over_limit == 1
    block.reset()
    assert control(block) == 0xA8 and block.force_over == 0
    assert block.over_limit == 0 and status(block) == (0, 0)
    assert block.release == rpe_model.RELEASE_1_2


def test_force_window_written_with_the_bit():
    # the window of a CONTROL write with the bit set takes effect at the slot
    block = force_block()
    block.run_slot()
    first = list(block.averages)
    control(block, 0x200 | (2 << 4) | 4)
    block.configure(threshold=0)
    block.load_weights([word >> 1 & 0x7FFF7FFF7FFF7FFF for word in block.weights])
    result = block.run_slot()
    for direction in range(256):
        target = result.power[direction] << 16
        assert result.averages[direction] == first[direction] + ((target - first[direction]) >> 2)


def test_case_force_repeats_without_flags():
    import gen_cases
    case = gen_cases.case_force()
    results = gen_cases.settle_case(case)
    assert results[0].over_count == 0 and min(results[0].power) > 0
    expect = case_file("force", "expect_0.hex")
    assert case_file("force", "over_0.hex") == [0]

    block = Block(rpe_model.RELEASE_1_2)
    slot = case.slots[0]
    block.configure(timeout=slot.timeout, threshold=slot.threshold)
    control(block, (slot.window << 4) | slot.step)
    block.load_weights(case.weight_sets[1])
    block.load_steering(case.steering_sets[1])
    for forced in (False, True, False, False):
        if forced:
            control(block, 0x200 | (slot.window << 4) | slot.step)
        result = block.run_slot()
        assert result.beats == expect
        assert result.over_limit == int(forced)
        control(block, (slot.window << 4) | slot.step)


# ===========================================================================
# Generated cases
# ===========================================================================

def case_file(case, name):
    path = os.path.join(CASES, case, name)
    with open(path) as handle:
        assert handle.readline() == "// generated by model/gen_cases.py (do not edit)\n"
    return read_hex(path)


def decode_weights(words):
    weights = numpy.zeros((16, 64), complex)
    for address, word in enumerate(words):
        memory, element, row = address >> 8, (address >> 2) & 0x3F, address & 3
        for half in range(2):
            part = word >> (32 * half)
            weights[8 * memory + 2 * row + half, element] = complex(
                to_signed(part >> 16, 16), to_signed(part, 16))
    return weights


def decode_steering(halves):
    steering = numpy.zeros((256, 64), complex)
    for bank in range(8):
        for direction in range(256):
            base = bank * 512 + direction * 2
            word = halves[base] | (halves[base + 1] << 64)
            for index in range(8):
                part = word >> (16 * index)
                steering[direction, 8 * bank + index] = complex(
                    to_signed(part >> 8, 8), to_signed(part, 8))
    return steering


@pytest.mark.parametrize("case", ["workload", "skip", "capture"])
def test_case_first_slot_from_files(case):
    # Slot 0 of these cases runs with unity gains and zero averages.
    config = case_file(case, "config.hex")
    step, window, threshold = config[1:4]
    weights = decode_weights(case_file(case, "weights_1.hex"))
    steering = decode_steering(case_file(case, "steering_1.hex"))
    power, _ = float_power(steering, float_excitations(weights, numpy.full(64, 4096 + 0j)))
    expect = case_file(case, "expect_0.hex")
    assert len(expect) == 512
    over = 0
    for direction in range(256):
        average = (power[direction] << 16) >> window
        flag = int(average > threshold)
        over |= flag
        assert expect[2 * direction] == (direction << 56) | (flag << 48) | power[direction]
        assert expect[2 * direction + 1] == average
    assert case_file(case, "over_0.hex") == [over]


def test_case_first_slot_is_zero():
    expect = case_file("first_slot", "expect_0.hex")
    assert expect == [value for d in range(256) for value in (d << 56, 0)]
    assert case_file("first_slot", "over_0.hex") == [0]


def test_case_flags_follow_the_purpose():
    def over_flags(case, slots):
        return [case_file(case, "over_%d.hex" % k)[0] for k in range(slots)]
    assert over_flags("average", 6) == [0, 1, 1, 0, 0, 0]
    assert over_flags("window", 4) == [1, 1, 1, 1]
    expect = case_file("workload", "expect_1.hex")
    flags = [(expect[2 * d] >> 48) & 1 for d in range(256)]
    assert 0 < sum(flags) < 256
    expect = case_file("skip", "expect_1.hex")
    assert all((expect[2 * d] >> 49) & 1 for d in range(256))


def real_adder_carries(word):
    # Operands of the correlator's real-part adder: k1 and the inverted k2,
    # with a carry in of one
    fi, fq = to_signed(word >> 48, 16), to_signed(word >> 32, 16)
    ri, rq = to_signed(word >> 16, 16), to_signed(word, 16)
    mask = (1 << 33) - 1
    addend = (ri * (fi + fq)) & mask
    augend = ~(fq * (ri - rq)) & mask
    total = addend + augend + 1
    carries = total ^ addend ^ augend
    return addend, augend, carries, total


def skip_slot_carries(words):
    kills = runs = 0
    for word in words:
        addend, augend, carries, total = real_adder_carries(word)
        propagate = addend ^ augend
        if (carries >> 4) & 1 and not (addend | augend) >> 4 & 1 and not (total >> 5) & 1:
            kills += 1
        if (carries >> 8) & 1 and (propagate >> 8) & 0xF == 0xF and not (total >> 12) & 1:
            runs += 1
    return kills, runs


def test_case_skip_drives_the_prefix_carries():
    # Path 0 kills a carry at bit 4 and path 1 runs one through bits 8 to 11
    # in every product, with small references so that the power stays below
    # 2^21 and the tracker keeps those bits.
    for path in range(2):
        words = [w for w in case_file("skip", "samples_0_%d.hex" % path) if not w >> 71]
        assert len(words) == 1024
        assert skip_slot_carries(words)[path] == 1024
        power = sum(to_signed(w >> 16, 16) ** 2 + to_signed(w, 16) ** 2 for w in words)
        assert power < 1 << 21


def test_case_gain_track_reaches_the_saturation_corner():
    import gen_cases
    case = gen_cases.case_gain_track()
    block = Block()
    corners = set()
    for slot in case.slots[:3]:
        block.configure(step=slot.step, window=slot.window, timeout=slot.timeout)
        if slot.weights:
            block.load_weights(case.weight_sets[slot.weights])
        if slot.steering:
            block.load_steering(case.steering_sets[slot.steering])
        block.run_slot(slot.samples, slot.gap)
        gain = block.gain(40)
        for layer in range(4):
            real, imaginary = rpe_model.complex_product(*block.weight(layer, 40), *gain)
            corners.add(("re", layer, (real + 4096) >> 13))
            corners.add(("im", layer, (imaginary + 4096) >> 13))
    assert {("re", 0, -32767), ("im", 1, -32767), ("re", 2, -32769), ("im", 3, 32769)} <= corners
    excitations = [block.excitation(layer, 40) for layer in range(4)]
    assert excitations[0][0] == -32767 and excitations[1][1] == -32767
    assert excitations[2][0] == -32768 and excitations[3][1] == 32767


def test_case_files_are_current():
    completed = subprocess.run(
        [sys.executable, os.path.join(HERE, "gen_cases.py"), "--check"],
        capture_output=True, text=True, timeout=300)
    assert completed.returncode == 0, completed.stderr


def test_slot_time():
    rng = numpy.random.default_rng(40)
    weights = random_complex(rng, (16, 64), -16384, 16383)
    steering = random_complex(rng, (256, 64), -128, 127)
    block = loaded_block(weights, steering, numpy.full(64, 4096 + 0j))
    block.configure(timeout=4096)
    samples = (chain_samples(3, 1024), chain_samples(4, 1024))
    start = time.perf_counter()
    block.run_slot(samples, 2)
    assert time.perf_counter() - start < 2.0
