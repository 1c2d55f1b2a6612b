#!/usr/bin/env python3
# ============================================================================
# clock_flat.py   Flat clock insertion delay and skew, both corners
# ============================================================================
"""Reads the reports of clock_flat.tcl, one per corner, and prints the
insertion delay of the top's registers, the memories and each tile's
registers, the spread between them, and the skew of related registers with
the pair that sets it. Exits 1 if a corner, a tile or the memories are
missing, a sink is unclocked, a line cannot be read, a pair does not give
its skew, a skew exceeds the spread of the sinks it is taken over, or a
skew is over the limit given."""

import argparse
import re
import sys

NUMBER = r"(-?(?:\d+(?:\.\d*)?|\.\d+)(?:[eE][-+]?\d+)?)"
LINES = {
    "header": re.compile(rf"clock_flat corner (\S+) clock (\S+) period {NUMBER}$"),
    "parasitics": re.compile(r"parasitics (\S+) (\S+)$"),
    "blocks": re.compile(r"blocks (\S+) (\d+)$"),
    "latency": re.compile(rf"latency (\S+) sinks (\d+) min {NUMBER} mean {NUMBER} max {NUMBER}$"),
    "unclocked": re.compile(r"unclocked sinks (\d+)$"),
    "pairs": re.compile(r"pairs registers (\d+) memories (\d+)$"),
    "skew": re.compile(rf"skew setup {NUMBER} hold {NUMBER}$"),
    "memory_skew": re.compile(rf"skew memories setup {NUMBER} hold {NUMBER}$"),
    "pair": re.compile(rf"pair (registers|memories) (setup|hold) (\S+) {NUMBER} (\S+) {NUMBER}$"),
    "end": re.compile(r"end$"),
}

# Figures are printed to 0.1 ps, so a difference of three may be off by 0.15
ROUNDING = 0.15


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="one report of clock_flat.tcl per corner")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--blocks", type=int, required=True, help="tile instances in the top")
    parser.add_argument("--memories", type=int, required=True, help="memory macros in the top")
    parser.add_argument("--max-skew", type=float, help="largest skew of related registers, ps")
    args = parser.parse_args()

    failed = []
    rows = []
    seen = set()
    for path in args.reports:
        try:
            with open(path) as handle:
                lines = handle.read().splitlines()
        except OSError as error:
            failed.append(f"cannot read {path}: {error.strerror}")
            continue
        found = {kind: [] for kind in LINES}
        for number, line in enumerate(lines, 1):
            if not line.strip():
                continue
            for kind, pattern in LINES.items():
                match = pattern.match(line.strip())
                if match:
                    found[kind].append(match.groups())
                    break
            else:
                failed.append(f"{path}:{number}: cannot read '{line.strip()}'")
        if any(len(found[kind]) != 1 for kind in ("header", "end", "skew", "memory_skew", "pairs")):
            failed.append(f"{path}: no single header, pairs, skew or end line; the run did not finish")
            continue
        corner, clock, _ = found["header"][0]
        if corner in seen:
            failed.append(f"corner {corner} reported twice")
        seen.add(corner)

        units = {unit: (int(sinks), float(low), float(mean), float(high))
                 for unit, sinks, low, mean, high in found["latency"]}
        tiles = sorted(unit for unit in units if unit not in ("top", "memories"))
        if len(tiles) != args.blocks:
            failed.append(f"{corner}: latencies of {len(tiles)} tiles, not {args.blocks}")
        if "top" not in units:
            failed.append(f"{corner}: no latency of the top's registers")
        if units.get("memories", (0,))[0] != args.memories:
            failed.append(f"{corner}: {units.get('memories', (0,))[0]} memory clock pins, not {args.memories}")
        unclocked = sum(int(count) for count, in found["unclocked"])
        if len(found["unclocked"]) != 1 or unclocked:
            failed.append(f"{corner}: {unclocked} clock sinks that {clock} does not reach")
        if not units:
            continue

        low = min(values[1] for values in units.values())
        high = max(values[3] for values in units.values())
        setup, hold = (float(value) for value in found["skew"][0])
        skews = {"registers": (setup, hold), "memories": tuple(float(value) for value in found["memory_skew"][0])}
        register_units = [values for unit, values in units.items() if unit != "memories"]
        spreads = {"registers": max(values[3] for values in register_units) - min(values[1] for values in register_units)
                   if register_units else 0.0,
                   "memories": high - low}
        counts = dict(zip(("registers", "memories"), (int(count) for count in found["pairs"][0])))
        pairs = {}
        for kind, check, launch, launch_at, capture, capture_at in found["pair"]:
            if (kind, check) in pairs:
                failed.append(f"{corner}: {check} pair of {kind} reported twice")
            pairs[kind, check] = (launch, float(launch_at), capture, float(capture_at))
        for kind, (kind_setup, kind_hold) in skews.items():
            if not counts[kind]:
                failed.append(f"{corner}: no related pair of {kind}")
            if max(kind_setup, kind_hold) > spreads[kind] + ROUNDING:
                failed.append(f"{corner}: skew of {kind} {max(kind_setup, kind_hold):.1f} ps exceeds the "
                              f"{spreads[kind]:.1f} ps spread of their sinks")
            for check, skew in (("setup", kind_setup), ("hold", kind_hold)):
                if (kind, check) not in pairs:
                    failed.append(f"{corner}: no {check} pair of {kind}")
                    continue
                launch, launch_at, capture, capture_at = pairs[kind, check]
                gap = launch_at - capture_at if check == "setup" else capture_at - launch_at
                if abs(gap - skew) > ROUNDING:
                    failed.append(f"{corner}: {check} pair of {kind} {launch} to {capture} is {gap:.1f} ps "
                                  f"apart, not the {skew:.1f} ps reported")
                outside = [at for at in (launch_at, capture_at) if not low - ROUNDING <= at <= high + ROUNDING]
                if outside:
                    failed.append(f"{corner}: {check} pair of {kind} at {outside[0]:.1f} ps, outside the "
                                  f"sinks' {low:.1f} to {high:.1f} ps")
        for unit in ["top", "memories"] + tiles:
            if unit in units:
                sinks, unit_low, mean, unit_high = units[unit]
                rows.append((corner, unit, sinks, unit_low, mean, unit_high))
        tile_means = [units[tile][2] for tile in tiles]
        print(f"{corner}: {clock} insertion {low:.1f} to {high:.1f} ps over all sinks, spread {high - low:.1f} ps; "
              f"skew of related registers {setup:.1f} ps (setup), {hold:.1f} ps (hold)")
        for check in ("setup", "hold"):
            if ("registers", check) in pairs:
                launch, launch_at, capture, capture_at = pairs["registers", check]
                print(f"{corner}: {check} pair {launch} at {launch_at:.1f} ps to {capture} at {capture_at:.1f} ps")
        print(f"{corner}: skew with a memory at one end {skews['memories'][0]:.1f} ps (setup), "
              f"{skews['memories'][1]:.1f} ps (hold); related pairs {counts['registers']} of registers, "
              f"{counts['memories']} with a memory")
        if tile_means and "top" in units:
            print(f"{corner}: tile registers {min(tile_means) - units['top'][2]:+.1f} to "
                  f"{max(tile_means) - units['top'][2]:+.1f} ps from the top's mean")
        if args.max_skew is not None and max(abs(setup), abs(hold)) > args.max_skew:
            failed.append(f"{corner}: skew {max(abs(setup), abs(hold)):.1f} ps, over {args.max_skew:g} ps")
    for corner in args.corners:
        if corner not in seen:
            failed.append(f"corner {corner}: no report")

    if args.max_skew is None:
        print("note  no skew limit given; the figures are reported, not judged")
    print(f"{'Corner':<7} {'Sinks of':<10} {'Count':>7} {'Min ps':>8} {'Mean ps':>8} {'Max ps':>8}")
    for corner, unit, sinks, low, mean, high in rows:
        print(f"{corner:<7} {unit:<10} {sinks:>7} {low:>8.1f} {mean:>8.1f} {high:>8.1f}")
    for text in failed:
        print(f"FAIL  {text}")
    print(f"clock_flat: {'PASS' if not failed else 'FAIL'} ({len(failed)} failed)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
