#!/usr/bin/env python3
"""Track use of the tile's spine from a congestion table of scripts/congestion_map.tcl.

The spine is the middle column of the die, of the width given. Prints the
mean, 90th and 99th percentiles of the gcells' use in it, the shares above 80%
and at or over 100%, and the same in bands of the die's height.
"""
import argparse
import csv
import sys


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def summary(values):
    if not values:
        sys.exit("congestion stats: no gcell in the range")
    return "mean %.1f%%, p90 %.1f%%, p99 %.1f%%, above 80%% %.1f%%, at or over 100%% %.2f%%" % (
        sum(values) / len(values), percentile(values, 0.9), percentile(values, 0.99),
        100.0 * sum(v > 80 for v in values) / len(values), 100.0 * sum(v >= 100 for v in values) / len(values))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("--spine", type=float, required=True, help="spine width in um")
    parser.add_argument("--band", type=float, default=60.0, help="band height in um")
    args = parser.parse_args()
    with open(args.table) as stream:
        rows = list(csv.reader(stream))
    if not rows or rows[0][:4] != ["x0", "y0", "x1", "y1"]:
        sys.exit("congestion stats: %s is not a congestion table" % args.table)
    cells = [tuple(float(v) for v in row) for row in rows[1:]]
    width = max(c[2] for c in cells)
    height = max(c[3] for c in cells)
    left = (width - args.spine) / 2
    right = left + args.spine
    # gcells wholly inside the spine, 1 um in from the banks' edges
    spine = [c for c in cells if c[0] >= left + 1 and c[2] <= right - 1]
    print("spine %.2f um of a %.2f um die, %d gcells: %s" % (args.spine, width, len(spine), summary([c[4] for c in spine])))
    y = 0.0
    while y < height:
        band = [c[4] for c in spine if y <= c[1] < y + args.band]
        if band:
            print("  y %5.1f to %5.1f um: %s" % (y, min(y + args.band, height), summary(band)))
        y += args.band


if __name__ == "__main__":
    main()
