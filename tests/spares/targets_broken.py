#!/usr/bin/env python3
"""Spare and tie targets on broken layouts"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
TARGETS = ROOT / "scripts" / "targets.py"


# Edit a DEF's text, giving the new text and the number of places changed
def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def pin_pattern(name, pin):
    return re.escape(f"( {escape(name)} {pin} )")


def component_pattern(name, prefix=False):
    tail = r"(?:\.\S+)?" if prefix else ""
    return re.compile(rf"^    - ({re.escape(escape(name))}{tail}) (\S+)(.*?);\n", re.M)


def sections(text):
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nNETS ")
    return text[:start], text[start:end], text[end:]


def drop(text, name):
    head, components, nets = sections(text)
    dropped = component_pattern(name, prefix=True).findall(components)
    components = component_pattern(name, prefix=True).sub("", components)
    components = re.sub(r"COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - len(dropped)} ;",
                        components, count=1)
    for component, _, _ in dropped:
        nets = re.sub(rf" \( {re.escape(component)} \S+ \)", "", nets)
    return head + components + nets, len(dropped)


def move(text, name, dx, dy, prefix=False):
    def shift(match):
        place = re.sub(r"\( (-?\d+) (-?\d+) \)",
                       lambda point: f"( {int(point.group(1)) + dx} {int(point.group(2)) + dy} )", match.group(3), count=1)
        return f"    - {match.group(1)} {match.group(2)}{place};\n"
    head, components, nets = sections(text)
    components, count = component_pattern(name, prefix).subn(shift, components)
    return head + components + nets, count


def set_master(text, name, master):
    head, components, nets = sections(text)
    components, count = component_pattern(name).subn(
        lambda match: f"    - {match.group(1)} {master}{match.group(3)};\n", components)
    return head + components + nets, count


def disconnect(text, name, pin):
    head, components, nets = sections(text)
    nets, count = re.subn(" " + pin_pattern(name, pin), "", nets)
    return head + components + nets, count


def move_pin(text, name, pin, to_name, to_pin):
    text, _ = disconnect(text, name, pin)
    head, components, nets = sections(text)
    nets, count = re.subn(pin_pattern(to_name, to_pin), lambda match: f"{match.group(0)} ( {escape(name)} {pin} )", nets, count=1)
    return head + components + nets, count


def strip_nets(text):
    text, count = re.subn(r"\nNETS \d+ ;.*?\nEND NETS\n", "\n", text, flags=re.S)
    return text, count


def first_logic_cell(text):
    # Take the first cell that is no tap, fill, decap, macro, spare or revision tie
    _, components, _ = sections(text)
    for name, master in re.findall(r"^    - (\S+) (\S+) ", components, re.M):
        if master.endswith("_ASAP7_75t_R") and not master.startswith(("TAPCELL", "FILLER", "DECAP")) \
                and "u_spare" not in name and "g_metal" not in name:
            return name.replace("\\", "")
    raise ValueError("no logic cell found")


def group_shift(text, group, distance):
    # Shift a group along x toward the far side of the die
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    _, components, _ = sections(text)
    places = [int(match) for match in re.findall(r"\( (-?\d+) -?\d+ \)", "".join(
        entry[2] for entry in component_pattern(group, prefix=True).findall(components)))]
    if not places:
        raise ValueError(f"no cells of {group}")
    middle = (die[0] + die[2]) / 2
    return distance if sum(places) / len(places) < middle else -distance


def run_targets(tile, top, lef, log):
    command = [sys.executable, str(TARGETS), "--spares", "--tile-def", str(tile), "--top-def", str(top), "--tile-lef", str(lef)]
    result = subprocess.run(command, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    lines = {match.group(2): match.group(0) for match in re.finditer(r"^(PASS|FAIL)  ([^:]+):.*$", result.stdout, re.M)}
    verdicts = {name: line[:4] for name, line in lines.items()}
    return result.returncode, verdicts, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-def", required=True, type=Path)
    parser.add_argument("--top-def", required=True, type=Path)
    parser.add_argument("--tile-lef", required=True, type=Path)
    parser.add_argument("--work", required=True, type=Path)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    # Read the good layouts, and check that every spare and tie target passes on them
    print(f"targets-broken: good layouts {args.tile_def} and {args.top_def}")
    tile = args.tile_def.read_text()
    top = args.top_def.read_text()
    status, good, _ = run_targets(args.tile_def, args.top_def, args.tile_lef, args.work / "good.log")
    watched = [name for name in good if re.match(r"(tile|top) (nets read|spare|revision)", name)]
    failing = [name for name in watched if good[name] != "PASS"]
    if not watched or failing:
        print(f"targets-broken: the good layouts miss {', '.join(failing) or 'every spare target'}, see {args.work / 'good.log'}")
        return 1
    print(f"targets-broken: {len(watched)} spare and tie targets pass on the good layouts")

    # Break one thing a case: level, name, edit, check that must fail
    shift = group_shift(tile, "g_spare[0].u_spare", 60000)
    stray = first_logic_cell(top)
    die_east = int(re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( (-?\d+) -?\d+ \)", top).group(1))
    stray_x = int(re.search(rf"^    - {re.escape(escape(stray))} \S+ .*?\( (-?\d+) -?\d+ \)", top, re.M).group(1))
    cases = [
        ("tile", "drop group g_spare[5]", lambda text: drop(text, "g_spare[5].u_spare"), "tile spare groups"),
        ("tile", "unscanned flop in g_spare[2]",
         lambda text: set_master(text, "g_spare[2].u_spare.u_flop_1", "DFFHQNx1_ASAP7_75t_R"), "tile spare cells"),
        ("tile", "scan input of g_spare[7] on its tie",
         lambda text: move_pin(text, "g_spare[7].u_spare.u_flop_0", "SI", "g_spare[7].u_spare.u_tie", "L"), "tile spare inputs tied"),
        ("tile", f"g_spare[0] moved {shift / 1000:+.0f} um in x",
         lambda text: move(text, "g_spare[0].u_spare", shift, 0, prefix=True), "tile spare reach"),
        ("top", "drop group u_spare_apb", lambda text: drop(text, "u_spare_apb"), "top spare groups"),
        ("top", f"{stray} moved 60 um east of the die",
         lambda text: move(text, stray, die_east + 60000 - stray_x, 0), "top spare reach"),
        ("top", "no NETS section", strip_nets, "top nets read"),
        ("top", "drop bit 3's high tie", lambda text: drop(text, "u_apb_registers.g_metal[3].u_tie.u_high"),
         "top revision tie pairs"),
        ("top", "bit 2's high tie one row up", lambda text: move(text, "u_apb_registers.g_metal[2].u_tie.u_high", 0, 270),
         "top revision ties side by side"),
        ("top", "bit 4 off its low tie", lambda text: disconnect(text, "u_apb_registers.g_metal[4].u_tie.u_low", "L"),
         "top revision bits on their ties"),
    ]

    # Run each case on a broken copy of its level, and expect its check to fail
    caught = 0
    for index, (level, title, edit, name) in enumerate(cases):
        broken, count = edit(tile if level == "tile" else top)
        if not count:
            print(f"targets-broken: case {index}, {title}: the edit changed nothing")
            continue
        path = args.work / f"{level}_{index}.def"
        path.write_text(broken)
        status, verdicts, lines = run_targets(path if level == "tile" else args.tile_def, path if level == "top" else args.top_def,
                                              args.tile_lef, args.work / f"case_{index}.log")
        path.unlink()
        if status == 1 and verdicts.get(name) == "FAIL":
            caught += 1
            print(f"targets-broken: case {index}, {title}: {lines[name]}")
        else:
            print(f"targets-broken: case {index}, {title}: NOT caught, exit status {status}, "
                  f"{name} {verdicts.get(name, 'not reported')}, see {args.work / f'case_{index}.log'}")
    print(f"targets-broken: {caught} of {len(cases)} cases caught")
    return 0 if caught == len(cases) else 1


if __name__ == "__main__":
    sys.exit(main())
