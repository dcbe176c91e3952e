#!/usr/bin/env python3
"""Targets of a metal-only change"""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

from check_floorplan import read_def
from targets import check, failures, pin_nets, plain, plural, read_names, spare_groups, spare_usage

FROZEN_FIGURES = ("cells_added", "cells_removed", "cells_moved", "cells_resized")

# The router may reroute a neighbour of an edited net to clear a spacing conflict with the new wires, and sign-off
# counts every net whose wires changed, so it may count a few nets more than the edits touched. Two such neighbours
# are allowed; more would mean that the repair spread beyond the edits.
NETS_ALLOWANCE = 2

CROSSING_BOUND = 800.0
CROSSING = re.compile(r"^(?:metal_eco: )?path crossing: slack (-?\d+(?:\.\d+)?) ps against a (\d+(?:\.\d+)?) ps maximum delay, "
                      r"arrival (-?\d+(?:\.\d+)?) ps at (\w+)\s*$", re.M)


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def check_frozen(path, layout):
    # Read sign-off's frozen figures, which hold only where its check passed on a run that read this layout
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        check("frozen cells", False, f"no report read, {type(error).__name__}: {error}")
        return None
    frozen = report.get("checks", {}).get("frozen", {})
    figures = report.get("figures", {})
    missing = [name for name in FROZEN_FIGURES + ("nets_rerouted",) if not isinstance(figures.get(name), int)]
    status = frozen.get("status", "not run")
    digest = hashlib.sha256(Path(layout).read_bytes()).hexdigest()
    other = report.get("inputs", {}).get(str(layout)) != digest
    if missing or status != "pass" or other:
        check("frozen cells", False, f"frozen check {status}" + (f", no figure {', '.join(missing)}" if missing else "")
              + (f", {layout} not among its inputs" if other else "") + f" in {path}")
        return None
    changed = {name: figures[name] for name in FROZEN_FIGURES}
    check("frozen cells", not any(changed.values()),
          ", ".join(f"{value} {name.split('_')[1]}" for name, value in changed.items()) + " (sign-off's frozen check passed)")
    return figures["nets_rerouted"]


def check_nets(rerouted, path):
    if rerouted is None:
        check("nets rerouted", False, "no figure from sign-off's frozen check")
        return
    edited = read_names(path)
    limit = len(edited) + NETS_ALLOWANCE
    check("nets rerouted", bool(edited) and rerouted <= limit,
          f"{rerouted} by sign-off, {len(edited)} edited in {path} (at most {limit}, an allowance of {NETS_ALLOWANCE})")


def check_spares(path, listed_path):
    # Find the spare cells in use at the top, and compare them with the change's own list
    layout = read_def(path)
    nets = pin_nets(layout)
    groups = spare_groups(layout)
    usage = spare_usage(layout, nets, groups)
    listed = read_names(listed_path)
    print(f"eco targets: {plural(usage, 'spare cell')} in use in {path}, {len(listed)} in {listed_path}")
    print(f"eco targets: {'group':<22} {'used':>4} {'free':>4}  cells used")
    for group in sorted(groups, key=natural):
        names = [plain(name) for name, _, _ in groups[group].values()]
        used = [name.rsplit(".", 1)[1] for name in names if name in usage]
        print(f"eco targets: {group:<22} {len(used):>4} {len(names) - len(used):>4}  {', '.join(used) or '-'}")
    for name in sorted(usage):
        inputs, outputs = usage[name]
        print(f"eco targets:   {name}: {'; '.join((inputs + outputs)[:4])}")

    unlisted = sorted(set(usage) - listed)
    unused = sorted(listed - set(usage))
    check("spares used as listed", bool(groups) and bool(listed) and not unlisted and not unused,
          f"{len(usage)} in use in {len(groups)} groups, {len(listed)} listed"
          + (f", in use but not listed: {', '.join(unlisted)}" if unlisted else "")
          + (f", listed but not in use: {', '.join(unused)}" if unused else ""))

    # Check that every spare that the change left alone keeps its inputs on its tie
    loose = [name for name in unlisted if usage[name][0]]
    free = sum(len(members) for members in groups.values()) - len(usage)
    check("unused spares tied", bool(groups) and not loose,
          f"{free} spare cells free" + (f", {len(loose)} off the list with an input off the tie (first {loose[0]})" if loose else
                                        ", every input of them on its group's tie"))


def check_crossing(path):
    lines = CROSSING.findall(Path(path).read_text())
    if not lines:
        check("crossing slack", False, f"no path crossing line in {path}")
        return
    slack, bound, arrival, corner = min(lines, key=lambda line: float(line[0]))
    check("crossing slack", float(slack) >= 0 and float(bound) == CROSSING_BOUND,
          f"{float(slack):.1f} ps against a {float(bound):.0f} ps maximum delay (bound {CROSSING_BOUND:.0f} ps), "
          f"arrival {float(arrival):.1f} ps at {corner}, worst of {len(lines)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, help="report.json of sign-off's frozen check on the change")
    parser.add_argument("--nets", required=True, help="nets that the edits rerouted, one a line")
    parser.add_argument("--def", dest="def_file", required=True, help="changed top")
    parser.add_argument("--spares", required=True, help="spare cells that the edits used, one a line")
    parser.add_argument("--log", required=True, help="the change's log, with the crossing's slack")
    args = parser.parse_args()

    steps = (
        ("frozen cells and nets rerouted", lambda: check_nets(check_frozen(args.frozen, args.def_file), args.nets)),
        ("spares used as listed", lambda: check_spares(args.def_file, args.spares)),
        ("crossing slack", lambda: check_crossing(args.log)),
    )
    for name, step in steps:
        print(f"eco targets: {name}")
        try:
            step()
        except (OSError, ValueError, KeyError, AttributeError, TypeError, IndexError) as error:
            check(f"{name} readable", False, f"{type(error).__name__}: {error}")

    print(f"eco targets: {'missed ' + ', '.join(failures) if failures else 'all met'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
