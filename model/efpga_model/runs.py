"""Scenarios of the testbench runs."""

import math
import random

from .config import frame_words, pack, tdest
from .crc import frame_crc
from .designs import (complement_clamps, observe_sweep, random_design, steady_design, sweep_design, sweep_length,
                      sweep_step, virus_design)
from .params import REGIONS, USER_BITS
from .scenario import PRE, Scenario
from .topology import EAST, NORTH, SOUTH, WEST, link

FABRIC_PERIOD = 1.16257
CFG_PERIOD = 2.0
RATIO = CFG_PERIOD / FABRIC_PERIOD

# Each run has a frame file (whole configurations of NSLOTS frames, then
# single frames) and a record file. The testbench walks the same steps in
# the same order, and repeats the wait times below, which count fabric
# cycles after the previous swap's F1.

# Window lengths, with and without a drive of user_in
LONG = 96
SHORT = 40
DRIVE_LENGTH = 24
TAIL = 400

# Span of the first swap of a run, counted from the model's start
FIRST = (PRE + 1, 1600)


def after(wait, cfg_cycles=0):
    """F1 span of a swap written once the fabric edge F1 + wait has passed
    and cfg_cycles more frames have streamed. From that fabric edge to the
    edge that samples the write takes one to two cfg cycles; from the write
    to F1 takes at least the three-cycle drain and at most the 24-cycle
    acknowledge bound less the acknowledge synchroniser."""
    low = wait + math.floor(cfg_cycles * RATIO) + 5
    high = wait + math.ceil((cfg_cycles + 2) * RATIO) + 22
    return low, high


def flow_inputs(region):
    """Edges a steady design reads so that data flows west to east and from
    the upper row to the lower one, which keeps the fabric free of loops."""
    row, column = divmod(region, 4)
    inputs = [NORTH, WEST]
    if row == 1:
        inputs.append(SOUTH)
    if column == 3:
        inputs.append(EAST)
    return inputs


class Run:
    def __init__(self, name, params, seed):
        self.name = name
        self.params = params
        self.rng = random.Random(f"{name}-{params.W}-{seed}")
        self.configs = []
        self.extras = []

    def config(self, config, region):
        self.configs.append((config, region))
        return len(self.configs) - 1

    def extra(self, dest, data, crc=None):
        self.extras.append((dest, data, frame_crc(dest, data) if crc is None else crc))
        return len(self.extras) - 1

    def user_word(self):
        return self.rng.getrandbits(USER_BITS)

    def drive(self):
        return [self.user_word() for _ in range(DRIVE_LENGTH)]

    def frames(self):
        words = []
        for config, region in self.configs:
            words += frame_words(config, self.params, region)
        return words + list(self.extras)

    def ident(self, region):
        return (self.rng.getrandbits(12) << 4) | region


def build_load(params, seed):
    run = Run("load", params, seed)
    designs = [random_design(run.rng, params, run.ident(r)) for r in range(REGIONS)]
    for r, design in enumerate(designs):
        run.config(design, r)

    # Dropped frames: bad CRC, CRC over another tdest, two slots out of range
    nslots = params.NSLOTS
    slot3 = pack(designs[2], params)[3]
    run.extra(tdest(2, 3), slot3 ^ ((1 << 128) - 1), frame_crc(tdest(2, 3), slot3))
    slot2 = pack(designs[1], params)[2]
    run.extra(tdest(6, 2), slot2, frame_crc(tdest(1, 2), slot2))
    for region, slot in ((3, nslots), (0, 31)):
        alias = pack(designs[region], params)[slot % 16 % nslots]
        run.extra(tdest(region, slot), alias ^ ((1 << 128) - 1))

    scenario = Scenario(params, "load", run.user_word())
    for r, design in enumerate(designs):
        scenario.load(r, design)
    scenario.swap(0xFF, FIRST, LONG, run.drive(), release_visible=True, name="all regions")
    scenario.end((TAIL, TAIL))
    return run, scenario


TRAFFIC_WAIT_REGION5 = 160
TRAFFIC_WAIT_REGION6 = 420
TRAFFIC_WAIT_REGION1 = 480
TRAFFIC_WAIT_REGION5_RELOADED = 260
TRAFFIC_DROP_SLOT_REGION1 = 3


def build_traffic(params, seed):
    run = Run("traffic", params, seed)
    inputs = {r: flow_inputs(r) for r in range(REGIONS)}
    inputs[5] = [NORTH]
    inputs[4] = [NORTH, WEST, SOUTH, EAST]
    inputs[1] = [NORTH, WEST, SOUTH]
    inputs[6] = [NORTH, WEST, SOUTH]
    passes = {
        4: {link(NORTH, i): 32 + link(EAST, i) for i in range(4)},
        1: {link(NORTH, i): 32 + link(SOUTH, i) for i in range(4)},
        6: {link(NORTH, i): 32 + link(WEST, i) for i in range(4)},
    }
    base = [steady_design(run.rng, params, run.ident(r), inputs[r], passes.get(r)) for r in range(REGIONS)]
    for r, design in enumerate(base):
        run.config(design, r)
    new5 = complement_clamps(steady_design(run.rng, params, run.ident(5), inputs[5]), base[5])
    new6 = complement_clamps(steady_design(run.rng, params, run.ident(6), inputs[6], passes[6]), base[6])
    after5 = steady_design(run.rng, params, run.ident(5), inputs[5])
    run.config(new5, 5)
    run.config(new6, 6)
    run.config(after5, 5)

    # Last frame of region 6 with a bad CRC, and a slot out of range
    last = params.NSLOTS - 1
    data = pack(new6, params)[last]
    run.extra(tdest(6, last), data, frame_crc(tdest(6, last), data) ^ 0x00010000)
    run.extra(tdest(6, params.NSLOTS), data)

    # Regions 1 and 5 each lose one frame to a bad CRC. Region 1 is then
    # reloaded and swapped, while region 5 is refused with its flag still
    # set until it is reloaded as well.
    new1 = complement_clamps(steady_design(run.rng, params, run.ident(1), inputs[1], passes[1]), base[1])
    later5 = complement_clamps(steady_design(run.rng, params, run.ident(5), inputs[5]), new5)
    run.config(new1, 1)
    run.config(later5, 5)
    for design, region, slot in ((new1, 1, TRAFFIC_DROP_SLOT_REGION1), (later5, 5, last)):
        data = pack(design, params)[slot]
        run.extra(tdest(region, slot), data, frame_crc(tdest(region, slot), data) ^ 0x00000400)

    scenario = Scenario(params, "traffic", run.user_word())
    for r, design in enumerate(base):
        scenario.load(r, design)
    scenario.swap(0xFF, FIRST, LONG, run.drive(), name="base")
    scenario.load(5, new5)
    scenario.swap(0x20, after(TRAFFIC_WAIT_REGION5, params.NSLOTS), LONG, run.drive(), name="region 5")
    scenario.load(6, new6)
    scenario.swap(0x40, after(TRAFFIC_WAIT_REGION6), SHORT, name="region 6")
    scenario.load(1, new1)
    scenario.swap(0x02, after(TRAFFIC_WAIT_REGION1), LONG, run.drive(), name="region 1 reloaded")
    scenario.load(5, later5)
    scenario.swap(0x20, after(TRAFFIC_WAIT_REGION5_RELOADED), LONG, run.drive(), name="region 5 reloaded")
    scenario.end((TAIL, TAIL))
    return run, scenario


ALL_WAIT = 340


def build_all(params, seed):
    run = Run("all", params, seed)
    first = [random_design(run.rng, params, run.ident(r)) for r in range(REGIONS)]
    second = [complement_clamps(random_design(run.rng, params, run.ident(r)), first[r]) for r in range(REGIONS)]
    for r in range(REGIONS):
        run.config(first[r], r)
    for r in range(REGIONS):
        run.config(second[r], r)

    scenario = Scenario(params, "all", run.user_word())
    for r in range(REGIONS):
        scenario.load(r, first[r])
    scenario.swap(0xFF, FIRST, LONG, run.drive(), release_visible=True, name="first")
    for r in range(REGIONS):
        scenario.load(r, second[r])
    scenario.swap(0xFF, after(ALL_WAIT), LONG, run.drive(), name="second")
    scenario.end((TAIL, TAIL))
    return run, scenario


REGISTERS_WAIT_PAIR = 420
REGISTERS_WAIT_AGAIN = 260


def build_registers(params, seed):
    run = Run("registers", params, seed)
    base = [steady_design(run.rng, params, run.ident(r), flow_inputs(r)) for r in range(REGIONS)]
    for r, design in enumerate(base):
        run.config(design, r)
    second0 = complement_clamps(steady_design(run.rng, params, run.ident(0), flow_inputs(0)), base[0])
    second1 = complement_clamps(steady_design(run.rng, params, run.ident(1), flow_inputs(1)), base[1])
    third0 = complement_clamps(steady_design(run.rng, params, run.ident(0), flow_inputs(0)), second0)
    for design, region in ((second0, 0), (second1, 1), (third0, 0)):
        run.config(design, region)

    # Frames for the counter races: a rewrite of region 3 slot 0, the same
    # with a bad CRC, and slot 31
    data = pack(base[3], params)[0]
    run.extra(tdest(3, 0), data)
    run.extra(tdest(3, 0), data, frame_crc(tdest(3, 0), data) ^ 0x80000000)
    run.extra(tdest(3, 31), data)

    scenario = Scenario(params, "registers", run.user_word(), samples=48)
    for r, design in enumerate(base):
        scenario.load(r, design)
    scenario.swap(0xFF, FIRST, LONG, run.drive(), name="base")
    scenario.load(0, second0)
    scenario.load(1, second1)
    scenario.swap(0x01, after(REGISTERS_WAIT_PAIR), SHORT, name="region 0")
    scenario.swap(0x02, (4, 50), SHORT, name="region 1 back to back")
    scenario.load(0, third0)
    scenario.swap(0x01, after(REGISTERS_WAIT_AGAIN), SHORT, name="region 0 again")
    scenario.end((TAIL, TAIL))
    return run, scenario


CFG_RESET_WAIT_MIDSWAP = 900
CFG_RESET_WAIT_AFTER = 200
CFG_RESET_WAIT_PAIR = 320


def build_cfg_reset(params, seed):
    run = Run("cfg_reset", params, seed)
    base = []
    for r in range(REGIONS):
        toggles = [link(NORTH, i) for i in range(4)] if r == 2 else ()
        base.append(steady_design(run.rng, params, run.ident(r), flow_inputs(r), toggles=toggles))
    for r, design in enumerate(base):
        run.config(design, r)
    new = {r: complement_clamps(steady_design(run.rng, params, run.ident(r), flow_inputs(r)), base[r])
           for r in (6, 7, 3)}
    for r in (6, 7, 3):
        run.config(new[r], r)

    # Last slot of region 6 with a second identifier, and a bad-CRC frame
    last = params.NSLOTS - 1
    other = new[6].copy()
    other.region_id = new[6].region_id ^ 0xFFF0
    run.extra(tdest(6, last), pack(other, params)[last])
    data = pack(base[0], params)[0]
    run.extra(tdest(0, 0), data, frame_crc(tdest(0, 0), data) ^ 1)

    # Two pairs for regions 0 and 7, each unlike what runs before it
    pair = {}
    running = {0: base[0], 7: new[7]}
    for name in ("regions 0 and 7, reset after X + 2", "regions 0 and 7, reset after X + 3"):
        pair[name] = {r: complement_clamps(steady_design(run.rng, params, run.ident(r), flow_inputs(r)), running[r])
                      for r in (0, 7)}
        running = pair[name]
        run.config(pair[name][0], 0)
        run.config(pair[name][7], 7)

    scenario = Scenario(params, "cfg_reset", run.user_word())
    for r, design in enumerate(base):
        scenario.load(r, design)
    scenario.swap(0xFF, FIRST, LONG, run.drive(), name="base")
    for r in (6, 7, 3):
        scenario.load(r, new[r])
    scenario.swap(0x08, after(CFG_RESET_WAIT_MIDSWAP), SHORT, name="region 3 across a reset")
    scenario.swap(0xC0, (CFG_RESET_WAIT_AFTER, CFG_RESET_WAIT_AFTER + 260), SHORT,
                  name="regions 6 and 7 after the resets")

    # Regions 0 and 7 swapped together with a reset in the swap window. A
    # reset that falls after edge X + 2 of the write comes after the request
    # has risen, so both regions swap. The bench also resets just after X,
    # which swaps neither and so needs no event here.
    for name in ("regions 0 and 7, reset after X + 2", "regions 0 and 7, reset after X + 3"):
        scenario.load(0, pair[name][0])
        scenario.load(7, pair[name][7])
        scenario.swap(0x81, after(CFG_RESET_WAIT_PAIR), SHORT, name=name)
    scenario.load(0, base[0])
    scenario.load(7, new[7])
    scenario.swap(0x81, after(CFG_RESET_WAIT_PAIR), SHORT, name="regions 0 and 7 after the resets")
    scenario.end((TAIL, TAIL))
    return run, scenario


FABRIC_RESET_WAIT_FIRST = 200
FABRIC_RESET_HOLD = 24
FABRIC_RESET_WAIT_SWAP = 120
FABRIC_RESET_ACK = range(3, 9)
WIDE = (20, 400)


def build_fabric_reset(params, seed):
    run = Run("fabric_reset", params, seed)
    base = [steady_design(run.rng, params, run.ident(r), flow_inputs(r)) for r in range(REGIONS)]
    for r, design in enumerate(base):
        run.config(design, r)
    new2 = complement_clamps(steady_design(run.rng, params, run.ident(2), flow_inputs(2)), base[2])
    new5 = complement_clamps(steady_design(run.rng, params, run.ident(5), flow_inputs(5)), base[5])
    run.config(new2, 2)
    run.config(new5, 5)
    hold = (FABRIC_RESET_HOLD + 16, FABRIC_RESET_HOLD + 60)

    scenario = Scenario(params, "fabric_reset", run.user_word())
    for r, design in enumerate(base):
        scenario.load(r, design)
    scenario.swap(0xFF, FIRST, LONG, run.drive(), name="base")
    first_edge = FABRIC_RESET_WAIT_FIRST + 1
    scenario.fabric_reset((first_edge, first_edge), hold)
    scenario.load(2, new2)
    scenario.swap(0x04, WIDE, SHORT, release_visible=True, name="region 2 after a reset")
    scenario.swap(0xFB, after(FABRIC_RESET_WAIT_SWAP), SHORT, release_visible=True, name="the other regions")

    # Reset on each fabric edge from F4 to about three cfg cycles later,
    # then region 5 swapped back in so that it runs before the next one
    for offset in FABRIC_RESET_ACK:
        scenario.load(5, new5)
        scenario.swap(0x20, after(FABRIC_RESET_WAIT_SWAP), SHORT, name=f"region 5, reset after F1+{offset}")
        scenario.fabric_reset((offset + 1, offset + 1), hold, in_window=True)
        scenario.load(5, base[5])
        scenario.swap(0x20, WIDE, SHORT, release_visible=True, name=f"region 5 after reset F1+{offset}")
    scenario.fabric_reset(WIDE, hold)
    scenario.swap(0xFF, WIDE, SHORT, release_visible=True, name="all after the resets")
    scenario.end((TAIL, TAIL))
    return run, scenario


WORKLOAD_FRAMES = 1000
WORKLOAD_END = 1950
STREAM_PATTERN = int("A5" * 16, 16) ^ int("0F" * 16, 16)


def build_workload(params, seed):
    run = Run("workload", params, seed)
    virus = [virus_design(run.rng, params, 0xF100 | r) for r in range(REGIONS)]
    for r, design in enumerate(virus):
        run.config(design, r)

    # Rewrite stream: every slot once, then slot 0 of region 0 again, so
    # the cycle has an odd length and each slot takes the complement of
    # its last contents on every pass
    destinations = [tdest(r, s) for r in range(REGIONS) for s in range(params.NSLOTS)] + [tdest(0, 0)]
    for dest in destinations:
        run.extra(dest, STREAM_PATTERN)
        run.extra(dest, STREAM_PATTERN ^ ((1 << 128) - 1))

    scenario = Scenario(params, "workload", 0, samples=8)
    for r, design in enumerate(virus):
        scenario.load(r, design)
    scenario.swap(0xFF, FIRST, SHORT, release_visible=True, name="virus")
    scenario.end((WORKLOAD_END, WORKLOAD_END))
    return run, scenario


# The testbench derives every later step from the eight step-0
# configurations and streams it right after the previous window, so the
# gap to the next F1 varies with the frame count and is drawn wide. Every
# region starts afresh at each swap, so the windows stay checked.
# The window runs on after the drive, because a crossbar decode fault
# mostly shows at user_out only once user_in has moved the links.
SWEEP_WINDOW = 96
SWEEP_GAP = (140, 300)
SWEEP_DRIVE_START = 30
SWEEP_DRIVE_LENGTH = 48


def build_sweep(params, seed):
    run = Run("sweep", params, seed)
    base = [sweep_design(run.rng, params, run.ident(r)) for r in range(REGIONS)]
    # Below a width of 64 the channel leaves sources out at every step, and
    # the flops left out have too few readers for the search to succeed
    if params.W >= 64:
        observe_sweep(run.rng, base, params)
    for r, design in enumerate(base):
        run.config(design, r)

    scenario = Scenario(params, "sweep", run.user_word())
    gap = FIRST
    for step in range(sweep_length(params)):
        for r in range(REGIONS):
            scenario.load(r, sweep_step(base[r], params, step))
        # Every user_in bit takes both values within the drive. The last
        # value holds into the next window, and its bits are 1 three times
        # in four, so that a crossbar choice stuck at 0 on a wire that
        # carries user_in is also seen before the drive.
        drive = [run.user_word() for _ in range(SWEEP_DRIVE_LENGTH)]
        drive[1] = drive[0] ^ ((1 << USER_BITS) - 1)
        drive[-1] |= run.user_word()
        scenario.swap(0xFF, gap, SWEEP_WINDOW, drive, name=f"step {step}", drive_start=SWEEP_DRIVE_START,
                      marked=False)
        gap = SWEEP_GAP
    scenario.end((TAIL, TAIL))
    return run, scenario


# Frames with a bad CRC, enough to carry CRC_ERRORS past bit 14, and the
# fabric edge at which the run ends. The regions are never swapped, so
# user_out stays 0 throughout.
COUNTERS_DROPS = (1 << 14) + 16
COUNTERS_END = 30000


def build_counters(params, seed):
    run = Run("counters", params, seed)
    design = random_design(run.rng, params, run.ident(0))
    run.config(design, 0)
    data = pack(design, params)[1]
    run.extra(tdest(0, 1), data, frame_crc(tdest(0, 1), data) ^ 0x00020000)

    scenario = Scenario(params, "counters", run.user_word(), samples=2)
    scenario.end((COUNTERS_END - 8, COUNTERS_END))
    return run, scenario


BUILDERS = {
    "load": build_load,
    "traffic": build_traffic,
    "all": build_all,
    "registers": build_registers,
    "cfg_reset": build_cfg_reset,
    "fabric_reset": build_fabric_reset,
    "workload": build_workload,
    "sweep": build_sweep,
    "counters": build_counters,
}
