#!/usr/bin/env python3
# =============================================================================
# test_model.py  Hand-computed checks of the reference model
# =============================================================================

import importlib.util
import os
import pathlib
import tempfile
import unittest

import numpy as np

# GDC_MODEL may name another copy of the model file to run these checks against
MODEL_PATH = pathlib.Path(os.environ.get(
    "GDC_MODEL", pathlib.Path(__file__).resolve().parent.parent.parent / "model" / "gdc_model.py"))
specification = importlib.util.spec_from_file_location("gdc_model", MODEL_PATH)
model = importlib.util.module_from_spec(specification)
specification.loader.exec_module(model)

SOURCE = 0x2000_0000
MESH   = 0x0100_0000


def plane(width, height, vertex, source_size=(40, 10)):
    """Render a plane whose mesh vertex (i, j) is vertex(i, j) = (x, y) in 1/32 units."""
    memory = model.MemoryImage()
    columns, rows = model.mesh_size(width, height)
    for j in range(rows):
        for i in range(columns):
            x, y = vertex(i, j)
            memory.store_mesh_word(MESH + 16 * j + 4 * i, x | y << 16)
    stride = -(-source_size[0] // 64) * 64
    entry = model.Descriptor(SOURCE, stride, source_size[0], source_size[1],
                             0x4000_0000, 16, width, height, MESH, 16)
    return model.render_plane(memory, entry)


class SourceImage(unittest.TestCase):

    def test_formula(self):
        # 0x2000_0000 ^ 0x4_0000 = 0x2004_0000, times 0x9E3779B1 is 0x06C4_0000 mod 2^32
        self.assertEqual(model.source_pixel(0x2000_0000).tolist(), 6)
        self.assertEqual(model.source_pixel([0x2000_0001, 0x2000_0040, 0x2FFF_FFFF]).tolist(), [164, 148, 85])

    def test_window(self):
        with self.assertRaises(ValueError):
            model.source_pixel(0x1FFF_FFFF)


class Interpolation(unittest.TestCase):

    def test_rounding(self):
        # 100*27*25 + 200*5*25 + 300*27*7 + 401*5*7 = 163235, (163235 + 512) >> 10 = 159
        entry = model.Descriptor(SOURCE, 64, 40, 10, 0x4000_0000, 16, 64, 64, MESH, 16)
        vertex = np.zeros((3, 3), dtype=np.int64)
        vertex[0, 0], vertex[0, 1], vertex[1, 0], vertex[1, 1] = 100, 200, 300, 401
        raw_x, raw_y = model.interpolate(entry, vertex, vertex)
        self.assertEqual(int(raw_x[7, 5]), 159)
        self.assertEqual(int(raw_y[0, 0]), 100)
        self.assertEqual(int(raw_x[32, 32]), 401)

    def test_largest_vertex(self):
        entry = model.Descriptor(SOURCE, 64, 40, 10, 0x4000_0000, 16, 2, 1, MESH, 16)
        vertex = np.full((2, 2), 0xFFFF, dtype=np.int64)
        raw_x, _ = model.interpolate(entry, vertex, vertex)
        self.assertEqual(raw_x.tolist(), [[0xFFFF, 0xFFFF]])


class Filter(unittest.TestCase):

    def test_identity(self):
        result = plane(8, 3, lambda i, j: (1024 * i, 1024 * j))
        self.assertEqual(result.samples.tolist(), [
            [6, 164, 67, 225, 127, 29, 188, 90],
            [148, 50, 209, 111, 13, 171, 73, 232],
            [34, 192, 94, 253, 155, 57, 215, 118],
        ])

    def test_half_pixel_x(self):
        # (164 + 67) / 2 = 115.5 rounds up to 116
        result = plane(4, 1, lambda i, j: (1024 * i + 16, 1024 * j))
        self.assertEqual(result.samples.tolist(), [[85, 116, 146, 176]])

    def test_half_pixel_y(self):
        result = plane(2, 1, lambda i, j: (1024 * i, 1024 * j + 16))
        self.assertEqual(result.samples.tolist(), [[77, 107]])

    def test_clamp(self):
        # ix = 38, iy = 8, ax = ay = 31 with P00, P10, P01, P11 = 241, 144, 127, 30
        result = plane(2, 1, lambda i, j: (0xFFFF, 0xFFFF))
        self.assertEqual(result.source_x.tolist(), [[32 * 39 - 1] * 2])
        self.assertEqual(result.source_y.tolist(), [[32 * 9 - 1] * 2])
        self.assertEqual(result.samples.tolist(), [[37, 37]])

    def test_unset_mesh_word(self):
        memory = model.MemoryImage()
        entry = model.Descriptor(SOURCE, 64, 40, 10, 0x4000_0000, 16, 2, 1, MESH, 16)
        with self.assertRaises(ValueError):
            model.render_plane(memory, entry)


class CaseFiles(unittest.TestCase):

    def test_mesh_window(self):
        memory = model.MemoryImage()
        memory.store_mesh_word(MESH + 0x3_FFFC, 1)
        with self.assertRaises(ValueError):
            memory.store_mesh_word(MESH + 0x4_0000, 1)
        with self.assertRaises(ValueError):
            memory.store_mesh_word(MESH + 0x3_FFFC, 2)

    def test_mesh_hex(self):
        with tempfile.TemporaryDirectory() as folder:
            path = pathlib.Path(folder) / "mesh.hex"
            path.write_text("// comment\n@0010\n00200040 // trailing\n00000001\n")
            memory = model.MemoryImage.from_mesh_hex(path)
            self.assertEqual(memory.load_mesh_word(MESH + 0x40), 0x0020_0040)
            self.assertEqual(memory.mesh_hex_lines(), ["@0010", "00200040", "00000001"])
            path.write_text("@0010\n200040\n")
            with self.assertRaises(ValueError):
                model.MemoryImage.from_mesh_hex(path)

    def test_descriptor_words(self):
        entry = model.Descriptor(0x2345_6780, 1344, 1280, 34, 0x4300_0030, 1296, 1280, 34, 0x0100_2010, 176)
        words = entry.register_words()
        self.assertEqual(words, [0x6780, 0x2345, 1344, 1280, 34, 0x0030, 0x4300, 1296, 1280, 34,
                                 0x2010, 0x0100, 176, 1, 0, 0])
        self.assertEqual(model.Descriptor.from_register_words(words), entry)
        words[14] = 1
        with self.assertRaises(ValueError):
            model.Descriptor.from_register_words(words)


class Layout(unittest.TestCase):

    def test_partial_beat(self):
        entry = model.Descriptor(SOURCE, 64, 40, 10, 0x4000_0FF0, 80, 70, 2, MESH, 16)
        samples = np.arange(140, dtype=np.uint8).reshape(2, 70)
        beats = model.destination_beats(entry, samples)
        self.assertEqual(len(beats), 10)
        self.assertEqual([address for address, _, _ in beats[:6]],
                         [0x4000_0FF0, 0x4000_1000, 0x4000_1010, 0x4000_1020, 0x4000_1030, 0x4000_1040])
        self.assertEqual(beats[4][2], 0x003F)
        self.assertEqual(beats[4][1][:6], bytes(range(64, 70)))
        self.assertEqual(beats[4][1][6:], bytes(10))
        self.assertEqual(beats[9][1][:6], bytes(range(134, 140)))

    def test_rules(self):
        entry = model.Descriptor(SOURCE + 16, 64, 40, 10, 0x4000_0000, 16, 70, 2, MESH, 16)
        self.assertEqual(len(entry.rule_errors()), 1)
        entry = model.Descriptor(SOURCE, 64, 40, 10, 0x4000_0000, 16, 69, 2, MESH, 16)
        self.assertEqual(len(entry.rule_errors()), 1)


class CacheEstimate(unittest.TestCase):

    def test_identity_rows(self):
        # Rows 0 to 2 of line columns 0 and 1, each filled once
        result = plane(64, 2, lambda i, j: (1024 * i, 1024 * j), source_size=(128, 10))
        stats = model.count_fills(result.source_x, result.source_y)
        self.assertEqual((stats.samples, stats.fills), (128, 6))
        self.assertEqual(stats.lookups, 2 * 128 + 2 * 2)

    def test_conflict(self):
        # Rows 32 and 33 share the lines of rows 0 and 1 with another tag
        source_x = np.array([0, 0, 0]) * 32
        source_y = np.array([0, 32, 0]) * 32
        stats = model.count_fills(source_x, source_y)
        self.assertEqual((stats.lookups, stats.fills), (6, 6))

    def test_window_wrap(self):
        # x 511/512 reads line columns 7 and 0 of one row, which do not collide
        source_x = np.array([511, 511]) * 32
        source_y = np.array([0, 0]) * 32
        indices, tags = model.line_lookups(source_x, source_y)
        self.assertEqual(indices.tolist()[:4], [7 << 5, 0, 7 << 5 | 1, 1])
        self.assertEqual(tags.tolist()[:4], [0, 1, 0, 1])
        self.assertEqual(model.count_fills(source_x, source_y).fills, 4)


if __name__ == "__main__":
    unittest.main(verbosity=2)
