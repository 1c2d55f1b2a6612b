#!/usr/bin/env python3
# ============================================================================
# picture.py   Small picture of a merged layout for the documents
# ============================================================================
"""Draws a finished GDS as a small PNG for the documents.

At this scale single cells and wires cannot be told apart, so the placed
logic is drawn as filled outlines and the signal wiring of the drawn cell is
laid over it at part strength. The kit's SRAM models have no layout of their
own and are drawn as their LEF outline. The supply grid is left out, since it
hides everything under it."""

import argparse
import re
import struct
import sys
import time
import zlib

import numpy
import klayout.db as db
import klayout.lay as lay

SUPPLY_NETS   = {"VDD", "VSS"}
UNDRAWN_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL|VIA)")
SEQUENTIAL    = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")

# Drawn outlines, on layers outside the kit's numbers
TOP_CELLS   = (1000, 0)
BLOCK_CELLS = (1001, 0)
TOP_FLOPS   = (1000, 1)
BLOCK_FLOPS = (1001, 1)
MACROS      = (1002, 0)

# Colours
BACKGROUND    = "#10141a"
OUTLINE       = "#a0a0a0"
TOP_COLOUR    = "#b0652a"
TOP_FLOP      = "#e0a060"
BLOCK_COLOUR  = "#2a5f8f"
BLOCK_FLOP    = "#4f8fc7"
MACRO_COLOUR  = "#b070e0"
MACRO_FRAME   = "#ffffff"
WIRING        = "#d8d8d8"
WIRING_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]

# Wiring is drawn at a third of a pixel and laid over at this strength.
OVERSAMPLING = 3
WIRING_ALPHA = 0.4


def layer_map(lyt):
    """GDS layer of each layer name in the kit's technology file."""
    with open(lyt) as handle:
        pairs = re.findall(r"'(\w+) : (\d+)/(\d+)'", handle.read())
    if not pairs:
        sys.exit(f"picture: no layer map in {lyt}")
    return {name: (int(number), int(datatype)) for name, number, datatype in pairs}


def macro_outlines(lefs):
    """Outline box of every LEF macro, in microns."""
    outlines = {}
    for path in lefs:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"\nMACRO\s+(\S+)(.*?)\nEND\s+\1", text, re.S):
            size = re.search(r"\sSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            origin = re.search(r"\sORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)", body)
            if size:
                x, y = (-float(value) for value in origin.groups()) if origin else (0.0, 0.0)
                outlines[name] = db.DBox(x, y, x + float(size.group(1)), y + float(size.group(2)))
    return outlines


def mark_cells(layout, top, outlines):
    """Outlines of the macros and of the logic cells in each block."""
    macro_layer = layout.layer(*MACROS)
    for cell in layout.each_cell():
        if cell.bbox().empty() and cell.name in outlines:
            cell.shapes(macro_layer).insert(outlines[cell.name])

    blocks = [top] + [layout.cell(index) for index in top.each_child_cell()]
    for block in blocks:
        logic, flops = db.Region(), db.Region()
        for instance in block.each_inst():
            child = instance.cell
            if child.child_cells() or child.name in outlines or UNDRAWN_CELLS.match(child.name):
                continue
            (flops if SEQUENTIAL.match(child.name) else logic).insert(instance.bbox())
        layers = (TOP_CELLS, TOP_FLOPS) if block is top else (BLOCK_CELLS, BLOCK_FLOPS)
        for region, layer in zip((logic, flops), layers):
            block.shapes(layout.layer(*layer)).insert(region.merged())


def drop_supply(layout, layers):
    """Removes the shapes of the supply nets from the routing layers."""
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        for cell in layout.each_cell():
            shapes = cell.shapes(index)
            for shape in [shape for shape in shapes.each() if shape.property(1) in SUPPLY_NETS]:
                shapes.erase(shape)


def add_layer(view, layer, colour, frame=None, hollow=False, levels=(0, 1)):
    """One drawn layer. Hierarchy levels run from the first up to, but not
    including, the second."""
    node = lay.LayerPropertiesNode()
    node.source = f"{layer[0]}/{layer[1]}@1 #{levels[0]}..{levels[1]}"
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int((frame or colour)[1:], 16)
    node.dither_pattern = 1 if hollow else 0
    view.insert_layer(view.end_layers(), node)


def render(view, width, height, background):
    """Image of the drawn layers, as rows of BGRA bytes."""
    view.set_config("background-color", background)
    view.zoom_fit()
    pixels = view.get_pixels_with_options(width, height, 1, OVERSAMPLING, 1.0, db.DBox())
    raw = pixels.to_bytes()[8:]
    return numpy.frombuffer(raw, dtype=numpy.uint8).reshape(height, width, 4).astype(float)


def write_png(path, image):
    """Writes BGRA rows as an RGB PNG. KLayout's own writer keeps the alpha
    channel, which doubles the size of the file."""
    height, width = image.shape[:2]
    rows = numpy.zeros((height, 1 + 3 * width), dtype=numpy.uint8)
    rows[:, 1:] = image[..., [2, 1, 0]].reshape(height, 3 * width)

    def chunk(kind, data):
        checksum = struct.pack(">I", zlib.crc32(kind + data))
        return struct.pack(">I", len(data)) + kind + data + checksum

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                     + chunk(b"IDAT", zlib.compress(rows.tobytes(), 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--as-block", action="store_true",
                        help="colour the drawn cell's own logic as that of a block")
    parser.add_argument("--wiring-alpha", type=float, default=WIRING_ALPHA)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Layout and drawn outlines
    start = time.time()
    layers = layer_map(args.lyt)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()
    mark_cells(layout, top, macro_outlines(args.lef))
    drop_supply(layout, [layers[name] for name in ["M1"] + WIRING_LAYERS + ["M8", "M9"]])
    print(f"picture: {args.gds} read in {time.time() - start:.1f} s")

    view = lay.LayoutView()
    for key, value in (("grid-visible", "false"), ("text-visible", "false"),
                       ("inst-visible", "false"), ("ghost-cells-visible", "false"),
                       ("drawing-workers", str(args.threads))):
        view.set_config(key, value)
    view.show_layout(layout, False)
    view.max_hier_levels = 2
    box = top.dbbox()
    width = args.width
    height = round(width * box.height() / box.width())

    # Cells, macros and outlines
    view.clear_layers()
    add_layer(view, TOP_CELLS, BLOCK_COLOUR if args.as_block else TOP_COLOUR)
    add_layer(view, TOP_FLOPS, BLOCK_FLOP if args.as_block else TOP_FLOP)
    add_layer(view, BLOCK_CELLS, BLOCK_COLOUR, levels=(1, 2))
    add_layer(view, BLOCK_FLOPS, BLOCK_FLOP, levels=(1, 2))
    add_layer(view, MACROS, MACRO_COLOUR, MACRO_FRAME, levels=(1, 2))
    add_layer(view, layers["DIEAREA"], OUTLINE, hollow=True, levels=(0, 2))
    base = render(view, width, height, BACKGROUND)

    # Wiring of the drawn cell alone
    view.clear_layers()
    for name in WIRING_LAYERS:
        add_layer(view, layers[name], WIRING, hollow=True)
    wiring = render(view, width, height, "#000000")

    # Wiring over the cells, in proportion to its cover of each pixel
    cover = wiring[..., :3].max(axis=2, keepdims=True) / 255.0
    alpha = args.wiring_alpha
    image = base * (1.0 - alpha * cover) + alpha * wiring
    write_png(args.output, numpy.clip(image, 0, 255).astype(numpy.uint8))
    print(f"picture: {args.output} {width} x {height} in {time.time() - start:.1f} s")


if __name__ == "__main__":
    main()
