"""Cycle model of the fabric domain."""

import random

import numpy as np

from .config import ZERO_SOURCE, compile_config, random_config
from .params import LINKS, REGIONS, USER_BITS
from .topology import link_input_sources, user_output_sources

# Sequencer steps, as the tile samples its strobes
CLAMP, LOAD_ENABLE, LOAD, RELEASE = range(4)


class Compiled:
    """A configuration in the array form the cycle model uses."""

    def __init__(self, config, params):
        flat = compile_config(config, params)
        self.config = config
        self.lut_sources = np.array(flat["lut_sources"], dtype=np.int64).reshape(128)
        self.link_sources = np.array(flat["link_sources"], dtype=np.int64)
        self.table = np.array(flat["table"], dtype=np.int64)
        self.init = np.array(flat["init"], dtype=np.uint8)
        self.clamp = np.array(flat["clamp"], dtype=np.uint8)


class Fabric:
    # Several timings of one scenario run side by side, on the first axis
    # of every array

    def __init__(self, params, samples, rng):
        self.params = params
        self.samples = S = samples
        shape = (S, REGIONS)

        # Power-up state: planes, LUT flops and link registers are not reset
        self.lut_q = rng.integers(0, 2, size=shape + (32,), dtype=np.uint8)
        self.link_q = rng.integers(0, 2, size=shape + (LINKS,), dtype=np.uint8)
        self.lut_sources = np.zeros(shape + (128,), dtype=np.int64)
        self.link_sources = np.zeros(shape + (LINKS,), dtype=np.int64)
        self.table = np.zeros(shape + (32,), dtype=np.int64)
        self.init = np.zeros(shape + (32,), dtype=np.uint8)
        py_rng = random.Random(int(rng.integers(1 << 30)))
        for s in range(S):
            for r in range(REGIONS):
                self.load_live(s, r, Compiled(random_config(py_rng, params), params))

        # Fabric reset state
        self.iso_q = np.ones(shape, dtype=bool)
        self.held = np.ones(shape, dtype=bool)
        self.swap_q = np.zeros(shape, dtype=bool)
        self.init_q = np.zeros(shape, dtype=bool)
        self.clamp_q = np.zeros(shape + (LINKS,), dtype=np.uint8)
        self.user_in_q = np.zeros((S, USER_BITS), dtype=np.uint8)
        self.user_out_q = np.zeros((S, USER_BITS), dtype=np.uint8)

        self.link_drivers = np.array(link_input_sources(), dtype=np.int64)
        self.user_drivers = np.array(user_output_sources(), dtype=np.int64)

    def load_live(self, s, r, compiled):
        self.lut_sources[s, r] = compiled.lut_sources
        self.link_sources[s, r] = compiled.link_sources
        self.table[s, r] = compiled.table
        self.init[s, r] = compiled.init

    def step(self, user_in, events, resets):
        """One fabric edge. events holds (sample, region, step, Compiled);
        resets holds the samples whose registers are in reset on this edge."""
        S = self.samples
        zeros = np.zeros((S, REGIONS, 1), dtype=np.uint8)
        sources = np.concatenate([self.lut_q, self.link_q, zeros], axis=2)
        assert sources.shape[2] == ZERO_SOURCE + 1

        inputs = np.take_along_axis(sources, self.lut_sources, axis=2).reshape(S, REGIONS, 32, 4)
        index = inputs[..., 0] + 2 * inputs[..., 1] + 4 * inputs[..., 2] + 8 * inputs[..., 3]
        lut_out = ((self.table >> index) & 1).astype(np.uint8)

        wires = np.take_along_axis(sources, self.link_sources, axis=2)
        link_out = np.where(self.iso_q[:, :, None], self.clamp_q, wires).reshape(S, REGIONS * LINKS)

        drivers = np.concatenate([link_out, self.user_in_q], axis=1)
        next_link = drivers[:, self.link_drivers].reshape(S, REGIONS, LINKS)
        next_user_out = link_out[:, self.user_drivers]
        next_user_in = user_in.copy()
        next_lut = np.where(self.init_q[:, :, None], self.init, lut_out)

        next_iso = self.held.copy()
        next_swap = np.zeros_like(self.swap_q)
        next_init = np.zeros_like(self.init_q)
        next_clamp = self.clamp_q.copy()
        live_loads = []
        for s, r, step, compiled in events:
            if step == CLAMP:
                next_iso[s, r] = True
                if not self.iso_q[s, r]:
                    next_clamp[s, r] = compiled.clamp
            elif step == LOAD_ENABLE:
                next_iso[s, r] = True
                next_swap[s, r] = True
            elif step == LOAD:
                next_iso[s, r] = True
                next_init[s, r] = True
                live_loads.append((s, r, compiled))
            elif step == RELEASE:
                next_iso[s, r] = False
                self.held[s, r] = False

        for s in resets:
            next_iso[s] = True
            self.held[s] = True
            next_swap[s] = False
            next_init[s] = False
            next_clamp[s] = 0
            next_user_in[s] = 0
            next_user_out[s] = 0

        self.lut_q = next_lut
        self.link_q = next_link
        self.iso_q = next_iso
        self.swap_q = next_swap
        self.init_q = next_init
        self.clamp_q = next_clamp
        self.user_in_q = next_user_in
        self.user_out_q = next_user_out
        for s, r, compiled in live_loads:
            self.load_live(s, r, compiled)
        return next_user_out
