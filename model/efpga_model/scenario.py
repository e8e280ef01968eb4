"""Fabric timeline of a run and the records that the testbench reads."""

import numpy as np

from .fabric import CLAMP, LOAD, LOAD_ENABLE, RELEASE, Compiled, Fabric
from .params import REGIONS, USER_BITS
from .topology import marker_bit, region_bits

# Window rows before F1, rows used to find F1, and the first driven row
PRE = 4
LOCATE_ROWS = 12
DRIVE_START = 48
LOCATE_RANGE = 40

RECORD_WINDOW = 1
RECORD_GAP = 2
RECORD_USER_IN = 3
RECORD_END = 4

ALL_BITS = (1 << USER_BITS) - 1


class ScenarioError(Exception):
    pass


class Swap:
    def __init__(self, mask, gap, length, drive, drive_start, compiled, running, release_visible, name):
        self.mask = mask
        self.gap = gap
        self.length = length
        self.drive = list(drive)
        self.drive_start = drive_start
        self.compiled = compiled
        self.running = running
        self.release_visible = release_visible
        self.name = name


class FabricReset:
    def __init__(self, gap, hold, in_window):
        self.gap = gap
        self.hold = hold
        self.in_window = in_window


class End:
    def __init__(self, gap):
        self.gap = gap


def bits_to_int(row):
    value = 0
    for bit in np.flatnonzero(row):
        value |= 1 << int(bit)
    return value


def int_to_bits(value):
    return np.array([(value >> b) & 1 for b in range(USER_BITS)], dtype=np.uint8)


class Scenario:
    # The testbench cannot know on which fabric edge a swap starts, because
    # the clocks are asynchronous. A scenario is therefore simulated for
    # several samples, each with its own draw of the uncertain gaps, and an
    # expected bit is kept only where all samples agree. A window is
    # anchored on the swap's first clamp edge F1, which the testbench finds
    # by matching the window's first rows against user_out.

    def __init__(self, params, name, user_in, samples=32, seed=1):
        self.params = params
        self.name = name
        self.user_in = user_in
        self.samples = samples
        self.seed = seed
        self.events = []
        self.shadow = [None] * REGIONS
        self.running = set()
        self.cache = {}

    def compiled(self, config):
        key = id(config)
        if key not in self.cache:
            self.cache[key] = (config, Compiled(config, self.params))
        return self.cache[key][1]

    def load(self, region, config):
        self.shadow[region] = config

    def swap(self, mask, gap, length, drive=(), release_visible=False, name="", drive_start=DRIVE_START,
             marked=True):
        compiled = {}
        for r in range(REGIONS):
            if mask >> r & 1:
                if self.shadow[r] is None:
                    raise ScenarioError(f"{self.name}: region {r} swapped with an empty shadow plane")
                compiled[r] = self.compiled(self.shadow[r])
        if drive and drive_start + len(drive) + 2 > length - PRE:
            raise ScenarioError(f"{self.name}: window {name} too short for its drive")

        # Marker checks only apply to designs that hold the marker link
        running = sorted(r for r in compiled if r in self.running) if marked else []
        self.events.append(Swap(mask, gap, length, drive, drive_start, compiled, running, release_visible, name))
        self.running |= set(compiled)

    def fabric_reset(self, gap, hold, in_window=False):
        self.events.append(FabricReset(gap, hold, in_window))
        self.running = set()

    def end(self, gap):
        self.events.append(End(gap))

    # Timing draws

    def _draw(self, rng, span, sample):
        # Short spans are covered value by value, long ones at both ends and at random
        low, high = span
        if high - low < self.samples:
            return low + sample % (high - low + 1)
        if sample < 2:
            return (low, high)[sample]
        return int(rng.integers(low, high + 1))

    def _timelines(self, rng):
        timelines = []
        for s in range(self.samples):
            anchor = 0
            last_clamp = None
            line = []
            for event in self.events:
                if isinstance(event, Swap):
                    clamp = anchor + self._draw(rng, event.gap, s)
                    line.append(("swap", clamp))
                    anchor = last_clamp = clamp
                elif isinstance(event, FabricReset):
                    base = last_clamp if event.in_window else anchor
                    first_edge = base + self._draw(rng, event.gap, s)
                    # The reset reaches the registers on the first, second or third edge
                    start = first_edge + s % 3
                    hold = self._draw(rng, event.hold, s)
                    line.append(("reset", first_edge, start, start + hold))
                    anchor = start + hold
                else:
                    line.append(("end", anchor + self._draw(rng, event.gap, s)))
            timelines.append(line)
        return timelines

    # Simulation

    def simulate(self):
        rng = np.random.default_rng(self.seed)
        timelines = self._timelines(rng)
        horizon = max(line[-1][1] for line in timelines) + 1
        S = self.samples

        user_in = np.tile(int_to_bits(self.user_in), (S, horizon, 1))
        events = [dict() for _ in range(S)]
        resets = {}
        for s, line in enumerate(timelines):
            for event, entry in zip(self.events, line):
                if entry[0] == "swap":
                    clamp = entry[1]
                    for offset, step in enumerate((CLAMP, LOAD_ENABLE, LOAD, RELEASE)):
                        for r, compiled in event.compiled.items():
                            events[s].setdefault(clamp + offset, []).append((s, r, step, compiled))
                    # Each value holds for one cycle, and the last until the next drive
                    first = clamp + event.drive_start
                    for t, value in enumerate(event.drive):
                        last = first + t + 1 if t + 1 < len(event.drive) else horizon
                        user_in[s, first + t:last] = int_to_bits(value)
                elif entry[0] == "reset":
                    for n in range(entry[2], entry[3]):
                        resets.setdefault(n, []).append(s)

        fabric = Fabric(self.params, S, rng)
        user_out = np.zeros((S, horizon, USER_BITS), dtype=np.uint8)
        for n in range(horizon):
            step_events = []
            for s in range(S):
                step_events += events[s].get(n, [])
            user_out[:, n] = fabric.step(user_in[:, n], step_events, resets.get(n, []))
        self.timelines = timelines
        self.user_out = user_out
        return user_out

    # Records

    def records(self):
        self.simulate()
        out = [("user_in", self.user_in)]
        gap_start = [0] * self.samples
        stats = []
        for index, event in enumerate(self.events):
            entries = [line[index] for line in self.timelines]
            if isinstance(event, Swap):
                clamps = [e[1] for e in entries]
                out.append(self._gap(gap_start, [c - PRE for c in clamps]))
                window = self._window(event, index, clamps)
                out.append(window)
                stats.append((event.name, window[3]))
                gap_start = [c - PRE + event.length for c in clamps]
            elif isinstance(event, FabricReset):
                if not event.in_window:
                    out.append(self._gap(gap_start, [e[1] for e in entries]))
                    gap_start = [e[1] + 2 for e in entries]
            else:
                out.append(self._gap(gap_start, [e[1] for e in entries]))
        out.append(("end",))
        return out, stats

    def _gap(self, starts, ends):
        steady = np.ones(USER_BITS, dtype=bool)
        toggle = np.ones(USER_BITS, dtype=bool)
        reference = None
        lengths = [max(end - start, 0) for start, end in zip(starts, ends)]
        for s in range(self.samples):
            segment = self.user_out[s, max(starts[s], 0):max(ends[s], 0)]
            if len(segment) == 0:
                continue
            constant = np.all(segment == segment[0], axis=0)
            if reference is None:
                reference = segment[0]
            steady &= constant & (segment[0] == reference)
            if len(segment) > 1:
                toggle &= np.all(segment[1:] != segment[:-1], axis=0)
        if reference is None:
            reference = np.zeros(USER_BITS, dtype=np.uint8)
        return ("gap", bits_to_int(steady), bits_to_int(reference * steady), bits_to_int(toggle),
                min(lengths), max(lengths))

    def _window(self, event, index, clamps):
        S, length = self.samples, event.length
        rows = np.stack([self.user_out[s, c - PRE:c - PRE + length] for s, c in enumerate(clamps)])
        if rows.shape[1] != length or min(clamps) < PRE:
            raise ScenarioError(f"{self.name}: window {event.name} runs off the simulated time")
        checked = np.all(rows == rows[0], axis=0)
        expected = rows[0] * checked
        self._check_locates(event, clamps, checked, expected)
        self._check_markers(event, index, clamps)
        if event.release_visible:
            self._check_release(event, clamps)
        entries = [(bits_to_int(checked[t]), bits_to_int(expected[t])) for t in range(length)]
        coverage = float(checked.mean())
        return ("window", entries, list(event.drive), coverage, event.drive_start)

    def _check_locates(self, event, clamps, checked, expected):
        rows = PRE + LOCATE_ROWS
        mask, value = checked[:rows], expected[:rows]
        for s, clamp in enumerate(clamps):
            trace = self.user_out[s]
            for candidate in range(clamp - LOCATE_RANGE, clamp + LOCATE_RANGE + 1):
                if candidate == clamp or candidate < PRE or candidate - PRE + rows > len(trace):
                    continue
                if not np.any((trace[candidate - PRE:candidate - PRE + rows] ^ value) & mask):
                    raise ScenarioError(
                        f"{self.name}: window {event.name} also matches {candidate - clamp:+d} cycles away")

    def _check_markers(self, event, index, clamps):
        for r in event.running:
            bit = marker_bit(r)
            for s, clamp in enumerate(clamps):
                low, high = self._quiet_span(index, r, s, clamp)
                for n in range(max(low, clamp - 24), min(high, clamp + 25)):
                    want = 1 if clamp + 1 <= n <= clamp + 3 else 0
                    if self.user_out[s, n, bit] != want:
                        raise ScenarioError(
                            f"{self.name}: window {event.name} region {r} marker is "
                            f"{self.user_out[s, n, bit]} at F1{n - clamp:+d}")

    def _quiet_span(self, index, region, s, clamp):
        """Cycles around a swap in which no other event touches the region."""
        line = self.timelines[s]
        low, high = 0, self.user_out.shape[1]
        for other, (event, entry) in enumerate(zip(self.events, line)):
            if other == index:
                continue
            if entry[0] == "swap" and region in event.compiled:
                if entry[1] < clamp:
                    low = max(low, entry[1] + 4)
                else:
                    high = min(high, entry[1] + 1)
            elif entry[0] == "reset":
                if entry[2] < clamp:
                    low = max(low, entry[3])
                else:
                    high = min(high, entry[1])
        return low, high

    def _check_release(self, event, clamps):
        for r in event.compiled:
            bits = region_bits(r)
            for s, clamp in enumerate(clamps):
                before = self.user_out[s, clamp + 1:clamp + 4][:, bits]
                after = self.user_out[s, clamp + 4][bits]
                if np.any(before) or not np.any(after):
                    raise ScenarioError(f"{self.name}: window {event.name} region {r} release not visible")


def write_records(path, records, header):
    """Write records as 192-bit words for $readmemh."""
    lines = [f"// {line}" for line in header]

    def word(high, low):
        lines.append(f"{high:024x}{low:024x}")

    for record in records:
        kind = record[0]
        if kind == "user_in":
            word(RECORD_USER_IN << 88, 0)
            word(0, record[1])
        elif kind == "gap":
            word(RECORD_GAP << 88, (record[5] << 32) | record[4])
            word(record[1], record[2])
            word(0, record[3])
        elif kind == "window":
            entries, drive, start = record[1], record[2], record[4]
            word(RECORD_WINDOW << 88, (len(drive) << 64) | (start << 32) | len(entries))
            for mask, value in entries:
                word(mask, value)
            for value in drive:
                word(0, value)
        else:
            word(RECORD_END << 88, 0)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(lines) - len(header)
