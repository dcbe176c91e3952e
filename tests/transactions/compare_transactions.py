#!/usr/bin/env python3
"""Transaction comparison of two releases' bench runs"""

import argparse
import json
import pathlib
import re
import sys

BEAT = re.compile(r"^beat (\d+) ([0-9a-f]{32}) ([01])$")
READ = re.compile(r"^read (\d+) ([0-9a-f]{3}) ([0-9a-f]{8}) ([01]) (quiet|busy)$")
JOB = re.compile(r"^job (\d+) rows (-?\d+) passes (\d+) rows_out (\d+) row16 (-?\d+) first_pass (-?\d+) "
                 r"last_row (-?\d+) (done|cut)$")
END = re.compile(r"^end beats (\d+) reads (\d+) quiet (\d+) jobs (\d+) overflow ([01])$")
REPORT_LIMIT = 5


class LogError(Exception):
    pass


def run_name(index, plusargs):
    name = re.search(r"\+test=(\S+)", plusargs).group(1)
    return f"{index + 1:02d}_{name.replace(',', '_')}"


def read_run(folder, name):
    """Read one release's run: bench verdict, beats, quiet reads and jobs"""
    log = folder / f"{name}.log"
    status = folder / f"{name}.status"
    transactions = folder / f"{name}.txn"
    for path in (log, status, transactions):
        if not path.is_file():
            raise LogError(f"{path} is missing")
    text = log.read_text()
    run = {"bench": "PASS" if re.search(r"^BENCH PASS$", text, re.M) else "FAIL" if "BENCH FAIL" in text
           else "no verdict",
           "status": status.read_text().strip(), "beats": [], "reads": [], "quiet": [], "jobs": [], "end": None}

    # Parse every line, and stop at the first that does not parse
    for number, line in enumerate(transactions.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        if run["end"] is not None:
            raise LogError(f"{transactions} line {number} follows the end line")
        if match := BEAT.match(line):
            run["beats"].append((int(match[1]), match[2], int(match[3])))
        elif match := READ.match(line):
            read = (int(match[1]), match[2], match[3], int(match[4]), match[5] == "quiet")
            run["reads"].append(read)
            if read[4]:
                run["quiet"].append(read)
        elif match := JOB.match(line):
            if int(match[1]) != len(run["jobs"]):
                raise LogError(f"{transactions} line {number} holds job {match[1]} out of order")
            run["jobs"].append({"rows": int(match[2]), "passes": int(match[3]), "rows_out": int(match[4]),
                                "row16": int(match[5]), "first_pass": int(match[6]), "last_row": int(match[7]),
                                "state": match[8]})
        elif match := END.match(line):
            run["end"] = [int(value) for value in match.groups()]
        else:
            raise LogError(f"{transactions} line {number} does not parse: {line[:80]}")

    # The end line closes the log and holds its counts
    if run["end"] is None:
        raise LogError(f"{transactions} is short, it has no end line")
    beats, reads, quiet, jobs, overflow = run["end"]
    if (beats, reads, quiet, jobs) != (len(run["beats"]), len(run["reads"]), len(run["quiet"]), len(run["jobs"])):
        raise LogError(f"{transactions} counts {beats} beats, {reads} reads, {quiet} quiet, {jobs} jobs at its end "
                       f"but holds {len(run['beats'])}, {len(run['reads'])}, {len(run['quiet'])}, {len(run['jobs'])}")
    if overflow:
        raise LogError(f"{transactions}: the monitor ran out of job or pass records")
    return run


def paired_reads(reference, candidate):
    """Pair the two releases' APB reads in bench order by address, as their longest common subsequence

    The bench reads from two threads and polls STATUS until a job retires, so
    a release that finishes a job at another cycle can interleave its reads
    otherwise or poll more often. The pairing skips those reads.
    """
    old = [read[1] for read in reference]
    new = [read[1] for read in candidate]
    length = [[0] * (len(new) + 1) for _ in range(len(old) + 1)]
    for row in range(len(old) - 1, -1, -1):
        for column in range(len(new) - 1, -1, -1):
            length[row][column] = (length[row + 1][column + 1] + 1 if old[row] == new[column]
                                   else max(length[row + 1][column], length[row][column + 1]))
    pairs = []
    row = column = 0
    while row < len(old) and column < len(new):
        if old[row] == new[column]:
            pairs.append((row, column))
            row += 1
            column += 1
        elif length[row + 1][column] >= length[row][column + 1]:
            row += 1
        else:
            column += 1
    return pairs


def unpaired_quiet(reads, paired):
    """Quiet reads without a partner that do not repeat the last quiet read of their address"""
    last = {}
    odd = []
    for index, read in enumerate(reads):
        if not read[4]:
            continue
        if index not in paired and last.get(read[1], read[2:4]) != read[2:4]:
            odd.append(read)
        last[read[1]] = read[2:4]
    return odd


def compare_run(name, reference, candidate, labels):
    """Compare the transactions of one run, and return the differences found"""
    differences = []

    # Output beats, data and TLAST, in order
    for index, (old, new) in enumerate(zip(reference["beats"], candidate["beats"])):
        if old[1:] != new[1:]:
            differences.append(f"beat {index}: {labels[0]} {old[1]} last {old[2]} at cycle {old[0]}, "
                               f"{labels[1]} {new[1]} last {new[2]} at cycle {new[0]}")
    if len(reference["beats"]) != len(candidate["beats"]):
        differences.append(f"{len(reference['beats'])} output beats in {labels[0]}, {len(candidate['beats'])} in {labels[1]}")

    # Quiet APB reads: paired reads quiet in both must give the same data and PSLVERR, and a quiet read of
    # one release without a partner must repeat the last quiet read of its address
    pairs = paired_reads(reference["reads"], candidate["reads"])
    compared = 0
    for old_index, new_index in pairs:
        old = reference["reads"][old_index]
        new = candidate["reads"][new_index]
        if old[4] and new[4]:
            compared += 1
            if old[2:4] != new[2:4]:
                differences.append(f"quiet read of {old[1]}: {labels[0]} {old[2]} pslverr {old[3]} at cycle {old[0]}, "
                                   f"{labels[1]} {new[2]} pslverr {new[3]} at cycle {new[0]}")
    for label, run, side in ((labels[0], reference, 0), (labels[1], candidate, 1)):
        for read in unpaired_quiet(run["reads"], {pair[side] for pair in pairs}):
            differences.append(f"quiet read of {read[1]} in {label} alone, {read[2]} at cycle {read[0]}, "
                               f"differs from the last before it")
    quiet_once = sum(1 for old_index, new_index in pairs
                     if reference["reads"][old_index][4] != candidate["reads"][new_index][4])

    # Jobs: rows received, rows sent and how they ended
    if len(reference["jobs"]) != len(candidate["jobs"]):
        differences.append(f"{len(reference['jobs'])} jobs in {labels[0]}, {len(candidate['jobs'])} in {labels[1]}")
    for index, (old, new) in enumerate(zip(reference["jobs"], candidate["jobs"])):
        for key in ("rows", "rows_out", "state"):
            if old[key] != new[key]:
                differences.append(f"job {index}: {key} {old[key]} in {labels[0]}, {new[key]} in {labels[1]}")
    return differences, compared, quiet_once


def cycle_table(name, reference, candidate, labels):
    """Each job's sixteenth row written, first pass and last row in both releases"""
    def text(value):
        return "-" if value < 0 else str(value)

    def change(old, new):
        return "-" if old < 0 or new < 0 else f"{new - old:+d}"

    lines = [f"{name}",
             f"  {'job':>3} {'rows':>4} {'state':>5}  {'row 16 written':^22}  {'first pass':^29}  {'last row':^29}",
             f"  {'':>3} {'':>4} {'':>5}  {labels[0]:>10} {labels[1]:>11}  {labels[0]:>10} {labels[1]:>10} {'change':>7}  "
             f"{labels[0]:>10} {labels[1]:>10} {'change':>7}"]
    for index in range(max(len(reference["jobs"]), len(candidate["jobs"]))):
        old = reference["jobs"][index] if index < len(reference["jobs"]) else None
        new = candidate["jobs"][index] if index < len(candidate["jobs"]) else None
        job = old or new
        empty = {"row16": -1, "first_pass": -1, "last_row": -1}
        old = old or empty
        new = new or empty
        lines.append(f"  {index:>3} {text(job['rows']):>4} {job['state']:>5}  {text(old['row16']):>10} "
                     f"{text(new['row16']):>11}  {text(old['first_pass']):>10} {text(new['first_pass']):>10} "
                     f"{change(old['first_pass'], new['first_pass']):>7}  {text(old['last_row']):>10} "
                     f"{text(new['last_row']):>10} {change(old['last_row'], new['last_row']):>7}")
    if len(lines) == 3:
        lines.append("  no job")
    return [line.rstrip() for line in lines]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--runs", required=True, type=pathlib.Path)
    parser.add_argument("--reference", required=True, type=pathlib.Path)
    parser.add_argument("--candidate", required=True, type=pathlib.Path)
    parser.add_argument("--labels", nargs=2, default=["1.6", "1.7"])
    parser.add_argument("--table", type=pathlib.Path)
    parser.add_argument("--title", default="")
    parser.add_argument("--expect", choices=["equal", "mismatch"], default="equal")
    args = parser.parse_args()
    labels = args.labels

    runs = [run_name(index, plusargs) for index, plusargs in enumerate(json.loads(args.runs.read_text())["bench"]["plusargs"])]
    if not runs:
        print(f"transactions: FAILED, {args.runs} lists no bench runs")
        sys.exit(1)

    # Compare run by run
    broken = []
    mismatched = []
    unfinished = []
    table = []
    print(f"transactions: {labels[0]} in {args.reference} against {labels[1]} in {args.candidate}, {len(runs)} runs")
    print("  beats: output beats compared; reads: quiet APB reads compared; quiet once: paired reads quiet in one release")
    print(f"  {'run':<40} {'bench':<10} {'beats':>9} {'reads':>8} {'quiet once':>10} {'jobs':>5} {'differences':>11}")
    for name in runs:
        try:
            reference = read_run(args.reference, name)
            candidate = read_run(args.candidate, name)
        except LogError as error:
            print(f"  {name:<40} log error: {error}")
            broken.append(name)
            continue
        differences, compared, quiet_once = compare_run(name, reference, candidate, labels)
        bench = f"{reference['bench']}/{candidate['bench']}"
        beats = (f"{len(reference['beats'])}" if len(reference["beats"]) == len(candidate["beats"])
                 else f"{len(reference['beats'])}/{len(candidate['beats'])}")
        print(f"  {name:<40} {bench:<10} {beats:>9} {compared:>8} {quiet_once:>10} {len(reference['jobs']):>5} "
              f"{len(differences):>11}")
        for difference in differences[:REPORT_LIMIT]:
            print(f"    {difference}")
        if len(differences) > REPORT_LIMIT:
            print(f"    and {len(differences) - REPORT_LIMIT} more")
        if differences:
            mismatched.append(name)
        for side, (release, run) in enumerate(zip(labels, (reference, candidate))):
            if run["bench"] != "PASS" or run["status"] != "0":
                unfinished.append((side, f"{name} in {release} (bench {run['bench']}, exit status {run['status']})"))
        table += cycle_table(name, reference, candidate, labels) + [""]

    # Write the cycle table
    print()
    print("\n".join(table).rstrip())
    if args.table:
        args.table.parent.mkdir(parents=True, exist_ok=True)
        heading = [f"# Generated by make transactions{args.title} with tests/transactions/compare_transactions.py",
                   f"# Cycles of each job in releases {labels[0]} and {labels[1]}, counted in clk edges from the start "
                   "of the run; the change is the later release's minus the earlier's", ""]
        args.table.write_text("\n".join(heading + table))
        print(f"transactions: cycle table written to {args.table}")

    # Judge
    for name in broken:
        print(f"transactions: FAILED, the logs of {name} cannot be compared")
    if broken:
        sys.exit(1)
    if args.expect == "equal":
        for side, run in unfinished:
            print(f"transactions: FAILED, no BENCH PASS for {run}")
        for name in mismatched:
            print(f"transactions: FAILED, the transactions of {name} differ")
        if unfinished or mismatched:
            sys.exit(1)
        print(f"transactions: passed, {labels[1]} equal to {labels[0]} in output beats, quiet APB reads and jobs "
              f"on all {len(runs)} runs")
    else:
        # The reference must pass, so that the differences are the candidate's own
        failed_reference = [run for side, run in unfinished if side == 0]
        for run in failed_reference:
            print(f"transactions: FAILED, no BENCH PASS for the reference's {run}")
        if failed_reference:
            sys.exit(1)
        if unfinished:
            print(f"transactions: the bench alone failed {len(unfinished)} of {len(runs)} runs of {labels[1]}: "
                  f"{', '.join(run.split(' in ')[0] for side, run in unfinished)}")
        if not mismatched:
            print(f"transactions: FAILED, no transaction mismatch reported in {args.candidate}")
            sys.exit(1)
        print(f"transactions: caught, the transactions differ in {len(mismatched)} of {len(runs)} runs "
              f"({', '.join(mismatched)})")


if __name__ == "__main__":
    main()
