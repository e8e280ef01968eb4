"""Unit tests of the run scenarios and of the vectors they wrote."""

import os
import random
import re
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from efpga_model import runs  # noqa: E402
from efpga_model.config import TileConfig, channel_sources, unpack  # noqa: E402
from efpga_model.crc import frame_crc  # noqa: E402
from efpga_model.designs import SweepGraph, sweep_design, sweep_length, sweep_step  # noqa: E402
from efpga_model.params import REGIONS, Params  # noqa: E402
from efpga_model.scenario import Swap  # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")


def read_frames(width, run):
    """(configurations, extras) of a frame file, each frame as (tdest, tdata, tuser)."""
    path = os.path.join(ROOT, "tests", "cases", f"w{width}", f"{run}.frames.hex")
    with open(path) as handle:
        words = [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]
    configs, extras = words[0] & (2 ** 64 - 1), (words[0] >> 64) & (2 ** 64 - 1)
    frames = [((word >> 128) & 0xFF, word & (2 ** 128 - 1), word >> 136) for word in words[1:]]
    nslots = Params(width).NSLOTS
    return frames[:configs * nslots], frames[configs * nslots:configs * nslots + extras]


class BenchConstantsTest(unittest.TestCase):
    def test_waits_match_the_bench(self):
        with open(os.path.join(ROOT, "tb", "efpga_tb.sv")) as handle:
            source = handle.read()
        names = ["TRAFFIC_WAIT_REGION1", "TRAFFIC_WAIT_REGION5_RELOADED", "TRAFFIC_DROP_SLOT_REGION1",
                 "CFG_RESET_WAIT_PAIR", "COUNTERS_DROPS", "COUNTERS_END"]
        for name in names:
            found = re.search(rf"localparam int {name} = (\d+);", source)
            self.assertIsNotNone(found, f"the bench has no {name}")
            self.assertEqual(int(found[1]), getattr(runs, name), name)


class DropTest(unittest.TestCase):
    def test_traffic_drops_one_frame_of_regions_1_and_5(self):
        for width in (48, 80):
            params = Params(width)
            run, scenario = runs.build_traffic(params, 1)
            drops = run.extras[2:]
            self.assertEqual([(dest >> 5, dest & 31) for dest, _, _ in drops],
                             [(1, runs.TRAFFIC_DROP_SLOT_REGION1), (5, params.NSLOTS - 1)])
            for dest, data, crc in drops:
                self.assertNotEqual(crc, frame_crc(dest, data))
            swaps = [event.mask for event in scenario.events if isinstance(event, Swap)]
            self.assertEqual(swaps[-2:], [0x02, 0x20])

    def test_counters_pass_bit_14(self):
        self.assertGreater(runs.COUNTERS_DROPS, 1 << 14)
        frames, extras = read_frames(80, "counters")
        dest, data, crc = extras[0]
        self.assertNotEqual(crc, frame_crc(dest, data))


class ResetPairTest(unittest.TestCase):
    def test_regions_0_and_7_swap_together(self):
        run, scenario = runs.build_cfg_reset(Params(80), 1)
        pairs = [event for event in scenario.events if isinstance(event, Swap) and event.mask == 0x81]
        self.assertEqual(len(pairs), 3)
        for event in pairs:
            self.assertEqual(sorted(event.compiled), [0, 7])


def one_bit_twins(base, params):
    """(step, code, code) of channel wires one bit apart that carry the same source."""
    twins = []
    for step in range(sweep_length(params)):
        channel = channel_sources(sweep_step(base, params, step), params)
        for v in range(params.W):
            for bit in range(params.XB):
                u = v ^ (1 << bit)
                if v < u < params.W and channel[u] == channel[v]:
                    twins.append((step, v, u))
    return twins


class SweepSwitchTest(unittest.TestCase):
    def test_no_two_codes_one_bit_apart_carry_one_source(self):
        for width in (48, 80):
            params = Params(width)
            rng = random.Random(4)
            for region in range(2):
                self.assertEqual(one_bit_twins(sweep_design(rng, params, region), params), [])

    def test_a_switch_with_twins_is_found(self):
        # With every first-stage select at 0, wires r and r + 64 both carry source r
        params = Params(80)
        config = TileConfig(80)
        self.assertIn((0, 3, 67), one_bit_twins(config, params))


class SweepVectorsTest(unittest.TestCase):
    def bases(self, width):
        frames, _ = read_frames(width, "sweep")
        nslots = Params(width).NSLOTS
        return [unpack([data for _, data, _ in frames[r * nslots:(r + 1) * nslots]], Params(width))
                for r in range(REGIONS)]

    def test_every_flop_shows_at_every_step(self):
        graph = SweepGraph(self.bases(80), Params(80))
        self.assertEqual(graph.hidden(), [])

    def test_designs_before_the_search_hide_decodes(self):
        params = Params(80)
        rng = random.Random(3)
        graph = SweepGraph([sweep_design(rng, params, r) for r in range(REGIONS)], params)
        kinds = {item[0] for item in graph.hidden()}
        self.assertIn("lut", kinds)

    def test_a_source_read_twice_cancels(self):
        params = Params(80)
        bases = self.bases(80)
        W = params.W
        # At step 0 codes W to W + 2 read cluster flops 0 to 2 of LUT 5's cluster
        bases[2].xbar[5] = [W, W, W + 1, W + 2]
        graph = SweepGraph(bases, params)
        self.assertEqual(sorted(graph.luts[0, 2 * 32 + 5]), [2 * 64 + 1, 2 * 64 + 2, graph.zero, graph.zero])


if __name__ == "__main__":
    unittest.main()
