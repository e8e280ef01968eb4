"""CRC-32 of a frame (IEEE 802.3, reflected)."""

import zlib


def frame_bytes(tdest, tdata):
    return bytes([tdest & 0xFF]) + (tdata & ((1 << 128) - 1)).to_bytes(16, "little")


def frame_crc(tdest, tdata):
    return zlib.crc32(frame_bytes(tdest, tdata)) & 0xFFFFFFFF


def crc32_bitwise(data):
    # Bit-serial form, kept apart from zlib so the tests can compare the two
    crc = 0xFFFFFFFF
    for byte in data:
        for bit in range(8):
            feedback = (crc ^ (byte >> bit)) & 1
            crc >>= 1
            if feedback:
                crc ^= 0xEDB88320
    return crc ^ 0xFFFFFFFF
