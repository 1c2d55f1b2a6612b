#!/usr/bin/env python3
# ============================================================================
# mask_compare.py   Layer-by-layer comparison of two GDS files
# ============================================================================
"""Compares the top cells of two GDS files layer by layer (layer/datatype),
hierarchically or flattened, and lists every layer that differs, with the area of the
XOR, its polygon count and the count of differing labels. Fails when a
differing layer is not in the allowed list, given by the PDK's layer names.
Run with the Python that holds the klayout module."""

import argparse
import csv
import sys
import time
from collections import Counter, defaultdict

import klayout.db as db


def read_layer_map(path):
    """Layer names of the PDK's layer map, each with its GDS layer numbers,
    and a 'name purpose' label for every layer/datatype pair."""
    numbers = defaultdict(set)
    labels = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 4 or words[0].startswith("#") or not (words[2].isdigit() and words[3].isdigit()):
                continue
            name, purpose, layer, datatype = words[0], words[1], int(words[2]), int(words[3])
            numbers[name].add(layer)
            labels.setdefault((layer, datatype), f"{name} {purpose}")
    return numbers, labels


def layer_shapes(layout, cell, index, store):
    if store is None:
        region = db.Region(cell.begin_shapes_rec(index))
    else:
        region = db.Region(cell.begin_shapes_rec(index), store)
    texts = Counter()
    iterator = cell.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts[(text.string, text.x, text.y)] += 1
        iterator.next()
    return region, texts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="GDS of the base")
    parser.add_argument("changed", help="GDS of the changed level")
    parser.add_argument("--layer-map", required=True, help="the PDK's layer map")
    parser.add_argument("--allowed", nargs="*", default=[], help="layer names that may differ (M1 V1 ...)")
    parser.add_argument("--top", help="top cell (default: the single top cell of each file)")
    parser.add_argument("--flat", action="store_true", help="flatten instead of the hierarchical XOR")
    parser.add_argument("--csv", help="list of the layers that differ, to write")
    args = parser.parse_args()

    failed = 0

    def check(passed, name, detail):
        nonlocal failed
        failed += 0 if passed else 1
        print(f"{'PASS' if passed else 'FAIL'} {name:<16} {detail}")

    # Layer names
    try:
        numbers, labels = read_layer_map(args.layer_map)
    except OSError as error:
        check(False, "mask_layer_map", str(error))
        sys.exit(1)
    unknown = [name for name in args.allowed if name not in numbers]
    allowed = {layer for name in args.allowed if name in numbers for layer in numbers[name]}
    check(numbers and not unknown, "mask_layer_map",
          f"{len(numbers)} layer names read, allowed {' '.join(args.allowed) or 'none'} "
          f"(GDS layers {', '.join(map(str, sorted(allowed))) or 'none'})"
          + (f", not in the map: {', '.join(unknown)}" if unknown else ""))

    # Layouts
    start = time.time()
    layouts, tops = [], []
    for path in (args.base, args.changed):
        layout = db.Layout()
        try:
            layout.read(path)
        except (OSError, RuntimeError) as error:
            check(False, "mask_read", f"{path}: {error}")
            sys.exit(1)
        if args.top:
            top = layout.cell(args.top)
        else:
            top = layout.top_cells()[0] if len(layout.top_cells()) == 1 else None
        if top is None:
            check(False, "mask_read", f"{path}: no top cell {args.top or '(several or none)'}")
            sys.exit(1)
        layouts.append(layout)
        tops.append(top)
    base, changed = layouts
    check(base.dbu == changed.dbu and tops[0].name == tops[1].name, "mask_read",
          f"top cells {tops[0].name} and {tops[1].name}, database units {base.dbu} and {changed.dbu} um, "
          f"{time.time() - start:.1f} s")
    if base.dbu != changed.dbu:
        sys.exit(1)

    # Layer by layer. The hierarchical XOR takes a quarter of the flat run's
    # time on the tile (22 s against 79 s), so it is the default.
    store = None if args.flat else db.DeepShapeStore()
    pairs = sorted({(info.layer, info.datatype) for layout in layouts
                    for info in (layout.get_info(index) for index in layout.layer_indexes())})
    rows = []
    start = time.time()
    for layer, datatype in pairs:
        found = []
        for layout, top in zip(layouts, tops):
            index = layout.find_layer(layer, datatype)
            found.append(layer_shapes(layout, top, index, store) if index is not None else (db.Region(), Counter()))
        (base_region, base_texts), (changed_region, changed_texts) = found
        difference = base_region ^ changed_region
        texts = sum(((base_texts - changed_texts) + (changed_texts - base_texts)).values())
        if difference.is_empty() and texts == 0:
            continue
        area = difference.area() * base.dbu * base.dbu
        name = labels.get((layer, datatype), "unnamed")
        rows.append((layer, datatype, name, difference.count(), area, texts, layer in allowed))
    seconds = time.time() - start

    for layer, datatype, name, polygons, area, texts, permitted in rows:
        check(permitted, f"mask_{layer}/{datatype}",
              f"{name}: XOR {area:.4f} um2 in {polygons} polygons, {texts} labels differ"
              + ("" if permitted else ", not an allowed layer"))
    changed_names = sorted({labels.get((row[0], row[1]), str(row[0])).split()[0] for row in rows})
    check(not [row for row in rows if not row[6]], "mask_layers",
          f"{len(pairs)} layers compared {'flat' if args.flat else 'by hierarchy'} in {seconds:.1f} s, {len(rows)} differ"
          + (f" ({', '.join(changed_names)})" if rows else ""))

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["layer", "datatype", "name", "xor_polygons", "xor_area_um2", "labels", "allowed"])
            for layer, datatype, name, polygons, area, texts, permitted in rows:
                writer.writerow([layer, datatype, name, polygons, f"{area:.4f}", texts,
                                 "yes" if permitted else "no"])
    print(f"mask_compare: {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
