#!/usr/bin/env python3
"""Layout targets beyond sign-off"""

import argparse
import math
import os
import re
import sys
from pathlib import Path

from check_floorplan import read_def, read_lef_sizes

SLVT_SHARE_MAX = 0.32
TILE_UTILIZATION = 0.58
TILE_UTILIZATION_TOLERANCE = 0.02
CHANNEL_MAX = 12.0
TILES = 8
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")
MACROS = ("lane_tile", "fakeram_256x128", "fakeram_256x64", "fakeram7_256x256")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

# Spare groups of each level and the reach of their cells
SPARE_GROUPS = {
    "tile": [f"g_spare[{group}].u_spare" for group in range(12)],
    "top": [f"g_spare[{group}].u_spare" for group in range(23)] + ["u_spare_apb"],
}
SPARE_REACH = {"tile": 30.0, "top": 50.0}

# Cells of a group, with the inputs on its tie. The layout holds each flip-flop as its scan twin, because scan
# insertion swaps the master under the same name.
SPARE_CELLS = {
    "u_tie": ("TIELOx1", ()),
    **{f"u_inverter_{index}": ("INVx1", ("A",)) for index in range(4)},
    **{f"u_nand_{index}": ("NAND2x1", ("A", "B")) for index in range(2)},
    **{f"u_nor_{index}": ("NOR2x1", ("A", "B")) for index in range(2)},
    "u_aoi22": ("AOI22x1", ("A1", "A2", "B1", "B2")),
    "u_oai22": ("OAI22x1", ("A1", "A2", "B1", "B2")),
    "u_xor": ("XOR2x1", ("A", "B")),
    "u_ao22": ("AO22x1", ("A1", "A2", "B1", "B2")),
    **{f"u_buffer_{index}": ("BUFx2", ("A",)) for index in range(2)},
    **{f"u_flop_{index}": ("SDFHx1", ("D",)) for index in range(2)},
}
SPARE_CELLS = {member: (f"{master}_ASAP7_75t_R", pins) for member, (master, pins) in SPARE_CELLS.items()}
SPARE_NAME = re.compile(r"^(.*?\bu_spare\w*)\.(\w+)$")
SPARE_OUTPUTS = {member: "L" if member == "u_tie" else "QN" if member.startswith("u_flop") else "Y" for member in SPARE_CELLS}

# Cells that scan insertion may put on a chain between a flip-flop and the next scan input
CHAIN_REPEATERS = ("BUF", "HB", "INV")
CHAIN_DEPTH = 32

# Revision tie pairs at the top, one a bit of the metal revision
REVISION_BITS = 8
TIE_NAME = re.compile(r"^(.*\bg_metal\[(\d+)\]\.u_tie)\.u_(high|low)$")
TIE_MASTERS = {"high": "TIEHIx1_ASAP7_75t_R", "low": "TIELOx1_ASAP7_75t_R"}
TIE_OUTPUTS = {"TIEHIx1_ASAP7_75t_R": "H", "TIELOx1_ASAP7_75t_R": "L"}
TIE_PAIR_DISTANCE_MAX = 3.0

failures = []


def check(name, passed, figure):
    print(f"{'PASS' if passed else 'FAIL'}  {name}: {figure}")
    if not passed:
        failures.append(name)


def logic_cells(layout):
    # Count the cells that carry logic, by flavour
    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    unknown = set()
    for master, _ in layout["components"].values():
        if master.startswith(PHYSICAL_ONLY) or master in MACROS:
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
        if match:
            counts[FLAVOURS[match.group(1)]] += 1
        else:
            unknown.add(master)
    return counts, unknown


def check_flavours(level, layout):
    counts, unknown = logic_cells(layout)
    total = sum(counts.values())
    check(f"{level} cells of a known flavour", total > 0 and not unknown,
          f"{total} cells" + (f", {len(unknown)} masters of no flavour (first {sorted(unknown)[0]})" if unknown else ""))
    share = counts["SLVT"] / total if total else 1.0
    check(f"{level} SLVT share", share <= SLVT_SHARE_MAX,
          f"{100 * share:.1f}% of {total} cells (at most {100 * SLVT_SHARE_MAX:.0f}%), "
          + ", ".join(f"{name} {count}" for name, count in counts.items()))
    return counts


def check_utilization(layout, sizes):
    # Take the core from the rows, and count every cell but fill and decaps
    rows = layout["rows"]
    row_height = min(abs(b[1] - a[1]) for a, b in zip(rows, rows[1:]) if b[1] != a[1])
    core_width = max(r[0] + r[2] for r in rows) - min(r[0] for r in rows)
    core_height = max(r[1] for r in rows) + row_height - min(r[1] for r in rows)
    area = 0.0
    missing = set()
    for master, _ in layout["components"].values():
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        area += width * height
    check("tile cell sizes known", not missing,
          f"{len(missing)} masters without a LEF size" + (f" (first {sorted(missing)[0]})" if missing else ""))
    utilization = area / (core_width * core_height)
    check("tile utilization", abs(utilization - TILE_UTILIZATION) <= TILE_UTILIZATION_TOLERANCE,
          f"{100 * utilization:.1f}% of {core_width:.3f} x {core_height:.3f} um "
          f"(target {100 * TILE_UTILIZATION:.0f} +- {100 * TILE_UTILIZATION_TOLERANCE:.0f})")


def check_channels(layout, tile_size):
    # Place each tile's box, turned as placed
    boxes = {}
    for name, (master, location) in layout["components"].items():
        if master != "lane_tile" or not location:
            continue
        x, y, orient = location
        width, height = tile_size
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
    check("tiles placed at the top", len(boxes) == TILES, f"{len(boxes)} of {TILES}")
    if len(boxes) != TILES:
        return

    # Split the tiles into rows by height, and measure the channels within and between them
    rows = {}
    for box in boxes.values():
        rows.setdefault(round(box[1], 3), []).append(box)
    channels = []
    for row in rows.values():
        row.sort()
        channels += [("between columns", round(b[0] - a[2], 3)) for a, b in zip(row, row[1:])]
    levels = sorted(rows)
    for lower, upper in zip(levels, levels[1:]):
        top_of_lower = max(box[3] for box in rows[lower])
        bottom_of_upper = min(box[1] for box in rows[upper])
        channels.append(("between rows", round(bottom_of_upper - top_of_lower, 3)))
    check("tile rows", len(rows) == 2 and all(len(row) == TILES // 2 for row in rows.values()),
          f"{len(rows)} rows of {' and '.join(str(len(row)) for row in rows.values())} tiles")
    for kind in ("between columns", "between rows"):
        widths = [width for what, width in channels if what == kind]
        if not widths:
            check(f"tile channels {kind}", False, "none found")
            continue
        check(f"tile channels {kind}", all(0 < width <= CHANNEL_MAX for width in widths),
              f"{min(widths):.3f} to {max(widths):.3f} um in {len(widths)} channels (at most {CHANNEL_MAX} um)")


def plural(items, noun):
    return f"{len(items)} {noun}{'' if len(items) == 1 else 's'}"


def plain(name):
    return name.replace("\\", "")


def centre(master, location, sizes):
    x, y, orient = location
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x + width / 2, y + height / 2


def spare_groups(layout):
    # Collect the spare cells by group, under their plain names
    groups = {}
    for name, (master, location) in layout["components"].items():
        match = SPARE_NAME.match(plain(name))
        if match:
            groups.setdefault(match.group(1), {})[match.group(2)] = (name, master, location)
    return groups


def tie_pairs(layout):
    # Collect the revision ties by bit
    pairs = {}
    for name, (master, location) in layout["components"].items():
        match = TIE_NAME.match(plain(name))
        if match:
            pairs.setdefault(int(match.group(2)), {})[match.group(3)] = (name, master, location)
    return pairs


def pin_nets(layout):
    # Map each instance pin to its net, leaving out the routes' coordinates
    components = layout["components"]
    nets = {}
    for net, pins in layout["nets"].items():
        for component, pin in pins:
            if component in components:
                nets[(component, pin)] = net
    return nets


def net_loads(layout, nets, component, pin):
    # List the pins that a cell's output reaches, ports included
    net = nets.get((component, pin))
    if net is None:
        return None, []
    loads = {(other, other_pin) for other, other_pin in layout["nets"][net]
             if (other in layout["components"] or other == "PIN") and (other, other_pin) != (component, pin)}
    return net, sorted(loads)


def tie_drives(layout, nets, pair):
    # Tell which ties of a pair reach a load
    drives = {}
    for side, (name, master, _) in pair.items():
        net, loads = net_loads(layout, nets, name, TIE_OUTPUTS.get(master, ""))
        drives[side] = (net, loads)
    return drives


def chain_free_loads(layout, nets, component, pin, depth=0):
    # List the loads of an output beyond the scan chains, through the repeaters of a chain
    _, loads = net_loads(layout, nets, component, pin)
    found = []
    for other, other_pin in loads:
        if other == "PIN":
            if not other_pin.startswith("scan_out"):
                found.append((other, other_pin))
            continue
        master = layout["components"][other][0]
        if other_pin == "SI" and master.startswith("SDF"):
            continue
        if master.startswith(CHAIN_REPEATERS) and not SPARE_NAME.match(plain(other)) and depth < CHAIN_DEPTH:
            found += chain_free_loads(layout, nets, other, "Y", depth + 1)
        else:
            found.append((other, other_pin))
    return found


def spare_usage(layout, nets, groups):
    # Give each spare cell that carries function its inputs off its group's tie and its output's loads other than
    # scan inputs. A tie is in use when its net reaches beyond its own group's inputs.
    usage = {}
    for group, members in groups.items():
        tie = members.get("u_tie")
        tie_net = nets.get((tie[0], "L")) if tie else None
        tied = {(members[member][0], pin) for member, (_, pins) in SPARE_CELLS.items() if member in members for pin in pins}
        for member, (name, _, _) in members.items():
            inputs = [f"{pin} on {plain(nets.get((name, pin), 'no net'))}" for pin in SPARE_CELLS.get(member, ("", ()))[1]
                      if tie_net is None or nets.get((name, pin)) != tie_net]
            if member == "u_tie":
                loads = [load for load in net_loads(layout, nets, name, "L")[1] if load not in tied]
            else:
                loads = chain_free_loads(layout, nets, name, SPARE_OUTPUTS.get(member, "Y"))
            outputs = [f"{SPARE_OUTPUTS.get(member, 'Y')} drives {plain(other)} {other_pin}" for other, other_pin in loads]
            if inputs or outputs:
                usage[plain(name)] = (inputs, outputs)
    return usage


def read_names(path):
    # Read one name a line, after '#' comments
    lines = [line.strip() for line in Path(path).read_text().splitlines()]
    return {line for line in lines if line and not line.startswith("#")}


def read_levels(layout, nets, component, pin, level, depth=0):
    # Give the levels at which a tie reaches its loads, through buffers and inverters, so that a bit set by a spare
    # inverter on its low tie reads high
    levels = set()
    for other, other_pin in net_loads(layout, nets, component, pin)[1]:
        master = layout["components"].get(other, ("",))[0]
        if other_pin == "A" and master.startswith(CHAIN_REPEATERS) and depth < CHAIN_DEPTH:
            levels |= read_levels(layout, nets, other, "Y", level ^ master.startswith("INV"), depth + 1)
        else:
            levels.add(level)
    return levels


def check_spare_groups(level, layout, nets, used=()):
    expected = SPARE_GROUPS[level]
    groups = spare_groups(layout)
    missing = [group for group in expected if group not in groups]
    extra = sorted(group for group in groups if group not in expected)
    check(f"{level} spare groups", not missing and not extra,
          f"{len(groups)} found, {len(expected)} expected"
          + (f", missing {', '.join(missing[:3])}" if missing else "")
          + (f", unexpected {', '.join(extra[:3])}" if extra else ""))

    # Check that every group is complete, with the kit's cells, placed
    faults = []
    for group in expected:
        members = groups.get(group, {})
        for member, (master, _) in SPARE_CELLS.items():
            if member not in members:
                faults.append(f"{group} lacks {member}")
            elif members[member][1] != master:
                faults.append(f"{group}.{member} is {members[member][1]}, not {master}")
            elif not members[member][2]:
                faults.append(f"{group}.{member} is not placed")
        faults += [f"{group} has an extra cell {member}" for member in sorted(members) if member not in SPARE_CELLS]
    cells = sum(len(members) for members in groups.values())
    check(f"{level} spare cells", not faults,
          f"{cells} cells, {len(SPARE_CELLS)} expected in each of {len(expected)} groups"
          + (f", {plural(faults, 'fault')} (first: {faults[0]})" if faults else ", every group complete"))

    # Check that each group's tie holds its gates' inputs and flip-flops' data inputs, and nothing else. The cells
    # that a metal change used may leave the tie, and their inputs that stay on it are no fault.
    faults = [f"{name} is on the used list but no spare cell of the {level}" for name in sorted(used)
              if not any(plain(entry[0]) == name for members in groups.values() for entry in members.values())]
    tied = 0
    for group in expected:
        members = groups.get(group, {})
        if "u_tie" not in members:
            faults.append(f"{group} has no tie")
            continue
        tie = members["u_tie"][0]
        net, loads = net_loads(layout, nets, tie, "L")
        pins = {(members[member][0], pin) for member, (_, pins) in SPARE_CELLS.items() if member in members for pin in pins}
        wanted = {(name, pin) for name, pin in pins if plain(name) not in used}
        absent = sorted(wanted - set(loads))
        foreign = [] if plain(tie) in used else sorted(set(loads) - pins)
        if net is None:
            faults.append(f"{group}.u_tie drives no net")
        elif absent:
            faults.append(f"{plain(absent[0][0])} {absent[0][1]} is off the tie net {plain(net)}")
        elif foreign:
            faults.append(f"the tie net {plain(net)} of {group} also reaches {plain(foreign[0][0])} {foreign[0][1]}")
        tied += len(wanted & set(loads))
    check(f"{level} spare inputs tied", not faults,
          f"{tied} inputs on the ties of {len(expected)} groups"
          + (f", {plural(used, 'used cell')} left out" if used else "")
          + (f", {plural(faults, 'fault')} (first: {faults[0]})" if faults else ", no other pin on a tie net"))
    return groups


def check_spare_reach(level, layout, sizes, groups):
    # Centre each expected group on its cells
    limit = SPARE_REACH[level]
    centres = {}
    missing = set()
    for group, members in groups.items():
        if group not in SPARE_GROUPS[level]:
            continue
        points = []
        for _, master, location in members.values():
            if master not in sizes:
                missing.add(master)
            elif location:
                points.append(centre(master, location, sizes))
        if points:
            centres[group] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Take every placed logic cell outside the groups
    spare = {name for members in groups.values() for name, _, _ in members.values()}
    cells = []
    for name, (master, location) in layout["components"].items():
        if master.startswith(PHYSICAL_ONLY) or master in MACROS or name in spare or not location:
            continue
        if master not in sizes:
            missing.add(master)
            continue
        cells.append((name, master, centre(master, location, sizes)))
    if not centres or not cells or missing:
        check(f"{level} spare reach", False,
              f"{len(centres)} groups, {len(cells)} cells"
              + (f", {len(missing)} masters without a LEF size (first {sorted(missing)[0]})" if missing else ""))
        return

    # Measure the straight distance from each cell's centre to the nearest group centre, and keep the worst
    worst = None
    for name, master, (x, y) in cells:
        distance, group = min((math.hypot(x - gx, y - gy), group) for group, (gx, gy) in centres.items())
        if worst is None or distance > worst[0]:
            worst = (distance, name, master, x, y, group)
    distance, name, master, x, y, group = worst
    gx, gy = centres[group]
    check(f"{level} spare reach", distance <= limit,
          f"{distance:.1f} um at most (limit {limit:.0f} um) from {len(cells)} cells, spare cells left out, to the nearest "
          f"of {len(centres)} group centroids, worst {plain(name)} ({master}) at ({x:.3f}, {y:.3f}) to {group} at ({gx:.3f}, {gy:.3f})")


def check_revision_ties(layout, sizes, nets, expected=None):
    pairs = tie_pairs(layout)

    # Check that every bit has both ties, of the kit's masters, placed
    faults = []
    for bit in range(REVISION_BITS):
        pair = pairs.get(bit, {})
        for side, master in TIE_MASTERS.items():
            if side not in pair:
                faults.append(f"bit {bit} lacks u_{side}")
            elif pair[side][1] != master:
                faults.append(f"bit {bit} u_{side} is {pair[side][1]}, not {master}")
            elif not pair[side][2]:
                faults.append(f"bit {bit} u_{side} is not placed")
    faults += [f"unexpected bit {bit}" for bit in sorted(pairs) if bit >= REVISION_BITS]
    complete = sum(1 for bit in range(REVISION_BITS) if len(pairs.get(bit, {})) == 2)
    check("top revision tie pairs", not faults,
          f"{complete} of {REVISION_BITS} pairs complete" + (f", {plural(faults, 'fault')} (first: {faults[0]})" if faults else ""))
    if faults:
        check("top revision ties side by side", False, "not every pair is complete")
        check("top revision bits on their ties", False, "not every pair is complete")
        return

    # Check that each pair shares a row, close together
    faults = []
    widest = 0.0
    for bit in range(REVISION_BITS):
        (_, high_master, high_place), (_, low_master, low_place) = pairs[bit]["high"], pairs[bit]["low"]
        high_x, high_y = centre(high_master, high_place, sizes)
        low_x, low_y = centre(low_master, low_place, sizes)
        if abs(high_y - low_y) > 1e-3:
            faults.append(f"bit {bit} has u_high at y {high_place[1]:.3f} and u_low at y {low_place[1]:.3f} um")
        elif abs(high_x - low_x) > TIE_PAIR_DISTANCE_MAX:
            faults.append(f"bit {bit} has its ties {abs(high_x - low_x):.3f} um apart")
        widest = max(widest, abs(high_x - low_x))
    check("top revision ties side by side", not faults,
          f"each pair on one row, centres at most {widest:.3f} um apart (limit {TIE_PAIR_DISTANCE_MAX:.0f} um)"
          if not faults else f"{plural(faults, 'fault')} (first: {faults[0]})")

    # Check that each bit's read logic takes exactly one tie of its pair
    faults = []
    revision = 0
    for bit in range(REVISION_BITS):
        drives = tie_drives(layout, nets, pairs[bit])
        loaded = [side for side, (_, loads) in drives.items() if loads]
        if len(loaded) != 1:
            faults.append(f"bit {bit} has {'both ties' if loaded else 'neither tie'} driving a load")
            continue
        name, master, _ = pairs[bit][loaded[0]]
        levels = read_levels(layout, nets, name, TIE_OUTPUTS[master], int(loaded == ["high"]))
        if len(levels) != 1:
            faults.append(f"bit {bit} reaches its loads both inverted and not")
        elif levels == {1}:
            revision |= 1 << bit
    if not faults and expected is not None and revision != expected:
        faults.append(f"metal revision 0x{revision:02x} from the ties, 0x{expected:02x} expected")
    check("top revision bits on their ties", not faults,
          f"{REVISION_BITS} bits, each on one tie with the other unloaded, metal revision 0x{revision:02x} from the ties"
          + (" as expected" if expected is not None else "")
          if not faults else f"{plural(faults, 'fault')} (first: {faults[0]})")


def check_spares(level, layout, sizes, used=(), revision=None):
    nets = pin_nets(layout)
    check(f"{level} nets read", bool(nets), f"{len(layout['nets'])} nets, {len(nets)} instance pins")
    groups = check_spare_groups(level, layout, nets, used)
    check_spare_reach(level, layout, sizes, groups)
    if level == "top":
        check_revision_ties(layout, sizes, nets, revision)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-def", required=True, help="tile layout, final or placed")
    parser.add_argument("--top-def", required=True, help="top layout, final or placed")
    parser.add_argument("--tile-lef", required=True, help="tile abstract")
    parser.add_argument("--spares", action="store_true",
                        help="require the spare groups and revision ties, which are checked anyway where the layout holds them")
    parser.add_argument("--used-spares", help="top spare cells that a metal change used, one a line, which may leave their tie")
    parser.add_argument("--revision", type=lambda text: int(text, 0), help="metal revision that the top's ties must give")
    args = parser.parse_args()

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    cell_views = [platform / f"asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]

    try:
        # Read both levels and the views
        print(f"targets: tile from {args.tile_def}")
        tile = read_def(args.tile_def)
        print(f"targets: top from {args.top_def}")
        top = read_def(args.top_def)
        sizes = read_lef_sizes(cell_views)
        tile_size = read_lef_sizes([args.tile_lef]).get("lane_tile")
        check("tile abstract size", tile_size is not None,
              f"{tile_size[0]:.3f} x {tile_size[1]:.3f} um" if tile_size else f"no lane_tile in {args.tile_lef}")

        # Check the flavours of each level and of the engine as built
        tile_counts = check_flavours("tile", tile)
        top_counts = check_flavours("top", top)
        engine = {name: TILES * tile_counts[name] + top_counts[name] for name in tile_counts}
        total = sum(engine.values())
        share = engine["SLVT"] / total if total else 1.0
        check("engine SLVT share", share <= SLVT_SHARE_MAX,
              f"{100 * share:.1f}% of {total} cells in the top and {TILES} tiles (at most {100 * SLVT_SHARE_MAX:.0f}%)")

        # Check the tile's fill and the channels at the top
        check_utilization(tile, sizes)
        if tile_size:
            check_channels(top, tile_size)

        # Check the spare groups and revision ties of a release that has them
        if args.spares or spare_groups(tile) or spare_groups(top) or tie_pairs(top):
            used = read_names(args.used_spares) if args.used_spares else set()
            if args.used_spares:
                print(f"targets: {plural(used, 'used spare cell')} from {args.used_spares}")
            check_spares("tile", tile, sizes)
            check_spares("top", top, sizes, used, args.revision)
    except (OSError, AttributeError, KeyError, ValueError, IndexError) as error:
        check("inputs readable", False, f"{type(error).__name__}: {error}")

    print(f"targets: {'missed ' + ', '.join(failures) if failures else 'all met'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
