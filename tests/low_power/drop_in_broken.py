#!/usr/bin/env python3
"""Drop-in targets on broken inputs"""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
TARGETS = ROOT / "scripts" / "drop_in_targets.py"


# Break one input: each returns the edited text and the number of places changed
def grow_die(text):
    return re.subn(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)",
                   lambda match: f"DIEAREA ( 0 0 ) ( {int(match.group(1)) + 54} {match.group(2)} )", text, count=1)


def move_pin(text):
    pins = text.index("\nPINS ")
    head, tail = text[:pins], text[pins:]
    tail, count = re.subn(r"(- s_axis_tvalid .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)",
                          lambda match: f"{match.group(1)}{match.group(2)} {int(match.group(3)) + 192}", tail,
                          count=1, flags=re.S)
    return head + tail, count


def change_pin_layer(text):
    pins = text.index("\nPINS ")
    head, tail = text[:pins], text[pins:]
    tail, count = re.subn(r"(- m_axis_tvalid .*?\+ LAYER )(M\d)",
                          lambda match: f"{match.group(1)}{'M6' if match.group(2) == 'M4' else 'M4'}", tail,
                          count=1, flags=re.S)
    return head + tail, count


def gate_sram_clock(text):
    # Give the cell that drives the first SRAM's clock pin a clock gate's master
    nets = text[text.index("\nNETS "):]
    entry = next((entry for entry in nets.split(";") if re.search(r"\( u_kernel_store\S*u_macro clk \)", entry)), None)
    driver = re.search(r"\( (\S+) Y \)", entry) if entry else None
    if not driver:
        return text, 0
    return re.subn(rf"^(    - {re.escape(driver.group(1))} )(\S+)", r"\1ICGx1_ASAP7_75t_R", text, count=1, flags=re.M)


def shift_arrival(text, group, delta):
    return re.subn(rf"^({group}\s+\d+\s+[-0-9.]+\s+)([-0-9.]+)",
                   lambda match: f"{match.group(1)}{float(match.group(2)) + delta:.1f}", text, count=1, flags=re.M)


def drop_streaming(text):
    return re.subn(r"^lane_tile\s+streaming\s.*\n", "", text, count=1, flags=re.M)


def raise_streaming(text):
    return re.subn(r"^(aerial_engine\s+streaming\s.*\s)([0-9.]+)$",
                   lambda match: f"{match.group(1)}{float(match.group(2)) * 1.2:.4f}", text, count=1, flags=re.M)


def add_memory(text):
    # Give the top a ninth SRAM component beside the first one
    match = re.search(r"^    - (\S*u_macro) (fakeram\S*) (.*)$", text, re.M)
    if not match:
        return text, 0
    extra = f"    - extra_memory {match.group(2)} {match.group(3)}"
    text = text[:match.end()] + "\n" + extra + text[match.end():]
    return re.subn(r"^COMPONENTS (\d+) ;", lambda m: f"COMPONENTS {int(m.group(1)) + 1} ;", text, count=1, flags=re.M)


def swap_memory(text):
    return re.subn(r"^(    - \S*u_macro )fakeram7_256x256 ", r"\1fakeram_256x128 ", text, count=1, flags=re.M)


def touch_tile(text):
    return re.subn(r"^(DESIGN lane_tile ;)$", r"\1\n# edited", text, count=1, flags=re.M)


# Case: name, input to break, edit, target that must miss
CASES = [
    ("tile die wider", "tile_def", grow_die, "tile outline"),
    ("top die wider", "top_def", grow_die, "top outline"),
    ("top pin moved one track", "top_def", move_pin, "top pins"),
    ("top pin on another layer", "top_def", change_pin_layer, "top pins"),
    ("SRAM clock behind a gate", "top_def", gate_sram_clock, "SRAM clocks free-running"),
    ("clk 6 ps late at SS", "clock_ss", lambda text: shift_arrival(text, "clk registers", 6.0), "mean clk arrival at SS"),
    ("pclk 6 ps early at FF", "clock_ff", lambda text: shift_arrival(text, "pclk registers", -6.0),
     "mean pclk arrival at FF"),
    ("no streaming row", "windows", drop_streaming, "lane_tile streaming power"),
    ("streaming power above release 1.2's", "windows", raise_streaming, "aerial_engine streaming power"),
    ("a fourth memory", "top_def", add_memory, "memories"),
    ("a memory of another size", "top_def", swap_memory, "memories"),
    ("tile DEF edited", "tile_def", touch_tile, "tile layout"),
]
MEMORY_CASES = ("memories", "tile layout")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--tile-reference", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--top-reference", required=True)
    parser.add_argument("--clock-reports", nargs=2, required=True)
    parser.add_argument("--clock-references", nargs=2, required=True)
    parser.add_argument("--windows")
    parser.add_argument("--windows-reference")
    parser.add_argument("--memories", nargs="+")
    parser.add_argument("--tile-layouts", nargs=3)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    inputs = {
        "tile_def": arguments.tile_def,
        "top_def": arguments.top_def,
        "clock_ss": arguments.clock_reports[0],
        "clock_ff": arguments.clock_reports[1],
    }
    if arguments.windows:
        inputs["windows"] = arguments.windows
    cases = [case for case in CASES
             if (case[1] != "windows" or arguments.windows) and (case[3] not in MEMORY_CASES or arguments.memories)]

    def command(paths):
        return [sys.executable, str(TARGETS),
                "--tile-def", paths["tile_def"], "--tile-reference", arguments.tile_reference,
                "--top-def", paths["top_def"], "--top-reference", arguments.top_reference,
                "--clock-reports", paths["clock_ss"], paths["clock_ff"],
                "--clock-references", *arguments.clock_references] + \
            (["--windows", paths["windows"], "--windows-reference", arguments.windows_reference]
             if arguments.windows else []) + \
            (["--memories", *arguments.memories] if arguments.memories else []) + \
            (["--tile-layouts", arguments.tile_layouts[0], paths["tile_def"], arguments.tile_layouts[2]]
             if arguments.tile_layouts else [])

    # Each case's target must be met on the unbroken inputs, or the case cannot be judged
    print("drop-in-broken: the inputs as built", flush=True)
    result = subprocess.run(command(inputs), capture_output=True, text=True)
    met = set(re.findall(r"^drop-in: (.*): met: ", result.stdout, re.M))
    if not met:
        print(result.stdout + result.stderr)
        print("drop-in-broken: no target met on the unbroken inputs, so no case can be judged")
        return 1
    if result.returncode != 0:
        print("drop-in-broken: the unbroken inputs miss " +
              ", ".join(re.findall(r"^drop-in: (.*): MISSED: ", result.stdout, re.M)))

    caught = 0
    for index, (name, key, edit, target) in enumerate(cases):
        if target not in met:
            print(f"drop-in-broken: {name}: NOT judged, '{target}' is missed on the unbroken inputs")
            continue
        text, count = edit(Path(inputs[key]).read_text())
        if count == 0:
            print(f"drop-in-broken: {name}: the edit found nothing to change, NOT caught")
            continue
        broken = work / f"case_{index}_{Path(inputs[key]).name}"
        broken.write_text(text)
        result = subprocess.run(command({**inputs, key: str(broken)}), capture_output=True, text=True)
        missed = re.search(rf"^drop-in: {re.escape(target)}: MISSED", result.stdout, re.M)
        if result.returncode != 0 and missed:
            caught += 1
            print(f"drop-in-broken: {name}: caught by '{target}'")
        else:
            print(f"drop-in-broken: {name}: NOT caught (exit {result.returncode})")
    print(f"drop-in-broken: {caught} of {len(cases)} cases caught")
    return 0 if caught == len(cases) else 1


if __name__ == "__main__":
    sys.exit(main())
