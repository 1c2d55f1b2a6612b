#!/usr/bin/env python3
# ============================================================================
# slvt_share.py   Share of SLVT cells per level and overall
# ============================================================================
"""Counts the standard cells of the final netlists by threshold flavour, for
the tile, for the top's own logic and for the whole design with every tile
instance counted, and exits 1 if the SLVT share of any of them is over the
limit or a netlist cannot be read."""

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri", "parameter"}


def read_modules(path):
    """{module: [(cell, instance)]} of a structural Verilog netlist."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise SystemExit(f"slvt_share: cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for found in re.finditer(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, re.S):
        name, body = found.group(1), found.group(2)
        instances = []
        # The port list ends at the first ';', then one statement follows another
        for statement in body.split(";")[1:]:
            words = statement.split()
            if len(words) < 2 or words[0] in DECLARATIONS:
                continue
            match = re.match(r"\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
            if match:
                instances.append((match.group(1), match.group(2)))
        modules[name] = instances
    if not modules:
        raise SystemExit(f"slvt_share: {path} holds no module")
    return modules


def count(instances, block, macros):
    """Cells by flavour, block instances, macros and physical cells of one module."""
    flavours, others = Counter(), Counter()
    blocks = 0
    for cell, _ in instances:
        match = CELL.match(cell)
        if cell == block:
            blocks += 1
        elif PHYSICAL.match(cell):
            others["physical"] += 1
        elif match:
            flavours[FLAVOURS[match.group(1)]] += 1
        elif cell in macros:
            others[cell] += 1
        else:
            others["unknown " + cell] += 1
    return flavours, blocks, others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--block-netlist", required=True)
    parser.add_argument("--block", required=True, help="module of the hardened tile")
    parser.add_argument("--copies", type=int, required=True, help="tile instances the top must hold")
    parser.add_argument("--macros", nargs="*", default=[], help="macro cells left out of the count")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share, percent")
    args = parser.parse_args()

    failed = []
    top_modules = read_modules(args.top_netlist)
    block_modules = read_modules(args.block_netlist)
    if args.top not in top_modules:
        raise SystemExit(f"slvt_share: {args.top_netlist} has no module {args.top}")
    if args.block not in block_modules:
        raise SystemExit(f"slvt_share: {args.block_netlist} has no module {args.block}")

    top, copies, top_others = count(top_modules[args.top], args.block, args.macros)
    tile, nested, tile_others = count(block_modules[args.block], args.block, args.macros)
    if copies != args.copies:
        failed.append(f"the top holds {copies} instances of {args.block}, not {args.copies}")
    for level, others in (("top", top_others), ("tile", tile_others)):
        unknown = sorted(name[len("unknown "):] for name in others if name.startswith("unknown "))
        if unknown:
            failed.append(f"{level}: cells of no known flavour ({', '.join(unknown[:4])})")
    if nested:
        failed.append(f"the tile holds {nested} instances of itself")

    overall = Counter()
    for flavour in FLAVOURS.values():
        overall[flavour] = top[flavour] + copies * tile[flavour]
    rows = [("tile", tile), ("top's own", top), (f"all ({copies} tiles)", overall)]

    print(f"{'Level':<16} {'Cells':>9} {'RVT':>9} {'LVT':>9} {'SLVT':>9} {'SLVT %':>8}")
    for label, flavours in rows:
        total = sum(flavours.values())
        if total == 0:
            failed.append(f"{label}: no standard cells")
            continue
        share = 100.0 * flavours["SLVT"] / total
        print(f"{label:<16} {total:>9} {flavours['RVT']:>9} {flavours['LVT']:>9} {flavours['SLVT']:>9} {share:>8.2f}")
        if share > args.limit:
            failed.append(f"{label}: SLVT {share:.2f}% of cells, over {args.limit:g}%")
    left_out = top_others + tile_others
    if left_out:
        print("left out: " + ", ".join(f"{name} {number}" for name, number in sorted(left_out.items())))

    for text in failed:
        print(f"FAIL  {text}")
    print(f"slvt_share: {'PASS' if not failed else 'FAIL'} (limit {args.limit:g}% of cells)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
