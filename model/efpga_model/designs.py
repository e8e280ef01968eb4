"""Configurations for the test runs and the power virus."""

from .config import TileConfig, channel_sources, random_config
from .params import LINKS, LUTS, SOURCES
from .topology import NORTH, link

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
    """Crossbar codes a sweep steps through: every choice, then the first
    code that gives 0 where the field can hold it."""
    return min(params.W + LUTS + 1, 1 << params.XB)


def sweep_design(rng, params, region_id):
    """Step 0 of a sweep. Every LUT is an XOR or XNOR of its four inputs, so
    a change of any input flips its flop and spreads through the tile."""
    config = TileConfig(params.W, region_id=region_id)
    offsets = sweep_offsets(rng, params)
    for lut in range(32):
        config.table[lut] = rng.choice(XOR_TABLES)
        config.init[lut] = rng.getrandbits(1)
        config.xbar[lut] = offsets[4 * lut:4 * lut + 4]
    config.switch = [sweep_stage0(rng, params), [rng.getrandbits(2)] * params.W, [rng.getrandbits(2)] * params.W]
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


def sweep_stage0(rng, params):
    """First-stage selects under which the multiplexers of each residue
    class mod 16 pick different sources at every step. From a width of 64
    every source then reaches the channel, through later stages that only
    rotate it; below that one source per class is left out at each step."""
    selects = [0] * params.W
    for residue in range(16):
        order = rng.sample(range(4), 4)
        for t, wire in enumerate(range(residue, params.W, 16)):
            source_class = order[t] if t < 4 else rng.randrange(4)
            selects[wire] = (source_class - t) % 4
    return selects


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
