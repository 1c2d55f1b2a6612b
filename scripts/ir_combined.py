#!/usr/bin/env python3
# ============================================================================
# ir_combined.py   Static IR drop of top and tile added per rail
# ============================================================================
"""Reads the voltage files of the static drop analysis of the top and of the
tile, one per supply net (NET.voltage.csv: Instance, Terminal, Layer,
X location, Y location, Voltage), adds the top's drop at each tile instance
to the tile's own worst drop, and exits 1 if the sum on any rail is over the
limit, a file or tile instance is missing, or a line cannot be read. The
top's own cells see the top's drop alone; the worst drop of the die is the
larger of that and the worst sum, and is judged against the same limit."""

import argparse
import csv
import fnmatch
import math
import os
import sys

COLUMNS = ("Instance", "Voltage")


def read_voltages(path):
    """{instance: worst voltage row} of one voltage file, as (voltages, error)."""
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            if not reader.fieldnames or not set(COLUMNS) <= set(reader.fieldnames):
                return None, f"{path}: no columns {', '.join(COLUMNS)}"
            rows = {}
            for number, row in enumerate(reader, 2):
                try:
                    volts = float(row["Voltage"])
                except (TypeError, ValueError):
                    volts = math.nan
                if not math.isfinite(volts):
                    return None, f"{path}:{number}: cannot read the voltage '{row.get('Voltage')}'"
                rows.setdefault(row["Instance"].replace("\\", ""), []).append(volts)
    except OSError as error:
        return None, f"cannot read {path}: {error.strerror}"
    if not rows:
        return None, f"{path}: no instance"
    return rows, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="folder of the top's voltage files")
    parser.add_argument("--tile", required=True, help="folder of the tile's voltage files")
    parser.add_argument("--power", nargs="+", default=["VDD"], help="power nets")
    parser.add_argument("--ground", nargs="+", default=["VSS"], help="ground nets")
    parser.add_argument("--supply", type=float, required=True, help="supply of the analysis, V")
    parser.add_argument("--instances", required=True, help="pattern of the tile instances in the top")
    parser.add_argument("--copies", type=int, required=True, help="tile instances the top must hold")
    parser.add_argument("--limit", type=float, required=True, help="largest drop of both levels, percent")
    args = parser.parse_args()

    failed = []
    table = []
    for net, ground in [(net, False) for net in args.power] + [(net, True) for net in args.ground]:
        levels = {}
        for level, folder in (("top", args.top), ("tile", args.tile)):
            rows, error = read_voltages(os.path.join(folder, f"{net}.voltage.csv"))
            if error:
                failed.append(error)
            else:
                levels[level] = rows
        if len(levels) != 2:
            continue

        def drop(volts):
            return volts if ground else args.supply - volts

        # A power net never rises above the supply, a ground net never below 0
        for level, rows in levels.items():
            values = [volts for all_volts in rows.values() for volts in all_volts]
            if min(drop(volts) for volts in values) < -1e-6:
                failed.append(f"{net} {level}: voltages beyond the supply of {args.supply:g} V; wrong supply or file")
        tile_worst = max(drop(volts) for all_volts in levels["tile"].values() for volts in all_volts)
        tiles = sorted(name for name in levels["top"] if fnmatch.fnmatchcase(name, args.instances))
        if len(tiles) != args.copies:
            failed.append(f"{net}: {len(tiles)} tile instances in the top's file, not {args.copies}")
        own = [drop(volts) for name, all_volts in levels["top"].items() if name not in tiles for volts in all_volts]
        top_own = max(own) if own else 0.0
        for tile in tiles:
            at_tile = max(drop(volts) for volts in levels["top"][tile])
            total = at_tile + tile_worst
            table.append((net, tile, at_tile, tile_worst, total))
            if 100 * total / args.supply > args.limit:
                failed.append(f"{net} {tile}: {1e3 * total:.2f} mV, {100 * total / args.supply:.2f}% of "
                              f"{args.supply:g} V, over {args.limit:g}%")
        # The top's own cells see the top's drop alone, which its sign-off judges
        table.append((net, "top's own", top_own, 0.0, top_own))

    print(f"{'Net':<5} {'At':<10} {'Top mV':>8} {'Tile mV':>8} {'Sum mV':>8} {'Sum %':>7}")
    for net, place, at_tile, inside, total in table:
        print(f"{net:<5} {place:<10} {1e3 * at_tile:>8.2f} {1e3 * inside:>8.2f} {1e3 * total:>8.2f} "
              f"{100 * total / args.supply:>7.2f}")
    for net in args.power + args.ground:
        sums = [total for name, place, _, _, total in table if name == net and place != "top's own"]
        own = [total for name, place, _, _, total in table if name == net and place == "top's own"]
        if sums:
            print(f"{net}: worst {100 * max(sums) / args.supply:.2f}% of {args.supply:g} V "
                  f"at a tile's cells (limit {args.limit:g}%)")
        if sums and own:
            die = max(sums + own)
            print(f"{net}: worst {100 * die / args.supply:.2f}% of {args.supply:g} V at any cell of the die")
            if 100 * die / args.supply > args.limit:
                failed.append(f"{net}: {100 * die / args.supply:.2f}% at the top's own cells, over {args.limit:g}%")
    for text in failed:
        print(f"FAIL  {text}")
    print(f"ir_combined: {'PASS' if not failed else 'FAIL'} ({len(failed)} failed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
