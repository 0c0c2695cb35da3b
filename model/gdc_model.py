#!/usr/bin/env python3
# =============================================================================
# gdc_model.py  Bit-exact reference model of the warp engine
# =============================================================================

import argparse
import pathlib
import sys
from dataclasses import dataclass

import numpy as np

# -----------------------------------------------------------------------------
# Test memory map
# -----------------------------------------------------------------------------

MESH_WINDOW_BASE   = 0x0100_0000
MESH_WINDOW_BYTES  = 0x0004_0000
SOURCE_WINDOW_BASE = 0x2000_0000
SOURCE_WINDOW_END  = 0x3000_0000
DEST_WINDOW_BASE   = 0x4000_0000
DEST_WINDOW_END    = 0x5000_0000

PLANE_NAMES        = ("Y", "Cb", "Cr")
DESCRIPTOR_WORDS   = 16
ENABLE_WORD        = 13

CACHE_LINES        = 256
BEAT_BYTES         = 16


def source_pixel(address):
    """Source byte at each address: bits 31:24 of ((a ^ (a >> 11)) * 0x9E3779B1)."""
    address = np.asarray(address, dtype=np.uint64)
    if address.size and (address.min() < SOURCE_WINDOW_BASE or address.max() >= SOURCE_WINDOW_END):
        raise ValueError("source read outside 0x2000_0000 to 0x2FFF_FFFF")
    mixed = (address ^ (address >> np.uint64(11))) * np.uint64(0x9E3779B1)
    return ((mixed & np.uint64(0xFFFF_FFFF)) >> np.uint64(24)).astype(np.int64)


# -----------------------------------------------------------------------------
# Descriptors
# -----------------------------------------------------------------------------

@dataclass
class Descriptor:
    src_base:    int
    src_stride:  int
    src_width:   int
    src_height:  int
    dst_base:    int
    dst_stride:  int
    dst_width:   int
    dst_height:  int
    mesh_base:   int
    mesh_stride: int
    enabled:     bool = True

    def register_words(self):
        return [
            self.src_base & 0xFFFF,
            self.src_base >> 16,
            self.src_stride,
            self.src_width,
            self.src_height,
            self.dst_base & 0xFFFF,
            self.dst_base >> 16,
            self.dst_stride,
            self.dst_width,
            self.dst_height,
            self.mesh_base & 0xFFFF,
            self.mesh_base >> 16,
            self.mesh_stride,
            1 if self.enabled else 0,
            0,
            0,
        ]

    @classmethod
    def from_register_words(cls, words):
        if len(words) != DESCRIPTOR_WORDS:
            raise ValueError(f"descriptor needs {DESCRIPTOR_WORDS} words, got {len(words)}")
        if words[14] or words[15] or words[ENABLE_WORD] not in (0, 1):
            raise ValueError("descriptor words 13 to 15 must be 0 or 1, 0, 0")
        return cls(
            src_base=words[0] | words[1] << 16,
            src_stride=words[2],
            src_width=words[3],
            src_height=words[4],
            dst_base=words[5] | words[6] << 16,
            dst_stride=words[7],
            dst_width=words[8],
            dst_height=words[9],
            mesh_base=words[10] | words[11] << 16,
            mesh_stride=words[12],
            enabled=bool(words[ENABLE_WORD]),
        )

    def rule_errors(self):
        """Rules of the Registers table and the Source cache section."""
        errors = []
        if self.src_base % 64 or self.src_stride % 64:
            errors.append("SRC_BASE and SRC_STRIDE must be multiples of 64")
        if self.dst_base % 16 or self.dst_stride % 16:
            errors.append("DST_BASE and DST_STRIDE must be multiples of 16")
        if self.mesh_base % 16 or self.mesh_stride % 16:
            errors.append("MESH_BASE and MESH_STRIDE must be multiples of 16")
        if not (2 <= self.src_width <= 2048 and 2 <= self.src_height <= 2048):
            errors.append("SRC_WIDTH and SRC_HEIGHT must be 2 to 2048")
        if not (2 <= self.dst_width <= 2048) or self.dst_width % 2:
            errors.append("DST_WIDTH must be even and 2 to 2048")
        if not (1 <= self.dst_height <= 2048):
            errors.append("DST_HEIGHT must be 1 to 2048")
        for name in ("src_base", "dst_base", "mesh_base"):
            if not (0 <= getattr(self, name) < 1 << 32):
                errors.append(f"{name} must fit in 32 bits")
        for name in ("src_stride", "dst_stride", "mesh_stride"):
            if not (0 <= getattr(self, name) < 1 << 16):
                errors.append(f"{name} must fit in 16 bits")
        return errors


def mesh_size(width, height):
    return (width + 31) // 32 + 1, (height + 31) // 32 + 1


# -----------------------------------------------------------------------------
# Memory image
# -----------------------------------------------------------------------------

class MemoryImage:
    """Mesh words as stored, source bytes from the address formula."""

    def __init__(self):
        self.mesh_words = {}

    def store_mesh_word(self, address, value):
        offset = address - MESH_WINDOW_BASE
        if address % 4 or not (0 <= offset < MESH_WINDOW_BYTES):
            raise ValueError(f"mesh word address 0x{address:08x} outside the mesh window")
        if offset // 4 in self.mesh_words:
            raise ValueError(f"mesh word 0x{address:08x} written twice")
        self.mesh_words[offset // 4] = value & 0xFFFF_FFFF

    def load_mesh_word(self, address):
        offset = address - MESH_WINDOW_BASE
        if address % 4 or not (0 <= offset < MESH_WINDOW_BYTES):
            raise ValueError(f"mesh read 0x{address:08x} outside the mesh window")
        if offset // 4 not in self.mesh_words:
            raise ValueError(f"mesh read 0x{address:08x} of a word that was never written")
        return self.mesh_words[offset // 4]

    def mesh_hex_lines(self):
        lines = []
        expected = None
        for index in sorted(self.mesh_words):
            if index != expected:
                lines.append(f"@{index:04x}")
            lines.append(f"{self.mesh_words[index]:08x}")
            expected = index + 1
        return lines

    @classmethod
    def from_mesh_hex(cls, path):
        image = cls()
        index = 0
        for number, text in enumerate(read_hex_tokens(path)):
            if text.startswith("@"):
                index = int(text[1:], 16)
                continue
            if len(text) != 8:
                raise ValueError(f"{path}: mesh token {number} is not an 8-digit word: {text}")
            image.store_mesh_word(MESH_WINDOW_BASE + 4 * index, int(text, 16))
            index += 1
        return image


def read_hex_tokens(path):
    """Tokens of a $readmemh file, with // comments removed."""
    tokens = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("//", 1)[0]
        tokens.extend(line.split())
    return tokens


# -----------------------------------------------------------------------------
# Warp mesh and coordinate interpolation
# -----------------------------------------------------------------------------

def read_mesh(memory, descriptor):
    columns, rows = mesh_size(descriptor.dst_width, descriptor.dst_height)
    words = np.zeros((rows, columns), dtype=np.int64)
    for j in range(rows):
        for i in range(columns):
            address = descriptor.mesh_base + j * descriptor.mesh_stride + 4 * i
            words[j, i] = memory.load_mesh_word(address)
    return words & 0xFFFF, words >> 16


def interpolate(descriptor, vertex_x, vertex_y):
    """Raw source position of every output sample, five fraction bits."""
    ox = np.arange(descriptor.dst_width, dtype=np.int64)[None, :]
    oy = np.arange(descriptor.dst_height, dtype=np.int64)[:, None]
    i = ox >> 5
    fx = ox & 31
    j = oy >> 5
    fy = oy & 31

    def blend(vertex):
        total = (vertex[j, i] * (32 - fx) * (32 - fy)
                 + vertex[j, i + 1] * fx * (32 - fy)
                 + vertex[j + 1, i] * (32 - fx) * fy
                 + vertex[j + 1, i + 1] * fx * fy)
        return (total + 512) >> 10

    return blend(vertex_x), blend(vertex_y)


# -----------------------------------------------------------------------------
# Border rule and bilinear filter
# -----------------------------------------------------------------------------

def clamp(descriptor, raw_x, raw_y):
    source_x = np.minimum(raw_x, 32 * (descriptor.src_width - 1) - 1)
    source_y = np.minimum(raw_y, 32 * (descriptor.src_height - 1) - 1)
    return source_x, source_y


def bilinear(descriptor, source_x, source_y):
    ix = source_x >> 5
    ax = source_x & 31
    iy = source_y >> 5
    ay = source_y & 31
    address = descriptor.src_base + iy * descriptor.src_stride + ix
    p00 = source_pixel(address)
    p10 = source_pixel(address + 1)
    p01 = source_pixel(address + descriptor.src_stride)
    p11 = source_pixel(address + descriptor.src_stride + 1)
    h0 = p00 * (32 - ax) + p10 * ax
    h1 = p01 * (32 - ax) + p11 * ax
    return (h0 * (32 - ay) + h1 * ay + 512) >> 10


@dataclass
class PlaneResult:
    raw_x:    np.ndarray
    raw_y:    np.ndarray
    source_x: np.ndarray
    source_y: np.ndarray
    samples:  np.ndarray


def render_plane(memory, descriptor):
    errors = descriptor.rule_errors()
    if errors:
        raise ValueError("; ".join(errors))
    vertex_x, vertex_y = read_mesh(memory, descriptor)
    raw_x, raw_y = interpolate(descriptor, vertex_x, vertex_y)
    source_x, source_y = clamp(descriptor, raw_x, raw_y)
    samples = bilinear(descriptor, source_x, source_y)
    if samples.min() < 0 or samples.max() > 255:
        raise AssertionError("filter result outside 0 to 255")
    return PlaneResult(raw_x, raw_y, source_x, source_y, samples.astype(np.uint8))


# -----------------------------------------------------------------------------
# Destination layout
# -----------------------------------------------------------------------------

def destination_beats(descriptor, samples):
    """(address, 16 data bytes, strobe mask) of every write beat, row by row."""
    beats = []
    for oy in range(descriptor.dst_height):
        row_address = descriptor.dst_base + oy * descriptor.dst_stride
        for first in range(0, descriptor.dst_width, BEAT_BYTES):
            chunk = bytes(samples[oy, first:first + BEAT_BYTES].tolist())
            strobe = (1 << len(chunk)) - 1
            data = chunk + bytes(BEAT_BYTES - len(chunk))
            beats.append((row_address + first, data, strobe))
    return beats


# -----------------------------------------------------------------------------
# Source cache estimate
# -----------------------------------------------------------------------------

@dataclass
class CacheStats:
    samples: int
    lookups: int
    fills:   int

    @property
    def hit_rate(self):
        return 1.0 - self.fills / self.lookups if self.lookups else 1.0


def line_lookups(source_x, source_y):
    """(index, tag) of every line of each 2x2 neighbourhood, in raster order.

    Each distinct line of a sample counts as one lookup, P00 row first. The
    two columns are looked up even when ax is 0, because the filter reads the
    whole neighbourhood.
    """
    ix = (source_x >> 5).ravel()
    iy = (source_y >> 5).ravel()
    left = ix >> 6
    right = (ix + 1) >> 6
    keys = []
    for row in (iy, iy + 1):
        for line, used in ((left, np.ones_like(left, dtype=bool)), (right, right != left)):
            index = ((line & 7) << 5) | (row & 31)
            tag = ((row >> 5) << 2) | ((line >> 3) & 3)
            keys.append(np.where(used, index << 8 | tag, -1))
    ordered = np.stack(keys, axis=1).ravel()
    ordered = ordered[ordered >= 0]
    return ordered >> 8, ordered & 0xFF


def count_fills(source_x, source_y):
    """Line fills of one plane in a direct-mapped cache cleared at plane start."""
    indices, tags = line_lookups(source_x, source_y)
    valid = [False] * CACHE_LINES
    stored = [0] * CACHE_LINES
    fills = 0
    for index, tag in zip(indices.tolist(), tags.tolist()):
        if not valid[index] or stored[index] != tag:
            valid[index] = True
            stored[index] = tag
            fills += 1
    return CacheStats(int(source_x.size), int(indices.size), fills)


# -----------------------------------------------------------------------------
# Case files
# -----------------------------------------------------------------------------

def load_descriptors(path):
    words = [int(token, 16) for token in read_hex_tokens(path)]
    if len(words) != len(PLANE_NAMES) * DESCRIPTOR_WORDS:
        raise ValueError(f"{path}: {len(words)} words, expected {len(PLANE_NAMES) * DESCRIPTOR_WORDS}")
    return [Descriptor.from_register_words(words[DESCRIPTOR_WORDS * plane:DESCRIPTOR_WORDS * (plane + 1)])
            for plane in range(len(PLANE_NAMES))]


def load_expected(path):
    return np.array([int(token, 16) for token in read_hex_tokens(path)], dtype=np.uint8)


def run_case(directory, name):
    """Model one case from its files, returns report rows and the expect check."""
    descriptors = load_descriptors(directory / f"{name}_desc.hex")
    memory = MemoryImage.from_mesh_hex(directory / f"{name}_mesh.hex")
    expected = load_expected(directory / f"{name}_expect.hex")
    rows = []
    produced = []
    for plane, descriptor in enumerate(descriptors):
        if not descriptor.enabled:
            continue
        result = render_plane(memory, descriptor)
        stats = count_fills(result.source_x, result.source_y)
        produced.append(result.samples.ravel())
        rows.append((name, PLANE_NAMES[plane], descriptor, stats))
    produced = np.concatenate(produced) if produced else np.zeros(0, dtype=np.uint8)
    matches = produced.size == expected.size and bool(np.array_equal(produced, expected))
    return rows, matches


def format_stats_row(name, plane, descriptor, stats):
    size = f"{descriptor.dst_width}x{descriptor.dst_height}"
    source = f"{descriptor.src_width}x{descriptor.src_height}"
    return (f"{name:<10} {plane:<3} {size:>9} {source:>10} {stats.samples:>8} "
            f"{stats.lookups:>8} {stats.fills:>7} {100 * stats.hit_rate:>7.2f}% "
            f"{stats.fills / stats.samples:>8.3f}")


STATS_HEADER = (f"{'case':<10} {'pl':<3} {'output':>9} {'source':>10} {'samples':>8} "
                f"{'lookups':>8} {'fills':>7} {'hit rate':>8} {'fill/smp':>8}")


def main():
    parser = argparse.ArgumentParser(description="Model test cases and estimate their line fills.")
    parser.add_argument("names", nargs="*", help="case names (default: every *_desc.hex)")
    parser.add_argument("--cases", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases")
    arguments = parser.parse_args()

    names = arguments.names or sorted(path.name[:-len("_desc.hex")]
                                      for path in arguments.cases.glob("*_desc.hex"))
    if not names:
        print(f"error: no cases in {arguments.cases}", file=sys.stderr)
        return 1

    failed = []
    print(STATS_HEADER)
    for name in names:
        rows, matches = run_case(arguments.cases, name)
        for row in rows:
            print(format_stats_row(*row))
        if not matches:
            failed.append(name)

    print("lookups count each distinct line of a sample's 2x2 once")
    if failed:
        print(f"FAIL: expected bytes differ from the model for {', '.join(failed)}")
        return 1
    print(f"PASS: expected bytes of {len(names)} cases match the model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
