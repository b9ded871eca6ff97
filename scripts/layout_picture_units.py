#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units of the top by the instance-name prefix of their cells, in drawing
# order, with the banks and the SRAM macros first.
UNITS = [
    ("bank", "#dfe7ef", []),
    ("bank SRAM", "#56606b", []),
    ("page buffer", "#1d6b2a", []),
    ("other logic", "#c9c9c9", []),
    ("crossbar", "#d62728", ["u_probe_xbar"]),
    ("front end", "#ff8c1a", ["u_work_queue", "u_offset_fetch", "u_page_req"]),
    ("edge stream", "#2ca02c", ["u_edge_stream"]),
    ("record packer", "#9467bd", ["u_record_pack"]),
    ("feeder", "#17becf", ["u_probe_feeder"]),
    ("remote ports", "#e377c2", ["u_remote_in", "u_remote_out"]),
    ("AXI", "#1f5fbf", ["u_axi_regs", "u_axi_regs_file"]),
    ("control", "#b5b51f", ["u_tile_ctrl", "u_density_est"]),
    ("ECO", "#000000", []),
]
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


def fail(text):
    sys.exit(f"layout picture: {text}")


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        text = open(path).read()
        for name, body in re.findall(r"\nMACRO (\S+)(.*?)\nEND \1\b", text, re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    """Die box, database units and (name, master, x, y, orientation) of every placed component."""
    units = die = None
    components = []
    inside = False
    with open(path) as file:
        for line in file:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if found:
                    name, master, x, y, orient = found.groups()
                    components.append((name.replace("\\", ""), master, int(x), int(y), orient))
    if units is None or die is None or not components:
        fail(f"no units, die area or placed components in {path}")
    return units, die, components


def transform(orient, x, y, width, height):
    """A KLayout transformation that puts a cell of that size at a DEF location and orientation."""
    codes = {
        "N": (db.Trans.R0, 0, 0), "S": (db.Trans.R180, width, height),
        "FN": (db.Trans.M90, width, 0), "FS": (db.Trans.M0, 0, height),
        "W": (db.Trans.R90, height, 0), "E": (db.Trans.R270, 0, width),
        "FW": (db.Trans.M45, 0, 0), "FE": (db.Trans.M135, height, width),
    }
    code, dx, dy = codes[orient]
    return db.Trans(code, x + dx, y + dy)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--block-def", required=True, help="final DEF of the bank, for its SRAMs")
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--eco-cells", help="list of an ECO's added instances, one a line, name first; "
                        "these and every cell named with --eco-prefix are drawn black")
    parser.add_argument("--eco-prefix", default="eco1_")
    args = parser.parse_args()

    eco_cells = set()
    if args.eco_cells:
        with open(args.eco_cells) as file:
            for line in file:
                if line.strip() and not line.startswith("#"):
                    eco_cells.add(line.split()[0].replace("\\", ""))
        if not eco_cells:
            fail(f"no instance in {args.eco_cells}")

    sizes = read_sizes(args.lefs)
    units, die, components = read_def(args.def_file)
    block_units, _, block_components = read_def(args.block_def)
    if block_units != units:
        fail("the two DEFs have different database units")
    block_name = "bfs_bank"

    layout = db.Layout()
    layout.dbu = 1.0 / units
    layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(UNITS)}
    unit_of = {prefix: name for name, _, prefixes in UNITS for prefix in prefixes}
    top = layout.create_cell("bfs_tile")

    # BANK
    # One bank cell with its outline and SRAMs, placed as the top places it.
    if block_name not in sizes:
        fail(f"no LEF size of {block_name}")
    bank_width, bank_height = (round(value * units) for value in sizes[block_name])
    bank = layout.create_cell(block_name)
    bank.shapes(layers["bank"]).insert(db.Box(0, 0, bank_width, bank_height))
    for name, master, x, y, orient in block_components:
        if master.startswith("fake"):
            width, height = (round(value * units) for value in sizes[master])
            box = db.Box(0, 0, width, height).transformed(transform(orient, x, y, width, height))
            bank.shapes(layers["bank SRAM"]).insert(box)

    # TOP
    counts = {name: 0 for name, _, _ in UNITS}
    for name, master, x, y, orient in components:
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            fail(f"no LEF size of {master}")
        width, height = (round(value * units) for value in sizes[master])
        place = transform(orient, x, y, width, height)
        if master == block_name:
            top.insert(db.CellInstArray(bank.cell_index(), place))
            counts["bank"] += 1
            continue
        if master.startswith("fake"):
            unit = "page buffer"
        elif args.eco_cells and (name in eco_cells or name.startswith(args.eco_prefix)):
            unit = "ECO"
        else:
            prefix = re.match(r"[^.\[/]*", name).group(0)
            unit = unit_of.get(prefix, "other logic")
        top.shapes(layers[unit]).insert(db.Box(0, 0, width, height).transformed(place))
        counts[unit] += 1
    for unit, _, prefixes in UNITS:
        if prefixes and not counts[unit]:
            fail(f"no cell of {unit} ({' '.join(prefixes)}) in {args.def_file}")
    if args.eco_cells and not counts["ECO"]:
        fail(f"no cell of {args.eco_cells} placed in {args.def_file}")

    outline = layout.layer(100, 0)
    top.shapes(outline).insert(db.Box(*die))

    # PICTURE
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    colours = {layers[name]: colour for name, colour, _ in UNITS}
    colours[outline] = "#000000"
    for node in view.each_layer():
        colour = int(colours[node.layer_index()][1:], 16)
        node.fill_color = colour
        node.frame_color = colour if node.layer_index() != layers["bank"] else 0x7a8796
        node.dither_pattern = 1 if node.layer_index() == outline else 0
        node.width = 1
    view.zoom_fit()
    height = round(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.png, args.width, height)
    print("layout picture: " + ", ".join(f"{unit} {count}" for unit, count in counts.items() if count)
          + f", in {args.png}")


if __name__ == "__main__":
    main()
