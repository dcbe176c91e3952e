#!/usr/bin/env python3
"""Metal change targets on broken inputs"""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from eco_targets import NETS_ALLOWANCE  # noqa: E402

ECO_TARGETS = ROOT / "scripts" / "eco_targets.py"
MASK_LAYERS = ROOT / "scripts" / "mask_layers.py"
TARGETS = ROOT / "scripts" / "targets.py"


def verdicts(text):
    return {match.group(2): match.group(0) for match in re.finditer(r"^(PASS|FAIL)  ([^:]+):.*$", text, re.M)}


def run(command, log):
    result = subprocess.run([sys.executable, *map(str, command)], capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    return result.returncode, verdicts(result.stdout)


# Write a broken copy of a text or JSON input
def edited_report(path, **figures):
    report = json.loads(Path(path).read_text())
    report["figures"].update(figures)
    return json.dumps(report, indent=1)


def edited_gds(source, target, edit):
    layout = db.Layout()
    layout.read(str(source))
    what = edit(layout, layout.top_cell())
    layout.write(str(target))
    return what


# Break the base layers of a GDS in three ways: a gate shape at the top, a standard cell placed one pitch over,
# and the active layer of a library cell moved
def gate_shape(layout, top):
    box = top.bbox()
    centre = box.center()
    top.shapes(layout.layer(7, 0)).insert(db.Box(centre.x, centre.y, centre.x + 80, centre.y + 400))
    return f"a gate shape at ({centre.x * layout.dbu:.3f}, {centre.y * layout.dbu:.3f}) um"


def cell_moved(layout, top):
    for instance in top.each_inst():
        if re.search(r"_ASAP7_75t_(R|L|SL)$", instance.cell.name) and not instance.cell.name.startswith(("FILLER", "TAPCELL")):
            name = instance.cell.name
            instance.transform(db.Trans(216, 0))
            return f"a {name} moved 54 nm east"
    raise ValueError("no standard cell at the top")


def active_moved(layout, top):
    index = layout.find_layer(11, 0)
    for cell in layout.each_cell():
        if index is not None and re.search(r"^INVx1_ASAP7_75t_R$", cell.name) and not cell.shapes(index).is_empty():
            shapes = cell.shapes(index)
            shapes.transform(db.Trans(0, 36))
            return f"the active layer of {cell.name} moved 9 nm up"
    raise ValueError("no INVx1 with an active layer")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--frozen", required=True, type=Path, help="report.json of sign-off's frozen check")
    parser.add_argument("--nets", required=True, type=Path)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--spares", required=True, type=Path)
    parser.add_argument("--log", required=True, type=Path)
    parser.add_argument("--base-gds", required=True, type=Path)
    parser.add_argument("--gds", required=True, type=Path)
    parser.add_argument("--layer-properties", required=True, type=Path)
    parser.add_argument("--technology", required=True, type=Path)
    parser.add_argument("--tile-def", required=True, type=Path)
    parser.add_argument("--tile-lef", required=True, type=Path)
    parser.add_argument("--revision", required=True, type=lambda text: int(text, 0))
    parser.add_argument("--work", required=True, type=Path)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    for path in args.work.iterdir():
        if path.is_file():
            path.unlink()

    def eco_command(**changes):
        inputs = {"frozen": args.frozen, "nets": args.nets, "def": args.def_file, "spares": args.spares, "log": args.log}
        inputs.update(changes)
        return [ECO_TARGETS] + [item for name, path in inputs.items() for item in (f"--{name}", path)]

    def mask_command(changed):
        return [MASK_LAYERS, "--base", args.base_gds, "--changed", changed, "--layer-properties", args.layer_properties,
                "--technology", args.technology]

    def targets_command(revision):
        return [TARGETS, "--spares", "--tile-def", args.tile_def, "--top-def", args.def_file, "--tile-lef", args.tile_lef,
                "--used-spares", args.spares, "--revision", hex(revision)]

    # Check that every target passes on the good inputs
    print(f"targets-broken-eco: good inputs {args.def_file} and {args.gds}")
    good = {}
    for title, command in (("eco", eco_command()), ("mask", mask_command(args.gds)), ("targets", targets_command(args.revision))):
        status, found = run(command, args.work / f"good_{title}.log")
        failing = [name for name, line in found.items() if line.startswith("FAIL")]
        if status or not found or failing:
            print(f"targets-broken-eco: the good inputs miss {', '.join(failing) or 'every target'}, "
                  f"see {args.work / f'good_{title}.log'}")
            return 1
        good.update(found)
    print(f"targets-broken-eco: {len(good)} targets pass on the good inputs")

    # Read what the cases take from the good inputs
    listed = sorted(line.strip() for line in args.spares.read_text().splitlines() if line.strip() and not line.startswith("#"))
    nets = sum(1 for line in args.nets.read_text().splitlines() if line.strip() and not line.startswith("#"))
    spare_rows = re.findall(r"^    - (\S*u_spare\S*\.u_\w+) ", args.def_file.read_text(), re.M)
    free = next(name.replace("\\", "") for name in reversed(spare_rows) if name.replace("\\", "") not in listed)
    crossing = args.log.read_text()
    negative = re.sub(r"(path crossing: slack )-?\d+(?:\.\d+)?", r"\g<1>-12.5", crossing)
    absent = "".join(line for line in crossing.splitlines(keepends=True) if "path crossing:" not in line)

    # Break one input a case: title, command, broken file and its text, target that must fail
    work = args.work
    cases = [
        ("a cell moved", eco_command(frozen=work / "moved.json"), work / "moved.json",
         lambda: edited_report(args.frozen, cells_moved=1), "frozen cells"),
        ("a cell resized", eco_command(frozen=work / "resized.json"), work / "resized.json",
         lambda: edited_report(args.frozen, cells_resized=1), "frozen cells"),
        ("no frozen report", eco_command(frozen=work / "absent.json"), None, None, "frozen cells"),
        ("a frozen report of another layout", eco_command(frozen=work / "other.json"), work / "other.json",
         lambda: json.dumps({**json.loads(args.frozen.read_text()), "inputs": {}}), "frozen cells"),
        (f"{nets + NETS_ALLOWANCE + 1} nets rerouted", eco_command(frozen=work / "nets.json"), work / "nets.json",
         lambda: edited_report(args.frozen, nets_rerouted=nets + NETS_ALLOWANCE + 1), "nets rerouted"),
        (f"{listed[0]} left off the spare list", eco_command(spares=work / "missing.txt"), work / "missing.txt",
         lambda: "# spare cells used\n" + "".join(f"{name}\n" for name in listed[1:]), "spares used as listed"),
        (f"{free} added to the spare list", eco_command(spares=work / "extra.txt"), work / "extra.txt",
         lambda: "# spare cells used\n" + "".join(f"{name}\n" for name in listed + [free]), "spares used as listed"),
        ("crossing slack -12.5 ps", eco_command(log=work / "negative.log"), work / "negative.log", lambda: negative,
         "crossing slack"),
        ("no crossing line", eco_command(log=work / "absent.log"), work / "absent.log", lambda: absent, "crossing slack"),
        (f"metal revision 0x{args.revision ^ 1:02x} expected", targets_command(args.revision ^ 1), None, None,
         "top revision bits on their ties"),
        ("a gate shape added at the top", mask_command(work / "gate.gds"), work / "gate.gds", gate_shape, "mask layers changed"),
        ("a standard cell moved at the top", mask_command(work / "moved.gds"), work / "moved.gds", cell_moved,
         "mask layers changed"),
        ("a library cell's active layer moved", mask_command(work / "active.gds"), work / "active.gds", active_moved,
         "mask layers changed"),
    ]

    # Run each case on its broken input, and expect its target to fail
    caught = 0
    for index, (title, command, path, make, name) in enumerate(cases):
        if path is not None and path.suffix == ".gds":
            print(f"targets-broken-eco: case {index}, {title}: {edited_gds(args.gds, path, make)}")
        elif path is not None:
            path.write_text(make())
            if path.suffix == ".log" and path.read_text() == crossing:
                print(f"targets-broken-eco: case {index}, {title}: the edit changed nothing")
                continue
        log = work / f"case_{index}.log"
        status, found = run(command, log)
        if path is not None and path.suffix == ".gds":
            path.unlink()
        line = found.get(name, "")
        if status == 1 and line.startswith("FAIL"):
            caught += 1
            print(f"targets-broken-eco: case {index}, {title}: {line}")
        else:
            print(f"targets-broken-eco: case {index}, {title}: NOT caught, exit status {status}, "
                  f"{name} {line[:4] or 'not reported'}, see {log}")
    print(f"targets-broken-eco: {caught} of {len(cases)} cases caught")
    return 0 if caught == len(cases) else 1


if __name__ == "__main__":
    sys.exit(main())
