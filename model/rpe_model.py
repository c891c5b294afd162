# ---------------------------------------------------------------------------
# rpe_model.py    Bit-exact slot-level model of rpe
# ---------------------------------------------------------------------------

import os

# One BLAS thread: the products are small and the machine is shared.
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy

# ===========================================================================
# Sizes and reset values
# ===========================================================================

CHAINS          = 64
LAYERS          = 16
DIRECTIONS      = 256
CAPTURE_LENGTH  = 1024

UNITY_GAIN      = 4096
DITHER_SEED     = 0x2545F491

RESET_STEP      = 8
RESET_WINDOW    = 10
RESET_TIMEOUT   = 0x1000
RESET_THRESHOLD = (1 << 64) - 1

COMMIT_ADDRESS  = 0x0200
STEERING_BASE   = 0x1000

CONTROL_ADDRESS    = 0x0001
OVER_COUNT_ADDRESS = 0x000A
OVER_SEEN_ADDRESS  = 0x000B
FORCE_BIT          = 9

# CONTROL bit 9 is reserved before release 1.2
RELEASE_1_1     = (1, 1)
RELEASE_1_2     = (1, 2)

MASK32          = (1 << 32) - 1
MASK64          = (1 << 64) - 1


# ===========================================================================
# Field helpers
# ===========================================================================

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def shift(value, amount):
    # arithmetic right shift for a positive amount, left shift otherwise
    return value >> amount if amount >= 0 else value << -amount


def pack_complex(real, imaginary, bits):
    mask = (1 << bits) - 1
    return ((real & mask) << bits) | (imaginary & mask)


def unpack_complex(word, bits):
    return signed(word >> bits, bits), signed(word, bits)


# ===========================================================================
# Complex products from three fused add-multiplies
# ===========================================================================

def complex_product(a, b, c, d):
    """(a + jb)(c + jd) as k1 = c(a + b), k2 = b(c + d), k3 = a(d - c)."""
    k1 = c * (a + b)
    k2 = b * (c + d)
    k3 = a * (d - c)
    return k1 - k2, k1 + k3


def conjugate_product(a, b, c, d):
    """(a + jb)(c - jd) as k1 = c(a + b), k2 = b(c - d), k3 = a(c + d)."""
    k1 = c * (a + b)
    k2 = b * (c - d)
    k3 = a * (c + d)
    return k1 - k2, k1 - k3


# ===========================================================================
# Dither generator
# ===========================================================================

class Xorshift32:
    def __init__(self, state=DITHER_SEED):
        self.state = state

    def step(self):
        x = self.state
        x ^= (x << 13) & MASK32
        x ^= x >> 17
        x ^= (x << 5) & MASK32
        self.state = x
        return x

    def dither(self):
        return self.step() >> 13


# ===========================================================================
# Capture, correlate, track
# ===========================================================================

def capture_path(samples, gap, timeout):
    """Return (chain, [(fb, ref)] * 1024) or None when the capture times out.

    samples holds (chain, fb word, ref word) in driving order; sample i is
    taken at edge 1 + i * gap counted from the slot_start edge, and a capture
    completes when its 1,024th sample is taken at or before edge timeout.
    """
    chain = None
    stored = []
    for index, (sample_chain, feedback, reference) in enumerate(samples):
        if 1 + index * gap > timeout:
            break
        if sample_chain != chain:
            chain = sample_chain
            stored = []
        stored.append((feedback, reference))
        if len(stored) == CAPTURE_LENGTH:
            return chain, stored
    return None


def correlate(pairs):
    correlation_real = 0
    correlation_imaginary = 0
    power = 0
    for feedback, reference in pairs:
        fi, fq = unpack_complex(feedback, 16)
        ri, rq = unpack_complex(reference, 16)
        real, imaginary = conjugate_product(fi, fq, ri, rq)
        correlation_real += real
        correlation_imaginary += imaginary
        power += ri * ri + rq * rq
    return (correlation_real, correlation_imaginary), power


def track_gain(gain, correlation, power, step, generator):
    """One gain update g <- g + 2^-s (C' - g R'), exact integer steps."""
    if power == 0:
        return gain

    length = power.bit_length()
    exponent = length - 16
    reference_scaled = shift(power, exponent)

    new_gain = []
    for gain_part, correlation_part in zip(gain, correlation):
        correlation_scaled = saturate(shift(correlation_part, exponent), 20)
        error = correlation_scaled - ((gain_part * reference_scaled) >> 12)
        total = (gain_part << 19) + (error << (15 - step))
        dither = generator.dither()
        new_gain.append(saturate((total + dither) >> 19, 14))
    return tuple(new_gain)


# ===========================================================================
# Slot result
# ===========================================================================

class SlotResult:
    def __init__(self):
        self.skipped = False
        self.beats = []
        self.power = []
        self.averages = []
        self.over = []
        self.over_limit = 0
        self.over_count = 0
        self.captures = [None, None]
        self.gains_before = []
        self.gains_after = []


# ===========================================================================
# Block state
# ===========================================================================

class Block:
    def __init__(self, release=RELEASE_1_1):
        self.release = release
        self.reset()

    # -----------------------------------------------------------------------
    # Reset and initialization
    # -----------------------------------------------------------------------

    def reset(self):
        self.gains = [pack_complex(UNITY_GAIN, 0, 14)] * CHAINS
        self.averages = [0] * DIRECTIONS
        self.weights = [0] * 512
        self.steering = [0] * 2048
        self.steering_view = None
        self.excitations = [0] * 128
        self.generator = Xorshift32()

        self.step = RESET_STEP
        self.window = RESET_WINDOW
        self.timeout = RESET_TIMEOUT
        self.threshold = RESET_THRESHOLD

        self.weight_load_open = False
        self.dpd_weights = False
        self.kept_half = 0
        self.over_limit = 0
        self.stale = False

        self.over_count = 0
        self.over_seen = 0
        self.force_over = 0

        self.slots = 0
        self.skipped = 0
        self.timeouts = [0, 0]

    # -----------------------------------------------------------------------
    # Configuration and table writes
    # -----------------------------------------------------------------------

    def configure(self, step=None, window=None, timeout=None, threshold=None):
        if step is not None:
            self.step = step & 0xF
        if window is not None:
            self.window = min(window & 0x1F, 16)
        if timeout is not None:
            self.timeout = timeout & 0xFFFF
        if threshold is not None:
            self.threshold = threshold & MASK64

    def write_table(self, address, data):
        address &= 0x1FFF
        data &= MASK64
        if address < COMMIT_ADDRESS:
            self.weights[address] = data
            self.weight_load_open = True
        elif address == COMMIT_ADDRESS:
            self.weight_load_open = False
            self.dpd_weights = False
        elif address >= STEERING_BASE:
            bank = (address >> 9) & 0x7
            direction = (address >> 1) & 0xFF
            if address & 1:
                self.steering[bank * 256 + direction] = (data << 64) | self.kept_half
                self.steering_view = None
            else:
                self.kept_half = data

    def write_dpd(self, address, data):
        address &= 0xFFF
        if 0x800 <= address < 0xA00:
            self.weights[address - 0x800] = data & MASK64
            self.weight_load_open = True
            self.dpd_weights = True

    def load_weights(self, words):
        for address, word in enumerate(words):
            self.write_table(address, word)
        self.write_table(COMMIT_ADDRESS, 0)

    def load_steering(self, halves):
        for index, half in enumerate(halves):
            self.write_table(STEERING_BASE + index, half)

    # -----------------------------------------------------------------------
    # Memory views
    # -----------------------------------------------------------------------

    def gain(self, element):
        return unpack_complex(self.gains[element], 14)

    def weight(self, layer, element):
        memory, index = divmod(layer, 8)
        row, lane = divmod(index, 2)
        word = self.weights[memory * 256 + 4 * element + row]
        return unpack_complex(word >> (32 * lane), 16)

    def excitation(self, layer, element):
        memory, index = divmod(layer, 8)
        word = self.excitations[memory * 64 + element]
        return unpack_complex(word >> (32 * index), 16)

    def phasor(self, direction, element):
        bank, index = divmod(element, 8)
        word = self.steering[bank * 256 + direction]
        return unpack_complex(word >> (16 * index), 8)

    def steering_arrays(self):
        # decoded once for each steering set, because the decode dominates a slot
        if self.steering_view is not None:
            return self.steering_view
        real = numpy.zeros((DIRECTIONS, CHAINS), dtype=numpy.int64)
        imaginary = numpy.zeros((DIRECTIONS, CHAINS), dtype=numpy.int64)
        for direction in range(DIRECTIONS):
            for element in range(CHAINS):
                real[direction, element], imaginary[direction, element] = \
                    self.phasor(direction, element)
        self.steering_view = (real, imaginary)
        return self.steering_view

    def excitation_arrays(self):
        real = numpy.zeros((CHAINS, LAYERS), dtype=numpy.int64)
        imaginary = numpy.zeros((CHAINS, LAYERS), dtype=numpy.int64)
        for element in range(CHAINS):
            for layer in range(LAYERS):
                real[element, layer], imaginary[element, layer] = \
                    self.excitation(layer, element)
        return real, imaginary

    # -----------------------------------------------------------------------
    # Correct phase
    # -----------------------------------------------------------------------

    def correct(self):
        words = [0] * 128
        for element in range(CHAINS):
            gain_real, gain_imaginary = self.gain(element)
            for layer in range(LAYERS):
                weight_real, weight_imaginary = self.weight(layer, element)
                real, imaginary = complex_product(
                    weight_real, weight_imaginary, gain_real, gain_imaginary)
                real = saturate((real + (1 << 12)) >> 13, 16)
                imaginary = saturate((imaginary + (1 << 12)) >> 13, 16)
                memory, index = divmod(layer, 8)
                words[memory * 64 + element] |= \
                    pack_complex(real, imaginary, 16) << (32 * index)
        self.excitations = words

    # -----------------------------------------------------------------------
    # Grid pass and running average
    # -----------------------------------------------------------------------

    def array_factor(self):
        # Every product is below 2^23 and every sum below 2^29, so the
        # int64 matrix products are exact.
        steer_real, steer_imaginary = self.steering_arrays()
        excite_real, excite_imaginary = self.excitation_arrays()
        k1 = (steer_real + steer_imaginary) @ excite_real
        k2 = steer_imaginary @ (excite_real + excite_imaginary)
        k3 = steer_real @ (excite_imaginary - excite_real)
        return (k1 - k2).tolist(), (k1 + k3).tolist()

    def grid_pass(self, result):
        factor_real, factor_imaginary = self.array_factor()
        any_over = False
        for direction in range(DIRECTIONS):
            energy = 0
            for layer in range(LAYERS):
                real = factor_real[direction][layer]
                imaginary = factor_imaginary[direction][layer]
                assert abs(real) < (1 << 30) and abs(imaginary) < (1 << 30)
                energy += real * real + imaginary * imaginary
            power = (energy + (1 << 14)) >> 15
            assert power < (1 << 48)

            average = self.averages[direction]
            average += ((power << 16) - average) >> self.window
            assert 0 <= average <= MASK64
            self.averages[direction] = average

            over = average > self.threshold
            any_over |= over
            flags = int(over) | (int(self.stale) << 1)
            result.beats.append((direction << 56) | (flags << 48) | power)
            result.beats.append(average)
            result.power.append(power)
            result.averages.append(average)
            result.over.append(int(over))

        self.over_limit = int(any_over)
        result.over_limit = self.over_limit
        result.over_count = sum(result.over)

    # -----------------------------------------------------------------------
    # Over-limit status registers (release 1.1) and force bit (release 1.2)
    # -----------------------------------------------------------------------

    def read_register(self, address):
        if address == CONTROL_ADDRESS:
            return (self.force_over << FORCE_BIT) | (self.window << 4) | self.step
        if address == OVER_COUNT_ADDRESS:
            return self.over_count
        if address == OVER_SEEN_ADDRESS:
            return self.over_seen
        raise ValueError("register %04x is not modelled" % address)

    # OVER_COUNT is read-only; a write of any value to OVER_SEEN clears it
    # unless over_limit is still high. A CONTROL write between slots; the
    # force bit raises over_limit, and OVER_SEEN with it, at once.
    def write_register(self, address, data):
        if address == CONTROL_ADDRESS:
            self.configure(step=data, window=data >> 4)
            if self.release >= RELEASE_1_2:
                self.force_over = (data >> FORCE_BIT) & 1
            if self.force_over:
                self.over_limit = 1
                self.over_seen = 1
        elif address == OVER_SEEN_ADDRESS:
            self.over_seen = self.over_limit
        elif address != OVER_COUNT_ADDRESS:
            raise ValueError("register %04x is not modelled" % address)

    # A slot_start ignored because a sequence still runs raises the flag
    def ignore_slot_start(self):
        self.over_limit = 1
        self.over_seen = 1

    # -----------------------------------------------------------------------
    # One slot
    # -----------------------------------------------------------------------

    # forced: the force bit was 1 in some cycle of the pass, set and cleared
    # again within it
    def run_slot(self, samples=([], []), gap=2, dpd_grant=False, ignored=False,
                 forced=False):
        if forced and self.release < RELEASE_1_2:
            raise ValueError("the force bit exists from release 1.2")
        result = SlotResult()
        result.gains_before = [self.gain(element) for element in range(CHAINS)]
        self.slots += 1

        skip = dpd_grant or self.weight_load_open
        result.skipped = skip
        self.stale = skip
        if skip:
            self.skipped += 1
        else:
            self.correct()
            for path in range(2):
                captured = capture_path(samples[path], gap, self.timeout)
                result.captures[path] = captured
                if captured is None:
                    self.timeouts[path] += 1
            for path in range(2):
                captured = result.captures[path]
                if captured is None:
                    continue
                chain, pairs = captured
                correlation, power = correlate(pairs)
                new_gain = track_gain(self.gain(chain), correlation, power,
                                      self.step, self.generator)
                self.gains[chain] = pack_complex(new_gain[0], new_gain[1], 14)

        # The flag of the previous pass is high until this pass ends, and a
        # slot_start ignored or the force bit during the pass keeps it high
        # at the end. Neither changes the records or the count.
        seen = self.over_limit
        self.grid_pass(result)
        if ignored or forced or self.force_over:
            self.over_limit = 1
            result.over_limit = 1
        self.over_count = result.over_count
        self.over_seen |= seen | self.over_limit
        result.gains_after = [self.gain(element) for element in range(CHAINS)]
        return result
