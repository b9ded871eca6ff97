#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import sys

# A few bytes that each kind of view must hold near its start or its end, so
# that a truncated or mislabelled file is caught along with a missing one.
MARKS = {
    ".gds": ("head", [b"\x00\x06\x00\x02"]),
    ".lef": ("tail", [b"END LIBRARY"]),
    ".lib": ("head", [b"library ("]),
    ".v": ("tail", [b"endmodule"]),
    ".spef": ("tail", [b"*END"]),
    ".sdc": ("head", [b"create_clock"]),
    ".rst": ("head", [b"===="]),
}
WINDOW = 1 << 16


def digest(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 22), b""):
            hashed.update(block)
    return hashed.hexdigest()


def signoff_state(entry):
    """'NAME=REPORT=DEF': the verdict of a level's last sign-off and whether it judged this layout."""
    name, report, layout = entry.split("=")
    if not os.path.exists(report):
        return f"{name} sign-off: no report at {report}"
    data = json.load(open(report))
    judged = data.get("inputs", {})
    ours = digest(layout)
    same = any(value == ours for key, value in judged.items() if key.endswith(".def"))
    return f"{name} sign-off: {data.get('verdict', 'unknown')}, " + (
        "on this layout" if same else "on another layout than the one delivered")


def write(args):
    lines = ["# Mohaka-BFS hand-off views", f"# commit {args.commit}"]
    lines += [f"# {signoff_state(entry)}" for entry in args.signoff]
    lines += [f"# {note}" for note in args.note]
    lines.append("# size (bytes)  sha256  file")
    for view in args.views:
        path = os.path.join(args.root, view)
        if not os.path.isfile(path):
            sys.exit(f"handoff manifest: FAIL, no view {view}")
        lines.append(f"{os.path.getsize(path)}  {digest(path)}  {view}")
    with open(os.path.join(args.root, "MANIFEST"), "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"handoff manifest: {len(args.views)} views in {os.path.join(args.root, 'MANIFEST')}")


def check(args):
    manifest = os.path.join(args.root, "MANIFEST")
    if not os.path.isfile(manifest):
        print(f"handoff check: FAIL, no manifest {manifest}")
        sys.exit(1)
    listed = {}
    for line in open(manifest):
        if line.startswith("#") or not line.strip():
            continue
        size, hashed, view = line.split()
        listed[view] = (int(size), hashed)

    faults = []
    total = 0
    for view in args.views:
        path = os.path.join(args.root, view)
        if not os.path.isfile(path):
            faults.append(f"{view} is missing")
            continue
        size = os.path.getsize(path)
        if size == 0:
            faults.append(f"{view} is empty")
            continue
        if view not in listed:
            faults.append(f"{view} is not in the manifest")
        elif listed[view] != (size, digest(path)):
            faults.append(f"{view} differs from its manifest entry")
        where, marks = MARKS.get(os.path.splitext(view)[1], ("head", []))
        with open(path, "rb") as file:
            if where == "tail":
                file.seek(max(0, size - WINDOW))
            window = file.read(WINDOW)
        for mark in marks:
            if mark not in window:
                faults.append(f"{view} has no {mark.decode(errors='replace')!r} at its {where}")
        total += size
    if faults:
        for fault in faults:
            print(f"handoff check: FAIL {fault}")
        print(f"handoff check: FAIL, {len(faults)} of {len(args.views)} views")
        sys.exit(1)
    print(f"handoff check: PASS, {len(args.views)} views, {total / 1e6:.0f} MB, as the manifest lists them")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    writing = commands.add_parser("write")
    writing.add_argument("--root", required=True)
    writing.add_argument("--commit", required=True)
    writing.add_argument("--signoff", nargs="*", default=[], help="NAME=REPORT=DEF for each level")
    writing.add_argument("--note", action="append", default=[])
    writing.add_argument("views", nargs="+")
    checking = commands.add_parser("check")
    checking.add_argument("--root", required=True)
    checking.add_argument("views", nargs="+")
    args = parser.parse_args()
    {"write": write, "check": check}[args.command](args)


if __name__ == "__main__":
    main()
