#!/usr/bin/env python3
# Routed delay of clock-domain crossings

import argparse
import json
import re
import sys
from pathlib import Path

FIRST_STAGE = re.compile(r"_cdc_meta(_TRELLIS_FF_Q(_\d+)?)?$")
FIRST_STAGE_NET = re.compile(r"_cdc_meta(\[\d+\])?$")
DATA_SOURCE = re.compile(r"data_cdc_src(_TRELLIS_FF_Q(_\d+)?)?$")
DATA_NET = re.compile(r"data_cdc_src(\[\d+\])?$")
STORAGE = re.compile(r"storage_cdc_src")
STATIC_SOURCE = re.compile(r"_cdc_static(_TRELLIS_FF_Q(_\d+)?)?$")
STATIC_NET = re.compile(r"_cdc_static(\[\d+\])?$")
FLOP_SUFFIX = re.compile(r"_TRELLIS_FF_Q(_\d+)?$")
LUT_RAM_CELL = re.compile(r"^(.+?)\.\d+\.\d+\$DPRAM")
BLOCK_RAM_CELL = re.compile(r"^(.+?)\.\d+\.\d+$")
CLUSTER = re.compile(r"g_cluster\[(\d+)\]")
INDEX = re.compile(r"\[\d+\]")
DATA_PORTS = {"M", "DI"}
READ_ADDRESS_PORTS = {"A", "B", "C", "D"}
CLEAR_PORTS = {"LSR"}

# Carry chains count one level per cell, so a wide adder behind a few LUTs is deep but legal
MAX_LEVELS = 512

# Destination edges between a held word and its capture: the synchronizer stages of the request or pointer
HANDSHAKE_EDGES = 2

# Register name suffix of each launching class, as named in the RTL
CLASS_SUFFIXES = (("data", "data_cdc_src"), ("storage", "storage_cdc_src"), ("static", "_cdc_static"))
BOUNDED = ("sync", "data", "storage", "static")
FAILING = ("unsynchronized", "logic before sync")


def say(message):
    print(f"check_cdc_delays: {message}", flush=True)


class Failure(Exception):
    pass


def load(path, what):
    try:
        return json.loads(Path(path).read_text())
    except OSError as error:
        raise Failure(f"cannot read the {what} {path}: {error.strerror}")
    except ValueError as error:
        raise Failure(f"the {what} {path} is not JSON: {error}")


def clock_of(event):
    """Return the clock name of an event such as 'posedge core_clk', or None when it is not clocked."""
    if not isinstance(event, str):
        return None
    parts = event.split()
    if len(parts) == 2 and parts[0] in ("posedge", "negedge"):
        return parts[1]
    return None


def worst(delay):
    if isinstance(delay, list):
        return max(delay)
    return float(delay)


def clock_periods(report, given):
    periods = {}
    for clock, entry in report.get("fmax", {}).items():
        constraint = entry.get("constraint")
        if constraint:
            periods[clock] = 1000.0 / float(constraint)

    # Add clocks from the command line, since fmax omits a clock that has no path inside its own domain
    for item in given:
        match = re.match(r"^([\w$.\[\]]+)=([0-9.]+)$", item)
        if not match or float(match.group(2)) <= 0:
            raise Failure(f"--clock takes NAME=MHZ, not '{item}'")
        periods[match.group(1)] = 1000.0 / float(match.group(2))
    if not periods:
        raise Failure("the report gives no constrained clock in its fmax section, and no --clock was given")
    return periods


def segment_delay(report, kind, cell_filter):
    delays = [segment["delay"] for path in report.get("critical_paths", [])
              for segment in path.get("path", [])
              if segment.get("type") == kind and cell_filter(segment.get("from", {}).get("cell", ""))]
    if not delays:
        raise Failure(f"the report has no {kind} segment of a flop in its critical paths")
    return max(delays)


def top_module(netlist):
    modules = netlist.get("modules", {})
    if len(modules) != 1:
        raise Failure(f"the netlist has {len(modules)} modules, expected the one routed top level")
    return next(iter(modules.values()))


def short(cell):
    return FLOP_SUFFIX.sub("", cell)


def clock_label(clock):
    return clock.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


class RtlBlocks:
    """Registers assigned by the always block at a source location, read from the RTL that the netlist came from."""

    def __init__(self, root):
        self.root = Path(root)
        self.files = {}
        self.blocks = {}

    def lines(self, name):
        if name not in self.files:
            try:
                self.files[name] = (self.root / name).read_text().splitlines()
            except OSError:
                self.files[name] = None
        return self.files[name]

    def registers(self, location):
        """Return the names assigned with <= in the block at 'file:line', or None where the text is not found."""
        if location in self.blocks:
            return self.blocks[location]
        self.blocks[location] = None
        match = re.match(r"^([\w/.\-]+\.sv):(\d+)$", location)
        text = self.lines(match.group(1)) if match else None
        if not text or int(match.group(2)) > len(text) or "always" not in text[int(match.group(2)) - 1]:
            return None

        # Take the block by its indentation, up to the end at the level of the always keyword
        start = int(match.group(2)) - 1
        indent = len(text[start]) - len(text[start].lstrip())
        body = [text[start]]
        for line in text[start + 1:]:
            stripped = line.strip()
            depth = len(line) - len(line.lstrip())
            if stripped and depth <= indent and not re.match(r"(end|else)\b", stripped):
                break
            if stripped.startswith("endmodule"):
                break
            body.append(line)

        # Collect the target of every nonblocking assignment that starts a statement
        code = re.sub(r"//.*", "", "\n".join(body))
        target = r"([A-Za-z_]\w*)(?:\s*\[(?:[^\[\]]|\[[^\]]*\])*\]|\s*\.\s*\w+)*\s*<=(?!=)"
        names = set(re.findall(r"(?:^|[;:)]|\bbegin|\belse)\s*" + target, code, re.MULTILINE))
        self.blocks[location] = names or None
        return self.blocks[location]


def source_location(cell):
    """Return 'file:line' of the RTL that made a cell, or None for cells made by the tools alone."""
    first = cell.get("attributes", {}).get("src", "").split("|")[0]
    match = re.match(r"^([\w/.\-]+\.sv):(\d+)", first)
    return f"{match.group(1)}:{match.group(2)}" if match else None


def find_crossings(report):
    """Return the crossings seen in the report's net timings alone, one row per launching net and sink."""
    nets = report.get("detailed_net_timings")
    if not isinstance(nets, list) or not nets:
        raise Failure("the report has no detailed net timings (run nextpnr with --detailed-timing-report)")

    def is_launch(net):
        return net["port"] == "Q" or net["port"].startswith("DO") or bool(STORAGE.search(net["driver"]))

    # Clock of the write port of each storage cell
    write_clock = {}
    for net in nets:
        for endpoint in net.get("endpoints", []):
            if STORAGE.search(endpoint["cell"]) and endpoint["port"].startswith("W"):
                clock = clock_of(endpoint.get("event"))
                if clock:
                    write_clock[endpoint["cell"]] = clock

    # Timed inputs of each cell, which are clocked inputs only
    inputs = {}
    for net in nets:
        for endpoint in net.get("endpoints", []):
            inputs.setdefault(endpoint["cell"], []).append(net)

    def launch_class(driver):
        if DATA_SOURCE.search(driver):
            return "data"
        if STORAGE.search(driver):
            return "storage"
        if STATIC_SOURCE.search(driver):
            return "static"
        return None

    # Walk back to the launching nets, per launch clock: class and launching driver
    cones = {}

    def cone(net, depth=0):
        key = net["net"]
        if key in cones:
            return cones[key]
        cones[key] = {}
        if is_launch(net):
            clock = write_clock.get(net["driver"]) if STORAGE.search(net["driver"]) else clock_of(net.get("event"))
            result = {clock: (launch_class(net["driver"]), net["driver"])} if clock else {}
        elif depth > MAX_LEVELS:
            raise Failure(f"logic deeper than {MAX_LEVELS} levels behind {key}")
        else:
            result = {}
            for source in inputs.get(net["driver"], []):
                for clock, (kind, name) in cone(source, depth + 1).items():
                    if clock in result:
                        old_kind, old_name = result[clock]
                        result[clock] = (kind if kind == old_kind else None, old_name if old_kind is None else name)
                    else:
                        result[clock] = (kind, name)

            # Fall back on the net's own launch clock where the report lists no timed input of its driver
            clock = clock_of(net.get("event"))
            if clock and clock not in result:
                result[clock] = (launch_class(net["driver"]), net["driver"])
        cones[key] = result
        return result

    rows = []
    for net in nets:
        for endpoint in net.get("endpoints", []):
            destination = clock_of(endpoint.get("event"))
            if destination is None:
                continue
            sink, port = endpoint["cell"], endpoint["port"]
            for source, (kind, launch) in cone(net).items():
                if source == destination:
                    continue
                if port in CLEAR_PORTS:
                    kind = "clear"
                elif kind is None and port in DATA_PORTS and FIRST_STAGE.search(sink):
                    kind = "sync" if is_launch(net) else "logic before sync"
                elif kind is None:
                    kind = "unsynchronized"
                rows.append({"kind": kind, "launch": short(launch), "destination": short(sink), "sink": sink,
                             "port": port, "source": source, "clock": destination, "instance": "",
                             "delay": worst(endpoint["delay"])})
    return rows


def netlist_crossings(report, module, periods, rtl):
    """Return one row per launching cell and capturing cell input of every crossing in the routed netlist."""
    nets = report.get("detailed_net_timings")
    if not isinstance(nets, list) or not nets:
        raise Failure("the report has no detailed net timings (run nextpnr with --detailed-timing-report)")

    # Worst arrival at each clocked input over all its launches. The report lists one entry per pair of launch and
    # capture clocks but names only one launch clock per net, so the entries cannot be told apart.
    arrivals = {}
    for net in nets:
        for endpoint in net.get("endpoints", []):
            key = (net["driver"], net["port"], endpoint["cell"], endpoint["port"])
            arrivals[key] = max(arrivals.get(key, 0.0), worst(endpoint["delay"]))

    cells = module.get("cells", {})
    names = {}
    for name, net in module.get("netnames", {}).items():
        bits = net.get("bits", [])
        for index, bit in enumerate(bits):
            names.setdefault(bit, []).append(name if len(bits) == 1 else f"{name}[{index}]")
    drivers = {}
    for cell_name, cell in cells.items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell.get("connections", {}).get(port, []):
                    drivers[bit] = (cell_name, port)
    def net_name(bit):
        aliases = sorted(names.get(bit, [str(bit)]), key=lambda name: ("_cdc_" not in name, "$" in name, len(name)))
        return aliases[0]

    def clock_net(cell, port):
        bits = cell.get("connections", {}).get(port, [])
        if not bits:
            return None
        known = [name for name in names.get(bits[0], []) if name in periods]
        return known[0] if known else net_name(bits[0])

    def output_names(cell, port):
        return names.get(cell.get("connections", {}).get(port, [None])[0], [])

    def is_lut_ram(cell):
        return cell.get("type") == "TRELLIS_COMB" and bool(cell.get("connections", {}).get("WCK"))

    def launch_clock(cell):
        """Return the clock on which a cell launches, or None when it is logic."""
        kind = cell.get("type")
        if kind in ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC"):
            return clock_net(cell, "CLK")
        if kind == "DP16KD":
            return clock_net(cell, "CLKB") or clock_net(cell, "CLKA")
        if is_lut_ram(cell):
            return clock_net(cell, "WCK")
        return None

    def inputs(cell_name):
        """Yield the driving cell of every input that logic passes on."""
        cell = cells[cell_name]
        lut_ram = is_lut_ram(cell)
        for in_port, direction in cell.get("port_directions", {}).items():
            if direction != "input" or in_port in ("CLK", "WCK"):
                continue

            # Follow only the read address into distributed RAM, whose words change on its write clock
            if lut_ram and in_port not in READ_ADDRESS_PORTS:
                continue
            for bit in cell["connections"].get(in_port, []):
                if bit in drivers:
                    source_cell, source_port = drivers[bit]
                    yield source_cell

    # First pass: the clocks whose launches reach each cell output
    reach = {}

    def clocks(cell_name, depth=0):
        if cell_name in reach:
            return reach[cell_name]
        reach[cell_name] = set()
        cell = cells[cell_name]
        own = launch_clock(cell)
        if own and not is_lut_ram(cell):
            result = {own}
        elif depth > MAX_LEVELS:
            raise Failure(f"logic deeper than {MAX_LEVELS} levels behind {cell_name}")
        else:
            result = {own} if own else set()
            for source_cell in inputs(cell_name):
                result |= clocks(source_cell, depth + 1)
        reach[cell_name] = result
        return result

    # Second pass: every launching cell of one clock behind a cell output
    behind = {}

    def launchers(cell_name, clock):
        key = (cell_name, clock)
        if key in behind:
            return behind[key]
        behind[key] = set()
        cell = cells[cell_name]
        own = launch_clock(cell)
        if own and not is_lut_ram(cell):
            result = {cell_name} if own == clock else set()
        else:
            result = {cell_name} if own == clock else set()
            for source_cell in inputs(cell_name):
                if clock in clocks(source_cell):
                    result |= launchers(source_cell, clock)
        behind[key] = result
        return result

    # Class of each launching cell, from its name or from the RTL block that made it
    classes = {}

    def launch_class(cell_name):
        if cell_name in classes:
            return classes[cell_name]
        cell = cells[cell_name]
        outputs = output_names(cell, "Q")
        result = None
        registers = rtl.registers(source_location(cell)) if source_location(cell) else None
        for kind, suffix in CLASS_SUFFIXES:
            if registers and all(name.endswith(suffix) for name in registers):
                result = kind
        if result is None:
            if DATA_SOURCE.search(cell_name) or any(DATA_NET.search(name) for name in outputs):
                result = "data"
            elif STORAGE.search(cell_name):
                result = "storage"
            elif STATIC_SOURCE.search(cell_name) or any(STATIC_NET.search(name) for name in outputs):
                result = "static"
        classes[cell_name] = result
        return result

    def clocked_inputs(cell_name, cell):
        """Yield (input port, its clock) for every input that a clock edge captures."""
        kind = cell.get("type")
        connected = [port for port, bits in cell.get("connections", {}).items()
                     if bits and cell.get("port_directions", {}).get(port) == "input"]
        if kind == "TRELLIS_FF":
            ports = {port: "CLK" for port in ("DI", "M", "CE", "LSR")}
        elif is_lut_ram(cell):
            ports = {port: "WCK" for port in ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE")}
        elif kind == "DP16KD":
            # A 36-bit wide block RAM writes both data buses on port A and reads both on port B
            wide = int(str(cell.get("parameters", {}).get("DATA_WIDTH_A", "0")).strip() or "0", 2) == 36
            ports = {port: "CLK" + ("A" if wide and port.startswith("DI") else match.group(1)) for port in connected
                     for match in [re.match(r"^(?:DI|AD|CE|OCE|WE|CS)([AB])\d*$", port)] if match}
        elif kind in ("IOLOGIC", "SIOLOGIC"):
            ports = {port: "CLK" for port in connected if re.match(r"^(TXDATA\d+|TSDATA\d+|CE)$", port)}
        else:
            ports = {}
        for port, clock_port in ports.items():
            clock = clock_net(cell, clock_port)
            if clock and port in connected:
                yield port, clock

    # List the crossings inside block RAMs, which have no routed path to time
    rows = []
    for cell_name, cell in cells.items():
        if cell.get("type") == "DP16KD" and clock_net(cell, "CLKA") and clock_net(cell, "CLKB") \
                and clock_net(cell, "CLKA") != clock_net(cell, "CLKB"):
            unit = launch_unit(cell_name, cell, rtl)
            rows.append({"kind": "block RAM", "launch": unit, "destination": unit, "sink": cell_name,
                         "port": "CLKB", "launch_cell": cell_name, "source": clock_net(cell, "CLKA"),
                         "clock": clock_net(cell, "CLKB"), "instance": instance(cell_name), "delay": None})

    # Visit every clocked input
    untimed = set()
    for cell_name, cell in cells.items():
        first_stage = bool(FIRST_STAGE.search(cell_name)) or \
            any(FIRST_STAGE_NET.search(n) for n in output_names(cell, "Q"))
        for port, destination in clocked_inputs(cell_name, cell):
            for bit in cell.get("connections", {}).get(port, []):
                if bit not in drivers:
                    continue
                source_cell, source_port = drivers[bit]
                arrival = arrivals.get((source_cell, source_port, cell_name, port))
                for source in clocks(source_cell):
                    if source == destination:
                        continue
                    if arrival is None:
                        untimed.add((cell_name, port))
                    for launch in launchers(source_cell, source):
                        kind = launch_class(launch)
                        if port in CLEAR_PORTS:
                            kind = "clear"
                        elif kind is None and first_stage and port in DATA_PORTS:
                            kind = "sync" if launch == source_cell else "logic before sync"
                        elif kind is None:
                            kind = "unsynchronized"
                        rows.append({"kind": kind, "launch": launch_unit(launch, cells[launch], rtl),
                                     "destination": destination_unit(cell_name, cell), "sink": cell_name,
                                     "port": port, "launch_cell": launch, "source": source, "clock": destination,
                                     "instance": instance(launch), "delay": arrival})
    if untimed:
        raise Failure(f"the report gives no arrival at {len(untimed)} capturing inputs of crossings, "
                      f"for example {'.'.join(sorted(untimed)[0])}")
    return rows


def launch_unit(cell_name, cell, rtl):
    """Name the register or memory that launches, by its RTL block or memory instance, never by a net alias."""
    match = LUT_RAM_CELL.match(cell_name)
    if match:
        return "LUT RAM " + INDEX.sub("[*]", match.group(1))
    if cell.get("type") == "DP16KD":
        match = BLOCK_RAM_CELL.match(cell_name)
        return "block RAM " + INDEX.sub("[*]", match.group(1) if match else cell_name)
    location = source_location(cell)
    if not location:
        return INDEX.sub("[*]", short(cell_name)) + " (no source)"

    # Add the register name where the block assigns one register only, or where the cell's name matches one
    label = location.replace("rtl/", "")
    registers = rtl.registers(location) or set()
    token = re.search(r"(\w+_cdc_(?:src|static|meta|async))(_TRELLIS_FF_Q(_\d+)?)?$", cell_name)
    if len(registers) == 1:
        return f"{label} {next(iter(registers))}"
    if token and token.group(1).rsplit(".", 1)[-1] in registers:
        return f"{label} {token.group(1).rsplit('.', 1)[-1]}"
    return label


def destination_unit(cell_name, cell):
    match = LUT_RAM_CELL.match(cell_name)
    if match:
        return "LUT RAM " + INDEX.sub("[*]", match.group(1))
    if cell.get("type") == "DP16KD":
        match = BLOCK_RAM_CELL.match(cell_name)
        return "block RAM " + INDEX.sub("[*]", match.group(1) if match else cell_name)
    location = source_location(cell)
    if location:
        return location.split(":")[0].replace("rtl/", "")

    # Fall back on the instance path of the net that named the cell, which can be a consumer's alias
    path = re.split(r"_(?:TRELLIS_FF|LUT4|CCU2C)_", cell_name)[0]
    return INDEX.sub("[*]", path.rsplit(".", 1)[0] if "." in path else path) + " (no source)"


def instance(cell_name):
    match = CLUSTER.search(cell_name)
    return match.group(1) if match else ""


def bound_of(kind, source, destination, periods, setup, forced):
    """Return the bound in ns of one crossing kind, None where none applies."""
    if kind not in BOUNDED:
        return None
    if forced is not None:
        return forced

    # A synchronizer's first stage must settle within the faster clock
    if kind == "sync":
        return min(periods[source], periods[destination])

    # A held word is captured no sooner than the edge after the synchronized request or pointer changes
    if kind in ("data", "storage"):
        return HANDSHAKE_EDGES * periods[destination] - setup

    # Configuration written while the reader is halted is next used after a later write of RUN crosses
    return periods[source] + HANDSHAKE_EDGES * periods[destination] - setup


def main():
    parser = argparse.ArgumentParser(description="Check the routed delay of every clock-domain crossing.")
    parser.add_argument("report", help="nextpnr JSON report written with --detailed-timing-report")
    parser.add_argument("--netlist", help="routed netlist from nextpnr --write, to trace crossings through logic")
    parser.add_argument("--rtl-root", default=".",
                        help="checkout that the netlist was made from, to read its always blocks (default: .)")
    parser.add_argument("--clock", action="append", default=[], metavar="NAME=MHZ",
                        help="frequency of a clock that the report's fmax section does not give (repeatable)")
    parser.add_argument("--bound-ns", type=float, help="use this bound for every bounded kind")
    parser.add_argument("--paths", help="write every launch and capture pair to this tab-separated file")
    args = parser.parse_args()

    try:
        say(f"reading {args.report}")
        report = load(args.report, "report")
        periods = clock_periods(report, args.clock)
        say("clocks: " + ", ".join(f"{clock} {period:.2f} ns" for clock, period in sorted(periods.items())))
        setup = segment_delay(report, "setup", lambda cell: True)
        say("delays are nextpnr's worst arrival at each capturing input over all its launches, with clock-to-output, "
            f"routing and logic; setup {setup:.3f} ns")
        if args.netlist:
            say(f"reading {args.netlist}")
            module = top_module(load(args.netlist, "netlist"))
            if not (Path(args.rtl_root) / "rtl").is_dir():
                raise Failure(f"no rtl folder under {args.rtl_root}, give the sources of the netlist with --rtl-root")
            say(f"walking {len(module.get('cells', {}))} cells of the routed netlist, RTL from {args.rtl_root}")
            rows = netlist_crossings(report, module, periods, RtlBlocks(args.rtl_root))
        else:
            say("no netlist given, so logic is traced only through the nets that the report lists")
            rows = find_crossings(report)
    except Failure as failure:
        say(f"error: {failure}")
        say("FAILED")
        return 1

    # Group the pairs by launching unit, destination unit and kind
    errors = []
    groups = {}
    for row in rows:
        missing = [clock for clock in (row["source"], row["clock"]) if clock not in periods]
        if missing:
            errors.append(f"{row['launch']} -> {row['sink']}: clock {missing[0]} has no constraint")
            continue
        row["total"] = row["delay"] if row["delay"] is not None else 0.0
        key = (row["kind"], row["launch"], row["destination"], row["source"], row["clock"])
        group = groups.setdefault(key, {"rows": [], "launches": set(), "sinks": set(), "instances": set()})
        group["rows"].append(row)
        group["launches"].add(row.get("launch_cell", row["launch"]))
        group["sinks"].add((row["sink"], row["port"]))
        group["instances"].add(row["instance"])

    # Print the groups, failing kinds first, then the tightest
    table = []
    for (kind, unit, destination, source, clock), group in groups.items():
        worst_row = max(group["rows"], key=lambda row: row["total"])
        bound = bound_of(kind, source, clock, periods, setup, args.bound_ns)
        margin = None if bound is None else bound - worst_row["total"]
        table.append((kind, unit, destination, source, clock, group, worst_row, bound, margin))
    table.sort(key=lambda entry: (entry[0] not in FAILING, entry[8] is None, entry[8] or 0.0, entry[1]))
    print(f"{'kind':17}  {'launching unit':54}  {'destination unit':28}  {'clocks':22}  {'pairs':>5}  "
          f"{'from':>4}  {'to':>4}  {'worst':>7}  {'bound':>7}  {'margin':>7}")
    for kind, unit, destination, source, clock, group, worst_row, bound, margin in table:
        clocks = f"{clock_label(source)}>{clock_label(clock)}"
        delay = f"{worst_row['total']:7.3f}" if worst_row["delay"] is not None else f"{'-':>7}"
        figures = f"{delay}  " + (f"{bound:7.3f}  {margin:7.3f}" if bound is not None else f"{'none':>7}  {'-':>7}")
        print(f"{kind:17}  {unit:54}  {destination:28}  {clocks:22}  {len(group['rows']):5d}  "
              f"{len(group['launches']):4d}  {len(group['sinks']):4d}  {figures}")
        pairs = len(group["rows"])
        where = (f"{unit} -> {destination} ({pairs} pair{'s' if pairs != 1 else ''}, "
                 f"worst into {worst_row['sink']}.{worst_row['port']})")
        if kind in FAILING:
            errors.append(f"{kind} crossing {clocks}: {where}")
        elif margin is not None and margin < 0:
            errors.append(f"{kind} crossing {clocks}: {where} takes {worst_row['total']:.3f} ns, "
                          f"over the bound of {bound:.3f} ns")

    # Keep every pair for review
    if args.paths:
        with open(args.paths, "w") as listing:
            listing.write("kind\tlaunching unit\tlaunching cell\tdestination unit\tcapturing cell\tport\t"
                          "source\tdestination\tdelay ns\n")
            for kind, unit, destination, source, clock, group, _, _, _ in table:
                for row in sorted(group["rows"], key=lambda row: -row["total"]):
                    delay = f"{row['delay']:.3f}" if row["delay"] is not None else "-"
                    listing.write(f"{kind}\t{unit}\t{row.get('launch_cell', row['launch'])}\t{destination}\t"
                                  f"{row['sink']}\t{row['port']}\t{source}\t{clock}\t{delay}\n")
        say(f"wrote {len(rows)} pairs to {args.paths}")

    # Judge
    bounded = [entry for entry in table if entry[7] is not None]
    counts = {}
    for entry in table:
        counts[entry[0]] = counts.get(entry[0], 0) + 1
    say(f"{len(table)} groups of {len(rows)} launch and capture pairs: "
        + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
    if not bounded:
        errors.append("no bounded crossing was found, so nothing was checked")
    for error in errors:
        say(f"error: {error}")
    if errors:
        say(f"FAILED with {len(errors)} errors")
        return 1
    say("passed")
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(20 * MAX_LEVELS + 1000)
    sys.exit(main())
