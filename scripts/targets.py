#!/usr/bin/env python3
"""Layout targets beyond sign-off"""

import argparse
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
MACROS = ("lane_tile", "fakeram_256x128", "fakeram_256x64")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-def", required=True, help="tile layout, final or placed")
    parser.add_argument("--top-def", required=True, help="top layout, final or placed")
    parser.add_argument("--tile-lef", required=True, help="tile abstract")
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
    except (OSError, AttributeError, KeyError, ValueError, IndexError) as error:
        check("inputs readable", False, f"{type(error).__name__}: {error}")

    print(f"targets: {'missed ' + ', '.join(failures) if failures else 'all met'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
