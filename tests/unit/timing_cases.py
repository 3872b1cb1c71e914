#!/usr/bin/env python3
"""Stimulus and expected steps of tests/unit/timing_tb.sv.

Each channel's interpolants are built as a sequence of bursts, then the
channels are interleaved at the front end's sample spacing. The expected
steps come from the Gardner error, its rounding and limit, and the slip cut,
worked out below on the interleaved stimulus in time order.
"""

import argparse
import fractions
import math
import pathlib
import random

ROOT = pathlib.Path(__file__).resolve().parents[2]

CHANNELS = 4
POINT_MIN = -4096
POINT_MAX = 4095
STEP_LIMIT = 1023
SLIP_LIMIT = 16 * 256
GAINS = 16

# cycles from an interpolant to its step, and the spacing rules of the samples
STEP_DELAY = 6
# The detector takes timing_gain in the cycle after the products, three
# cycles after the interpolant, and the step keeps that gain (plan, "Front
# end": the gain travels with the step)
GAIN_TAKEN = 3
SAMPLE_SPACING = 4
CHANNEL_SPACING = 17
START_CYCLE = 20
GROUP_GAP = 40

# The error reaches 2 * 8191 * 4096 at most. Any point can be followed by
# one with an error up to 2 * 4096 * 4096; a larger one needs its previous
# point chosen with it, so it goes first in a burst.
LARGEST_ERROR = 60_000_000
FREE_ERROR = 30_000_000

EVENT_MID = 1
EVENT_ON = 2
EVENT_BROKEN = 3

# half a symbol in quarter samples, at 2.5 and 5 samples a symbol
HALF_WIDE = 5
HALF_NARROW = 10

# low ten bits of the slips that are driven to each limit
SLIP_PATTERNS = (0x001, 0x155, 0x2AA, 0x3FE, 0x3FF)


# Gardner step, rounding and slip cut
def gardner_error(point, previous, middle):
    return sum((point[i] - previous[i]) * middle[i] for i in range(2))


def rounded_step(error, gain):
    shift = 10 + gain
    step = -((error + (1 << (shift - 1))) >> shift)
    return max(-STEP_LIMIT, min(STEP_LIMIT, step))


def slip_cut(step, slip):
    return max(-SLIP_LIMIT - slip, min(SLIP_LIMIT - slip, step))


def error_for_step(step, gain):
    """An error whose rounded step is exactly step."""
    return -step << (10 + gain)


# points with an exact error
def bezout(x, y):
    """a and b with a * x + b * y == gcd(x, y), for x and y not both zero."""
    if y == 0:
        return (1 if x > 0 else -1), 0
    a, b = bezout(y, x % y)
    return b, a - (x // y) * b


def solve(error, previous, rng):
    """Middle and on-time points whose Gardner error against previous is error.

    With previous None the previous on-time point is chosen too. The middle is
    drawn, then the difference is taken from the line of exact solutions
    inside the range that the points allow.
    """
    needed = abs(error) // (2 * 8191) + 1
    scales = [s for s in (64, 512, 2048, 4096) if s >= needed] or [4096]
    for _ in range(100000):
        scale = rng.choice(scales)
        middle = (rng.randint(-scale, scale - 1), rng.randint(-scale, scale - 1))
        divisor = math.gcd(*middle)
        if divisor == 0 or error % divisor:
            continue
        a, b = bezout(middle[0], middle[1])
        if a * middle[0] + b * middle[1] != divisor:
            a, b = -a, -b
        base = (a * (error // divisor), b * (error // divisor))
        direction = (middle[1] // divisor, -middle[0] // divisor)

        if previous is None:
            low = (POINT_MIN - POINT_MAX,) * 2
            high = (POINT_MAX - POINT_MIN,) * 2
        else:
            low = tuple(POINT_MIN - p for p in previous)
            high = tuple(POINT_MAX - p for p in previous)

        k_low = -math.inf
        k_high = math.inf
        feasible = True
        for i in range(2):
            if direction[i] == 0:
                feasible = feasible and low[i] <= base[i] <= high[i]
                continue
            ends = sorted((fractions.Fraction(low[i] - base[i], direction[i]),
                           fractions.Fraction(high[i] - base[i], direction[i])))
            k_low = max(k_low, math.ceil(ends[0]))
            k_high = min(k_high, math.floor(ends[1]))
        if not feasible or k_low > k_high:
            continue
        if k_low == -math.inf:
            k_low, k_high = -4, 4
        k = rng.randint(k_low, min(k_high, k_low + 64))
        difference = (base[0] + k * direction[0], base[1] + k * direction[1])

        chosen = previous
        if chosen is None:
            chosen = tuple(rng.randint(max(POINT_MIN, POINT_MIN - d), min(POINT_MAX, POINT_MAX - d))
                           for d in difference)
        point = (chosen[0] + difference[0], chosen[1] + difference[1])
        assert all(POINT_MIN <= v <= POINT_MAX for v in point + chosen)
        assert gardner_error(point, chosen, middle) == error
        return chosen, middle, point
    raise SystemExit(f"no points give the error {error}")


def random_point(rng):
    if rng.random() < 0.3:
        return rng.randint(POINT_MIN, POINT_MAX), rng.randint(POINT_MIN, POINT_MAX)
    level = rng.choice((512, 829, 1200))
    return tuple(max(POINT_MIN, min(POINT_MAX, rng.choice((-1, 1)) * level + rng.randint(-200, 200)))
                 for _ in range(2))


class Channel:
    """One channel's samples in order, and the slip that its steps leave."""

    def __init__(self, number, gain, rng, narrow=False):
        self.number = number
        self.gain = gain
        self.rng = rng
        self.half = HALF_NARROW if narrow else HALF_WIDE
        self.position = 0
        self.samples = []
        self.previous = None
        self.slip = 0
        self.steps = []

    def add(self, kind, point, tag, first=False, last=False, timing=False, next_sample=False):
        if next_sample:
            self.position = 4 * len(self.samples)
        else:
            self.position += self.half
        while len(self.samples) < self.position // 4:
            self.samples.append(None)
        self.samples.append({"kind": kind, "point": point, "first": first, "last": last, "timing": timing,
                             "tag": tag})

    def idle(self, samples):
        self.samples.extend([None] * samples)
        self.position = 4 * len(self.samples)

    def burst(self, errors, tag, next_sample=False, broken=False):
        """A burst whose on-time symbols between the first and the last take these
        errors (None for random points). A broken burst ends on a broken sample
        in place of its last symbol."""
        if errors and errors[0] is not None:
            first, _, _ = solve(errors[0], None, self.rng)
        else:
            first = random_point(self.rng)
        self.add(EVENT_ON, first, tag, first=True, next_sample=next_sample)
        self.previous = first
        self.slip = 0

        for error in errors:
            if error is None:
                middle = random_point(self.rng)
                point = random_point(self.rng)
            else:
                _, middle, point = solve(error, self.previous, self.rng)
            self.add(EVENT_MID, middle, tag)
            self.add(EVENT_ON, point, tag, timing=True)
            step = slip_cut(rounded_step(gardner_error(point, self.previous, middle), self.gain), self.slip)
            self.slip += step
            self.steps.append(step)
            self.previous = point

        if broken:
            self.add(EVENT_BROKEN, random_point(self.rng), tag, last=True)
            return
        self.add(EVENT_MID, random_point(self.rng), tag)
        self.previous = random_point(self.rng)
        self.add(EVENT_ON, self.previous, tag, last=True)

    def walk(self, steps, tag, next_sample=False):
        """A burst that asks for these steps before any cut. Returns the steps taken."""
        self.burst([error_for_step(s, self.gain) for s in steps], tag, next_sample=next_sample)
        return self.steps[-len(steps):]


# directed groups
def approach(target):
    """Steps from a cleared slip to target, none of them cut."""
    sign = 1 if target >= 0 else -1
    steps = [sign * STEP_LIMIT] * (abs(target) // STEP_LIMIT)
    if abs(target) % STEP_LIMIT:
        steps.append(sign * (abs(target) % STEP_LIMIT))
    return steps


def slip_steps(target):
    """Steps that hold the slip at target, then push past the limit on its side in
    every way: a full step, the exact room, one more than the room, one less, and
    steps at the limit and back toward zero."""
    sign = 1 if target >= 0 else -1
    room = SLIP_LIMIT - abs(target)
    steps = approach(target)
    steps += [sign * STEP_LIMIT, -sign * room]
    steps += [sign * room, -sign * room]
    steps += [sign * (room + 1), -sign * room]
    if room > 0:
        steps += [sign * (room - 1), sign * STEP_LIMIT]
    steps += [sign * 5000, sign * 1, 0, -sign * STEP_LIMIT, sign * STEP_LIMIT, -sign * 2, sign * 3]
    return steps, room


def slip_group(rng):
    targets = [SLIP_LIMIT]
    targets += [3 * 1024 + p for p in SLIP_PATTERNS]
    targets += [-SLIP_LIMIT]
    targets += [-SLIP_LIMIT + p for p in SLIP_PATTERNS]
    channels = [Channel(c, 0, rng, narrow=(c == 3)) for c in range(CHANNELS)]
    for index, target in enumerate(targets):
        channel = channels[index % CHANNELS]
        steps, room = slip_steps(target)
        tag = f"slip_{target & 0x3FFF:04x}"
        taken = channel.walk(steps, tag, next_sample=bool(channel.samples))
        reached = sum(taken[:len(approach(target))])
        assert reached == target, f"{tag}: slip {reached}"
        sign = 1 if target >= 0 else -1
        assert taken[len(approach(target))] == sign * room, f"{tag}: full step not cut to the room"
        assert channel.slip != 0

    # A burst right after one that ended at a limit starts from a cleared slip.
    for channel in channels:
        sign = 1 if channel.slip > 0 else -1
        taken = channel.walk([sign * STEP_LIMIT] * 5, "clear", next_sample=True)
        assert taken == [sign * STEP_LIMIT] * 4 + [sign * (SLIP_LIMIT - 4 * STEP_LIMIT)], taken
        taken = channel.walk([-sign * STEP_LIMIT] * 5, "clear", next_sample=True)
        assert taken[0] == -sign * STEP_LIMIT
    return 0, channels, len(targets)


def rounding_group(gain, rng):
    """Errors exactly at the rounding half, one below it and just below the next,
    for positive and negative steps, at one gain."""
    shift = 10 + gain
    half = 1 << (shift - 1)
    errors = []
    for m in range(-STEP_LIMIT - 2, STEP_LIMIT + 3):
        exact = m * (1 << shift) - half
        if abs(exact) > LARGEST_ERROR or abs(exact + (1 << shift) - 1) > LARGEST_ERROR:
            continue
        if abs(m) > 4 and abs(m) < STEP_LIMIT - 2 and rng.random() > 8 / STEP_LIMIT:
            continue
        errors += [exact, exact - 1, exact + (1 << shift) - 1]
    errors += [-1, 0, 1, half - 1, -half, -half - 1, -half + 1]
    errors = [e for e in errors if abs(e) <= LARGEST_ERROR]
    large = [e for e in errors if abs(e) > FREE_ERROR]
    errors = [e for e in errors if abs(e) <= FREE_ERROR]
    rng.shuffle(errors)
    bursts = [[e] for e in large]
    for index in range(0, len(errors), 6):
        bursts.append(errors[index:index + 6])
    channels = [Channel(c, gain, rng, narrow=(c == gain % CHANNELS)) for c in range(CHANNELS)]
    for index, burst in enumerate(bursts):
        channels[index % CHANNELS].burst(burst, f"half_g{gain}", next_sample=rng.random() < 0.5)
    return gain, channels, len(large) + len(errors)


def random_group(gain, rng, bursts):
    channels = [Channel(c, gain, rng, narrow=rng.random() < 0.3) for c in range(CHANNELS)]
    for channel in channels:
        channel.idle(rng.randint(0, 3))
        for _ in range(bursts):
            length = rng.choice((1, 2, 3, rng.randint(4, 40)))
            drift = rng.random() < 0.25
            sign = rng.choice((1, -1))
            errors = []
            for _ in range(max(0, length - 2)):
                error = None
                if drift:
                    error = error_for_step(rng.randint(400, 1023), gain) * rng.choice((1, 1, 3)) * sign
                errors.append(error if error is None or abs(error) <= FREE_ERROR else None)
            if rng.random() < 0.05:
                channel.add(EVENT_BROKEN, random_point(rng), f"random_g{gain}", first=True, last=True)
                continue
            broken = length > 2 and rng.random() < 0.15
            channel.burst(errors, f"random_g{gain}", next_sample=rng.random() < 0.3, broken=broken)
            channel.idle(rng.choice((0, 0, 1, 4)))
    return gain, channels


def gain_group(rng, bursts):
    """Bursts of random points on every channel; the gain is written on its own
    in any cycle of the group (gain_writes), so that writes fall between each
    error and its step."""
    channels = [Channel(c, 0, rng, narrow=rng.random() < 0.3) for c in range(CHANNELS)]
    for channel in channels:
        channel.idle(rng.randint(0, 3))
        for _ in range(bursts):
            length = rng.choice((3, 4, rng.randint(5, 30)))
            channel.burst([None] * (length - 2), "gain_writes", next_sample=rng.random() < 0.3)
            channel.idle(rng.choice((0, 0, 1, 4)))
    return None, channels


def gain_writes(records, rng):
    """Writes of timing_gain, (cycle, gain) in cycle order: each record's own
    gain on its cycle, and in the gain group a new gain in about every other
    cycle from its first record to its last, which the group's records then
    carry. Gains 2 to 9 give distinct steps from the group's errors; 0, 1 and
    15 come in too."""
    spans = {}
    for index, record in enumerate(records):
        if record[1] is None:
            first, last = spans.get(None, (index, index))
            spans[None] = (min(first, index), max(last, index))
    writes = []
    if None in spans:
        first, last = spans[None]
        start, end = records[first][0], records[last][0] + STEP_DELAY
        gain = 5
        for cycle in range(start, end + 1):
            if cycle == start or rng.random() < 0.5:
                gain = rng.choice((0, 1, 15) + tuple(range(2, 10)) * 3)
                writes.append((cycle, gain))
    out = []
    for record in records:
        if record[1] is None:
            record = (record[0], gain_at(writes, record[0])) + record[2:]
        out.append(record)
    timeline = dict(writes)
    # every record writes its gain on its own cycle too, so the timeline is
    # the union
    merged = dict((r[0], r[1]) for r in out)
    merged.update(timeline)
    return out, sorted(merged.items())


def gain_at(writes, cycle):
    """The gain at the unit's pin in a cycle: the last write at or before it."""
    gain = 0
    for write_cycle, value in writes:
        if write_cycle > cycle:
            break
        gain = value
    return gain


# interleaving at the sample spacing
def interleave(groups, rng):
    """Records (cycle, gain, channel, kind, first, last, timing, re, im, tag) of
    every group in turn, each channel's samples at least CHANNEL_SPACING cycles
    apart and any two at least SAMPLE_SPACING apart."""
    records = []
    cycle = START_CYCLE
    for gain, channels in groups:
        ready = {c.number: cycle + rng.randint(0, 8) for c in channels}
        pending = {c.number: list(c.samples) for c in channels if c.samples}
        last = cycle - SAMPLE_SPACING
        while pending:
            earliest = min(ready[n] for n in pending)
            candidates = [n for n in pending if ready[n] == earliest]
            number = rng.choice(candidates)
            time = max(ready[number], last + SAMPLE_SPACING + rng.choice((0, 0, 0, 1, 2)))
            sample = pending[number].pop(0)
            if not pending[number]:
                del pending[number]
            ready[number] = time + CHANNEL_SPACING + rng.choice((0, 4, 4, 5, 5, 5, 9))
            last = time
            if sample is not None:
                records.append((time, gain, number, sample["kind"], int(sample["first"]), int(sample["last"]),
                                int(sample["timing"]), sample["point"][0], sample["point"][1], sample["tag"]))
        cycle = last + GROUP_GAP
    return records


def check_spacing(records):
    last = {}
    previous = None
    for record in records:
        time, channel = record[0], record[2]
        assert previous is None or time - previous >= SAMPLE_SPACING
        assert channel not in last or time - last[channel] >= CHANNEL_SPACING
        previous = time
        last[channel] = time


# expected steps, from the stimulus alone
def expected_steps(records, writes):
    last = [(0, 0)] * CHANNELS
    middle = [(0, 0)] * CHANNELS
    slip = [0] * CHANNELS
    steps = []
    cut = 0
    for time, gain, channel, kind, first, _, timing, re, im, tag in records:
        point = (re, im)
        if kind == EVENT_MID:
            middle[channel] = point
        if kind != EVENT_ON:
            continue
        if first:
            slip[channel] = 0
        if timing:
            step = rounded_step(gardner_error(point, last[channel], middle[channel]),
                                gain_at(writes, time + GAIN_TAKEN))
            if slip_cut(step, slip[channel]) != step:
                cut += 1
            step = slip_cut(step, slip[channel])
            slip[channel] += step
            assert abs(slip[channel]) <= SLIP_LIMIT
            steps.append((time + STEP_DELAY, channel, step, tag))
        last[channel] = point
    return steps, cut


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", type=pathlib.Path, nargs="?", default=ROOT / "build" / "unit_timing")
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(args.seed)

    groups = []
    for gain in (2, 0, 5):
        groups.append(random_group(gain, rng, 10))
    gain, channels, targets = slip_group(rng)
    groups.append((gain, channels))
    halves = 0
    for gain in range(GAINS):
        gain, channels, count = rounding_group(gain, rng)
        groups.append((gain, channels))
        halves += count
    groups.append(random_group(1, rng, 6))
    groups.append(gain_group(rng, 6))

    records = interleave(groups, rng)
    check_spacing(records)
    records, writes = gain_writes(records, rng)
    steps, cut = expected_steps(records, writes)
    # steps of the gain group whose gain was written again between the
    # interpolant and the cycle that takes it, or between that cycle and the
    # step
    moved = sum(1 for r in records if r[9] == "gain_writes" and r[3] == EVENT_ON and r[6]
                and (gain_at(writes, r[0]) != gain_at(writes, r[0] + GAIN_TAKEN)
                     or gain_at(writes, r[0] + GAIN_TAKEN) != gain_at(writes, r[0] + STEP_DELAY)))
    assert moved >= 100, moved

    # Another channel's interpolant between a channel's mid-symbol and
    # on-time ones must leave that channel's middle point alone.
    crossed = [0] * CHANNELS
    for before, record in zip(records, records[1:]):
        if record[3] == EVENT_ON and record[6] and before[2] != record[2]:
            crossed[record[2]] += 1
    assert min(crossed) >= 50, crossed

    limited = sum(1 for s in steps if abs(s[2]) == STEP_LIMIT)
    negative = sum(1 for s in steps if s[2] < 0)
    narrowest = min(b[0] - a[0] for a, b in zip(records, records[1:]))
    print(f"{len(records)} interpolants, {len(steps)} steps ({negative} negative, {limited} at the step limit)")
    print(f"{targets} slips driven to a limit, {cut} steps cut by the slip limit, {halves} rounding cases")
    print(f"closest interpolants {narrowest} cycles apart, last step at cycle {steps[-1][0]}")
    print(f"steps right after another channel's interpolant: {crossed}")
    print(f"{len(writes)} gain writes, {moved} steps with the gain written again while in flight")

    with open(args.out / "timing_stimulus.txt", "w") as handle:
        print(f"records {len(records)}", file=handle)
        for record in records:
            print(" ".join(str(v) for v in record[:9]), file=handle)
    with open(args.out / "timing_expected.txt", "w") as handle:
        print(f"steps {len(steps)}", file=handle)
        for step in steps:
            print(" ".join(str(v) for v in step), file=handle)
    with open(args.out / "timing_gain.txt", "w") as handle:
        print(f"writes {len(writes)}", file=handle)
        for cycle, gain in writes:
            print(f"{cycle} {gain}", file=handle)
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
