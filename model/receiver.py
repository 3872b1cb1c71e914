"""Receiver data path: bank and FFT, bin selection, RRC, Farrow, loops, LMS and slicer."""

from dataclasses import dataclass

import numpy as np

import bank
import channel
import rrc

FRAME = bank.FRAME
PROTOTYPE_TAPS = bank.TAPS
SYM_MAX = 2047
TAP_MAX = 2047
EQ_TAPS = 8


# filter bank and FFT, bit for bit

def bins_of(samples, prototype):
    """Bins of every whole frame, complex integers, k = 0..16."""
    return bank.fft_bins(bank.branch_outputs(samples, prototype))


def bank_delay():
    """Samples from the newest sample of a frame back to the prototype's centre."""
    return (PROTOTYPE_TAPS - 1) / 2


# matched filter at the bin rate

# the front end keeps its delay lines at 14 bits
LINE_MAX = 8191


def matched_filter(stream, coefficients):
    """Integer RRC on a complex bin stream, Q1.15 with rounding."""
    coefficients = np.asarray(coefficients, dtype=np.int64)
    half = 1 << (rrc.FRACTION_BITS - 1)

    def one(part):
        line = np.clip(part.astype(np.int64), -LINE_MAX - 1, LINE_MAX)
        accumulator = np.convolve(line, coefficients)[:len(part)]
        return np.clip((accumulator + half) >> rrc.FRACTION_BITS, -32768, 32767)

    return one(np.real(stream)) + 1j * one(np.imag(stream))


def rrc_delay(taps):
    return FRAME * (taps - 1) / 2


# symbol recovery

def farrow(stream, position):
    """Cubic Lagrange interpolation of `stream` at fractional index `position`."""
    base = int(np.floor(position))
    mu = position - base
    weights = np.array([
        -mu * (mu - 1) * (mu - 2) / 6,
        (mu + 1) * (mu - 1) * (mu - 2) / 2,
        -(mu + 1) * mu * (mu - 2) / 2,
        (mu + 1) * mu * (mu - 1) / 6,
    ])
    if base - 1 < 0 or base + 2 >= len(stream):
        return 0j
    return np.dot(weights, stream[base - 1:base + 3])


def saturate(value, limit):
    return complex(np.clip(np.round(value.real), -limit - 1, limit),
                   np.clip(np.round(value.imag), -limit - 1, limit))


def decide(value, modulation):
    """Level indices of the nearest point on the slicer grid."""
    levels = channel.LEVELS[modulation]
    step = channel.STEP[modulation]

    def axis(x):
        return int(np.clip(np.floor((x / step + levels) / 2), 0, levels - 1))

    return axis(value.real), axis(value.imag)


@dataclass
class Loops:
    """The LOOPS register fields, used as chan_frontend uses them.

    After each symbol the timing offset (1/256 sample) takes the step
    -(e >> (10 + timing_gain)) of the Gardner error e, rounded and limited
    to 1023. The shift must round: with a plain shift the step gains half a
    unit a symbol on average, which walks a 2,048-symbol burst four samples
    off its instants unless the loop is fast enough to add its own noise. The
    NCO phase (1/65536 turn) moves by c << 8 >> carrier_gain plus the
    integral term c << 8 >> (carrier_gain + 6), which also goes into the
    frequency, c being the equalizer's carrier error Im(y conj(d)) >> 9 in
    12 bits. Both corrections reach the channel's next symbol.

    slip_limit, in 1/256 sample, bounds the sum of a burst's steps as release
    1.1's front end does (4096, 16 samples): a step that would take the sum
    past it is cut to reach it. None leaves the sum free, as release 1.0 did,
    and keeps the cases written before the limit as they were.

    The other defaults are the ones the cases use. A 64QAM burst's preamble
    arrives with |x|^2 = 2^19 at the nominal level, so at a level g each tap
    takes g^2 / 2^(1 + mu_train) of its error a symbol, a spread of four over
    +-3 dB. A step that takes up the gain at -3 dB makes the 8-tap LMS too
    noisy at +3 dB, and near 180 degrees the carrier error vanishes and the
    main tap must pass through zero, which scatters the other taps. No
    setting of the four LOOPS fields alone takes up a level error together
    with any carrier phase in a 32-symbol preamble (model/check_acquisition.py).

    The equalizer therefore updates the main tap alone, with mu 0, for the
    first main_tap_start preamble symbols of a burst (16 in the RTL). A
    single tap takes g^2 / 2 of its error a symbol and stays stable up to
    g^2 = 4 (3 for a QPSK burst, whose preamble arrives 1.2 dB hotter), so it
    takes gain and phase over the window without disturbing the other taps.
    """
    timing_gain: int = 5
    carrier_gain: int = 6
    mu_train: int = 4
    mu_track: int = 5
    main_tap_start: int = 16
    slip_limit: int = None

    @property
    def register(self):
        return (self.timing_gain | (self.carrier_gain << 4)
                | (self.mu_train << 8) | (self.mu_track << 12))

    @classmethod
    def from_register(cls, value):
        return cls(value & 15, (value >> 4) & 15, (value >> 8) & 15, (value >> 12) & 15, cls.main_tap_start,
                   cls.slip_limit)


# timing offset in 1/256 sample and NCO phase in 1/65536 turn
TIMING_FRACTION = 256
STEP_MAX = 1023
SLIP_LIMIT = 16 * TIMING_FRACTION
PHASE_UNITS = 65536
INTERPOLANT_MAX = 8191

# derotator: phase rounded to 1/1024 turn, sine table round(2048 sin)
TABLE_INDEX_BITS = 10
TRIG_FRACTION = 11
QUARTER_SINE = np.round(2048 * np.sin(2 * np.pi * np.arange(257) / 1024)).astype(np.int64)


def sine(index):
    """Quarter-wave lookup as fe_nco does it, index in 1/1024 turn."""
    offset = 256 - (index & 255) if index & 256 else index & 255
    value = int(QUARTER_SINE[offset])
    return -value if index & 512 else value


def derotate(value, phase):
    """value turned by minus `phase` (1/65536 turn), rounded by 11 bits and limited to 12."""
    index = ((phase + 32) >> 6) & ((1 << TABLE_INDEX_BITS) - 1)
    cosine = sine((index + 256) & 1023)
    sine_value = sine(index)
    re = int(value.real)
    im = int(value.imag)
    half = 1 << (TRIG_FRACTION - 1)
    out_re = (re * cosine + im * sine_value + half) >> TRIG_FRACTION
    out_im = (im * cosine - re * sine_value + half) >> TRIG_FRACTION
    return complex(min(max(out_re, -SYM_MAX - 1), SYM_MAX), min(max(out_im, -SYM_MAX - 1), SYM_MAX))


def round_half_up(value, shift):
    """Componentwise floor(value / 2^shift + 1/2) of integer-valued complex floats."""
    scale = float(1 << shift)
    half = float(1 << (shift - 1))
    return np.floor((value.real + half) / scale) + 1j * np.floor((value.imag + half) / scale)


def limit(value, top):
    return np.clip(value.real, -top - 1, top) + 1j * np.clip(value.imag, -top - 1, top)


@dataclass
class BurstResult:
    burst: object
    equalized: np.ndarray
    decisions: np.ndarray
    taps: np.ndarray
    offsets: np.ndarray = None

    @property
    def last_slip(self):
        """Samples by which the burst's last instant comes after its grant."""
        return float(self.offsets[-1])

    def payload_errors(self):
        preamble = self.burst.preamble_len
        return int(np.count_nonzero(self.decisions[preamble:] != self.burst.payload_bits()))

    def mer_db(self, skip=0):
        preamble = self.burst.preamble_len
        reference = self.burst.slicer_points()[preamble + skip:]
        error = self.equalized[preamble + skip:] - reference
        return 10 * np.log10(np.sum(np.abs(reference) ** 2) / np.sum(np.abs(error) ** 2))


def demodulate(stream, burst, loops, initial_taps, delay):
    """Recover one burst from its channel's RRC output.

    stream[m] belongs to the frame whose newest sample is 16m + 15; `delay`
    is the bank and RRC delay in samples.
    """
    sps = burst.sps
    taps = np.array(initial_taps, dtype=complex)
    history = np.zeros(EQ_TAPS, dtype=complex)
    timing = 0
    phase = 0
    frequency = 0
    previous = 0j
    equalized = np.zeros(burst.length, dtype=complex)
    decisions = np.zeros(burst.length, dtype=np.int64)
    offsets = np.zeros(burst.length)
    i_ref, q_ref = channel.preamble_indices(burst.preamble_len, burst.preamble_seed)

    for k in range(burst.length):
        offsets[k] = timing / TIMING_FRACTION
        instant = burst.start_sample + k * sps + timing / TIMING_FRACTION
        position = (instant - (FRAME - 1) + delay) / FRAME
        middle = (instant - sps / 2 - (FRAME - 1) + delay) / FRAME
        interpolant = saturate(farrow(stream, position), INTERPOLANT_MAX)
        halfway = saturate(farrow(stream, middle), INTERPOLANT_MAX)
        symbol = derotate(interpolant, phase)

        # Gardner
        if k > 0:
            error = int(np.round(((interpolant - previous) * np.conj(halfway)).real))
            shift = 10 + loops.timing_gain
            timing += int(np.clip(-((error + (1 << (shift - 1))) >> shift), -STEP_MAX, STEP_MAX))
            if loops.slip_limit is not None:
                timing = int(np.clip(timing, -loops.slip_limit, loops.slip_limit))
        previous = interpolant

        # equalizer
        history = np.roll(history, 1)
        history[0] = symbol
        output = complex(limit(round_half_up(np.dot(taps, history), 10), SYM_MAX))
        if k < burst.preamble_len:
            reference = complex(channel.axis_level(i_ref[k], 0), channel.axis_level(q_ref[k], 0))
            mu = loops.mu_train
        else:
            i_index, q_index = decide(output, burst.modulation)
            reference = complex(channel.axis_level(i_index, burst.modulation),
                                channel.axis_level(q_index, burst.modulation))
            mu = loops.mu_track
            decisions[k] = channel.symbol_bits(i_index, q_index, burst.modulation)
        equalized[k] = output
        error = reference - output
        if k < min(loops.main_tap_start, burst.preamble_len):
            taps[0] = complex(limit(taps[0] + round_half_up(error * np.conj(symbol), 10), TAP_MAX))
        else:
            taps = limit(taps + round_half_up(error * np.conj(history), 10 + mu), TAP_MAX)

        # carrier loop
        product = int(np.round((output * np.conj(reference)).imag))
        carrier_error = int(np.clip(product >> 9, -SYM_MAX - 1, SYM_MAX))
        proportional = (carrier_error << 8) >> loops.carrier_gain
        integral = (carrier_error << 8) >> (loops.carrier_gain + 6)
        phase = (phase + frequency + proportional + integral) % PHASE_UNITS
        frequency = (frequency + integral) % PHASE_UNITS

    return BurstResult(burst, equalized, decisions, taps, offsets)


def initial_taps():
    taps = np.zeros(EQ_TAPS, dtype=complex)
    taps[0] = 1024
    return taps


def receive(samples, bursts, loops, prototype=None, rrc_sets=None, stored=None):
    """Run the bank once and demodulate every burst; returns BurstResults in order.

    A burst loads its modem's entry as written back by the latest burst of
    that modem that ended before it started. `stored` holds the entries
    before the first burst and is left with the final ones.
    """
    if prototype is None:
        prototype = bank.prototype()
    if rrc_sets is None:
        rrc_sets = rrc.coefficient_sets()
    if stored is None:
        stored = {}
    bins = bins_of(samples, prototype)
    taps_count = len(rrc_sets[0])
    delay = bank_delay() + rrc_delay(taps_count)
    streams = {}
    results = []
    write_backs = []
    for burst in sorted(bursts, key=lambda item: item.start_sample):
        key = (burst.bin, burst.narrow)
        if key not in streams:
            coefficients = rrc_sets[1] if burst.narrow else rrc_sets[0]
            streams[key] = matched_filter(bins[:, burst.bin], coefficients)
        start_taps = stored.get(burst.modem, initial_taps())
        earlier = [item for item in write_backs if item[1] == burst.modem and item[0] < burst.start_sample]
        if earlier:
            start_taps = max(earlier, key=lambda item: item[0])[2]
        result = demodulate(streams[key], burst, loops, start_taps, delay)
        write_backs.append((burst.end_sample, burst.modem, result.taps))
        results.append(result)
    for end, modem, taps in sorted(write_backs, key=lambda item: item[0]):
        stored[modem] = taps
    return results


# decision words

SYMBOLS_PER_WORD = {0: 8, 1: 6, 2: 4}
BITS_PER_SYMBOL = {0: 2, 1: 4, 2: 6}


def decision_words(burst, payload_bits):
    """Start, data and end words of a burst whose symbols were all delivered."""
    channel_field = burst.channel << 27
    words = [(0b01 << 30) | channel_field | (burst.modulation << 25) | (burst.modem << 16) | burst.payload]
    per_word = SYMBOLS_PER_WORD[burst.modulation]
    width = BITS_PER_SYMBOL[burst.modulation]
    for first in range(0, len(payload_bits), per_word):
        group = payload_bits[first:first + per_word]
        data = 0
        for position, bits in enumerate(group):
            data |= int(bits) << (width * position)
        words.append((0b10 << 30) | channel_field | ((len(group) - 1) << 24) | data)
    words.append((0b11 << 30) | channel_field | len(payload_bits))
    return words
