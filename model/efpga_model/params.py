"""Sizes that follow from the channel width."""

WIDTHS = (48, 56, 64, 72, 80)

REGIONS = 8
CLUSTERS = 4
LUTS = 8
LINKS = 32
SOURCES = 64
FRAME_BITS = 128
USER_BITS = 96


class Params:
    def __init__(self, width):
        if width not in WIDTHS:
            raise ValueError(f"channel width {width} is not one of {WIDTHS}")
        self.W = width
        self.XB = (width + 8 - 1).bit_length()
        self.S1 = width // 16
        self.B3 = 17 * LUTS + 4 * LUTS * self.XB
        self.B4 = self.B3 + 3 * width // 2
        self.B5 = self.B4 + 5 * LUTS
        self.L = self.B5 + 4
        self.NSLOTS = (self.L + 31) // 32
        self.QUARTER = width // 4

    def __repr__(self):
        return f"Params(W={self.W}, XB={self.XB}, L={self.L}, NSLOTS={self.NSLOTS})"
