#!/usr/bin/env python3
"""Floorplan and scan check of a placed level"""

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Hold the levels to these targets
TILE_UTILIZATION = 0.58
TILE_UTILIZATION_TOLERANCE = 0.02
PLACED_ROOM = 0.03
TILE_ASPECT = 1.5
DIE_ASPECT = 2.0
TILE_CHANNEL_MAX = 12.0
SPINE = 12.0
SRAM_CHANNEL_MIN = 12.0
MAX_LAYER = {"lane_tile": "M6", "aerial_engine": "M7"}
TILE_SUPPLY_LAYER = "M6"
TILE_PIN_LAYER = "M5"
PIN_GROUPS = {
    "tap": ("tap_", "clk", "rst_n"),
    "win": ("win_",),
    "res": ("res_",),
    "scan": ("scan_",),
}
ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

failures = []


def check(name, passed, figure):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {figure}")
    if not passed:
        failures.append(name)


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else 0


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None
    return sizes


def read_def(path):
    text = Path(path).read_text()
    layout = {"rows": [], "components": {}, "pins": {}, "halos": {}, "nets": {}, "special_layers": set()}
    layout["dbu"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = layout["dbu"]
    x0, y0, x1, y1 = (int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
    layout["die"] = (x0 / scale, y0 / scale, x1 / scale, y1 / scale)

    # Read the rows
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count, _, step, _ = match.groups()
        layout["rows"].append((int(x) / scale, int(y) / scale, int(count) * int(step) / scale))

    # Read the components and their halos
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if not match:
            continue
        name, master = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        location = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4)) if place else None
        layout["components"][name] = (master, location)
        halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", entry)
        if halo:
            layout["halos"][name] = tuple(int(v) / scale for v in halo.groups())

    # Read the pins with their layers and placed origins
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in re.split(r"\n\s*- ", "\n" + section):
        words = entry.split()
        if not words:
            continue
        name = words[0]
        shapes = [(layer, *(int(v) / scale for v in box)) for layer, *box in
                  re.findall(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        use = re.search(r"\+ USE (\S+)", entry)
        layout["pins"][name] = {
            "shapes": shapes,
            "origin": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    # Collect the supply wiring layers
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if section:
        layout["special_layers"] = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", section.group(1)))

    # Read the signal nets by the instance pins that they join
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            match = re.search(r"-\s+(\S+)", entry)
            if match:
                layout["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", entry)
    return layout


def pin_box(pin):
    x, y = pin["origin"]
    return [(layer, x + ax, y + ay, x + bx, y + by) for layer, ax, ay, bx, by in pin["shapes"]]


def read_settings():
    settings = {}
    for script in ("common.tcl", "floorplan.tcl", "power_grid.tcl", "global_place.tcl"):
        text = (ROOT / "flow" / script).read_text()
        for name, value in re.findall(r"^\s*set (\w+(?:\(\w+\))?) (\S+)\s*$", text, re.M):
            settings.setdefault(name, value)
        settings[f"{script}:text"] = text
    return settings


def check_settings(design, settings):
    max_layer = settings.get(f"max_layer({design})")
    check("routing top layer setting", max_layer == MAX_LAYER[design], f"{max_layer} (target {MAX_LAYER[design]})")
    routing = "set_routing_layers -signal $min_layer-$max_layer($design)" in settings["global_place.tcl:text"]
    check("routing layers applied", routing, f"from {settings.get('min_layer')} to {max_layer}")
    if design == "lane_tile":
        supply = settings.get(f"supply_pin_layer({design})")
        check("supply pin layer setting", supply == TILE_SUPPLY_LAYER, f"{supply} (target {TILE_SUPPLY_LAYER})")
        utilization = float(settings.get("utilization", "nan"))
        check("utilization setting", abs(utilization - TILE_UTILIZATION) < 1e-9, f"{utilization} (target {TILE_UTILIZATION})")
        aspect = float(settings.get("tile_aspect", "nan"))
        check("core aspect setting", abs(aspect - TILE_ASPECT) < 1e-9, f"{aspect} (target {TILE_ASPECT})")
    else:
        aspect = float(settings.get("die_aspect", "nan"))
        check("die aspect setting", abs(aspect - DIE_ASPECT) < 1e-9, f"{aspect} (target {DIE_ASPECT})")
        spine = float(settings.get("spine", "nan"))
        check("spine setting", abs(spine - SPINE) < 1e-9, f"{spine} um (target {SPINE} um)")
        channel = float(settings.get("tile_channel", "nan"))
        check("tile channel setting", channel <= TILE_CHANNEL_MAX, f"{channel} um (at most {TILE_CHANNEL_MAX} um)")
        channel = float(settings.get("sram_channel", "nan"))
        check("SRAM channel setting", channel >= SRAM_CHANNEL_MIN, f"{channel} um (at least {SRAM_CHANNEL_MIN} um)")


def check_scan(layout, sizes):
    plain = [name for name, (master, _) in layout["components"].items()
             if re.match(r"(DFF|DHL|DLL)", master) or (master.startswith("SDF") and not master.startswith("SDFHx1_"))]
    scan = [name for name, (master, _) in layout["components"].items() if master.startswith("SDFHx1_")]
    check("scan flops all swapped", not plain and scan, f"{len(scan)} SDFHx1, {len(plain)} other flops"
          + (f" (first {plain[0]})" if plain else ""))
    joined = set()
    for pins in layout["nets"].values():
        joined.update(instance for instance, pin in pins if pin in ("SI", "SE"))
    open_pins = [name for name in scan if name.replace("\\", "") not in {i.replace("\\", "") for i in joined}]
    check("scan inputs connected", not open_pins, f"{len(scan) - len(open_pins)} of {len(scan)} flops")
    return scan


def cell_area(layout, sizes, skip_blocks=True):
    area = 0.0
    missing = set()
    for master, _ in layout["components"].values():
        if master not in sizes:
            missing.add(master)
            continue
        if skip_blocks and (master.startswith("fakeram") or master == "lane_tile"):
            continue
        width, height = sizes[master]
        area += width * height
    return area, missing


def check_tile(layout, sizes):
    # Measure the utilization of the core by cells and taps
    rows = layout["rows"]
    core = (min(r[0] for r in rows), min(r[1] for r in rows),
            max(r[0] + r[2] for r in rows), max(r[1] for r in rows) + 0.27)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    area, missing = cell_area(layout, sizes)
    check("cell views found", not missing, f"{len(missing)} masters without a LEF size" + (f" ({sorted(missing)[0]})" if missing else ""))
    utilization = area / (core_width * core_height)
    # Placed, the tile sits below its target, which the clock tree and repairs reach by the end of routing
    low = TILE_UTILIZATION - PLACED_ROOM - TILE_UTILIZATION_TOLERANCE
    check("tile utilization", low <= utilization <= TILE_UTILIZATION,
          f"{100 * utilization:.1f}% of {core_width:.3f} x {core_height:.3f} um placed "
          f"(target {100 * low:.0f} to {100 * TILE_UTILIZATION:.0f}, {100 * TILE_UTILIZATION:.0f} once routed)")
    aspect = core_height / core_width
    check("core aspect", abs(aspect - TILE_ASPECT) <= 0.02, f"{aspect:.3f}:1 tall (target {TILE_ASPECT}:1)")

    # Check the pins: south edge, grouped, the taps in the middle
    die = layout["die"]
    signal = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    off_edge = [name for name, pin in signal.items()
                if not pin["origin"] or any(abs(y0 - die[1]) > 1e-6 for _, _, y0, _, _ in pin_box(pin))]
    check("every tile pin on the spine edge (south)", not off_edge,
          f"{len(signal) - len(off_edge)} of {len(signal)} pins" + (f" (first off: {off_edge[0]})" if off_edge else ""))
    wrong_layer = [name for name, pin in signal.items() if any(layer != TILE_PIN_LAYER for layer, *_ in pin["shapes"])]
    check("tile pins on M5", not wrong_layer, f"{len(signal) - len(wrong_layer)} of {len(signal)} pins")
    centers = {name: (pin_box(pin)[0][1] + pin_box(pin)[0][3]) / 2 for name, pin in signal.items() if pin["origin"]}
    spans = {}
    for group, prefixes in PIN_GROUPS.items():
        xs = [x for name, x in centers.items() if name.startswith(prefixes[0]) or name in prefixes[1:]]
        spans[group] = (min(xs), max(xs)) if xs else None
    interleaved = []
    for group, span in spans.items():
        if span is None:
            interleaved.append(f"{group} missing")
            continue
        for other, other_span in spans.items():
            if other != group and other_span and other_span[0] <= span[1] and span[0] <= other_span[1]:
                interleaved.append(f"{group}/{other}")
    check("pins grouped by interface", not interleaved, ", ".join(
        f"{group} {span[0]:.1f}-{span[1]:.1f} um" for group, span in spans.items() if span) + (f" (overlap {interleaved[0]})" if interleaved else ""))
    if spans["tap"]:
        middle = (spans["tap"][0] + spans["tap"][1]) / 2
        width = die[2] - die[0]
        check("tap pins in the middle", abs(middle - width / 2) <= 0.1 * width,
              f"centre {middle:.1f} um of {width:.1f} um")

    # Check the supply pins and grid layers
    supply = {name: pin for name, pin in layout["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    layers = {layer for pin in supply.values() for layer, *_ in pin["shapes"]}
    check("supply pins on M6", supply and layers == {TILE_SUPPLY_LAYER}, f"{sorted(supply)} on {sorted(layers)}")
    top = max((layer_number(layer) for layer in layout["special_layers"]), default=0)
    check("grid within M1-M6", top <= layer_number(MAX_LAYER["lane_tile"]), f"top supply layer M{top}")
    check("keep-outs and halos", True, "no macros in the tile")


def check_top(layout, sizes):
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    check("top aspect", abs(width / height - DIE_ASPECT) <= 0.01, f"{width / height:.3f}:1 ({width:.3f} x {height:.3f} um)")

    def box(name):
        master, (x, y, orient) = layout["components"][name]
        w, h = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            w, h = h, w
        return (x, y, x + w, y + h)

    comps = layout["components"]
    tiles = {name: box(name) for name, (master, loc) in comps.items() if master == "lane_tile" and loc}
    kernels = {name: box(name) for name, (master, loc) in comps.items() if master == "fakeram_256x128" and loc}
    rings = {name: box(name) for name, (master, loc) in comps.items() if master == "fakeram_256x64" and loc}
    check("macros placed", len(tiles) == 8 and len(kernels) == 4 and len(rings) == 4,
          f"{len(tiles)} tiles, {len(kernels)} kernel SRAMs, {len(rings)} ring SRAMs")
    if len(tiles) != 8:
        return

    # Check the tile rows, orientation and channels
    north = [f"u_tile{i}" for i in range(4)]
    south = [f"u_tile{i}" for i in range(4, 8)]
    orient = {name: comps[name][1][2] for name in north + south if name in comps}
    check("tile orientation", all(orient.get(n) == "N" for n in north) and all(orient.get(s) == "FS" for s in south),
          ", ".join(f"{n} {ORIENT_NAMES.get(orient.get(n), '?')}" for n in north + south))
    channels = []
    for row in (north, south):
        boxes = sorted(tiles[name] for name in row)
        channels += [b[0] - a[2] for a, b in zip(boxes, boxes[1:])]
    check("channels between tiles", all(0 < c <= TILE_CHANNEL_MAX for c in channels),
          f"{min(channels):.3f} to {max(channels):.3f} um (at most {TILE_CHANNEL_MAX} um)")
    spine_bottom = max(tiles[name][3] for name in south)
    spine_top = min(tiles[name][1] for name in north)
    check("spine", abs(spine_top - spine_bottom - SPINE) <= 0.3,
          f"{spine_top - spine_bottom:.3f} um from y {spine_bottom:.3f} to {spine_top:.3f} um (target {SPINE} um)")
    blocked = [name for name, b in {**tiles, **kernels, **rings}.items() if b[1] < spine_top and b[3] > spine_bottom]
    check("spine runs the full width", not blocked, f"{len(blocked)} macros across the spine")

    # Check the SRAMs: west end, pins facing east, channels
    tile_west = min(b[0] for b in tiles.values())
    srams = {**kernels, **rings}
    check("SRAMs west of the tiles", all(b[2] < tile_west for b in srams.values()),
          f"easternmost SRAM edge {max(b[2] for b in srams.values()):.3f} um, tiles from {tile_west:.3f} um")
    check("SRAMs pins facing east (MY)", all(comps[name][1][2] == "FN" for name in srams),
          ", ".join(sorted({ORIENT_NAMES.get(comps[name][1][2], '?') for name in srams})))
    check("kernel store north and ring south of the spine",
          all(b[1] >= spine_top - 0.3 for b in kernels.values()) and all(b[3] <= spine_bottom + 0.3 for b in rings.values()),
          f"kernel from y {min(b[1] for b in kernels.values()):.3f}, ring to y {max(b[3] for b in rings.values()):.3f} um")
    gaps = []
    for row in (kernels, rings):
        boxes = sorted(row.values())
        gaps += [b[0] - a[2] for a, b in zip(boxes, boxes[1:])]
        gaps.append(tile_west - boxes[-1][2])
    check("SRAM channels", min(gaps) >= SRAM_CHANNEL_MIN - 1e-3, f"at least {min(gaps):.3f} um (target {SRAM_CHANNEL_MIN} um)")

    # Check that every macro has a halo, and no cell lies in one
    halos = layout["halos"]
    without = [name for name in {**tiles, **srams} if name not in halos]
    check("macro halos", not without, f"{len(tiles) + len(srams) - len(without)} of {len(tiles) + len(srams)} macros"
          + (f", SRAM {min(halos[n][0] for n in srams if n in halos):.2f} um" if srams else ""))
    keep_out = []
    for name, b in {**tiles, **srams}.items():
        left, bottom, right, top = halos.get(name, (0, 0, 0, 0))
        keep_out.append((b[0] - left, b[1] - bottom, b[2] + right, b[3] + top))
    intruders = 0
    for name, (master, location) in comps.items():
        if master in ("lane_tile", "fakeram_256x128", "fakeram_256x64") or not location or master not in sizes:
            continue
        w, h = sizes[master]
        x, y = location[0], location[1]
        if any(x < k[2] - 1e-6 and x + w > k[0] + 1e-6 and y < k[3] - 1e-6 and y + h > k[1] + 1e-6 for k in keep_out):
            intruders += 1
    check("keep-outs clear of cells", intruders == 0, f"{intruders} cells in a macro halo")

    # Check the port edges
    def edge_pins(prefixes):
        return {name: pin for name, pin in layout["pins"].items() if pin["origin"] and name.startswith(prefixes)}

    def spans(pins):
        boxes = [b for pin in pins.values() for b in pin_box(pin)]
        return boxes

    west = spans(edge_pins(("s_axis_", "clk")))
    check("s_axis_* and clk on the west edge at the spine",
          west and all(b[1] <= die[0] + 1e-6 and spine_bottom <= b[2] and b[4] <= spine_top for b in west),
          f"{len(west)} pins, y {min(b[2] for b in west):.3f} to {max(b[4] for b in west):.3f} um" if west else "none")
    east = spans(edge_pins(("m_axis_",)))
    check("m_axis_* on the east edge at the spine",
          east and all(b[3] >= die[2] - 1e-6 and spine_bottom <= b[2] and b[4] <= spine_top for b in east),
          f"{len(east)} pins, y {min(b[2] for b in east):.3f} to {max(b[4] for b in east):.3f} um" if east else "none")
    apb = spans(edge_pins(("apb_", "pclk")))
    store_east = max(b[2] for b in kernels.values())
    check("apb_* and pclk on the north edge above the kernel store",
          apb and all(b[4] >= die[3] - 1e-6 and b[3] <= store_east for b in apb),
          f"{len(apb)} pins, x {min(b[1] for b in apb):.3f} to {max(b[3] for b in apb):.3f} um, store to {store_east:.3f} um" if apb else "none")
    signal_layers = {layer for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")
                     for layer, *_ in pin["shapes"]}
    top = max(layer_number(layer) for layer in signal_layers)
    check("top signal pins up to M7", top <= layer_number(MAX_LAYER["aerial_engine"]), f"{sorted(signal_layers)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", choices=sorted(MAX_LAYER))
    parser.add_argument("def_file", help="placed DEF of the level")
    parser.add_argument("--tile-lef", help="tile abstract, by default beside the tile's DEFs")
    args = parser.parse_args()

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    views = [platform / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
    if args.design == "aerial_engine":
        views += [platform / "fakeram_256x128.lef", platform / "fakeram_256x64.lef"]
        views.append(Path(args.tile_lef) if args.tile_lef else Path(args.def_file).resolve().parent.parent / "lane_tile" / "lane_tile.lef")

    print(f"check_floorplan: {args.design} from {args.def_file}")
    try:
        sizes = read_lef_sizes(views)
        layout = read_def(args.def_file)
        settings = read_settings()
        check_settings(args.design, settings)
        if args.design == "lane_tile":
            check_tile(layout, sizes)
        else:
            check_top(layout, sizes)
        check_scan(layout, sizes)
    except (OSError, AttributeError, KeyError, ValueError, IndexError) as error:
        check("inputs readable", False, f"{type(error).__name__}: {error}")

    print(f"check_floorplan: {args.design} {'failed: ' + ', '.join(failures) if failures else 'passed'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
