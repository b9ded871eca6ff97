#!/usr/bin/env python3
import argparse
import csv
import multiprocessing
import os
import re
import sys

VERTICES = re.compile(r"^workload: (\d+) vertices in tile (\d+), (\d+) edge entries")
LEVEL = re.compile(r"^level (\d+) (top-down|bottom-up): frontier (\d+), found (\d+), probes (\d+) \((\d+) remote\), "
                   r"cycles (\d+), [0-9.]+ probes a cycle, (\d+) response beats"
                   r"(?:.*, (\d+) unvisited, ([0-9.]+) probes each)?")
PORTS = re.compile(r"^workload level (\d+) (top-down|bottom-up): (\d+) cycles; a cycle ([0-9.]+) probes, "
                   r"([0-9.]+) response beats, ([0-9.]+) page requests, ([0-9.]+) record beats, .*; binding: (.+)$")
CYCLES = re.compile(r"^workload: (\d+) cycles from CLEAR to the last swap done, (\d+) of them in levels "
                    r"\(LEVEL_CYCLES sum (\d+)\)")
TOTALS = re.compile(r"^workload: (\d+) probes, (\d+) page requests, (\d+) response beats")
FIGURE = re.compile(r"^FIGURE (probes_per_cycle|search_cycles) (\S+)$")
FAULT = re.compile(r"^(BENCH FAIL|%Error|%Fatal|ERROR)")

MASK = (1 << 64) - 1


class Draw:
    def __init__(self, seed):
        self.seed = seed
        self.errors = []
        self.tile = None
        self.vertices = None
        self.edge_entries = None
        self.root = None
        self.root_degree = None
        self.levels = {}
        self.ports = {}
        self.probes = None
        self.level_cycles = None
        self.register_cycles = None
        self.figure_rate = None
        self.figure_text = None
        self.search_cycles = None
        self.rate = None


# The testbench's generator and the order of its draws in test=workload: TILE_ID, the edges, then the root.
def replay(seed, count, edges):
    state = (seed * 0x9E3779B97F4A7C15 + 0x2545F4914F6CDD1D) & MASK
    if state == 0:
        state = 1

    def next_value():
        nonlocal state
        state ^= state >> 12
        state ^= (state << 25) & MASK
        state ^= state >> 27
        return ((state * 0x2545F4914F6CDD1D) & MASK) >> 32

    next_value()
    next_value()
    tile = next_value() % 64
    first = []
    second = []
    for _ in range(edges):
        a = next_value() % count
        b = next_value() % (count - 1)
        if b >= a:
            b += 1
        first.append(a)
        second.append(b)
    root = next_value() % count
    return tile, root, first.count(root) + second.count(root)


def read_log(draw, log, code_file):
    try:
        code = open(code_file).read().strip()
    except OSError:
        draw.errors.append("no exit status, the run did not end")
        code = None
    if code == "124":
        draw.errors.append("timed out")
    elif code is not None and code != "0":
        draw.errors.append(f"exit {code}")

    try:
        lines = open(log, errors="replace").read().splitlines()
    except OSError:
        draw.errors.append("no log")
        return

    passed = False
    figures = {}
    for line in lines:
        if line.startswith("BENCH PASS"):
            passed = True
        elif FAULT.match(line):
            if len(draw.errors) < 4:
                draw.errors.append(line.strip()[:120])
        elif match := VERTICES.match(line):
            draw.vertices, draw.tile, draw.edge_entries = (int(value) for value in match.groups())
        elif match := LEVEL.match(line):
            level = int(match.group(1))
            draw.levels[level] = {
                "direction": "BU" if match.group(2) == "bottom-up" else "TD",
                "frontier": int(match.group(3)),
                "found": int(match.group(4)),
                "probes": int(match.group(5)),
                "cycles": int(match.group(7)),
                "response_beats": int(match.group(8)),
                "unvisited": match.group(9) or "",
                "probes_per_unvisited": match.group(10) or "",
            }
        elif match := PORTS.match(line):
            draw.ports[int(match.group(1))] = {
                "beats_per_cycle": match.group(5),
                "requests_per_cycle": match.group(6),
                "records_per_cycle": match.group(7),
                "binding": match.group(8).strip(),
            }
        elif match := CYCLES.match(line):
            draw.level_cycles, draw.register_cycles = int(match.group(2)), int(match.group(3))
        elif match := TOTALS.match(line):
            draw.probes = int(match.group(1))
        elif match := FIGURE.match(line):
            figures[match.group(1)] = match.group(2)

    if not passed:
        draw.errors.append("no BENCH PASS")
    for name in ("probes_per_cycle", "search_cycles"):
        if name not in figures:
            draw.errors.append(f"no FIGURE {name}")
    try:
        if "probes_per_cycle" in figures:
            draw.figure_text = figures["probes_per_cycle"]
            draw.figure_rate = float(draw.figure_text)
        if "search_cycles" in figures:
            draw.search_cycles = int(figures["search_cycles"])
    except ValueError:
        draw.errors.append("a FIGURE line that does not parse")

    # CROSS-CHECKS
    if draw.tile is None:
        draw.errors.append("no workload line with the tile")
    if not draw.levels or sorted(draw.levels) != list(range(len(draw.levels))):
        draw.errors.append("levels missing from the log")
    elif sorted(draw.ports) != sorted(draw.levels):
        draw.errors.append("port lines do not match the level lines")
    if draw.probes is None or draw.level_cycles is None:
        draw.errors.append("no whole-search totals")
        return
    if draw.levels and sum(level["probes"] for level in draw.levels.values()) != draw.probes:
        draw.errors.append("level probes do not add up to the total")
    if draw.levels and sum(level["cycles"] for level in draw.levels.values()) != draw.level_cycles:
        draw.errors.append("level cycles do not add up to the total")
    if draw.search_cycles is not None and draw.search_cycles != draw.level_cycles:
        draw.errors.append("FIGURE search_cycles differs from the level cycles")
    if draw.level_cycles > 0:
        draw.rate = draw.probes / draw.level_cycles
        if draw.figure_rate is not None and abs(draw.figure_rate - draw.rate) > 0.0051:
            draw.errors.append("FIGURE probes_per_cycle differs from probes over level cycles")
    else:
        draw.errors.append("no level cycles")
    if 0 in draw.levels:
        draw.root_degree = draw.levels[0]["probes"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--logs", required=True)
    parser.add_argument("--first", type=int, required=True)
    parser.add_argument("--last", type=int, required=True)
    parser.add_argument("--limit", type=float, default=5.5, help="least probes a cycle of every draw")
    parser.add_argument("--cycles", type=int, default=130000, help="cycle cap, reported only")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--levels", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()

    draws = []
    for seed in range(args.first, args.last + 1):
        draw = Draw(seed)
        read_log(draw, os.path.join(args.logs, f"seed_{seed}.log"), os.path.join(args.logs, f"seed_{seed}.rc"))
        draws.append(draw)

    # ROOT
    # Level 0 of a search from one root issues exactly the root's degree, so the replay must agree with it.
    known = [draw for draw in draws if draw.tile is not None and draw.vertices and draw.edge_entries]
    with multiprocessing.Pool(args.jobs) as pool:
        replays = pool.starmap(replay, [(draw.seed, draw.vertices, draw.edge_entries // 2) for draw in known])
    for draw, (tile, root, degree) in zip(known, replays):
        if tile != draw.tile or (draw.root_degree is not None and degree != draw.root_degree):
            draw.errors.append(f"draw replay gives tile {tile} and root degree {degree}, the log another")
        else:
            draw.root = root

    # TABLES
    with open(args.csv, "w", newline="") as out:
        table = csv.writer(out)
        table.writerow(["seed", "tile_id", "root", "root_degree", "levels", "directions", "probes",
                        "level_cycles", "level_cycles_register", "probes_per_cycle", "figure", "search_cycles",
                        "status"])
        for draw in draws:
            status = "; ".join(draw.errors) if draw.errors else (
                f"under {args.limit}" if draw.rate < args.limit else "pass")
            table.writerow([
                draw.seed, draw.tile, draw.root, draw.root_degree, len(draw.levels),
                "".join("B" if draw.levels[level]["direction"] == "BU" else "T" for level in sorted(draw.levels)),
                draw.probes, draw.level_cycles, draw.register_cycles,
                f"{draw.rate:.4f}" if draw.rate is not None else "", draw.figure_text, draw.search_cycles, status])
    with open(args.levels, "w", newline="") as out:
        table = csv.writer(out)
        table.writerow(["seed", "level", "direction", "frontier", "found", "probes", "cycles", "probes_per_cycle",
                        "response_beats", "beats_per_cycle", "requests_per_cycle", "records_per_cycle", "unvisited",
                        "probes_per_unvisited", "binding"])
        for draw in draws:
            for number in sorted(draw.levels):
                level = draw.levels[number]
                ports = draw.ports.get(number, {})
                table.writerow([
                    draw.seed, number, level["direction"], level["frontier"], level["found"], level["probes"],
                    level["cycles"], f"{level['probes'] / level['cycles']:.3f}" if level["cycles"] else "",
                    level["response_beats"], ports.get("beats_per_cycle", ""), ports.get("requests_per_cycle", ""),
                    ports.get("records_per_cycle", ""), level["unvisited"], level["probes_per_unvisited"],
                    ports.get("binding", "")])

    # SUMMARY
    broken = [draw for draw in draws if draw.errors]
    measured = [draw for draw in draws if not draw.errors]
    for draw in broken:
        print(f"workload draws: seed {draw.seed}: FAIL, {'; '.join(draw.errors)}")
    if not measured:
        print(f"workload draws: FAIL, no draw of seeds {args.first} to {args.last} measured")
        return 1
    worst = min(measured, key=lambda draw: draw.rate)
    longest = max(measured, key=lambda draw: draw.level_cycles)
    under = [draw for draw in measured if draw.rate < args.limit]
    within = [draw for draw in measured if draw.level_cycles <= args.cycles]
    mean = sum(draw.rate for draw in measured) / len(measured)
    pooled = sum(draw.probes for draw in measured) / sum(draw.level_cycles for draw in measured)
    for draw in sorted(under, key=lambda draw: draw.rate):
        print(f"workload draws: seed {draw.seed} (tile {draw.tile}, root degree {draw.root_degree}): "
              f"{draw.rate:.3f} probes a cycle over {draw.level_cycles} cycles, under {args.limit}")
    print(f"workload draws: search cycles worst {longest.level_cycles} (seed {longest.seed}), "
          f"{len(within)} of {len(measured)} within {args.cycles}")
    verdict = "PASS" if not broken and not under else "FAIL"
    print(f"workload draws: {verdict}, seeds {args.first} to {args.last}: worst {worst.rate:.3f} probes a cycle "
          f"(seed {worst.seed}), mean {mean:.3f}, all draws together {pooled:.3f}, {len(under)} under {args.limit}, "
          f"{len(broken)} runs failed, table {args.csv}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
