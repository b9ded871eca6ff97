#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import subprocess
import sys

STITCHED = re.compile(r"scan stitch: chain (\d+) on (\S+) has (\d+) flops")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;")
PINLESS = re.compile(r"^\s*[A-Za-z]\S*\s+\S+\s*\(\s*\)\s*;\s*$")
WINDOW = 256                            # bits compared on each chain


class CannotRun(Exception):
    pass


def stitched_chains(log):
    """{port: length} of the chains that the stitch stage reports."""
    try:
        text = open(log).read()
    except OSError as error:
        raise CannotRun(f"no stitch log: {error}")
    chains = {int(port): int(length) for port, _, length in STITCHED.findall(text)}
    if not chains:
        raise CannotRun(f"no chains in {log}")
    return chains


def top_ports(netlist, top):
    """{name: (direction, width)} of the top module's ports."""
    ports = {}
    inside = False
    for line in open(netlist):
        if re.match(rf"^\s*module\s+{re.escape(top)}\b", line):
            inside = True
        elif inside and re.match(r"^\s*endmodule", line):
            break
        elif inside:
            match = PORT.match(line)
            if match:
                direction, high, low, name = match.groups()
                width = abs(int(high) - int(low)) + 1 if high else 1
                ports[name] = (direction, width)
    if not ports:
        raise CannotRun(f"no module {top} in {netlist}")
    return ports


def write_models(libs, out):
    """Cell models from the Liberty functions; the clock gate has none there and comes with the other models."""
    plain = []
    for lib in libs:
        name = os.path.join(out, "lib", os.path.basename(lib).removesuffix(".gz"))
        os.makedirs(os.path.dirname(name), exist_ok=True)
        opener = gzip.open if lib.endswith(".gz") else open
        with opener(lib, "rt") as source, open(name, "w") as target:
            target.write(source.read())
        plain.append(name)
    reads = "; ".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {name}" for name in plain)
    models = os.path.join(out, "cells.v")
    run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {models}"], os.path.join(out, "cells.log"))
    return models


def write_setup(chains, width, out):
    ports = sorted(chains)
    longest = max(chains.values())
    inverts = [chains[port] % 2 for port in ports]
    with open(os.path.join(out, "scan_setup.svh"), "w") as setup:
        setup.write(f"localparam int PORTS = {width};\n")
        setup.write(f"localparam int CHAINS = {len(ports)};\n")
        setup.write(f"localparam int PORT [CHAINS] = '{{{', '.join(map(str, ports))}}};\n")
        setup.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(chains[port]) for port in ports)}}};\n")
        setup.write(f"localparam bit INVERT [CHAINS] = '{{{', '.join(map(str, inverts))}}};\n")
        setup.write(f"localparam int WINDOW_START = {longest + 8};\n")
        setup.write(f"localparam int SHIFT = WINDOW_START + {WINDOW};\n")


def write_wrapper(top, ports, clocks, out):
    """The level with every clock on the bench's clock, scan ports wired and other inputs low."""
    width = ports["scan_in"][1]
    lines = [
        "module scan_dut (",
        "  input  logic clock,",
        "  input  logic scan_en,",
        f"  input  logic [{width - 1}:0] scan_in,",
        f"  output logic [{width - 1}:0] scan_out",
        ");",
        f"  {top} u_level (",
    ]
    connections = []
    for name, (direction, size) in sorted(ports.items()):
        if name in clocks:
            connections.append(f"    .{name}(clock)")
        elif name in ("scan_en", "scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction == "input":
            connections.append(f"    .{name}({size}'b0)")
    lines.append(",\n".join(connections))
    lines += ["  );", "endmodule", ""]
    with open(os.path.join(out, "scan_dut.sv"), "w") as wrapper:
        wrapper.write("\n".join(lines))


def without_physical_cells(netlists, out):
    """Copies without the cells that have no pins (fill and taps), which no model covers."""
    copies = []
    for number, netlist in enumerate(netlists):
        copy = os.path.join(out, f"netlist{number}.v")
        with open(netlist) as source, open(copy, "w") as target:
            for line in source:
                if not PINLESS.match(line):
                    target.write(line)
        copies.append(copy)
    return copies


def run(command, log, cwd=None):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        tail = open(log).read().splitlines()[-5:]
        raise CannotRun(f"{command[0]} stopped, see {log}: " + " | ".join(tail))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", default="scan chains")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--netlist-blocks", nargs="*", default=[], help="final netlists of its hardened blocks")
    parser.add_argument("--clocks", required=True, nargs="+")
    parser.add_argument("--stitch-log", required=True, help="the level's own chains")
    parser.add_argument("--block-log", help="chains of a hardened block, repeated on consecutive scan ports")
    parser.add_argument("--block-copies", type=int, default=0)
    parser.add_argument("--libs", required=True, nargs="+")
    parser.add_argument("--models", nargs="*", default=[], help="macro and clock gate models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    try:
        # CHAINS
        # Every scan flop drives its successor from QN, so a chain inverts when its length is odd.
        for name in [args.netlist, *args.netlist_blocks, *args.libs, *args.models, args.bench]:
            if not os.path.isfile(name):
                raise CannotRun(f"no file {name}")
        chains = stitched_chains(args.stitch_log)
        if args.block_log:
            block = stitched_chains(args.block_log)
            block_width = max(block) + 1
            for copy in range(args.block_copies):
                for port, length in block.items():
                    chains[copy * block_width + port] = length
        ports = top_ports(args.netlist, args.top)
        for name in ("scan_en", "scan_in", "scan_out"):
            if name not in ports:
                raise CannotRun(f"{args.top} has no port {name}")
        width = ports["scan_in"][1]
        unchained = sorted(set(range(width)) - set(chains))
        beyond = sorted(set(chains) - set(range(width)))
        if beyond:
            raise CannotRun(f"chains on ports {beyond}, beyond scan_in[{width - 1}:0]")

        # BENCH
        os.makedirs(args.out, exist_ok=True)
        cells = write_models(args.libs, args.out)
        write_setup(chains, width, args.out)
        write_wrapper(args.top, ports, args.clocks, args.out)
        netlists = without_physical_cells([args.netlist, *args.netlist_blocks], args.out)
        build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
                 "--x-initial", "unique", "--x-assign", "unique", "-j", str(args.threads),
                 "--top-module", "scan_tb", "-Mdir", os.path.join(args.out, "obj"), "-o", "bench",
                 f"-I{args.out}", cells, *args.models, *netlists,
                 os.path.join(args.out, "scan_dut.sv"), args.bench]
        run(build, os.path.join(args.out, "build.log"))
        log = os.path.join(args.out, "shift.log")
        run([os.path.join(args.out, "obj", "bench"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"], log)
    except (CannotRun, OSError, subprocess.SubprocessError) as error:
        print(f"{args.label}: FAIL, cannot run: {error}")
        return 1

    # RESULT
    text = open(log).read()
    for line in text.splitlines():
        if line.startswith("chain "):
            print(line)
    lengths = sorted(chains.values())
    figure = f"{len(chains)} chains of {lengths[0]} to {lengths[-1]} flops, {WINDOW} bits compared on each"
    if unchained:
        print(f"{args.label}: FAIL, scan_in bits {unchained} start no chain; {figure}")
        return 1
    passed = {int(port) for port in re.findall(r"^chain (\d+): PASS", text, re.M)}
    if "SCAN PASS" not in text or passed != set(chains):
        failed = len(set(chains) - passed)
        print(f"{args.label}: FAIL, {failed} of {len(chains)} chains wrong; {figure}; see {log}")
        return 1
    print(f"{args.label}: PASS, {figure}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
