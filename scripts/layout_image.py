# Database reading and PNG writing for the layout pictures

import os
import struct
import sys
import zlib

import odb


def failer(prefix):
    def fail(message):
        print(f"{prefix}{message}")
        sys.stdout.flush()
        sys.exit(1)
    return fail


def environment(name, fail):
    value = os.environ.get(name)
    if not value:
        fail(f"environment variable {name} is not set")
    return value


def read_block(path, fail, progress):
    if not os.path.isfile(path):
        fail(f"no database at {path}")

    # Check the header first, because read_db aborts the whole process on a file that is not a database
    with open(path, "rb") as handle:
        if handle.read(8) != b"EHTABDAN":
            fail(f"{path} is not an OpenDB database")
    print(f"{progress}reading {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        fail(f"{path} holds no block")
    return database, block


def write_png(path, pixels, width, height):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    raw = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))
    png = (b"\x89PNG\r\n\x1a\n"
           + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
           + chunk(b"IDAT", zlib.compress(raw, 9))
           + chunk(b"IEND", b""))
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    with open(path, "wb") as handle:
        handle.write(png)


# Digits and the percent sign, five rows of three pixels each
GLYPHS = {
    "0": ["111", "101", "101", "101", "111"], "1": ["010", "110", "010", "010", "111"],
    "2": ["111", "001", "111", "100", "111"], "3": ["111", "001", "111", "001", "111"],
    "4": ["101", "101", "111", "001", "001"], "5": ["111", "100", "111", "001", "111"],
    "6": ["111", "100", "111", "101", "111"], "7": ["111", "001", "010", "010", "010"],
    "8": ["111", "101", "111", "101", "111"], "9": ["111", "101", "111", "001", "111"],
    "%": ["101", "001", "010", "100", "101"],
}


def label(fill, text, x, y, scale):
    for glyph in text:
        for row_index, bits in enumerate(GLYPHS[glyph]):
            for column_index, bit in enumerate(bits):
                if bit == "1":
                    fill(x + column_index * scale, y + row_index * scale,
                         x + (column_index + 1) * scale, y + (row_index + 1) * scale, (0, 0, 0))
        x += 4 * scale
