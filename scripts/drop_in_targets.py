#!/usr/bin/env python3
"""Drop-in targets of a rebuilt engine"""

import argparse
import re
import sys
from pathlib import Path

from check_floorplan import read_def
from layout_digest import file_digest, name_of

ARRIVAL_TOLERANCE_PS = 5.0
ARRIVAL_GROUPS = ("clk registers", "pclk registers")
CORNERS = ("ss", "ff")
SRAM_MASTERS = ("fakeram_256x128", "fakeram_256x64")
SRAM_COUNT = 8
REPEATER = re.compile(r"^(BUF|HB|INV|CKINV)")
OUTPUT_PINS = ("Y", "GCLK", "Q", "QN", "H", "L", "CON", "SN")

failures = []


def check(name, passed, figure):
    print(f"drop-in: {name}: {'met' if passed else 'MISSED'}: {figure}")
    if not passed:
        failures.append(name)


def compare_outline(level, layout, reference):
    check(f"{level} outline", layout["die"] == reference["die"],
          f"die {layout['die'][2]:.3f} x {layout['die'][3]:.3f} um against "
          f"{reference['die'][2]:.3f} x {reference['die'][3]:.3f} um")


def compare_pins(level, layout, reference):
    pins = {name: pin for name, pin in layout["pins"].items() if pin["use"] == "SIGNAL"}
    wanted = {name: pin for name, pin in reference["pins"].items() if pin["use"] == "SIGNAL"}
    missing = sorted(set(wanted) - set(pins))
    extra = sorted(set(pins) - set(wanted))
    moved = sorted(name for name in set(pins) & set(wanted)
                   if (pins[name]["origin"], pins[name]["shapes"]) != (wanted[name]["origin"], wanted[name]["shapes"]))
    for name in (missing + extra + moved)[:5]:
        print(f"drop-in: {level} pin {name}: {pins.get(name)} against {wanted.get(name)}")
    layers = sorted({shape[0] for pin in pins.values() for shape in pin["shapes"]})
    check(f"{level} pins", not (missing or extra or moved) and len(pins) > 0,
          f"{len(pins)} signal pins on {', '.join(layers)}, {len(moved)} moved or reshaped, "
          f"{len(missing)} missing, {len(extra)} new")


def read_arrivals(path):
    text = Path(path).read_text()
    arrivals = {}
    for group in ARRIVAL_GROUPS:
        match = re.search(rf"^{group}\s+(\d+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)", text, re.M)
        if not match:
            raise SystemExit(f"drop-in: {path} has no line for {group}")
        arrivals[group] = float(match.group(3))
    return arrivals


def compare_arrivals(reports, references):
    for corner, report, reference in zip(CORNERS, reports, references):
        arrivals = read_arrivals(report)
        wanted = read_arrivals(reference)
        for group in ARRIVAL_GROUPS:
            difference = arrivals[group] - wanted[group]
            check(f"mean {group.split()[0]} arrival at {corner.upper()}", abs(difference) <= ARRIVAL_TOLERANCE_PS,
                  f"{arrivals[group]:.1f} ps against {wanted[group]:.1f} ps, {difference:+.1f} ps "
                  f"(at most {ARRIVAL_TOLERANCE_PS:.0f} ps)")


def trace_clock(layout, instance, pin):
    """Follow a clock pin back through repeaters to the port, and name what drives it"""
    net_of = {}
    for net, terminals in layout["nets"].items():
        for terminal in terminals:
            net_of[terminal] = net
    path = []
    terminal = (instance, pin)
    for _ in range(64):
        net = net_of.get(terminal)
        if net is None:
            return path, f"{terminal[0]}/{terminal[1]} is on no net"
        drivers = [(cell, port) for cell, port in layout["nets"][net]
                   if cell == "PIN" or (port in OUTPUT_PINS and cell in layout["components"])]
        if len(drivers) != 1:
            return path, f"net {net} has {len(drivers)} drivers"
        cell, port = drivers[0]
        if cell == "PIN":
            return path, f"port {port}"
        master = layout["components"][cell][0]
        path.append(master)
        if not REPEATER.match(master):
            return path, f"{cell} ({master})"
        terminal = (cell, "A")
    return path, "no port within 64 stages"


def check_memories(layout, wanted):
    found = {}
    for master, _ in layout["components"].values():
        if master.startswith("fakeram"):
            found[master] = found.get(master, 0) + 1
    text = ", ".join(f"{count} {master}" for master, count in sorted(found.items())) or "none"
    check("memories", found == wanted, f"{text} in the top, {', '.join(f'{c} {m}' for m, c in wanted.items())} wanted")


def check_layouts(reference, files):
    wanted = {}
    for line in Path(reference).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            name, digest = line.split()
            wanted[name] = digest
    differ = []
    for path in files:
        name = name_of(Path(path))
        if wanted.get(name) != file_digest(Path(path)):
            differ.append(name)
    check("tile layout", not differ and len(files) == 2,
          f"{len(files) - len(differ)} of {len(files)} files equal {reference}" + (f", {', '.join(differ)} differ" if differ else ""))


def check_sram_clocks(layout, port, masters, count):
    srams = sorted(name for name, (master, _) in layout["components"].items() if master in masters)
    gated = []
    for sram in srams:
        path, source = trace_clock(layout, sram, "clk")
        if source != f"port {port}":
            gated.append(f"{sram} from {source}")
        else:
            print(f"drop-in: {sram}/clk through {len(path)} repeaters to port {port}")
    for line in gated:
        print(f"drop-in: {line}")
    check("SRAM clocks free-running", len(srams) == count and not gated,
          f"{len(srams) - len(gated)} of {len(srams)} SRAM clock pins reach port {port} through repeaters alone "
          f"({count} expected)")


def read_windows(path):
    """The total of each level and window, from the power windows' table"""
    rows = {}
    table = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:2] == ["level", "window"]:
            table = True
            continue
        if not table or line.startswith("#"):
            continue
        if not words or words[0] not in ("lane_tile", "aerial_engine"):
            break
        try:
            rows[(words[0], words[1])] = float(words[-1])
            float(words[2]), float(words[3])
        except (ValueError, IndexError):
            raise SystemExit(f"drop-in: {path}: unparsed line: {line}")
    if not rows:
        raise SystemExit(f"drop-in: {path} has no table of windows")
    return rows


def compare_windows(path, reference):
    rows = read_windows(path)
    wanted = read_windows(reference)
    for level in ("lane_tile", "aerial_engine"):
        for window in ("whole", "streaming"):
            if (level, window) not in rows or (level, window) not in wanted:
                check(f"{level} {window} power", False, f"no {window} row for {level} in {path} and {reference}")
                continue
            new, old = rows[(level, window)], wanted[(level, window)]
            check(f"{level} {window} power", new < old,
                  f"{new:.2f} mW against {old:.2f} mW, {100 * (new - old) / old:+.1f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile-reference", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-reference", required=True)
    parser.add_argument("--clock-reports", nargs=2, required=True, metavar=("SS", "FF"))
    parser.add_argument("--clock-references", nargs=2, required=True, metavar=("SS", "FF"))
    parser.add_argument("--windows")
    parser.add_argument("--windows-reference")
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--memories", metavar="MASTER=COUNT", nargs="+",
                        help="the only memories the top may hold; then the power windows are no target")
    parser.add_argument("--tile-layouts", nargs=3, metavar=("REFERENCE", "DEF", "GDS"),
                        help="digests that the tile's DEF and GDS must equal")
    arguments = parser.parse_args()

    print("drop-in: reading the layouts")
    tile, tile_reference = read_def(arguments.tile_def), read_def(arguments.tile_reference)
    top, top_reference = read_def(arguments.top_def), read_def(arguments.top_reference)

    compare_outline("tile", tile, tile_reference)
    compare_pins("tile", tile, tile_reference)
    compare_outline("top", top, top_reference)
    compare_pins("top", top, top_reference)
    compare_arrivals(arguments.clock_reports, arguments.clock_references)
    if arguments.memories:
        wanted = {item.split("=")[0]: int(item.split("=")[1]) for item in arguments.memories}
        check_memories(top, wanted)
        check_sram_clocks(top, arguments.clock_port, tuple(wanted), sum(wanted.values()))
    else:
        check_sram_clocks(top, arguments.clock_port, SRAM_MASTERS, SRAM_COUNT)
    if arguments.tile_layouts:
        check_layouts(arguments.tile_layouts[0], arguments.tile_layouts[1:])
    if arguments.windows or arguments.windows_reference:
        compare_windows(arguments.windows, arguments.windows_reference)
    elif not arguments.memories:
        check("streaming power", False, "no power windows given")

    print(f"drop-in: {len(failures)} targets missed" if failures else "drop-in: all targets met")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
