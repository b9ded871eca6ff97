#!/usr/bin/env python3
import argparse
import re
import shutil
import sys

import klayout.db as db


def fail(text):
    print(f"handoff gds: FAIL, {text}")
    sys.exit(1)


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    return layout


def content(layout, cell):
    """Shapes of each layer and instances of each child cell: what a copy of the cell must hold."""
    shapes = {}
    for index in layout.layer_indexes():
        count = cell.shapes(index).size()
        if count:
            info = layout.get_info(index)
            shapes[(info.layer, info.datatype)] = count
    children = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        children[name] = children.get(name, 0) + instance.size()
    return shapes, children


def has_content(layout, cell):
    shapes, children = content(layout, cell)
    return bool(shapes or children)


def merge(args):
    top = read(args.top)
    blocks = [read(path) for path in args.block]
    missing = []
    for block in blocks:
        name = block.top_cell().name
        cell = top.cell(name)
        if cell is None:
            fail(f"{args.top} holds no cell {name}")
        if not has_content(top, cell):
            missing.append(name)
    if not missing:
        shutil.copyfile(args.top, args.out)
        print(f"handoff gds: {args.top} already holds {', '.join(b.top_cell().name for b in blocks)}, copied")
        return

    # Each block is read over the top's layout, so its cell replaces the empty
    # one of the same name. Library cells that both hold come from the same
    # kit files and are replaced by equal ones; KLayout's default would add
    # their shapes a second time.
    options = db.LoadLayoutOptions()
    options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for path in args.block:
        top.read(path, options)
    top.write(args.out)
    print(f"handoff gds: merged {', '.join(missing)} into {args.out}")


def check(args):
    top = read(args.top)
    main = top.cell(args.top_cell)
    if main is None:
        fail(f"{args.top} has no cell {args.top_cell}")
    faults = []
    others = sorted(cell.name for cell in top.top_cells() if cell.name != args.top_cell)
    if others:
        faults.append(f"{len(others)} cells outside {args.top_cell} ({' '.join(others[:3])} ...)")
    for path in args.block:
        block = read(path)
        name = block.top_cell().name
        cell = top.cell(name)
        if cell is None:
            faults.append(f"no cell {name}")
            continue
        if content(top, cell) != content(block, block.top_cell()):
            faults.append(f"cell {name} differs from {path}")
    allowed = args.allow_empty.split()
    empty = []
    for index in main.called_cells():
        cell = top.cell(index)
        if not has_content(top, cell) and not any(re.match(pattern, cell.name) for pattern in allowed):
            empty.append(cell.name)
    if empty:
        faults.append(f"empty cells {' '.join(sorted(empty))}")
    if faults:
        fail(f"{args.top}: " + "; ".join(faults))
    stubs = sorted(top.cell(index).name for index in main.called_cells() if not has_content(top, top.cell(index)))
    note = f", empty by design: {' '.join(stubs)}" if stubs else ""
    print(f"handoff gds: PASS, {args.top} holds {len(main.called_cells())} cells under {args.top_cell}{note}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    merging = commands.add_parser("merge", help="fill the top's empty block cells from the blocks' GDS")
    merging.add_argument("--top", required=True)
    merging.add_argument("--block", action="append", required=True)
    merging.add_argument("--out", required=True)
    checking = commands.add_parser("check", help="the top holds every block whole and no other empty cell")
    checking.add_argument("--top", required=True)
    checking.add_argument("--top-cell", required=True)
    checking.add_argument("--block", action="append", default=[])
    checking.add_argument("--allow-empty", default="", help="regular expressions for cells that have no GDS of their own")
    args = parser.parse_args()
    {"merge": merge, "check": check}[args.command](args)


if __name__ == "__main__":
    main()
