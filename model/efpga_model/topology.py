"""Links between regions and the user I/O map."""

from .params import LINKS, REGIONS, USER_BITS

NORTH, EAST, SOUTH, WEST = range(4)


def link(edge, index):
    return 8 * edge + index


def user_link(bit):
    """(region, link) behind user_in and user_out bit b."""
    if bit < 32:
        return bit // 8, link(NORTH, bit % 8)
    if bit < 64:
        return 4 + (bit - 32) // 8, link(NORTH, bit % 8)
    if bit < 80:
        row = (bit - 64) // 8
        return 4 * row, link(WEST, bit % 8)
    row = (bit - 80) // 8
    return 4 * row + 3, link(EAST, bit % 8)


def link_input_sources():
    """For every (region, link) input, the index of its driver in the flat
    vector of all link outputs (region * 32 + link) followed by the 96
    registered user inputs."""
    user_base = REGIONS * LINKS
    drivers = [None] * (REGIONS * LINKS)
    for bit in range(USER_BITS):
        region, m = user_link(bit)
        drivers[region * LINKS + m] = user_base + bit
    for region in range(REGIONS):
        row, column = divmod(region, 4)
        for i in range(8):
            if column < 3:
                drivers[region * LINKS + link(EAST, i)] = (region + 1) * LINKS + link(WEST, i)
            if column > 0:
                drivers[region * LINKS + link(WEST, i)] = (region - 1) * LINKS + link(EAST, i)
            partner = region + 4 if row == 0 else region - 4
            drivers[region * LINKS + link(SOUTH, i)] = partner * LINKS + link(SOUTH, i)
    assert None not in drivers
    return drivers


def user_output_sources():
    return [region * LINKS + m for region, m in map(user_link, range(USER_BITS))]


def north_bits(region):
    row, column = divmod(region, 4)
    base = 32 * row + 8 * column
    return list(range(base, base + 8))


def region_bits(region):
    """Every user_out bit that shows a link of the region."""
    bits = north_bits(region)
    row, column = divmod(region, 4)
    if column == 0:
        bits += list(range(64 + 8 * row, 72 + 8 * row))
    if column == 3:
        bits += list(range(80 + 8 * row, 88 + 8 * row))
    return bits


def marker_bit(region):
    """user_out bit of north link 7, which every checked design holds at 0
    while running and clamps to 1."""
    return north_bits(region)[7]
