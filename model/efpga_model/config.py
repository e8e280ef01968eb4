"""Tile configuration, its bit map and frame map."""

from dataclasses import dataclass, field

from .crc import frame_crc
from .params import CLUSTERS, LINKS, LUTS, SOURCES

ZERO_SOURCE = SOURCES


@dataclass
class TileConfig:
    width: int
    table: list = field(default_factory=lambda: [0] * 32)
    init: list = field(default_factory=lambda: [0] * 32)
    xbar: list = field(default_factory=lambda: [[0] * 4 for _ in range(32)])
    switch: list = field(default_factory=list)
    link_select: list = field(default_factory=lambda: [0] * LINKS)
    clamp: list = field(default_factory=lambda: [0] * LINKS)
    region_id: int = 0

    def __post_init__(self):
        if not self.switch:
            self.switch = [[0] * self.width for _ in range(3)]

    def copy(self):
        return TileConfig(
            width=self.width,
            table=list(self.table),
            init=list(self.init),
            xbar=[list(inputs) for inputs in self.xbar],
            switch=[list(stage) for stage in self.switch],
            link_select=list(self.link_select),
            clamp=list(self.clamp),
            region_id=self.region_id,
        )


def random_config(rng, params, region_id=None):
    config = TileConfig(params.W)
    for lut in range(32):
        config.table[lut] = rng.getrandbits(16)
        config.init[lut] = rng.getrandbits(1)
        config.xbar[lut] = [rng.getrandbits(params.XB) for _ in range(4)]
    config.switch = [[rng.getrandbits(2) for _ in range(params.W)] for _ in range(3)]
    config.link_select = [rng.getrandbits(4) for _ in range(LINKS)]
    config.clamp = [rng.getrandbits(1) for _ in range(LINKS)]
    config.region_id = rng.getrandbits(16) if region_id is None else region_id
    return config


# Column streams

def _column_fields(params, column):
    """Yield (stream position, width, getter, setter) for every field of a column."""
    XB, B3, B4, B5, quarter = params.XB, params.B3, params.B4, params.B5, params.QUARTER
    for l in range(LUTS):
        lut = LUTS * column + l
        yield 17 * l, 16, ("table", lut)
        yield 17 * l + 16, 1, ("init", lut)
        for i in range(4):
            yield 136 + (4 * l + i) * XB, XB, ("xbar", lut, i)
    for stage in range(3):
        for u in range(quarter):
            yield B3 + 2 * (stage * quarter + u), 2, ("switch", stage, column * quarter + u)
    for i in range(8):
        link = 8 * column + i
        yield B4 + 5 * i, 4, ("link_select", link)
        yield B4 + 5 * i + 4, 1, ("clamp", link)
    yield B5, 4, ("id", column)


def _get(config, key):
    kind = key[0]
    if kind == "xbar":
        return config.xbar[key[1]][key[2]]
    if kind == "switch":
        return config.switch[key[1]][key[2]]
    if kind == "id":
        return (config.region_id >> (4 * key[1])) & 0xF
    return getattr(config, kind)[key[1]]


def _set(config, key, value):
    kind = key[0]
    if kind == "xbar":
        config.xbar[key[1]][key[2]] = value
    elif kind == "switch":
        config.switch[key[1]][key[2]] = value
    elif kind == "id":
        shift = 4 * key[1]
        config.region_id = (config.region_id & ~(0xF << shift)) | (value << shift)
    else:
        getattr(config, kind)[key[1]] = value


def stream_bit(params, column, position):
    """Frame slot and frame bit of stream position q in column c."""
    return position // 32, 32 * column + position % 32


def pack(config, params):
    """Frame payloads, one per slot, of a tile configuration."""
    frames = [0] * params.NSLOTS
    for column in range(CLUSTERS):
        for position, width, key in _column_fields(params, column):
            value = _get(config, key)
            if value >> width:
                raise ValueError(f"field {key} value {value} exceeds {width} bits")
            for k in range(width):
                if (value >> k) & 1:
                    slot, bit = stream_bit(params, column, position + k)
                    frames[slot] |= 1 << bit
    return frames


def unpack(frames, params):
    config = TileConfig(params.W)
    for column in range(CLUSTERS):
        for position, width, key in _column_fields(params, column):
            value = 0
            for k in range(width):
                slot, bit = stream_bit(params, column, position + k)
                value |= ((frames[slot] >> bit) & 1) << k
            _set(config, key, value)
    return config


def used_bits(params):
    """Mask of the frame bits that hold a field, one per slot."""
    masks = [0] * params.NSLOTS
    for column in range(CLUSTERS):
        for q in range(params.L):
            slot, bit = stream_bit(params, column, q)
            masks[slot] |= 1 << bit
    return masks


def tdest(region, slot):
    return ((region & 7) << 5) | (slot & 31)


def frame_words(config, params, region):
    """(tdest, tdata, tuser) of every slot of a region's configuration."""
    words = []
    for slot, data in enumerate(pack(config, params)):
        dest = tdest(region, slot)
        words.append((dest, data, frame_crc(dest, data)))
    return words


# Flattened form for the cycle model

def channel_sources(config, params):
    """Source index that every channel wire carries."""
    W, S1 = params.W, params.S1
    sources = []
    for j in range(W):
        j1 = (j + config.switch[2][j]) % W
        j0 = (j1 + S1 * config.switch[1][j1]) % W
        sources.append((j0 + 16 * config.switch[0][j0]) % SOURCES)
    return sources


def compile_config(config, params):
    """Direct source indices of every LUT input and link (ZERO_SOURCE for 0)."""
    W, S1 = params.W, params.S1
    channel = channel_sources(config, params)
    lut_sources = []
    for lut in range(32):
        cluster = lut // LUTS
        row = []
        for v in config.xbar[lut]:
            if v < W:
                row.append(channel[v])
            elif v < W + 8:
                row.append(LUTS * cluster + v - W)
            else:
                row.append(ZERO_SOURCE)
        lut_sources.append(row)
    link_sources = [channel[(m + S1 * config.link_select[m]) % W] for m in range(LINKS)]
    return {
        "lut_sources": lut_sources,
        "link_sources": link_sources,
        "table": list(config.table),
        "init": list(config.init),
        "clamp": list(config.clamp),
    }
