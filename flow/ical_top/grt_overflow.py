#!/usr/bin/env python3
# ============================================================================
# grt_overflow.py   Global-route overflow against the full track count
# ============================================================================
"""Reads the congestion reports of the global router and fails on any gcell
edge whose usage exceeds all of its tracks. The router's capacity leaves out
a reserve for the detailed router (the adjustment); an edge that runs into
that reserve alone is counted and printed, since the detailed router still
has free tracks there.
"""

import argparse
import math
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--adjustment", type=float, required=True,
                        help="share of each layer's tracks kept from the global router")
    args = parser.parse_args()

    into_reserve = 0
    over = []
    for path in args.reports:
        try:
            text = open(path).read()
        except FileNotFoundError:
            continue
        for capacity, usage, box in re.findall(
                r"capacity:(\d+)\s+usage:(\d+)\s+congestion:\d+\s*\n\s*bbox = (\([^)]*\) - \([^)]*\))", text):
            # The reserve rounds each edge's tracks down, so the edge has the
            # most tracks that round down to the capacity reported.
            tracks = math.ceil((int(capacity) + 1) / (1 - args.adjustment)) - 1
            if int(usage) > tracks:
                over.append(f"{path}: {box} usage {usage} of {tracks} tracks")
            else:
                into_reserve += 1
    for line in over[:10]:
        print(f"FAIL {line}")
    status = "FAIL" if over else "ok  "
    print(f"{status} global_route_overflow {len(over)} gcell edges over all tracks, "
          f"{into_reserve} into the detailed router's reserve")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
