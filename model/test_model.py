"""Unit tests of the reference model."""

import os
import random
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from efpga_model.config import (  # noqa: E402
    channel_sources, compile_config, frame_words, pack, random_config, stream_bit, unpack, used_bits)
from efpga_model.crc import crc32_bitwise, frame_bytes, frame_crc  # noqa: E402
from efpga_model.designs import (  # noqa: E402
    MARKER_LINK, steady_design, sweep_design, sweep_length, sweep_modulus, sweep_step, virus_design)
from efpga_model.params import WIDTHS, Params  # noqa: E402
from efpga_model.scenario import PRE, Scenario, ScenarioError  # noqa: E402
from efpga_model.topology import link_input_sources, marker_bit, north_bits, user_link  # noqa: E402


class CrcTest(unittest.TestCase):
    def test_worked_example(self):
        tdata = 0x00112233445566778899AABBCCDDEEFF
        self.assertEqual(frame_bytes(0x25, tdata).hex(), "25ffeeddccbbaa998877665544332211" + "00")
        self.assertEqual(frame_crc(0x25, tdata), 0xA8569C4A)
        self.assertEqual(crc32_bitwise(frame_bytes(0x25, tdata)), 0xA8569C4A)

    def test_check_value(self):
        self.assertEqual(crc32_bitwise(b"123456789"), 0xCBF43926)

    def test_bitwise_matches_zlib(self):
        rng = random.Random(3)
        for _ in range(200):
            dest, data = rng.getrandbits(8), rng.getrandbits(128)
            self.assertEqual(crc32_bitwise(frame_bytes(dest, data)), frame_crc(dest, data))


class MapTest(unittest.TestCase):
    def test_sizes(self):
        table = {48: (6, 444, 14), 56: (6, 456, 15), 64: (7, 500, 16), 72: (7, 512, 16), 80: (7, 524, 17)}
        for width, (xb, length, slots) in table.items():
            params = Params(width)
            self.assertEqual((params.XB, params.L, params.NSLOTS), (xb, length, slots))
            self.assertEqual(4 * params.L, {48: 1776, 56: 1824, 64: 2000, 72: 2048, 80: 2096}[width])

    def test_field_bases_at_64(self):
        params = Params(64)
        self.assertEqual((params.B3, params.B4, params.B5), (360, 456, 496))
        self.assertEqual(stream_bit(params, 2, 496), (15, 80))

    def test_round_trip(self):
        rng = random.Random(1)
        for width in WIDTHS:
            params = Params(width)
            used = used_bits(params)
            self.assertEqual(sum(bin(mask).count("1") for mask in used), 4 * params.L)
            for _ in range(10):
                config = random_config(rng, params)
                frames = pack(config, params)
                self.assertEqual(len(frames), params.NSLOTS)
                for frame, mask in zip(frames, used):
                    self.assertEqual(frame & ~mask, 0)
                self.assertEqual(unpack(frames, params), config)

    def test_every_field_reaches_its_own_bits(self):
        params = Params(56)
        config = random_config(random.Random(2), params)
        config.region_id = 0xA5C3
        frames = pack(config, params)
        for column in range(4):
            nibble = 0
            for k in range(4):
                slot, bit = stream_bit(params, column, params.B5 + k)
                nibble |= ((frames[slot] >> bit) & 1) << k
            self.assertEqual(nibble, (0xA5C3 >> (4 * column)) & 0xF)

    def test_frames_carry_region_and_crc(self):
        params = Params(48)
        config = random_config(random.Random(4), params)
        for slot, (dest, data, crc) in enumerate(frame_words(config, params, 6)):
            self.assertEqual(dest, (6 << 5) | slot)
            self.assertEqual(crc, frame_crc(dest, data))


class SwitchTest(unittest.TestCase):
    def test_every_source_reaches_every_wire_at_64(self):
        params = Params(64)
        W, S1 = params.W, params.S1
        for j in range(W):
            reach = set()
            for k2 in range(4):
                j1 = (j + k2) % W
                for k1 in range(4):
                    j0 = (j1 + S1 * k1) % W
                    for k0 in range(4):
                        reach.add((j0 + 16 * k0) % 64)
            self.assertEqual(len(reach), 64)

    def test_crossbar_zero_and_flops(self):
        params = Params(64)
        config = random_config(random.Random(5), params)
        config.xbar[9] = [params.W + 3, params.W + 8, 127, 0]
        flat = compile_config(config, params)
        self.assertEqual(flat["lut_sources"][9][:3], [8 + 3, 64, 64])


class SweepTest(unittest.TestCase):
    def test_every_select_takes_every_value(self):
        for width in (48, 80):
            params = Params(width)
            base = sweep_design(random.Random(9), params, 0)
            codes = [set() for _ in range(128)]
            switch = [set() for _ in range(3 * width)]
            links = [set() for _ in range(32)]
            for step in range(sweep_length(params)):
                config = sweep_step(base, params, step)
                self.assertEqual(unpack(pack(config, params), params), config)
                for lut in range(32):
                    for i in range(4):
                        codes[4 * lut + i].add(config.xbar[lut][i])
                for stage in range(3):
                    for j in range(width):
                        switch[stage * width + j].add(config.switch[stage][j])
                for m in range(32):
                    links[m].add(config.link_select[m])
            self.assertEqual(sweep_modulus(params), 1 << params.XB)
            self.assertTrue(all(found == set(range(1 << params.XB)) for found in codes))
            self.assertTrue(all(found == set(range(4)) for found in switch))
            self.assertTrue(all(found == set(range(16)) for found in links))

    def test_every_code_read_and_every_flop_on_the_channel(self):
        params = Params(80)
        base = sweep_design(random.Random(10), params, 0)
        for step in range(0, sweep_length(params), 7):
            config = sweep_step(base, params, step)
            read = {v for inputs in config.xbar for v in inputs}
            self.assertEqual(read, set(range(sweep_modulus(params))))
            self.assertEqual(set(channel_sources(config, params)), set(range(64)))
            for inputs in config.xbar:
                self.assertEqual(len(set(inputs)), 4)


class TopologyTest(unittest.TestCase):
    def test_links_pair_up(self):
        drivers = link_input_sources()
        self.assertEqual(len(set(drivers)), len(drivers))
        # east of region 1 is driven by west of region 2, south of 2 by south of 6
        self.assertEqual(drivers[1 * 32 + 8 + 3], 2 * 32 + 24 + 3)
        self.assertEqual(drivers[2 * 32 + 16 + 5], 6 * 32 + 16 + 5)
        self.assertEqual(user_link(85), (3, 8 + 5))
        self.assertEqual(user_link(70), (0, 24 + 6))
        self.assertEqual(user_link(78), (4, 24 + 6))
        self.assertEqual(north_bits(6), list(range(48, 56)))
        self.assertEqual(marker_bit(6), 55)


class FabricTest(unittest.TestCase):
    def scenario(self, width, designs, swaps):
        scenario = Scenario(Params(width), "test", 0, samples=4)
        for r, design in enumerate(designs):
            scenario.load(r, design)
        for mask, gap in swaps:
            scenario.swap(mask, gap, 24, name=f"mask {mask:02x}")
        scenario.end((60, 60))
        return scenario

    def test_virus_toggles_every_output(self):
        params = Params(48)
        rng = random.Random(6)
        designs = [virus_design(rng, params, r) for r in range(8)]
        scenario = self.scenario(48, designs, [(0xFF, (10, 10))])
        out = scenario.simulate()
        clamp = 10
        self.assertFalse(np.any(out[:, clamp + 1:clamp + 4]))
        tail = out[:, clamp + 5:]
        self.assertTrue(np.all(tail[:, 1:] != tail[:, :-1]))

    def test_running_region_clamps_three_cycles(self):
        params = Params(80)
        rng = random.Random(7)
        designs = [steady_design(rng, params, r, [0, 3]) for r in range(8)]
        scenario = self.scenario(80, designs, [(0xFF, (10, 10)), (0x04, (70, 70))])
        out = scenario.simulate()
        bit = marker_bit(2)
        clamp = 80
        self.assertEqual(list(out[0, clamp - 2:clamp + 7, bit]), [0, 0, 0, 1, 1, 1, 0, 0, 0])
        self.assertEqual(designs[2].clamp[MARKER_LINK], 1)

    def test_window_must_locate(self):
        params = Params(64)
        rng = random.Random(8)
        designs = [steady_design(rng, params, r, [0, 3]) for r in range(8)]
        scenario = Scenario(params, "test", 0, samples=4)
        for r, design in enumerate(designs):
            scenario.load(r, design)
        scenario.swap(0xFF, (10, 10), 24, name="first")
        # A second identical swap of a region clamped to the same values and
        # running the same logic still shows its clamp window, so it locates
        scenario.swap(0x01, (70, 70), 24, name="again")
        scenario.end((60, 60))
        records, _ = scenario.records()
        self.assertEqual(records[-1], ("end",))
        self.assertGreater(PRE, 0)

    def test_swap_of_empty_shadow_is_refused(self):
        scenario = Scenario(Params(64), "test", 0, samples=2)
        with self.assertRaises(ScenarioError):
            scenario.swap(0x01, (10, 10), 24)


class VirusLoaderTest(unittest.TestCase):
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")

    def paths(self, width):
        cases = os.path.join(self.root, "tests", "cases", f"w{width}")
        return (os.path.join(cases, "workload.loader.txt"), os.path.join(cases, "workload.frames.hex"),
                os.path.join(self.root, "tb", "efpga_tb.sv"))

    def test_file_is_what_the_bench_sends(self):
        from efpga_model.virus import check_loader
        for width in (48, 80):
            params = Params(width)
            steps = check_loader(*self.paths(width), params)
            self.assertEqual(steps, 1 + 8 * params.NSLOTS + 1 + 1000)

    def test_file_is_what_the_model_writes(self):
        from efpga_model.runs import BUILDERS
        from efpga_model.virus import loader_steps, read_loader
        for width in (48, 80):
            params = Params(width)
            run, scenario = BUILDERS["workload"](params, 1)
            load, swap, rewrite = loader_steps(run, scenario, params)
            found = [step for _, step in read_loader(self.paths(width)[0])]
            self.assertEqual(found, load + swap + rewrite)
            self.assertEqual([step[4] for step in load[1:] if step[4]], [1] * 8)
            self.assertEqual(swap, [("write", 0x08, 0xFF)])

    def test_changed_frame_fails(self):
        import tempfile
        from efpga_model.virus import LoaderError, check_loader
        loader, frames, bench = self.paths(80)
        with open(loader) as handle:
            original = handle.read().splitlines(True)
        lines = list(original)
        beats = [n for n, line in enumerate(lines) if line.startswith("beat ")]
        # Change a rewrite frame and give it the CRC of its new payload
        number = beats[600]
        _, dest, data, _, last = lines[number].split()
        data = int(data, 16) ^ (1 << 5)
        lines[number] = f"beat {dest} {data:032x} {frame_crc(int(dest, 16), data):08x} {last}\n"
        with tempfile.TemporaryDirectory() as folder:
            changed = os.path.join(folder, "changed.txt")
            with open(changed, "w") as handle:
                handle.write("".join(lines))
            with self.assertRaisesRegex(LoaderError, rf"step 603 \(line {number + 1}\) is 'beat {dest} "):
                check_loader(changed, frames, bench, Params(80))

            # Drop the last beat
            with open(changed, "w") as handle:
                handle.write("".join(line for n, line in enumerate(original) if n != beats[-1]))
            with self.assertRaisesRegex(LoaderError, "has 1137 steps, the bench sends 1138"):
                check_loader(changed, frames, bench, Params(80))


if __name__ == "__main__":
    unittest.main()
