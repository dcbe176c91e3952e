#!/usr/bin/env python3
"""Power breakdown by class and unit"""

import argparse
import json
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
SRAM = re.compile(r"^fakeram")
TILE = "lane_tile"
HOLD = re.compile(r"^hold\d+$")
REPAIR = re.compile(r"^(rebuffer|input|output|load_slew|split|wire|max_length|max_cap|repair|fanout|place)\d+$")
FILL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILL)")
CLOCK_PINS = ("CLK", "clk", "pclk", "clk_in")
TOLERANCE = 0.005

# Tile units from the flat register names
TILE_UNITS = [
    (r"^window\.gen_row\[", "window", "row storage"),
    (r"^window\.(read_select|active_buffer)", "window", "read select"),
    (r"^window\.shifter", "window", "shifter"),
    (r"^gen_lane\[(\d+)\]\.lane_pipeline\.copy_", "lane {0}", "tap copy"),
    (r"^gen_lane\[(\d+)\]\.lane_pipeline\.multiplier_\w+\.(high|low)_part", "lane {0}", "partial products"),
    (r"^gen_lane\[(\d+)\]\.lane_pipeline\.multiplier_\w+\.product", "lane {0}", "product"),
    (r"^gen_lane\[(\d+)\]\.lane_pipeline\.accumulator_\w+\.field", "lane {0}", "field"),
    (r"^gen_lane\[(\d+)\]\.lane_pipeline\.accumulator_\w+\.snapshot", "lane {0}", "snapshot"),
    (r"^gen_lane\[(\d+)\]\.lane_pipeline\.lane_gate", "lane {0}", "clock gate"),
    (r"^magnitude\.step", "magnitude", "lane step"),
    (r"^magnitude\.absolute_", "magnitude", "stage 1 absolute"),
    (r"^magnitude\.square_terms_", "magnitude", "stage 2 square terms"),
    (r"^magnitude\.square_(re|im)\[", "magnitude", "stage 3 square sums"),
    (r"^magnitude\.power\[", "magnitude", "stage 4 power"),
    (r"^magnitude\.(scale_terms|scale_round)", "magnitude", "stage 5 weighting"),
    (r"^magnitude\.scaled\[", "magnitude", "stage 6 scaled"),
    (r"^results\.intensities\[(\d+)\]", "intensity", "lane {1}"),
    (r"^results\.buffer\[", "result registers", "buffer"),
    (r"^results\.(res_data|res_valid|res_last)", "result registers", "byte out"),
    (r"^results\.", "result registers", "counters"),
    (r"^(tap|win)_\w+_q\b|^(res_request_q|reset_n)\b", "tap pipeline", "pin registers"),
    (r"^(stage_|point_|window_ready|tap_accept_q)", "tap pipeline", "stage tracking"),
]
TILE_PORTS = [
    (r"^tap_accept$", "tap pipeline", "stage tracking"),
    (r"^(res_data|res_valid|res_last)$", "result registers", "byte out"),
    (r"^res_full$", "result registers", "counters"),
]

# Top units from the flat instance names
TOP_UNITS = [
    (r"^u_(stream_input|job_queue)\.", "stream input", "{0}"),
    (r"^u_tap_feeder\.", "feeders", "tap feeder"),
    (r"^u_window_feeder\.", "feeders", "window feeder"),
    (r"^u_sequencer\.", "sequencer", "sequencer"),
    (r"^u_result_collector\.", "result collector", "result collector"),
    (r"^u_output_fifo\.", "output FIFO", "output FIFO"),
    (r"^u_apb_registers\.(g_state\[\d+\]\.)?u_\w*sync", "APB registers", "synchronisers"),
    (r"^u_apb_registers\.", "APB registers", "registers"),
    (r"^u_error_flags\.", "APB registers", "error flags"),
    (r"^u_(rows_done|jobs_done|core_reset_sync|apb_reset_sync|enable_sync)\.", "APB registers", "synchronisers"),
    (r"^u_(kernel_store|mask_ring)\.g_bank\[\d+\]\.u_sram\.u_macro$", "SRAMs", "{0} macros"),
    (r"^u_(kernel_store|mask_ring)\.", "SRAMs", "{0} wrappers"),
    (r"^u_tile\d+$", "tiles", "top cells driving the tiles"),
]
TOP_PORTS = [
    (r"^s_axis_tready$", "stream input", "stream_input"),
    (r"^m_axis_", "output FIFO", "output FIFO"),
    (r"^apb_", "APB registers", "registers"),
]


def stated_sram_power(limits, masters):
    """The SRAM power that the limits add to each instance of a macro"""
    if limits is None:
        fail("the top needs --limits")
    table = tomllib.loads(limits.read_text()).get("power", {}).get("macro_mw")
    if not table:
        fail(f"{limits} states no [power.macro_mw]")
    return sum(table.get(master, 0.0) for master in masters)


def say(message):
    print(f"power-breakdown: {message}", flush=True)


def fail(message):
    print(f"power-breakdown: FAIL {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_report(folder):
    path = folder / "report.json"
    if not path.is_file():
        fail(f"no {path}")
    figures = json.loads(path.read_text()).get("figures", {})
    for key in ("power_mw", "leakage_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path} has no figure {key}")
    return figures


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    if not path.is_file():
        fail(f"no {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header")
    instances = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path} line {number}: {len(fields)} fields")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{path} line {number}: a figure is no number")
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            fail(f"{path} line {number}: a figure is not finite")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            fail(f"{path} line {number}: parts do not add up to the total")
        instances[plain(fields[0])] = (fields[1], internal * 1e3, switching * 1e3, leakage * 1e3)
    if not instances:
        fail(f"{path}: no instances")
    return instances


def read_directions(lefs):
    directions = defaultdict(dict)
    for lef in lefs:
        macro = pin = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
    if not directions:
        fail("no pin directions in the LEF files")
    return directions


def read_def(path):
    components = {}
    nets = []
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                words = stripped.split()
                components[plain(words[1])] = words[2]
            elif section == "nets":
                if stripped.startswith("- "):
                    statement = [stripped]
                elif statement:
                    statement.append(stripped)
                if statement and (stripped.endswith(";") or stripped.startswith("+")):
                    text = " ".join(statement)
                    head = text.split(" + ")[0].rstrip(" ;")
                    name = plain(head.split()[1])
                    pins = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                    nets.append((name, pins))
                    statement = []
    if not components or not nets:
        fail(f"{path}: no components or nets read")
    return components, nets


class Connectivity:
    def __init__(self, components, nets, directions):
        self.components = components
        self.loads = defaultdict(list)
        self.clock_loads = {}
        self.net_of_port = {}
        for name, pins in nets:
            drivers, sinks = [], []
            for inst, pin in pins:
                if inst == "PIN":
                    self.net_of_port[pin] = name
                    drivers.append(("PIN", pin))
                    sinks.append(("PIN", pin))
                    continue
                master = components.get(inst)
                if master is None:
                    fail(f"net {name}: instance {inst} is not a component")
                direction = directions.get(master, {}).get(re.sub(r"\[\d+\]$", "", pin)) or directions.get(master, {}).get(pin)
                if direction is None:
                    fail(f"net {name}: no direction for {master} pin {pin}")
                (drivers if direction == "OUTPUT" else sinks).append((inst, pin))
            for driver, _ in drivers:
                if driver == "PIN":
                    continue
                self.loads[driver].extend(sink for sink in sinks if sink[0] != driver)
            for port_driver, port in ((d, p) for d, p in drivers if d == "PIN"):
                self.clock_loads[port] = [sink for sink in sinks if sink[0] != "PIN"]

    def clock_network(self, ports):
        network = set()
        frontier = [inst for port in ports for inst, _ in self.clock_loads.get(port, [])]
        while frontier:
            inst = frontier.pop()
            if inst in network:
                continue
            master = self.components[inst]
            if REGISTER.match(master) or SRAM.match(master) or master == TILE:
                continue
            if not (BUFFER.match(master) or CLOCK_GATE.match(master)):
                continue
            network.add(inst)
            frontier.extend(load for load, _ in self.loads.get(inst, []))
        return network


def match_unit(name, rules):
    for pattern, unit, part in rules:
        found = re.match(pattern, name)
        if found:
            groups = [group or "" for group in found.groups()]
            if part == "lane {1}":
                return unit, f"lane {int(groups[0]) // 32}"
            return unit.format(*groups), part.format(*groups)
    return None


def attribute(connectivity, names, rules, ports):
    """Share of each instance among the units its loads reach"""
    shares = {}
    for name in names:
        unit = match_unit(name, rules)
        if unit:
            shares[name] = {unit: 1.0}

    # Follow anonymous cells to the units of their loads, proportionally by load
    sys.setrecursionlimit(100000)
    visiting = set()

    def share_of(name):
        if name in shares:
            return shares[name]
        if name in visiting:
            return {}
        visiting.add(name)
        total = defaultdict(float)
        count = 0
        for load, pin in connectivity.loads.get(name, []):
            if load == "PIN":
                unit = match_unit(pin, ports)
                part = {unit: 1.0} if unit else {}
            else:
                part = share_of(load)
            if part:
                count += 1
                for key, value in part.items():
                    total[key] += value
        visiting.discard(name)
        result = {key: value / count for key, value in total.items()} if count else {}
        shares[name] = result
        return result

    for name in names:
        share_of(name)
    return shares


def classify(name, master, clock_network, level):
    if master == TILE:
        return "tiles"
    if SRAM.match(master):
        return "SRAMs"
    if CLOCK_GATE.match(master):
        return "clock gates"
    if name in clock_network:
        return "clock tree buffers"
    if REGISTER.match(master):
        return "registers"
    if HOLD.match(name):
        return "hold buffers"
    if REPAIR.match(name):
        return "repair buffers"
    return "combinational logic"


def table(title, rows, total, reference, out):
    out.append(title)
    out.append(f"{'':<44} {'mW':>10} {'%':>7}")
    for label, value in rows:
        out.append(f"{label:<44} {value:10.4f} {100 * value / total:7.2f}")
    out.append(f"{'total':<44} {total:10.4f} {100.0:7.2f}")
    out.append(f"{'sign-off power_mw':<44} {reference:10.4f}")
    out.append("")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=("lane_tile", "aerial_engine"))
    parser.add_argument("--signoff", required=True, type=Path)
    parser.add_argument("--def", dest="def_path", required=True, type=Path)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--tile-signoff", type=Path)
    parser.add_argument("--limits", type=Path, help="the top's limits, which state the SRAMs' power")
    parser.add_argument("--output", required=True, type=Path)
    args = parser.parse_args()

    # Read the sign-off figures and the layout
    report = read_report(args.signoff)
    instances = read_instances(args.signoff)
    say(f"{len(instances)} instances from {args.signoff}, power_mw {report['power_mw']}")
    directions = read_directions(args.lef)
    components, nets = read_def(args.def_path)
    say(f"{len(components)} components and {len(nets)} nets from {args.def_path}")
    for name, (master, *_) in instances.items():
        if components.get(name) != master:
            fail(f"instance {name} ({master}) is not so in {args.def_path}")
    connectivity = Connectivity(components, nets, directions)

    # Take the tiles' figure from their own run
    top = args.level == "aerial_engine"
    tile_mw = None
    if top:
        if args.tile_signoff is None:
            fail("the top needs --tile-signoff")
        tile_mw = read_report(args.tile_signoff)["power_mw"]
        say(f"tile figure {tile_mw} mW from {args.tile_signoff}")

    # Class of each instance
    clock_network = connectivity.clock_network(("clk", "pclk") if top else ("clk",))
    classes = defaultdict(float)
    leakage = 0.0
    units = defaultdict(float)
    rules, ports = (TOP_UNITS, TOP_PORTS) if top else (TILE_UNITS, TILE_PORTS)
    live = [name for name, (master, *_) in instances.items() if not FILL.match(master)]
    shares = attribute(connectivity, live, rules, ports)
    unattributed = defaultdict(int)
    tiles = 0
    for name in live:
        master, internal, switching, leak = instances[name]
        kind = classify(name, master, clock_network, args.level)
        if kind == "tiles":
            tiles += 1
            continue
        else:
            if kind == "registers":
                classes["registers, internal (with clock pin)"] += internal
                classes["registers, output switching"] += switching
            else:
                classes[kind] += internal + switching
            leakage += leak
            power = internal + switching + leak
        share = shares.get(name) or {}
        if not share:
            fallback = "clock tree" if kind in ("clock tree buffers", "clock gates") else \
                "repair" if kind in ("repair buffers", "hold buffers") else "unattributed logic"
            share = {(fallback, kind): 1.0}
            unattributed[fallback] += 1
        for key, value in share.items():
            units[key] += power * value
    classes["leakage"] = leakage

    # The report's macro figure can hold more than the macros' Liberty power, from the limits' stated SRAM power
    if top:
        if not isinstance(report.get("macro_power_mw"), (int, float)):
            fail("the top's report has no figure macro_power_mw")
        liberty = sum(sum(instances[name][1:]) for name in live if SRAM.match(instances[name][0]))
        stated = stated_sram_power(args.limits, [instances[name][0] for name in live])
        beyond = report["macro_power_mw"] - liberty - stated
        if abs(beyond) <= TOLERANCE * report["macro_power_mw"]:
            tiles_counted = False
        elif abs(beyond - tiles * tile_mw) <= TOLERANCE * report["macro_power_mw"]:
            tiles_counted = True
        else:
            fail(f"macro_power_mw {report['macro_power_mw']:.4f} mW is neither the SRAMs' {liberty:.4f} mW and "
                 f"stated {stated:.4f} mW nor those and {tiles} tiles at {tile_mw:.4f} mW")
        classes["SRAMs, stated power beyond Liberty"] = stated
        units[("SRAMs", "stated power beyond Liberty")] += stated
        say(f"macro_power_mw holds {stated:.4f} mW of SRAM power stated in {args.limits}"
            f"{f' and {tiles} tiles at their own figure' if tiles_counted else ''}")
        if tiles_counted:
            classes["tiles, at their own run's figure"] = tiles * tile_mw
            units[("tiles", f"{tiles} tiles at their own run's figure")] += tiles * tile_mw
    for fallback, count in unattributed.items():
        say(f"{count} instances reach no unit and go under '{fallback}'")

    # Compare with the report
    total = sum(classes.values())
    reference = report["power_mw"]
    out = [f"# Generated by tests/power/power_breakdown.py from {args.signoff} and {args.def_path}", ""]
    order = ["clock tree buffers", "clock gates", "registers, internal (with clock pin)", "registers, output switching",
             "combinational logic", "repair buffers", "hold buffers", "SRAMs", "SRAMs, stated power beyond Liberty",
             "leakage", "tiles, at their own run's figure"]
    table(f"{args.level}: power by class", [(key, classes[key]) for key in order if key in classes], total, reference, out)
    unit_rows = []
    unit_totals = defaultdict(float)
    for (unit, part), value in units.items():
        unit_totals[unit] += value
    for unit in sorted(unit_totals, key=lambda key: -unit_totals[key]):
        unit_rows.append((unit, unit_totals[unit]))
        for (name, part), value in sorted(units.items(), key=lambda item: -item[1]):
            if name == unit and part != unit:
                unit_rows.append((f"  {part}", value))
    unit_total = sum(unit_totals.values())
    table(f"{args.level}: power by unit", unit_rows, unit_total, reference, out)
    if top and not tiles_counted:
        out.append(f"The report's power_mw counts the {tiles} tiles as nothing. At their own sign-off figure:")
        out.append(f"{f'tiles, {tiles} x {tile_mw:.4f}':<44} {tiles * tile_mw:10.4f}")
        out.append(f"{'engine with tiles':<44} {total + tiles * tile_mw:10.4f}")
        out.append("")
    text = "\n".join(out)
    print(text)

    # Fail on a total that misses the report
    for label, value in (("class", total), ("unit", unit_total)):
        if abs(value - reference) > TOLERANCE * reference:
            fail(f"{label} total {value:.4f} mW misses the report's power_mw {reference:.4f} mW by more than {100 * TOLERANCE:.1f}%")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text + "\n")
    say(f"totals {total:.4f} mW by class and {unit_total:.4f} mW by unit, report {reference:.4f} mW: match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
