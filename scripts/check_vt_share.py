#!/usr/bin/env python3
import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
FLAVOUR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--label", default="SLVT share")
    parser.add_argument("--limit", type=float, default=35.0, help="most SLVT cells, in percent")
    args = parser.parse_args()

    try:
        text = open(args.netlist).read()
    except OSError as error:
        print(f"{args.label}: FAIL, cannot run: {error}")
        return 1

    # COUNT
    flavours = collections.Counter()
    physical = 0
    others = collections.Counter()
    for line in text.splitlines():
        match = CELL.match(line)
        if not match or match.group(1) in KEYWORDS:
            continue
        master = match.group(1)
        flavour = FLAVOUR.search(master)
        if not flavour:
            others[master] += 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            flavours[flavour.group(1)] += 1

    total = sum(flavours.values())
    if total == 0:
        print(f"{args.label}: FAIL, cannot run: no standard cells in {args.netlist}")
        return 1

    share = 100.0 * flavours["SL"] / total
    counts = ", ".join(f"{NAMES[key]} {flavours[key]}" for key in ("L", "R", "SL"))
    counted = (f"{total} standard cells counted ({counts}), without {physical} fill and tap cells"
               f" and {sum(others.values())} macros and blocks")
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{args.label}: {verdict}, SLVT {share:.1f}% of cells (at most {args.limit:g}%); {counted}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
