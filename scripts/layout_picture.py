# =============================================================================
# layout_picture.py  Small PNG of the final layout
# =============================================================================

import argparse
import os
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

SIZE_LIMIT = 300 * 1024


def parse_arguments():
    parser = argparse.ArgumentParser(description="Draw the merged GDS as a small PNG.")
    parser.add_argument("--gds", required=True, help="merged GDS of the block")
    parser.add_argument("--layers", required=True, help="KLayout layer properties (.lyp)")
    parser.add_argument("--output", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1000, help="width in pixels to start from")
    parser.add_argument("--note", default="", help="text stored in the PNG")
    return parser.parse_args()


def add_text_chunk(path, keyword, text):
    """Insert a tEXt chunk after the PNG header chunk."""
    with open(path, "rb") as stream:
        data = stream.read()
    header_end = 8 + 4 + 4 + 13 + 4
    body = keyword.encode("latin-1") + b"\0" + text.encode("latin-1")
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body
    chunk += struct.pack(">I", zlib.crc32(b"tEXt" + body) & 0xFFFFFFFF)
    with open(path, "wb") as stream:
        stream.write(data[:header_end] + chunk + data[header_end:])


def main():
    arguments = parse_arguments()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(arguments.gds, True)
    view.load_layer_props(arguments.layers)

    # Metal layers alone, since wells and diffusion of the fill cells would
    # cover the whole core at this scale
    metal_layers = {8, 10, 30, 50, 67, 126, 134}
    layer_iterator = view.begin_layers()
    while not layer_iterator.at_end():
        properties = layer_iterator.current()
        properties.visible = properties.source_layer in metal_layers and properties.source_datatype == 0
        layer_iterator.next()

    # One level of cells, so the SRAM arrays show as named outlines
    view.max_hier_levels = 1
    view.zoom_fit()

    layout = view.cellview(0).layout()
    box = layout.top_cell().dbbox()
    width = arguments.width
    while width >= 200:
        height = max(1, round(width * box.height() / box.width()))
        view.save_image(arguments.output, width, height)
        if os.path.getsize(arguments.output) < SIZE_LIMIT:
            break
        width = int(width * 0.85)
    size = os.path.getsize(arguments.output)
    if size >= SIZE_LIMIT:
        sys.exit(f"layout_picture: {size} bytes at {width} pixels, over {SIZE_LIMIT}")

    if arguments.note:
        add_text_chunk(arguments.output, "Comment", arguments.note)
    print(f"layout_picture: {arguments.output} {width}x{height}, {os.path.getsize(arguments.output)} bytes")


if __name__ == "__main__":
    main()
