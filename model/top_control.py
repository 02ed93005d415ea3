#!/usr/bin/env python3
"""Top control model: register map and output bus frames."""

import argparse
import sys
from dataclasses import dataclass

LANES = 4
BEAMS = 4
FRAME_SYMBOLS = 16
FRAME_BYTES = FRAME_SYMBOLS + 1
BEAM_BASE = 0x0100
BEAM_STRIDE = 0x40
BEAM_REGISTERS = 64


@dataclass(frozen=True)
class Field:
    name: str
    msb: int
    lsb: int
    kind: str
    reset: int = 0

    @property
    def mask(self):
        return ((1 << (self.msb - self.lsb + 1)) - 1) << self.lsb


@dataclass(frozen=True)
class Register:
    address: int
    name: str
    fields: tuple

    @property
    def reset(self):
        value = 0
        for field in self.fields:
            if field.kind != "W1P":
                value |= (field.reset << field.lsb) & field.mask
        return value

    def mask_of(self, *kinds):
        value = 0
        for field in self.fields:
            if field.kind in kinds:
                value |= field.mask
        return value


REGISTERS = (
    Register(0x0000, "ID", (
        Field("DEVICE", 15, 8, "RO", 0xDB),
        Field("REVISION", 7, 4, "RO", 0x3),
        Field("LANES", 3, 0, "RO", LANES))),
    Register(0x0001, "CONTROL", (
        Field("BUS_RESET", 0, 0, "RW"),
        Field("FRAMER_RESET", 1, 1, "RW"),
        Field("BEAM_RESET", 7, 4, "RW"))),
    Register(0x0002, "BEAM_ENABLE", (
        Field("ENABLE", 3, 0, "RW"),)),
    Register(0x0003, "SLIP", (
        Field("VALUE", 2, 0, "RW"),
        Field("LOAD", 15, 15, "W1P"))),
    Register(0x0004, "RAW_SELECT", (
        Field("ELEMENT", 5, 0, "RW"),)),
    Register(0x0005, "RAW_CONTROL", (
        Field("CAPTURE", 0, 0, "W1P"),
        Field("BUSY", 1, 1, "RO"),
        Field("DONE", 2, 2, "RO"))),
    Register(0x0006, "RAW_WORD", (
        Field("WORD", 15, 0, "RO"),)),
    Register(0x0007, "DROP_COUNT", (
        Field("COUNT", 15, 0, "RO"),)),
    Register(0x0008, "BIST_CONTROL", (
        Field("START", 0, 0, "W1P"),
        Field("BUSY", 1, 1, "RO"),
        Field("DONE", 2, 2, "RO"),
        Field("PASS", 3, 3, "RO"),
        Field("START_REFUSED", 8, 8, "W1C"),
        Field("WRITE_REFUSED", 9, 9, "W1C"))),
    Register(0x0009, "BIST_PASS", (
        Field("PASS", 15, 0, "RO"),)),
    Register(0x000A, "BIST_FAIL", (
        Field("FAIL", 15, 0, "RO"),)),
    Register(0x000B, "FRAMER_STATUS", (
        Field("OVERFLOW", 3, 0, "W1C"),
        Field("LOCK", 7, 4, "RO"))),
) + tuple(
    Register(0x000C + beam, f"VECTOR_COUNT{beam}", (Field("COUNT", 15, 0, "RO"),))
    for beam in range(BEAMS)
)

BY_ADDRESS = {register.address: register for register in REGISTERS}
BY_NAME = {register.name: register for register in REGISTERS}


def address(name):
    return BY_NAME[name].address


def beam_address(beam, cfg_addr):
    """SPI address of beam register cfg_addr of beam 0..3."""
    if not 0 <= beam < BEAMS or not 0 <= cfg_addr < BEAM_REGISTERS:
        raise ValueError("beam or cfg_addr out of range")
    return BEAM_BASE + BEAM_STRIDE * beam + cfg_addr


def decode(spi_address):
    """('global', Register), ('beam', beam, cfg_addr) or ('unused',)."""
    if spi_address in BY_ADDRESS:
        return ("global", BY_ADDRESS[spi_address])
    if BEAM_BASE <= spi_address < BEAM_BASE + BEAM_STRIDE * BEAMS:
        offset = spi_address - BEAM_BASE
        return ("beam", offset // BEAM_STRIDE, offset % BEAM_STRIDE)
    return ("unused",)


def reset_value(spi_address):
    kind = decode(spi_address)
    return kind[1].reset if kind[0] == "global" else 0


def written_value(register, old, data):
    """Value a register reads after a write of data, with no hardware event in between."""
    value = old & ~register.mask_of("RW")
    value |= data & register.mask_of("RW")
    value &= ~(data & register.mask_of("W1C"))
    if register.name == "RAW_SELECT" and (data & 0x3F) > 47:
        value = old
    return value


def spi_frame_bits(read, spi_address, data=0):
    """MOSI bits of one frame, first bit first (40 clocks for a read, 32 for a write)."""
    command = ((1 if read else 0) << 15) | (spi_address & 0x7FFF)
    bits = [(command >> (15 - k)) & 1 for k in range(16)]
    if read:
        return bits + [0] * 24
    return bits + [(data >> (15 - k)) & 1 for k in range(16)]


# output bus frames

@dataclass(frozen=True)
class Header:
    beam: int
    lock: bool
    overflow: bool
    sequence: int

    def encode(self):
        return (self.sequence & 0xF) << 4 | int(self.overflow) << 3 | int(self.lock) << 2 | self.beam


def decode_header(byte):
    return Header(beam=byte & 0x3, lock=bool(byte >> 2 & 1), overflow=bool(byte >> 3 & 1),
                  sequence=byte >> 4 & 0xF)


class FrameError(ValueError):
    pass


def parse_stream(data):
    """Split the valid bytes of the output bus (in order, from the first byte after idle) into frames.

    Returns (headers, symbols): headers in bus order, symbols[b] the symbol bytes of beam b in order.
    Raises FrameError on a cut frame or a frame sequence number out of order.
    """
    data = bytes(data)
    if len(data) % FRAME_BYTES:
        raise FrameError(f"{len(data)} bytes is not a whole number of {FRAME_BYTES}-byte frames")
    headers = []
    symbols = [[] for _ in range(BEAMS)]
    expected = [0] * BEAMS
    for start in range(0, len(data), FRAME_BYTES):
        header = decode_header(data[start])
        if header.sequence != expected[header.beam]:
            raise FrameError(f"frame at byte {start}: beam {header.beam} sequence {header.sequence}, "
                             f"expected {expected[header.beam]}")
        expected[header.beam] = (header.sequence + 1) % 16
        headers.append(header)
        symbols[header.beam].extend(data[start + 1:start + FRAME_BYTES])
    return headers, symbols


def build_stream(symbols, order=None, locks=None):
    """Frames the framer sends for per-beam symbol lists that all arrive before the first frame.

    The framer sends a beam once it holds 16 symbols, round robin from beam 0, so whole frames only.
    """
    pending = [list(stream) for stream in symbols]
    sequence = [0] * BEAMS
    out = bytearray()
    beam = BEAMS - 1
    while any(len(queue) >= FRAME_SYMBOLS for queue in pending):
        for step in range(1, BEAMS + 1):
            candidate = (beam + step) % BEAMS
            if len(pending[candidate]) >= FRAME_SYMBOLS:
                beam = candidate
                break
        lock = bool(locks[beam]) if locks else False
        out.append(Header(beam, lock, False, sequence[beam]).encode())
        out.extend(pending[beam][:FRAME_SYMBOLS])
        del pending[beam][:FRAME_SYMBOLS]
        sequence[beam] = (sequence[beam] + 1) % 16
    return bytes(out)


def soft_symbol(byte):
    """(I, Q) of a symbol byte, 4-bit two's complement each."""
    def signed(nibble):
        return nibble - 16 if nibble & 0x8 else nibble
    return signed(byte >> 4), signed(byte & 0xF)


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                values.extend(int(token, 16) for token in line.split())
    return values


def self_check():
    print("top_control: register reset values")
    assert reset_value(0x0000) == 0xDB30 | LANES
    assert reset_value(0x0200) == 0
    assert decode(0x0100 + 0x40 * 3 + 63) == ("beam", 3, 63)
    assert written_value(BY_NAME["CONTROL"], 0, 0xFFFF) == 0x00F3
    assert written_value(BY_NAME["BIST_CONTROL"], 0x0300, 0x0100) == 0x0200
    print("top_control: frame round trip")
    streams = [[(beam << 6) | k for k in range(40)] for beam in range(BEAMS)]
    stream = build_stream(streams)
    headers, symbols = parse_stream(stream)
    assert [h.beam for h in headers[:4]] == [0, 1, 2, 3]
    for beam in range(BEAMS):
        assert symbols[beam] == streams[beam][:32]
    print("top_control: self check passed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", metavar="HEX", help="parse an output bus byte stream (hex bytes)")
    arguments = parser.parse_args()
    if not arguments.check:
        self_check()
        return 0
    print(f"top_control: parsing {arguments.check}")
    try:
        headers, symbols = parse_stream(read_hex(arguments.check))
    except (FrameError, ValueError) as error:
        print(f"top_control: FAIL {error}")
        return 1
    for beam in range(BEAMS):
        print(f"top_control: beam {beam}: {len(symbols[beam])} symbols")
    print(f"top_control: PASS {len(headers)} frames")
    return 0


if __name__ == "__main__":
    sys.exit(main())
