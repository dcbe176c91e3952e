#!/usr/bin/env python3
"""Summary of a full sign-off run"""

import argparse
import json
import re
import sys
from pathlib import Path

LEVELS = ("lane_tile", "aerial_engine")
TILES = [f"u_tile{index}" for index in range(8)]


class Summary:
    def __init__(self, run, build, names, package):
        self.run = Path(run)
        self.build = Path(build)
        self.names = dict(zip(LEVELS, names))
        package = Path(package)
        found = re.search(r"localparam int LANES = (\d+);", package.read_text()) if package.exists() else None
        # Two field accumulators a lane in each of the eight tiles; None fails the flat step
        self.loops = 2 * int(found.group(1)) * len(TILES) if found else None
        self.rows = []
        self.faults = []

    def verdict(self, step, passed, text):
        self.rows.append((step, "PASS" if passed else "FAIL", text))
        if not passed:
            self.faults.append(f"{step}: {text}")

    def status(self, step):
        """Exit status of a step, or None when it did not run"""
        path = self.run / f"{step}.status"
        if not path.exists():
            return None, "no status: the step did not run"
        fields = path.read_text().split()
        if len(fields) != 2 or not fields[1].isdigit():
            return None, f"unparsed status '{path.read_text().strip()}'"
        if fields[0] == "skipped":
            return None, "not run, since an earlier step failed"
        if not fields[0].lstrip("-").isdigit():
            return None, f"unparsed status '{path.read_text().strip()}'"
        return int(fields[0]), f"exit {fields[0]} after {fields[1]} s"

    def log(self, step):
        path = self.run / f"{step}.log"
        return path.read_text(errors="replace").splitlines() if path.exists() else None


def parse_layout(summary):
    code, text = summary.status("layout")
    figures = []
    for level in LEVELS:
        # A level made by an ECO or a metal revision ends in that stage's log, the others in the finish stage's
        logs = summary.build / level / "logs"
        log = next((logs / name for name in ("eco.log", "metal_eco.log") if (logs / name).exists()), logs / "finish.log")
        if code == 0 and not log.exists():
            summary.verdict("layout", False, f"{log} is missing")
            return
        if log.exists():
            for line in log.read_text().splitlines():
                match = re.match(r"(?:finish: |eco: after the fill, |metal_eco: )(SS|FF):? setup (-?[\d.]+) ps, TNS (-?[\d.]+) ps, "
                                 r"hold (-?[\d.]+) ps$", line)
                if match:
                    figures.append(f"{level} {match.group(1)} setup {match.group(2)} hold {match.group(4)} ps")
    summary.verdict("layout", code == 0 and len(figures) == 4, f"{text}; flow's final timing: " + ", ".join(figures))


def parse_plain(summary, step, needs=None):
    """A step judged by its exit status and, where given, a line that its log must hold"""
    code, text = summary.status(step)
    lines = summary.log(step) or []
    if needs and code == 0 and not any(re.search(needs, line) for line in lines):
        summary.verdict(step, False, f"{text}, but no line matches '{needs}'")
        return
    summary.verdict(step, code == 0, text)


def parse_signoff(summary, level):
    step = f"signoff-{level}"
    code, text = summary.status(step)
    lines = [line for line in (summary.log(step) or []) if line.strip()]
    last = lines[-1].strip() if lines else ""
    match = re.match(r"SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b", last)
    if not match:
        summary.verdict(step, False, f"{text}; last line is not a verdict: '{last[:80]}'")
        return
    report = Path(f"build/signoff/{summary.names[level]}/report.json")
    if not report.exists():
        summary.verdict(step, False, f"{last}; {report} is missing")
        return
    data = json.loads(report.read_text())
    checks = data.get("checks", {})
    counts = {}
    for check in checks.values():
        counts[check["status"]] = counts.get(check["status"], 0) + 1
    figures = data.get("figures", {})
    wanted = [("setup_slack_ns", "setup {:+.1f} ps", 1000), ("hold_slack_ns", "hold {:+.1f} ps", 1000),
              ("ir_drop_pct", "drop {:.2f}%", 1), ("mutants_percent", "mutants {:.1f}%", 1),
              ("control_mutants_percent", "control mutants {:.1f}%", 1), ("die_area_um2", "die {:,.0f} um2", 1)]
    shown = [form.format(figures[key] * scale) for key, form, scale in wanted if key in figures]
    missing = [key for key, _, _ in wanted if key not in figures]
    passed = match.group(1) == "PASS" and data.get("verdict") == "PASS" and code == 0 and not missing
    counted = ", ".join(f"{count} {status}" for status, count in sorted(counts.items()))
    text = f"{last} ({counted}); " + ", ".join(shown)
    if missing:
        text += "; figures missing: " + ", ".join(missing)
    summary.verdict(step, passed, text)


def parse_scan(summary, level):
    step = f"scan-{level}"
    code, text = summary.status(step)
    result = None
    for line in summary.log(step) or []:
        match = re.match(r"scan-shift \[\s*[\d.]+ s\] (\d+) passed, (\d+) failed$", line)
        if match:
            result = (int(match.group(1)), int(match.group(2)))
    if result is None:
        summary.verdict(step, False, f"{text}; no line of chains passed and failed")
        return
    summary.verdict(step, code == 0 and result[0] > 0 and result[1] == 0,
                    f"{text}; {result[0]} chains shifted in order, {result[1]} failed")


def parse_four_state(summary):
    code, text = summary.status("four-state")
    passed = []
    for name in ("rtl", "netlist"):
        log = summary.build / "four_state" / f"{name}.log"
        if log.exists() and any(line.startswith("four-state: passed") for line in log.read_text().splitlines()):
            passed.append(name)
    summary.verdict("four-state", code == 0 and len(passed) == 2,
                    f"{text}; passed on {' and '.join(passed) if passed else 'nothing'}")


def parse_flat(summary):
    code, text = summary.status("flat-timing")
    report = summary.build / "aerial_engine" / "reports" / "flat_summary.rpt"
    if not report.exists():
        summary.verdict("flat-timing", False, f"{text}; {report} is missing")
        return
    corners = {}
    corner = None
    problems = []
    for line in report.read_text().splitlines():
        if line.startswith("#"):
            continue
        match = re.match(r"== summary at (SS|FF), parasitics: tile extracted, top extracted; clocks propagated$", line)
        if match:
            corner = corners.setdefault(match.group(1), {"worst": {}, "tiles": {}, "faults": None, "directions": None})
            continue
        if corner is None:
            problems.append(f"unparsed line before any corner: '{line}'")
            continue
        match = re.match(r"worst (setup|hold) slack (-?[\d.]+) ps, total negative (-?[\d.]+) ps$", line)
        if match:
            corner["worst"][match.group(1)] = float(match.group(2))
            continue
        match = re.match(r"(\d+) accumulator loops in (\d+) tiles, (\d+) faults$", line)
        if match:
            corner["faults"] = int(match.group(3))
            corner["loops"] = int(match.group(1))
            continue
        match = re.match(r"tile\s+((?:(?:setup|hold) ps\s+worst accumulator\s*)+)$", line)
        if match:
            corner["directions"] = re.findall(r"(setup|hold) ps", line)
            continue
        match = re.match(r"(u_tile\d)((?:\s+-?[\d.]+\s+\S+)+)\s*$", line)
        if match and corner["directions"]:
            values = match.group(2).split()
            corner["tiles"][match.group(1)] = {direction: (float(values[2 * index]), values[2 * index + 1])
                                               for index, direction in enumerate(corner["directions"])}
            continue
        problems.append(f"unparsed line: '{line}'")
    wanted = {"SS": ("setup", "hold"), "FF": ("hold",)}
    words = []
    for name, directions in wanted.items():
        found = corners.get(name)
        if not found:
            problems.append(f"no summary at {name}")
            continue
        if found["faults"] != 0:
            problems.append(f"{found['faults']} loop faults at {name}")
        if summary.loops is None or found.get("loops") != summary.loops:
            problems.append(f"{found.get('loops')} loops at {name}, where the configuration package gives {summary.loops}")
        for direction in directions:
            worst = found["worst"].get(direction)
            if worst is None:
                problems.append(f"no worst {direction} slack at {name}")
                continue
            if worst < 0:
                problems.append(f"{direction} slack {worst} ps at {name}")
            loops = [found["tiles"].get(tile, {}).get(direction) for tile in TILES]
            if None in loops:
                problems.append(f"a tile has no {direction} loop at {name}")
                continue
            worst_loop = min(loop[0] for loop in loops)
            if worst_loop < 0:
                problems.append(f"a {direction} loop fails at {name} ({worst_loop} ps)")
            words.append(f"{direction} at {name} {worst:+.1f} ps (loops from {worst_loop:+.1f} ps)")
    text = f"{text}; " + ", ".join(words)
    if problems:
        text += "; " + "; ".join(problems)
    summary.verdict("flat-timing", code == 0 and not problems, text)


def parse_targets(summary):
    code, text = summary.status("targets")
    lines = summary.log("targets") or []
    results = {"PASS": 0, "FAIL": 0}
    problems = []
    command = False
    for line in lines:
        if line.startswith("python3 scripts/targets.py"):
            command = line.rstrip().endswith("\\")
            continue
        if command:
            command = line.rstrip().endswith("\\")
            continue
        match = re.match(r"(PASS|FAIL|info)  ", line)
        if match:
            results[match.group(1)] = results.get(match.group(1), 0) + 1
            continue
        if re.match(r"targets: (tile|top) from \S+$|targets: all met$|targets: \d+ used spare cells from \S+$", line):
            continue
        # Release 1.5's own targets print their tables and figures under these names
        if re.match(r"(eco targets|mask layers|gds): ", line):
            continue
        # Release 1.6's drop-in targets print one line a target
        match = re.match(r"drop-in: .*: (met|MISSED): ", line)
        if match:
            results["PASS" if match.group(1) == "met" else "FAIL"] += 1
            continue
        if re.match(r"drop-in: (reading the layouts|all targets met|\d+ targets missed|\S+/clk through \d+ repeaters)", line):
            continue
        if line.startswith("python3 scripts/drop_in_targets.py"):
            command = line.rstrip().endswith("\\")
            continue
        problems.append(f"unparsed line: '{line}'")
    text = f"{text}; {results['PASS']} met, {results['FAIL']} missed"
    if problems:
        text += "; " + "; ".join(problems)
    summary.verdict("targets", code == 0 and results["PASS"] > 0 and results["FAIL"] == 0 and not problems, text)


def main():
    parser = argparse.ArgumentParser(description="summarize a full sign-off run")
    parser.add_argument("run", help="the run's folder")
    parser.add_argument("--build", default="build", help="the variant's build folder")
    parser.add_argument("--names", nargs=2, default=list(LEVELS), metavar=("TILE", "TOP"),
                        help="the names of the variant's sign-off configurations")
    parser.add_argument("--package", default="rtl/engine_config.sv", help="the variant's configuration package")
    parser.add_argument("--full-scale", action="store_true", help="the variant has release 1.2's function, with the full-scale mutants' step")
    parser.add_argument("--spares", action="store_true", help="the variant has spare cells and the revision register, with their steps")
    parser.add_argument("--metal", action="store_true", help="the variant is a metal revision, with its mutants' and targets' steps")
    parser.add_argument("--low-power", action="store_true", help="the variant is release 1.2's low-power build, with its gate "
                        "test, comparisons with release 1.2, drop-in targets' broken inputs and power breakdown")
    parser.add_argument("--wide-memory", action="store_true", help="the variant is release 1.6 with 256x256 SRAMs, with its "
                        "gate test, comparison with release 1.6, memory schedule, address-map mutants, broken drop-in "
                        "inputs, power breakdown and drop estimate on the clock tree")
    args = parser.parse_args()
    summary = Summary(args.run, args.build, args.names, args.package)

    commit = summary.run / "commit"
    heading = commit.read_text().strip() if commit.exists() else "unknown commit"
    changes = summary.run / "changes"
    if changes.exists() and changes.read_text().strip():
        heading += ", with uncommitted changes"

    # Judge every step
    parse_layout(summary)
    parse_plain(summary, "feed-points")
    for level in LEVELS:
        parse_signoff(summary, level)
    for level in LEVELS:
        parse_scan(summary, level)
    parse_four_state(summary)
    parse_flat(summary)
    parse_targets(summary)
    parse_plain(summary, "lane-gates", r"^lane-gates: all checks passed")
    parse_plain(summary, "handoff", r"^handoff check: passed")
    if args.full_scale:
        parse_plain(summary, "full-scale", r"^full-scale: all checks passed")
    if args.spares:
        parse_plain(summary, "revision", r"^revision: all checks passed")
        parse_plain(summary, "targets-broken", r"^targets-broken: (\d+) of \1 cases caught$")
    if args.metal:
        parse_plain(summary, "revision", r"^revision: all checks passed")
        parse_plain(summary, "output-held", r"^output-held: all checks passed")
        parse_plain(summary, "targets-broken-eco", r"^targets-broken-eco: (\d+) of \1 cases caught$")
    if args.low_power:
        parse_plain(summary, "power-gates", r"^power-gates: all checks passed")
        parse_plain(summary, "lockstep", r"^lockstep: all checks passed")
        parse_plain(summary, "power-activity")
        parse_plain(summary, "power-windows", r"^power-windows: wrote")
        parse_plain(summary, "power-breakdown", r"^power-breakdown: totals .* match$")
        parse_plain(summary, "targets-broken-drop-in", r"^drop-in-broken: (\d+) of \1 cases caught$")
    if args.wide_memory:
        parse_plain(summary, "power-gates", r"^power-gates: all checks passed")
        parse_plain(summary, "transactions", r"^transactions: passed, 1\.7 equal to 1\.6")
        parse_plain(summary, "memory-schedule", r"^memory-schedule: all checks passed")
        parse_plain(summary, "address-map-mutants", r"^address-map: (\d+) of \1 mutants caught")
        parse_plain(summary, "targets-broken-drop-in", r"^drop-in-broken: (\d+) of \1 cases caught$")
        parse_plain(summary, "power-breakdown", r"^power-breakdown: totals .* match$")
        parse_plain(summary, "cts-drop", r"^cts-drop: clock tree VDD ")
        parse_plain(summary, "cts-drop-broken", r"^cts-drop-broken: the estimate fails ")
    if not commit.exists():
        summary.verdict("run", False, f"{commit} is missing")

    # Print and keep the table
    lines = [f"# Sign-off run of commit {heading}", ""]
    width = max(len(step) for step, _, _ in summary.rows)
    lines += [f"{step:<{width}}  {verdict}  {text}" for step, verdict, text in summary.rows]
    lines += ["", f"summary: {len(summary.rows) - len(summary.faults)} passed, {len(summary.faults)} failed"]
    text = "\n".join(lines)
    print(text)
    (summary.run / "summary.txt").write_text(text + "\n")
    return 1 if summary.faults else 0


if __name__ == "__main__":
    sys.exit(main())
