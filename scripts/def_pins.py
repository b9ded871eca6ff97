#!/usr/bin/env python3
import argparse
import re
import sys

PIN = re.compile(r"^\s*- (\S+) \+ NET (\S+)(.*)$")
LAYER = re.compile(r"^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACED = re.compile(r"^\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")


def fail(reason):
    print(f"def pins: FAIL, {reason}")
    sys.exit(1)


def place(box, x, y, orient):
    x1, y1, x2, y2 = box
    corners = {"N": [(x1, y1), (x2, y2)], "S": [(-x1, -y1), (-x2, -y2)],
               "W": [(-y1, x1), (-y2, x2)], "E": [(y1, -x1), (y2, -x2)],
               "FN": [(-x1, y1), (-x2, y2)], "FS": [(x1, -y1), (x2, -y2)],
               "FW": [(y1, x1), (y2, x2)], "FE": [(-y1, -x1), (-y2, -x2)]}
    if orient not in corners:
        fail(f"orientation {orient}")
    (ax, ay), (bx, by) = corners[orient]
    return min(ax, bx) + x, min(ay, by) + y, max(ax, bx) + x, max(ay, by) + y


def main():
    parser = argparse.ArgumentParser(description="the signal pins of a DEF, one shape a line: name, layer and box "
                                     "in database units")
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.def_file).read().split("\n")
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("PINS "))
        end = next(i for i, line in enumerate(lines) if line.startswith("END PINS"))
    except StopIteration:
        fail(f"no PINS section in {args.def_file}")
    declared = int(lines[start].split()[1])

    pins = []
    seen = 0
    name = None
    special = False
    boxes = []
    for line in lines[start + 1:end] + ["- END + NET END"]:
        match = PIN.match(line)
        if match:
            if name is not None and not special:
                if not boxes or placed is None:
                    fail(f"pin {name} has no layer or placement")
                for layer, box in boxes:
                    pins.append((name, layer) + place(box, *placed))
            if match.group(1) == "END":
                break
            seen += 1
            name = match.group(1)
            special = "+ SPECIAL" in match.group(3)
            boxes = []
            placed = None
            continue
        match = LAYER.match(line)
        if match:
            boxes.append((match.group(1), tuple(int(value) for value in match.groups()[1:])))
            continue
        match = PLACED.match(line)
        if match:
            placed = (int(match.group(1)), int(match.group(2)), match.group(3))
    if seen != declared:
        fail(f"{seen} pins read, {declared} declared")
    if not pins:
        fail("no signal pin")

    with open(args.out, "w") as file:
        for pin in pins:
            file.write(" ".join(str(value) for value in pin) + "\n")
    print(f"def pins: {len(pins)} pin shapes of {seen} pins written to {args.out}")


if __name__ == "__main__":
    main()
