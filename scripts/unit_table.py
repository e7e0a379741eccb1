#!/usr/bin/env python3
# Unit table of a packed netlist against the area plan

import argparse
import collections
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_BUDGETS = ROOT / "doc" / "specification.rst"
SECTION = "Area plan"
GLUE = "Clock, reset, interface bridges and glue"

# Cell name patterns of each budget row, matched against the full instance path
PATTERNS = {
    "FlexRay cluster controllers (4)": [r"subsystem\.g_cluster\[\d+\]\.fr_cluster\.(?!g_cmac)"],
    "CAN-FD controllers with FIFOs (16)": [r"subsystem\.can"],
    "AES-CMAC engines (8) and shared key store": [r"subsystem\.g_cluster\[\d+\]\.fr_cluster\.g_cmac",
                                                  r"subsystem\.key_store"],
    "Router, tables, packers, unpacker, downstream lookups": [r"subsystem\.(router|entry_|downstream)"],
    "Gigabit MACs transmit and receive (2)": [r"subsystem\.g_mac"],
    "Trace capture, SDRAM controller, readout": [r"subsystem\.trace"],
    "Host bridge, register bus, time base": [r"subsystem\.(host_bridge|global_regs|system_regs|microtick)"],
    GLUE: [],
}

# Cell types of a packed ECP5 netlist that hold no logic cell, flip-flop or block RAM
PLACED_ELSEWHERE = {
    "TRELLIS_RAMW", "TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "DCSC", "EHXPLLL", "CLKDIVF", "ECLKSYNCB",
    "ECLKBRIDGECS", "TRELLIS_ECLKBUF", "DLLDELD", "DDRDLL", "DQSBUFM", "DELAYF", "DELAYG", "GSR", "JTAGG",
    "OSCG", "SEDGA", "DTR", "USRMCLK", "EXTREFB", "DCUA", "PCSCLKDIV",
}
COMB_MODES = {"LOGIC": "lut4", "CCU2": "carry", "DPRAM": "ram", "RAMW_BLOCK": "ram"}
COLUMNS = ("cells", "lut4", "carry", "ram", "ff", "bram")

# Clocks, resets, enables and broadcast nets say nothing about where a cell belongs
CONTROL_PORTS = {"CLK", "LSR", "CE", "WCK", "WRE", "CLKA", "CLKB", "CEA", "CEB", "OCEA", "OCEB", "RSTA", "RSTB"}
MAX_NET_CELLS = 64


class Failure(Exception):
    pass


def say(message):
    print(f"unit_table: {message}", flush=True)


def read_budgets(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read the budget table: {error}")

    # Find the section and its first simple table
    heading = re.compile(r"([=\-~^\"'`#*+])\1+$")
    starts = [index for index, line in enumerate(lines[:-1])
              if line.strip() == SECTION and heading.match(lines[index + 1].strip())]
    if not starts:
        raise Failure(f"{path} has no '{SECTION}' section")
    border = re.compile(r"=+( +=+)+$")
    index = starts[0] + 2
    while index < len(lines) and not border.match(lines[index]):
        if index + 1 < len(lines) and lines[index].strip() and heading.match(lines[index + 1].strip()) \
                and len(lines[index + 1].strip()) >= len(lines[index].strip()):
            raise Failure(f"the '{SECTION}' section of {path} has no table")
        index += 1
    if index == len(lines):
        raise Failure(f"the '{SECTION}' section of {path} has no table")
    spans = [match.span() for match in re.finditer(r"=+", lines[index])]
    borders = [row for row in range(index, len(lines)) if lines[row].startswith("=") and border.match(lines[row])][:3]
    if len(borders) < 3 or borders[1] != borders[0] + 2:
        raise Failure(f"the '{SECTION}' table of {path} is not a simple table with one header line")

    # Split rows into columns and join continuation lines
    def split(line):
        cells = []
        for number, (start, _) in enumerate(spans):
            stop = spans[number + 1][0] if number + 1 < len(spans) else len(line)
            cells.append(line[start:stop].strip())
        return cells

    header = split(lines[borders[0] + 1])
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        if not line.strip():
            continue
        cells = split(line)
        if cells[0] or not rows:
            rows.append(cells)
        else:
            rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]

    # Take the unit, cell and block RAM columns
    try:
        unit_column, cell_column, bram_column = (header.index(name) for name in ("Unit", "Logic cells", "DP16KD"))
    except ValueError:
        raise Failure(f"the '{SECTION}' table needs the columns Unit, Logic cells and DP16KD, it has {header}")
    budgets = {}
    total = None
    for row in rows:
        unit = " ".join(row[unit_column].split())
        numbers = []
        for text in (row[cell_column], row[bram_column]):
            if not re.fullmatch(r"\d{1,3}(,\d{3})*", text):
                raise Failure(f"budget of '{unit}' is not a number: '{text}'")
            numbers.append(int(text.replace(",", "")))
        if unit == "Total":
            total = tuple(numbers)
        elif unit in budgets:
            raise Failure(f"budget row '{unit}' is given twice")
        else:
            budgets[unit] = tuple(numbers)
    if total is None:
        raise Failure(f"the '{SECTION}' table has no Total row")
    sums = tuple(sum(budget[column] for budget in budgets.values()) for column in (0, 1))
    if sums != total:
        raise Failure(f"the budget rows add up to {sums[0]:,} cells and {sums[1]} DP16KD, "
                      f"the Total row says {total[0]:,} and {total[1]}")
    return budgets, total


def read_cells(path):
    try:
        text = Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Failure(f"cannot read the netlist: {error}")

    # Decode only the cell list where the file has nextpnr's layout, which halves the time on a full netlist
    cells = None
    marker = '\n      "cells": {'
    position = text.find(marker)
    if position >= 0:
        try:
            cells, _ = json.JSONDecoder().raw_decode(text, position + len(marker) - 1)
        except ValueError:
            cells = None
    def usable(cells):
        return isinstance(cells, dict) and all(isinstance(cell, dict) and "type" in cell for cell in cells.values())

    if not usable(cells):
        try:
            modules = json.loads(text)["modules"]
            if len(modules) != 1:
                raise Failure(f"the netlist has {len(modules)} modules, a packed netlist has one")
            cells = next(iter(modules.values()))["cells"]
        except (ValueError, KeyError, TypeError, AttributeError) as error:
            raise Failure(f"the netlist is not a nextpnr JSON netlist: {error!r}")
        if not usable(cells):
            raise Failure("the netlist's cells have no types, so it is not a nextpnr JSON netlist")
    if not cells:
        raise Failure("the netlist has no cells")
    return cells


def classify(cells):
    kinds = {}
    unknown = collections.Counter()
    for name, cell in cells.items():
        kind = cell["type"]
        if kind == "TRELLIS_COMB":
            mode = cell.get("parameters", {}).get("MODE", "LOGIC")
            if mode not in COMB_MODES:
                unknown[f"TRELLIS_COMB in mode {mode}"] += 1
                continue
            kinds[name] = COMB_MODES[mode]
        elif kind == "TRELLIS_FF":
            kinds[name] = "ff"
        elif kind in ("DP16KD", "PDPW16KD"):
            kinds[name] = "bram"
        elif kind not in PLACED_ELSEWHERE:
            unknown[kind] += 1
    if unknown:
        listing = ", ".join(f"{kind} ({count})" for kind, count in sorted(unknown.items()))
        raise Failure(f"cell types that hold logic but have no column: {listing}; "
                      "the input must be a netlist that nextpnr has packed")
    if not any(kind in ("lut4", "carry", "ram") for kind in kinds.values()):
        raise Failure("the netlist has no TRELLIS_COMB cell, so it is not a packed netlist")
    return kinds


def assign(cells, kinds, units):
    patterns = [(unit, re.compile("|".join(f"(?:{pattern})" for pattern in PATTERNS[unit])))
                for unit in units if PATTERNS[unit]]
    owner = {}
    anonymous = []
    for name in kinds:
        if name.startswith("$") or "." not in name:
            anonymous.append(name)
            continue
        owner[name] = next((unit for unit, pattern in patterns if pattern.match(name)), GLUE)

    # Give cells without an instance path to the unit of the nearest named cells that drive them, else that they drive
    # Synthesis names the cone in front of a top-level output after the port, and nextpnr adds carry cells of its own.
    wanted = {bit for name in anonymous for port, bits in cells[name].get("connections", {}).items()
              if port not in CONTROL_PORTS for bit in bits if isinstance(bit, int)}
    drivers = collections.defaultdict(list)
    sinks = collections.defaultdict(list)
    for name in kinds:
        directions = cells[name].get("port_directions", {})
        for port, bits in cells[name].get("connections", {}).items():
            if port in CONTROL_PORTS:
                continue
            side = drivers if directions.get(port) == "output" else sinks
            for bit in bits:
                if bit in wanted:
                    side[bit].append(name)
    upstream = {}
    downstream = {}
    for name in anonymous:
        directions = cells[name].get("port_directions", {})
        upstream[name] = set()
        downstream[name] = set()
        for port, bits in cells[name].get("connections", {}).items():
            if port in CONTROL_PORTS:
                continue
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if len(sinks[bit]) > MAX_NET_CELLS:
                    continue
                if directions.get(port) == "output":
                    downstream[name].update(sinks[bit])
                else:
                    upstream[name].update(drivers[bit])
        upstream[name].discard(name)
        downstream[name].discard(name)

    order = {unit: number for number, unit in enumerate(units)}

    def vote(waiting, links):
        found = {}
        for name in waiting:
            votes = collections.Counter(owner[other] for other in links[name] if other in owner)
            if votes:
                found[name] = min(votes, key=lambda unit: (-votes[unit], order[unit]))
        return found

    waiting = set(anonymous)
    while waiting:
        found = vote(waiting, upstream) or vote(waiting, downstream)
        if not found:
            break
        owner.update(found)
        waiting -= set(found)
    for name in waiting:
        owner[name] = GLUE
    return owner, len(anonymous) - len(waiting), len(waiting)


def tabulate(budgets, total, counts):
    lines = ["| Unit | Logic cells | LUT4 | Carry | Distributed RAM | Flip-flops | DP16KD | Budget cells | "
             "Budget DP16KD | Within budget |",
             "|---|---|---|---|---|---|---|---|---|---|"]
    misses = []
    for unit, (cells, brams) in budgets.items():
        count = counts[unit]
        over = []
        if count["cells"] > cells:
            over.append(f"+{count['cells'] - cells:,} cells")
        if count["bram"] > brams:
            over.append(f"+{count['bram'] - brams} DP16KD")
        verdict = f"no, {' and '.join(over)}" if over else "yes"
        if over:
            misses.append(f"{unit} ({' and '.join(over)})")
        figures = " | ".join(f"{count[column]:,}" for column in COLUMNS)
        lines.append(f"| {unit} | {figures} | {cells:,} | {brams} | {verdict} |")
    whole = collections.Counter()
    for count in counts.values():
        whole.update(count)
    within = whole["cells"] <= total[0] and whole["bram"] <= total[1]
    figures = " | ".join(f"{whole[column]:,}" for column in COLUMNS)
    lines.append(f"| Total | {figures} | {total[0]:,} | {total[1]} | {'yes' if within else 'no'} |")
    return lines, misses


def main():
    parser = argparse.ArgumentParser(description="Count the cells of each unit of a packed netlist and compare "
                                     "them with the area plan.")
    parser.add_argument("netlist", help="nextpnr JSON written after --pack-only, placement or routing")
    parser.add_argument("--budgets", default=str(DEFAULT_BUDGETS), help="document with the area plan table")
    parser.add_argument("--markdown", help="write the table here as well")
    args = parser.parse_args()

    try:
        budgets, total = read_budgets(args.budgets)
        no_pattern = [unit for unit in budgets if unit not in PATTERNS]
        if no_pattern:
            raise Failure(f"budget rows without a cell pattern: {no_pattern}")
        no_budget = [unit for unit in PATTERNS if unit not in budgets]
        if no_budget:
            raise Failure(f"cell patterns without a budget row: {no_budget}")
        say(f"{len(budgets)} budgets from {args.budgets}, reading {args.netlist}")
        cells = read_cells(args.netlist)
        kinds = classify(cells)
    except Failure as failure:
        sys.exit(f"unit_table: FAILED, {failure}")

    # Count each unit's cells
    owner, resolved, unresolved = assign(cells, kinds, list(budgets))
    counts = {unit: collections.Counter() for unit in budgets}
    for name, kind in kinds.items():
        counts[owner[name]][kind] += 1
        if kind != "ff" and kind != "bram":
            counts[owner[name]]["cells"] += 1

    lines, misses = tabulate(budgets, total, counts)
    lines.append("")
    lines.append(f"Cells without an instance path: {resolved:,} given to the unit of the cells around them, "
                 f"{unresolved:,} counted as glue.")
    table = "\n".join(lines)
    print(table)
    if args.markdown:
        Path(args.markdown).write_text(table + "\n")
    if misses:
        say(f"over budget: {'; '.join(misses)}")
    else:
        say("every unit within its budget")


if __name__ == "__main__":
    main()
