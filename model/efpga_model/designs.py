"""Configurations for the test runs and the power virus."""

import itertools

import numpy as np

from .config import TileConfig, channel_sources, random_config
from .params import LINKS, LUTS, REGIONS, SOURCES
from .topology import NORTH, link, link_input_sources, user_output_sources

MARKER_LINK = link(NORTH, 7)
MARKER_LUT = 31
LINK_SOURCE_BASE = 32


class RouteError(Exception):
    pass


class Router:
    """Assigns switch selects so that chosen channel wires carry chosen sources."""

    def __init__(self, params, rng):
        self.params = params
        self.rng = rng
        self.select = [[None] * params.W for _ in range(3)]

    def _choices(self, stage, wire):
        fixed = self.select[stage][wire]
        if fixed is not None:
            return [fixed]
        options = [0, 1, 2, 3]
        self.rng.shuffle(options)
        return options

    def carries(self, wire):
        """Source on a channel wire, or None while its path is open."""
        W, S1 = self.params.W, self.params.S1
        k2 = self.select[2][wire]
        if k2 is None:
            return None
        j1 = (wire + k2) % W
        k1 = self.select[1][j1]
        if k1 is None:
            return None
        j0 = (j1 + S1 * k1) % W
        k0 = self.select[0][j0]
        if k0 is None:
            return None
        return (j0 + 16 * k0) % SOURCES

    def route_wire(self, wire, source):
        W, S1 = self.params.W, self.params.S1
        if self.carries(wire) == source:
            return True
        for k2 in self._choices(2, wire):
            j1 = (wire + k2) % W
            for k1 in self._choices(1, j1):
                j0 = (j1 + S1 * k1) % W
                distance = (source - j0) % SOURCES
                if distance % 16:
                    continue
                k0 = distance // 16
                if self.select[0][j0] not in (None, k0):
                    continue
                self.select[2][wire] = k2
                self.select[1][j1] = k1
                self.select[0][j0] = k0
                return True
        return False

    def route_link(self, m, source):
        """Link select that brings a source to link m."""
        W, S1 = self.params.W, self.params.S1
        candidates = list(range(16))
        self.rng.shuffle(candidates)
        for k in candidates:
            if self.carries((m + S1 * k) % W) == source:
                return k
        for k in candidates:
            if self.route_wire((m + S1 * k) % W, source):
                return k
        raise RouteError(f"no route from source {source} to link {m}")

    def fill(self, config, prefer=None):
        """Set every open select, stage 0 preferring sources that prefer() accepts."""
        W = self.params.W
        for stage in range(3):
            for wire in range(W):
                if self.select[stage][wire] is None:
                    options = [0, 1, 2, 3]
                    if stage == 0 and prefer is not None:
                        liked = [k for k in options if prefer((wire + 16 * k) % SOURCES)]
                        if liked and self.rng.random() < 0.85:
                            options = liked
                    self.select[stage][wire] = self.rng.choice(options)
        config.switch = [list(stage) for stage in self.select]


def zero_select(params):
    """Crossbar value that gives 0, where the select field can hold one."""
    value = params.W + 8
    return value if value < (1 << params.XB) else None


def add_marker(config, router, params):
    """North link 7 shows a constant-0 LUT while running and clamps to 1."""
    config.table[MARKER_LUT] = 0
    config.init[MARKER_LUT] = 0
    config.link_select[MARKER_LINK] = router.route_link(MARKER_LINK, MARKER_LUT)
    config.clamp[MARKER_LINK] = 1


def random_design(rng, params, region_id):
    """Random logic with feedback everywhere, plus the marker, and north
    link 0 shown from a LUT whose initial value is 1."""
    for _ in range(50):
        config = random_config(rng, params, region_id)
        router = Router(params, rng)
        try:
            add_marker(config, router, params)
            visible = rng.randrange(0, 31)
            config.init[visible] = 1
            config.link_select[link(NORTH, 0)] = router.route_link(link(NORTH, 0), visible)
        except RouteError:
            continue
        router.fill(config)
        for lut in range(32):
            for i in range(4):
                if config.xbar[lut][i] >= params.W + 8 and rng.random() < 0.7:
                    config.xbar[lut][i] = rng.randrange(params.W + 8)
        return config
    raise RouteError("random design did not route")


def steady_design(rng, params, region_id, inputs, routes=None, toggles=()):
    """Logic without state: every LUT reads only link input registers of the
    edges in `inputs` and LUT flops of lower index, so the outputs settle to
    a function of the inputs a few cycles after they stop changing.
    `routes` maps a link to a fixed source (a link register for a
    pass-through); `toggles` lists north links driven from a LUT that inverts
    its own flop, which is the one allowed exception."""
    routes = dict(routes or {})
    allowed_links = {LINK_SOURCE_BASE + link(edge, i) for edge in inputs for i in range(8)}
    toggle_luts = {}
    for _ in range(200):
        config = TileConfig(params.W, region_id=region_id)
        router = Router(params, rng)
        try:
            add_marker(config, router, params)
            for m, source in routes.items():
                config.link_select[m] = router.route_link(m, source)
            for index, m in enumerate(toggles):
                lut = 8 * (index % 4) + 7 - (index // 4) - 1
                toggle_luts[m] = lut
                config.link_select[m] = router.route_link(m, lut)
            fixed = {MARKER_LINK} | set(routes) | set(toggles)
            plain = [lut for lut in range(MARKER_LUT) if lut not in toggle_luts.values()]
            for m in range(LINKS):
                if m not in fixed:
                    config.link_select[m] = router.route_link(m, rng.choice(plain))
        except RouteError:
            continue
        router.fill(config, prefer=lambda source: source in allowed_links)
        break
    else:
        raise RouteError("steady design did not route")

    channel = channel_sources(config, params)
    zero = zero_select(params)
    toggle_set = set(toggle_luts.values())
    for lut in range(32):
        cluster, l = divmod(lut, LUTS)
        if lut == MARKER_LUT:
            config.xbar[lut] = [zero if zero is not None else params.W] * 4
            continue
        config.init[lut] = rng.getrandbits(1)
        if lut in toggle_set:
            config.table[lut] = 0x5555
            config.xbar[lut] = [params.W + l] * 4
            continue
        choices = [v for v in range(params.W)
                   if channel[v] in allowed_links
                   or (channel[v] < lut and channel[v] not in toggle_set)]
        choices += [params.W + k for k in range(l) if LUTS * cluster + k not in toggle_set]
        if not choices:
            choices = [zero] if zero is not None else []
        if not choices:
            raise RouteError(f"LUT {lut} has no input it may read")
        config.xbar[lut] = [rng.choice(choices) for _ in range(4)]
        config.table[lut] = rng.getrandbits(16)
    config.clamp = [rng.getrandbits(1) for _ in range(LINKS)]
    config.clamp[MARKER_LINK] = 1
    return config


def complement_clamps(config, old):
    """Make every clamp value differ from the old configuration's, bar the marker."""
    for m in range(LINKS):
        if m != MARKER_LINK:
            config.clamp[m] = 1 - old.clamp[m]
    return config


def virus_design(rng, params, region_id):
    """Every LUT inverts its own flop and every link shows a LUT flop."""
    config = TileConfig(params.W, region_id=region_id)
    for lut in range(32):
        l = lut % LUTS
        config.table[lut] = 0x5555
        config.init[lut] = rng.getrandbits(1)
        config.xbar[lut] = [params.W + l] * 4
    stage0 = []
    for wire in range(params.W):
        options = [k for k in range(4) if (wire + 16 * k) % SOURCES < 32]
        stage0.append(rng.choice(options))
    config.switch = [stage0,
                     [rng.getrandbits(2) for _ in range(params.W)],
                     [rng.getrandbits(2) for _ in range(params.W)]]
    config.link_select = [rng.getrandbits(4) for _ in range(LINKS)]
    config.clamp = [rng.getrandbits(1) for _ in range(LINKS)]
    channel = channel_sources(config, params)
    assert all(source < 32 for source in channel)

    # Show a 1 on north link 0 at the release, so that the release is seen
    first = link(NORTH, 0)
    config.init[channel[(first + params.S1 * config.link_select[first]) % params.W]] = 1
    return config


XOR_TABLES = (0x6996, 0x9669)


def sweep_modulus(params):
    """Crossbar codes a sweep steps through: every code of the field, so
    that each code past the last choice is read as 0 at some step. A
    decode of a choice that also matched one of those codes would pass a
    sweep that stopped at the first of them."""
    return 1 << params.XB


def sweep_design(rng, params, region_id):
    """Step 0 of a sweep. Every LUT is an XOR or XNOR of its four inputs, so
    a change of any input flips its flop and spreads through the tile."""
    config = TileConfig(params.W, region_id=region_id)
    offsets = sweep_offsets(rng, params)
    for lut in range(32):
        config.table[lut] = rng.choice(XOR_TABLES)
        config.init[lut] = rng.getrandbits(1)
        config.xbar[lut] = offsets[4 * lut:4 * lut + 4]
    rotation = (rng.getrandbits(2), rng.getrandbits(2))
    config.switch = [sweep_stage0(rng, params, rotation), [rotation[0]] * params.W, [rotation[1]] * params.W]
    config.link_select = [rng.getrandbits(4) for _ in range(LINKS)]
    config.clamp = [rng.getrandbits(1) for _ in range(LINKS)]
    return config


def sweep_offsets(rng, params):
    """Step-0 crossbar codes of the 128 LUT inputs. Every code is taken
    once before any is taken again, so at every step each channel wire and
    cluster flop has a reader, and the four inputs of a LUT differ, so
    that no XOR table cancels a pair."""
    modulus = sweep_modulus(params)
    for _ in range(100):
        pool = []
        while len(pool) < 4 * 32:
            pool += rng.sample(range(modulus), modulus)
        pool = pool[:4 * 32]
        rng.shuffle(pool)
        if all(len(set(pool[4 * lut:4 * lut + 4])) == 4 for lut in range(32)):
            return pool
    raise RouteError("no crossbar codes without a repeat within a LUT")


def sweep_stage0(rng, params, rotation):
    """First-stage selects under which the multiplexers of each residue
    class mod 16 pick different sources at every step. From a width of 64
    every source then reaches the channel, through later stages that only
    rotate it by the stage 1 and stage 2 selects in `rotation`; below that
    one source per class is left out at each step. Of the orders that do
    this, one is taken under which no two channel wires whose codes differ
    in one bit carry the same source at any step, and no wire one bit away
    from a cluster flop's code carries a flop of that position. A crossbar
    decode that also matched the other code of such a pair would pass."""
    W, S1 = params.W, params.S1
    shifts = [S1 * ((rotation[0] + step) % 4) + (rotation[1] + step) % 4 for step in range(4)]
    selects = [0] * W
    for residue in range(16):
        wires = list(range(residue, W, 16))
        candidates = []
        for order in itertools.permutations(range(4)):
            for extra in itertools.product(range(4), repeat=max(len(wires) - 4, 0)):
                classes = list(order[:len(wires)]) + list(extra)
                candidates.append((_one_bit_twins(params, residue, wires, classes, shifts), classes))
        fewest = min(twins for twins, _ in candidates)
        classes = rng.choice([classes for twins, classes in candidates if twins == fewest])
        for t, wire in enumerate(wires):
            selects[wire] = (classes[t] - t) % 4
    return selects


def _one_bit_twins(params, residue, wires, classes, shifts):
    """Pairs of codes one bit apart that read the same source, over the
    four channel orders of a sweep, for the wires of one residue class."""
    W = params.W
    twins = 0
    for step, shift in enumerate(shifts):
        placed = []
        for t, wire in enumerate(wires):
            source = (residue + 16 * ((classes[t] + step) % 4)) % SOURCES
            code = (wire - shift) % W
            if source < LINK_SOURCE_BASE and _one_bit(code, W + source % LUTS):
                twins += 1
            twins += sum(1 for other, at in placed if other == source and _one_bit(at, code))
            placed.append((source, code))
    return twins


def _one_bit(a, b):
    x = a ^ b
    return x != 0 and x & (x - 1) == 0


def sweep_length(params):
    """Steps of a sweep. Below a width of 64 the crossbar codes are swept
    twice, and the switch selects advance one extra step in the second
    pass, so every code meets a switch setting that brings the sources
    left out in the first pass to the channel."""
    passes = 1 if params.W >= 64 else 2
    return passes * sweep_modulus(params)


def sweep_step(base, params, step):
    """Step k of a sweep: every crossbar and link select advanced by k in
    its own range, the switch selects by k plus the number of passes done,
    and every clamp value inverted on odd steps."""
    modulus = sweep_modulus(params)
    config = base.copy()
    config.xbar = [[(v + step) % modulus for v in inputs] for inputs in base.xbar]
    switch_step = step + step // modulus
    config.switch = [[(k + switch_step) % 4 for k in stage] for stage in base.switch]
    config.link_select = [(k + step) % 16 for k in base.link_select]
    config.clamp = [value ^ (step & 1) for value in base.clamp]
    return config


class SweepGraph:
    """How far every LUT flop shows at the user outputs at each step of a
    sweep. A crossbar select is only tested at the step where it takes a
    value, so a LUT whose flop cannot change a user output at that step
    hides every fault of its four input decodes, and so does an input that
    reads a link register which nothing but other link registers drives."""

    # Cycles over which a change of one flop must reach a user output
    REACH = 32

    def __init__(self, bases, params):
        self.params = params
        self.bases = bases
        self.steps = sweep_length(params)
        self.modulus = sweep_modulus(params)
        self.channels = [[channel_sources(sweep_step(base, params, step), params) for step in range(self.steps)]
                         for base in bases]
        # Node r * SOURCES + s is source s of region r. Two more nodes stand
        # for nothing read and for user_in.
        self.nodes = REGIONS * SOURCES + 2
        self.zero, self.user = REGIONS * SOURCES, REGIONS * SOURCES + 1
        self.channel_array = np.array(self.channels, dtype=np.int64)
        self.luts = np.full((self.steps, REGIONS * 32, 4), self.zero, dtype=np.int64)
        self.links = np.zeros((self.steps, REGIONS * LINKS), dtype=np.int64)
        for region in range(REGIONS):
            self.update(region)
        drivers = link_input_sources()
        self.drivers = np.array([d if d < REGIONS * LINKS else -1 for d in drivers])
        self.visible = np.array(user_output_sources())
        self.lut_ids = np.array([r * SOURCES + lut for r in range(REGIONS) for lut in range(32)])
        self.link_ids = self.lut_ids + LINK_SOURCE_BASE

    def link_wire(self, region, step, m, select=None):
        select = self.bases[region].link_select[m] if select is None else select
        return (m + self.params.S1 * ((select + step) % 16)) % self.params.W

    def update(self, region):
        """Node read by every LUT input and shown by every link of a region.
        The tables are XORs, so a source that a LUT reads twice cancels."""
        W = self.params.W
        base = self.bases[region]
        steps = np.arange(self.steps)
        channel = self.channel_array[region]
        codes = (np.array(base.xbar)[None] + steps[:, None, None]) % self.modulus
        cluster_flops = LUTS * (np.arange(32) // LUTS)[None, :, None] + codes - W
        sources = np.where(codes < W, np.take_along_axis(channel[:, :, None], np.minimum(codes, W - 1).reshape(
            self.steps, -1, 1), axis=1).reshape(codes.shape), np.where(codes < W + LUTS, cluster_flops, -1))
        same = sources[..., :, None] == sources[..., None, :]
        odd = same.sum(axis=-1) % 2 == 1
        first = ~np.any(np.tril(same, -1), axis=-1)
        keep = odd & first & (sources >= 0)
        self.luts[:, region * 32:(region + 1) * 32] = np.where(keep, region * SOURCES + sources, self.zero)
        selects = (np.array(base.link_select)[None] + steps[:, None]) % 16
        wires = (np.arange(LINKS)[None] + self.params.S1 * selects) % W
        self.links[:, region * LINKS:(region + 1) * LINKS] = region * SOURCES + np.take_along_axis(channel, wires, 1)

    def hidden(self, steps=None):
        """("lut", step, region, LUT) for every flop whose change reaches no
        user output within REACH cycles, and ("link", step, region, link)
        for every link register that a LUT reads and only links drive. A
        change is followed as a bit set over GF(2), with one bit for every
        LUT flop of the fabric changed at cycle 0. The steps run side by
        side."""
        steps = np.arange(self.steps) if steps is None else np.array(steps)
        count, nodes = len(steps), self.nodes
        offset = (np.arange(count) * nodes)[:, None]
        luts = (self.luts[steps] + offset[:, :, None]).reshape(-1, 4)
        shown_links = self.links[steps] + offset
        drivers = np.where(self.drivers >= 0, shown_links[:, np.maximum(self.drivers, 0)], self.user + offset)
        drivers = drivers.reshape(-1)
        shown = shown_links[:, self.visible]
        lut_rows = (self.lut_ids + offset).reshape(-1)
        link_rows = (self.link_ids + offset).reshape(-1)

        change = np.zeros((count * nodes, 4), dtype=np.uint64)
        bits = np.arange(REGIONS * 32)
        change[lut_rows, np.tile(bits // 64, count)] = np.tile(np.uint64(1) << (bits % 64).astype(np.uint64), count)
        seen = np.zeros((count, 4), dtype=np.uint64)
        for _ in range(self.REACH):
            seen |= np.bitwise_or.reduce(change[shown], axis=1)
            following = change[luts[:, 0]] ^ change[luts[:, 1]] ^ change[luts[:, 2]] ^ change[luts[:, 3]]
            change[link_rows] = change[drivers]
            change[lut_rows] = following
        found = (seen[:, bits // 64] >> (bits % 64).astype(np.uint64)) & np.uint64(1)
        hidden = [("lut", int(steps[row]), int(k) // 32, int(k) % 32) for row, k in np.argwhere(found == 0)]

        live = np.zeros(count * nodes, dtype=bool)
        live[lut_rows] = True
        live[self.user + offset.reshape(-1)] = True
        while True:
            now = live.copy()
            now[link_rows] = live[drivers]
            if np.array_equal(now, live):
                break
            live = now
        read = np.zeros(count * nodes, dtype=bool)
        read[luts.reshape(-1)] = True
        dead = np.flatnonzero(read[link_rows] & ~live[link_rows])
        hidden += [("link", int(steps[k // (REGIONS * LINKS)]), int(k) % (REGIONS * LINKS) // LINKS, int(k) % LINKS)
                   for k in dead]
        return hidden

    def reroute(self, rng, kind, step, region, index):
        """Change one region so that a hidden flop gets a reader at this
        step, or a loop of links is broken. Crossbar offsets are exchanged
        between two inputs, which keeps every code read at every step. A
        link select moves freely. Returns an undo function, or None."""
        W = self.params.W
        if kind == "link":
            driver = int(self.drivers[region * LINKS + index])
            region, m = divmod(driver, LINKS)
            base = self.bases[region]
            before = base.link_select[m]
            base.link_select[m] = (before + rng.randrange(1, 16)) % 16
            changed = ("link", m, before)
        else:
            base = self.bases[region]
            channel = self.channels[region][step]
            lut = index
            if rng.random() < 0.6:
                code = rng.choice([v for v in range(W) if channel[v] == lut] + [W + lut % LUTS])
                readers = [(other, i) for other in range(32) for i in range(4)
                           if other != lut and (code < W or other // LUTS == lut // LUTS)]
                other, i = rng.choice(readers)
                offset = (code - step) % self.modulus
                partners = [(p, k) for p in range(32) for k in range(4) if base.xbar[p][k] == offset]
                if not partners:
                    return None
                p, k = rng.choice(partners)
                before = [list(base.xbar[other]), list(base.xbar[p])]
                base.xbar[other][i], base.xbar[p][k] = base.xbar[p][k], base.xbar[other][i]
                if len(set(base.xbar[other])) != 4 or len(set(base.xbar[p])) != 4:
                    base.xbar[other], base.xbar[p] = before
                    return None
                changed = ("xbar", (other, p), before)
            else:
                choices = [(m, q) for m in range(LINKS) for q in range(16)
                           if channel[self.link_wire(region, 0, m, q)] == lut]
                if not choices:
                    return None
                m, q = rng.choice(choices)
                before = base.link_select[m]
                base.link_select[m] = (q - step) % 16
                changed = ("link", m, before)
        self.update(region)

        def undo():
            kind, where, before = changed
            if kind == "link":
                base.link_select[where] = before
            else:
                base.xbar[where[0]], base.xbar[where[1]] = before
            self.update(region)
        return undo


def observe_sweep(rng, bases, params, tries=4000):
    """Rework the step-0 designs until every LUT flop can change a user
    output at every step of the sweep, and no LUT reads a link register
    that only a loop of links drives."""
    graph = SweepGraph(bases, params)
    hidden = graph.hidden()
    for _ in range(tries):
        if not hidden:
            return bases
        target = rng.choice(hidden)
        undo = graph.reroute(rng, *target)
        if undo is None:
            continue
        # Try the move on its own step first, which is quick
        if target in graph.hidden([target[1]]):
            undo()
            continue
        now = graph.hidden()
        if len(now) <= len(hidden):
            hidden = now
        else:
            undo()
    raise RouteError(f"{len(hidden)} flops or link loops of the sweep still hide crossbar decodes")
