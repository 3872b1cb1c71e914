#!/usr/bin/env python3
"""Stimulus and expected symbols of tests/unit/fe_tb.sv.

The bins come from the reference model: bursts at the converter
(model/channel.py), then the bank and FFT bit for bit (model/bank.py). The
expected symbols come from the fixed-point description below of bin_select
and chan_frontend, which is checked here against the model's own matched
filter and Farrow interpolator, against the PRBS and against the
transmitted constellation before anything is written.
"""

import argparse
import pathlib
import re
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import bank  # noqa: E402
import channel  # noqa: E402
import receiver  # noqa: E402
import rrc  # noqa: E402

TIME_MASK = (1 << 24) - 1
MARK_LEAD = 640
FRAME = 16
STORE_LIMIT = 4095
FILTER_LIMIT = 8191
POINT_LIMIT = 4095
SYM_LIMIT = 2047
STEP_LIMIT = 1023
SLIP_LIMIT = 16 * 256
Q_FLOOR = -(1 << 18)

# slice time of ADC sample 0, so that the 24-bit time wraps mid-run
BASE_TIME = (1 << 24) - 5000

CHANNELS = 4
BINS = (3, 7, 10, 10)
NARROW = (False, True, False, False)
PREAMBLE_LEN = 16
PREAMBLE_SEED = 0x5A
TIMING_GAIN = 2
CARRIER_GAIN = 6
CAR_CHANNEL = 2
CAR_ERROR = 40

# The flush falls before this frame. Burst E on channel 3 is then in
# progress, and burst F has its slot but no mark yet.
FLUSH_FRAME = 480
FRAMES = 680

# (name, channel, start tick, length, modulation, modem, timing offset, slot frame)
BURSTS = (
    ("A", 0, 300, 40, 1, 11, 0.0, 100),
    ("B", 0, 476, 48, 2, 12, 0.5, 200),
    ("C", 1, 340, 24, 0, 21, -1.0, 120),
    ("D", 2, 320, 40, 1, 31, 1.5, 110),
    ("E", 3, 560, 64, 0, 41, 0.0, 300),
    ("F", 1, 850, 20, 0, 22, 0.0, 470),
)


def package_sets(path=ROOT / "rtl" / "brx_rrc_pkg.sv"):
    """RRC sets as the RTL reads them, which must be the ones model/rrc.py gives."""
    text = path.read_text()
    taps = int(re.search(r"RRC_TAPS = (\d+);", text).group(1))
    sets = []
    for name in ("RRC_WIDE", "RRC_NARROW"):
        body = re.search(name + r" = \{(.*?)\};", text, re.S).group(1)
        values = [int(sign + digits) for sign, digits in re.findall(r"(-?)16'sd(\d+)", body)]
        sets.append(np.array(values[::-1], dtype=np.int64))
    model = rrc.coefficient_sets()
    for ours, theirs in zip(sets, model):
        if len(ours) != taps or not np.array_equal(ours, theirs):
            raise SystemExit(f"{path} does not hold the sets of model/rrc.py; run model/rrc.py first")
    return sets


WIDE, NARROW_SET = package_sets()
TAPS = len(WIDE)


def first_instant_lead():
    """From a burst's start to its first instant, in samples and 1/256 sample, as fe_context keeps it."""
    return 63 + 8 * (TAPS - 1) + 32, 130


def quarter_table():
    index = np.arange(257)
    return np.round(2048 * np.sin(2 * np.pi * index / 1024)).astype(np.int64)


QUARTER = quarter_table()


def sine(index):
    index &= 1023
    offset = 256 - (index & 255) if index & 256 else index & 255
    magnitude = int(QUARTER[offset])
    return -magnitude if index & 512 else magnitude


def limit(value, bound):
    return max(-bound - 1, min(bound, value))


def signed24(value):
    value &= TIME_MASK
    return value - (1 << 24) if value & (1 << 23) else value


class Channel:
    """Front-end state of one channel, as the RTL keeps it."""

    def __init__(self, number, narrow, coefficients):
        self.number = number
        self.narrow = narrow
        self.coefficients = coefficients
        self.line = np.zeros((len(coefficients), 2), dtype=np.int64)
        self.history = [(0, 0)] * 3
        self.current = None
        self.queued = None
        self.step = None
        self.last = (0, 0)
        self.middle = (0, 0)
        self.phase = 0
        self.frequency = 0
        self.slip = 0
        self.timing_total = {}

    def filter(self, value):
        self.line = np.roll(self.line, 1, axis=0)
        self.line[0] = (limit(int(value.real), STORE_LIMIT), limit(int(value.imag), STORE_LIMIT))
        accumulator = (self.coefficients[:, None] * self.line).sum(axis=0) + (1 << 14)
        return limit(int(accumulator[0]) >> 15, FILTER_LIMIT), limit(int(accumulator[1]) >> 15, FILTER_LIMIT)

    def interpolate(self, newest, mu):
        """Cubic Lagrange weights in Q1.14 from mu in 1/1024, as fe_farrow forms them."""
        position = mu << 4
        square = (mu * mu) >> 6
        cube = (square * mu) >> 10
        sixth = ((cube - position) * 10923) >> 16
        weights = (((square - position) >> 1) - sixth, (1 << 14) - square + 3 * sixth,
                   ((square + position) >> 1) - 3 * sixth, sixth)
        samples = (self.history[2], self.history[1], self.history[0], newest)
        result = []
        for part in range(2):
            total = sum(w * x[part] for w, x in zip(weights, samples)) + (1 << 13)
            result.append(limit(total >> 14, POINT_LIMIT))
        return tuple(result)

    def derotate(self, point, first):
        if first:
            self.phase = 0
            self.frequency = 0
        used = self.phase
        self.phase = (self.phase + self.frequency) & 0xFFFF
        index = ((used + 32) & 0xFFFF) >> 6
        cosine = sine(index + 256)
        sine_value = sine(index)
        real = point[0] * cosine + point[1] * sine_value
        imag = point[1] * cosine - point[0] * sine_value
        return limit((real + 1024) >> 11, SYM_LIMIT), limit((imag + 1024) >> 11, SYM_LIMIT)

    def carrier(self, error):
        scaled = error << 8
        proportional = (scaled >> CARRIER_GAIN) & 0xFFFF
        integral = (scaled >> (CARRIER_GAIN + 6)) & 0xFFFF
        self.frequency = (self.frequency + integral) & 0xFFFF
        self.phase = (self.phase + proportional + integral) & 0xFFFF

    def gardner(self, point):
        error = sum((point[part] - self.last[part]) * self.middle[part] for part in range(2))
        shift = TIMING_GAIN + 10
        step = max(-STEP_LIMIT, min(STEP_LIMIT, -((error + (1 << (shift - 1))) >> shift)))
        step = max(-SLIP_LIMIT - self.slip, min(SLIP_LIMIT - self.slip, step))
        self.slip += step
        return step


def new_context(burst, frame_time):
    lead, fraction = first_instant_lead()
    distance = max(signed24(burst["start"] - frame_time) + lead, -1024)
    return {
        "burst": burst,
        "q": distance * 256 + fraction,
        "started": False,
        "on_next": True,
        "remaining": burst["length"],
        "train": PREAMBLE_LEN,
        "prbs": PREAMBLE_SEED,
        "symbols": 0,
    }


def run_front_end(bins, bursts):
    """Symbols of every channel in the order the RTL gives them per channel."""
    channels = [Channel(c, NARROW[c], NARROW_SET if NARROW[c] else WIDE) for c in range(CHANNELS)]
    pending = [None] * CHANNELS
    slots = {}
    for burst in bursts:
        slots.setdefault(burst["slot_frame"], []).append(burst)
    output = [[] for _ in range(CHANNELS)]
    points = [[] for _ in range(CHANNELS)]

    for frame in range(bins.shape[0]):
        for burst in slots.get(frame - 1, []):
            assert pending[burst["channel"]] is None, "slot handed over before the mark"
            pending[burst["channel"]] = burst
        frame_time = (BASE_TIME + FRAME * frame + FRAME - 1) & TIME_MASK
        for number, state in enumerate(channels):
            broken = frame == FLUSH_FRAME
            first = None
            burst = pending[number]
            if burst is not None and signed24(frame_time - burst["start"] + MARK_LEAD) >= 0:
                first = burst
                pending[number] = None

            filtered = state.filter(bins[frame, BINS[number]])

            # schedule, as fe_context decides it
            event = None
            current = state.current
            if current is not None:
                apply = state.step is not None and current["on_next"]
                q = current["q"] - 4096 + (state.step if apply else 0)
                if apply:
                    state.step = None
                    total = state.timing_total
                    total[current["burst"]["name"]] = total.get(current["burst"]["name"], 0) + q - (current["q"] - 4096)
            if state.queued is not None:
                state.queued["q"] = max(state.queued["q"] - 4096, Q_FLOOR)

            finish = False
            if broken:
                if current is not None:
                    event = ("broken", not current["started"], current)
                state.current = None
                state.queued = None
            elif current is not None:
                if q < 4096:
                    mu = 0 if q < 0 else (q >> 2) & 0x3FF
                    kind = "on" if current["on_next"] else "mid"
                    half = 40 * 256 if state.narrow else 20 * 256
                    current["q"] = q + half
                    current["on_next"] = not current["on_next"]
                    event = (kind, mu, current)
                    if kind == "on":
                        finish = current["remaining"] <= 1
                        current["remaining"] -= 1
                else:
                    current["q"] = q
            if first is not None:
                if state.current is not None and not finish:
                    state.queued = new_context(first, frame_time)
                else:
                    state.current = new_context(first, frame_time)
                    state.step = None
            elif finish:
                state.current = state.queued
                state.queued = None
                if state.current is not None:
                    state.step = None

            # interpolator, derotator and timing detector
            if event is not None and event[0] == "broken":
                context = event[2]
                burst = context["burst"]
                length = burst["length"] if event[1] else 0
                output[number].append((number, int(event[1]), 1, 1, 0, 0, burst["modem"], burst["modulation"],
                                       length, 0, 0, 0))
                points[number].append(None)
            elif event is not None:
                kind, mu, context = event
                point = state.interpolate(filtered, mu)
                if kind == "mid":
                    state.middle = point
                else:
                    burst = context["burst"]
                    first_symbol = not context["started"]
                    symbol = state.derotate(point, first_symbol)
                    if first_symbol:
                        state.slip = 0
                    if context["started"] and not finish:
                        state.step = state.gardner(point)
                    state.last = point
                    context["started"] = True
                    train = context["train"] > 0
                    reference = 0
                    if train:
                        state_bits = context["prbs"]
                        bit_i = ((state_bits >> 6) ^ (state_bits >> 5)) & 1
                        bit_q = ((state_bits >> 5) ^ (state_bits >> 4)) & 1
                        context["prbs"] = ((state_bits << 2) | (bit_i << 1) | bit_q) & 0x7F
                        context["train"] -= 1
                        reference = (bit_i << 1) | bit_q
                    length = burst["length"] if first_symbol else 0
                    output[number].append((number, int(first_symbol), int(finish), 0, int(train), reference,
                                           burst["modem"], burst["modulation"], length, symbol[0], symbol[1], 1))
                    points[number].append((burst["name"], context["symbols"], symbol))
                    context["symbols"] += 1
                    if number == CAR_CHANNEL:
                        state.carrier(CAR_ERROR)

            state.history = [filtered] + state.history[:2]
    return output, points, channels


def make_bursts(rng):
    bursts = []
    for name, number, tick, length, modulation, modem, offset, slot_frame in BURSTS:
        burst = channel.Burst(channel=number, bin=BINS[number], narrow=NARROW[number], start_tick=tick,
                              length=length, modem=modem, modulation=modulation, preamble_len=PREAMBLE_LEN,
                              preamble_seed=PREAMBLE_SEED, timing_offset=offset,
                              phase=float(rng.uniform(-np.pi, np.pi)))
        burst.draw(rng)
        bursts.append(burst)
    return bursts


def check(points, bursts, bins, channels):
    """The replica's symbols against the model, the PRBS and the constellation."""
    by_name = {name: burst for (name, *_), burst in zip(BURSTS, bursts)}
    delay = receiver.bank_delay() + receiver.rrc_delay(TAPS)
    report = []
    for number in range(CHANNELS):
        collected = {}
        for item in points[number]:
            if item is not None:
                collected.setdefault(item[0], []).append(item[2])
        for name, symbols in collected.items():
            burst = by_name[name]
            received = np.array([complex(*s) for s in symbols])
            sent = burst.slicer_points()
            count = len(received)
            if name != "E":
                assert count == burst.length, f"burst {name}: {count} symbols, not {burst.length}"

            # first two instants, before any timing step, against the model's interpolator
            stream = receiver.matched_filter(np.clip(bins[:, burst.bin].real, -8192, 8191)
                                             + 1j * np.clip(bins[:, burst.bin].imag, -8192, 8191),
                                             NARROW_SET if burst.narrow else WIDE)
            for k in range(1 if number == CAR_CHANNEL else 2):
                instant = burst.start_sample + k * burst.sps
                position = (instant - (FRAME - 1) + delay) / FRAME
                model = receiver.farrow(stream, position)
                assert abs(model - received[k]) < 3, f"burst {name} symbol {k}: {received[k]} against model {model:.1f}"

            # scale and quality against what was sent
            gain = np.vdot(sent[:count], received) / np.vdot(sent[:count], sent[:count])
            error = received - gain * sent[:count]
            mer = 10 * np.log10(np.sum(np.abs(gain * sent[:count]) ** 2) / np.sum(np.abs(error[8:]) ** 2))
            level = 20 * np.log10(abs(gain))
            assert abs(level) < 3.0, f"burst {name}: gain {level:.2f} dB"
            assert number == CAR_CHANNEL or mer > 20.0, f"burst {name}: MER {mer:.1f} dB"
            correction = channels[number].timing_total.get(name, 0) / 256
            report.append(f"burst {name}: {count} symbols, gain {level:+.2f} dB, MER {mer:.1f} dB, "
                          f"timing moved {correction:+.2f} samples (offset {burst.timing_offset:+.2f})")
    return report


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", type=pathlib.Path, nargs="?", default=ROOT / "build" / "fe")
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)

    bursts = make_bursts(rng)
    samples = channel.adc_samples(bursts, FRAMES * FRAME, rng, snr_db=40.0)
    bins = bank.fft_bins(bank.branch_outputs(samples)).astype(complex)

    described = []
    for (name, number, tick, length, modulation, modem, offset, slot_frame), burst in zip(BURSTS, bursts):
        described.append({"name": name, "channel": number, "start": (BASE_TIME + burst.start_sample) & TIME_MASK,
                          "length": length, "modulation": modulation, "modem": modem, "slot_frame": slot_frame})
    output, points, channels = run_front_end(bins, described)
    for line in check(points, bursts, bins, channels):
        print(line)

    # phase moved by the carrier error on its channel
    turned = [p for p in points[CAR_CHANNEL] if p is not None]
    sent = next(b for b in bursts if b.channel == CAR_CHANNEL).slicer_points()
    early = np.angle(np.vdot(sent[:4], [complex(*p[2]) for p in turned[:4]]))
    late = np.angle(np.vdot(sent[len(turned) - 4:len(turned)], [complex(*p[2]) for p in turned[-4:]]))
    turn = np.degrees(np.angle(np.exp(1j * (early - late))))
    print(f"channel {CAR_CHANNEL}: carrier error {CAR_ERROR} turned the symbols by {turn:.1f} degrees")
    assert turn > 20.0, "carrier error did not move the NCO"

    header = "// generated by tests/unit/fe_cases.py"
    used = sorted(set(BINS))
    with open(args.out / "fe_case.svh", "w") as handle:
        print(header, file=handle)
        print(f"localparam int FRAMES = {FRAMES};", file=handle)
        print(f"localparam int FLUSH_FRAME = {FLUSH_FRAME};", file=handle)
        print(f"localparam int USED_BINS = {len(used)};", file=handle)
        print(f"localparam int USED_BIN [USED_BINS] = '{{{', '.join(str(b) for b in used)}}};", file=handle)
        print(f"localparam int BIN_ORDER [17] = '{{{', '.join(str(b) for b in bank.BIN_ORDER)}}};", file=handle)
        bins_text = ", ".join(f"5'd{b}" for b in reversed(BINS))
        print(f"localparam logic [3:0][4:0] CHAN_BIN = {{{bins_text}}};", file=handle)
        narrow = sum(1 << c for c in range(CHANNELS) if NARROW[c])
        print(f"localparam logic [3:0] CHAN_NARROW = 4'd{narrow};", file=handle)
        print(f"localparam logic [6:0] PREAMBLE_LEN = 7'd{PREAMBLE_LEN};", file=handle)
        print(f"localparam logic [6:0] PREAMBLE_SEED = 7'd{PREAMBLE_SEED};", file=handle)
        print(f"localparam logic [3:0] TIMING_GAIN = 4'd{TIMING_GAIN};", file=handle)
        print(f"localparam logic [3:0] CARRIER_GAIN = 4'd{CARRIER_GAIN};", file=handle)
        print(f"localparam int CAR_CHANNEL = {CAR_CHANNEL};", file=handle)
        print(f"localparam int CAR_ERROR = {CAR_ERROR};", file=handle)
        print(f"localparam int GRANTS = {len(described)};", file=handle)
        rows = [f"'{{{b['slot_frame']}, {b['channel']}, {b['start']}, {b['length']}, {b['modem']}, {b['modulation']}}}"
                for b in described]
        print("localparam int GRANT [GRANTS][6] = '{", file=handle)
        print(",\n".join("  " + row for row in rows), file=handle)
        print("};", file=handle)

    with open(args.out / "fe_frames.txt", "w") as handle:
        for frame in range(FRAMES):
            frame_time = (BASE_TIME + FRAME * frame + FRAME - 1) & TIME_MASK
            values = " ".join(f"{int(bins[frame, b].real)} {int(bins[frame, b].imag)}" for b in used)
            print(f"{frame_time} {values}", file=handle)

    count = 0
    with open(args.out / "fe_expected.txt", "w") as handle:
        for number in range(CHANNELS):
            for row in output[number]:
                print(" ".join(str(v) for v in row), file=handle)
                count += 1
    print(f"wrote {args.out}: {FRAMES} frames, {count} symbols")


if __name__ == "__main__":
    main()
