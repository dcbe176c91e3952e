#!/usr/bin/env python3
"""Lock-step runs of the bench"""

import argparse
import concurrent.futures
import json
import pathlib
import re
import shlex
import subprocess
import sys

SUMMARY = re.compile(r"^LOCKSTEP SUMMARY (\d+) clk cycles, (\d+) pclk cycles, (\d+) comparisons, (\d+) mismatches$", re.M)


def run(index, plusargs, args):
    name = re.search(r"\+test=(\S+)", plusargs).group(1)
    log = args.folder / f"{index + 1:02d}_{name.replace(',', '_')}.log"
    command = shlex.split(args.sim) + args.sources + shlex.split(plusargs)
    with log.open("w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    summary = SUMMARY.findall(text)
    result = {"name": name, "log": log, "status": status, "summary": None,
              "bench": "PASS" if re.search(r"^BENCH PASS$", text, re.M) else
                       "FAIL" if "BENCH FAIL" in text else "no verdict"}
    if len(summary) == 1:
        result["summary"] = [int(value) for value in summary[0]]
    return result


def describe(result):
    if result["summary"] is None:
        return f"{result['name']}: no lock-step summary, exit status {result['status']}, see {result['log']}"
    clk, pclk, comparisons, mismatches = result["summary"]
    return (f"{result['name']}: bench {result['bench']}, exit status {result['status']}, {clk} clk and {pclk} pclk "
            f"cycles, {comparisons} comparisons, {mismatches} mismatches")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--runs", required=True, type=pathlib.Path)
    parser.add_argument("--folder", required=True, type=pathlib.Path)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--label", required=True)
    parser.add_argument("--expect", choices=["equal", "mismatch"], default="equal")
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    # Take the runs and their order from the design's bench entry
    runs = json.loads(args.runs.read_text())["bench"]["plusargs"]
    args.folder.mkdir(parents=True, exist_ok=True)
    print(f"lockstep: {args.label}, {len(runs)} runs from {args.runs}, {args.jobs} side by side", flush=True)

    # Run them side by side, and report each as it ends
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run, index, plusargs, args) for index, plusargs in enumerate(runs)]
        for future in concurrent.futures.as_completed(futures):
            print(f"lockstep: ended {describe(future.result())}", flush=True)
        results = [future.result() for future in futures]

    # Summarize in the bench's order
    print(f"lockstep: {args.label}")
    print(f"  {'run':<40} {'bench':<10} {'clk':>8} {'pclk':>6} {'compared':>9} {'mismatches':>10}")
    for result in results:
        clk, pclk, comparisons, mismatches = result["summary"] or ["-"] * 4
        print(f"  {result['name']:<40} {result['bench']:<10} {clk:>8} {pclk:>6} {comparisons:>9} {mismatches:>10}")

    # Judge: every run must report, then either all equal or some difference seen
    missing = [result for result in results if result["summary"] is None]
    for result in missing:
        print(f"lockstep: FAILED, {describe(result)}")
    if missing:
        sys.exit(1)
    total = sum(result["summary"][3] for result in results)
    if args.expect == "equal":
        failed = [result for result in results
                  if result["status"] != 0 or result["bench"] != "PASS" or result["summary"][3] != 0]
        for result in failed:
            print(f"lockstep: FAILED, {describe(result)}")
        if failed:
            sys.exit(1)
        print(f"lockstep: passed, every run ended with BENCH PASS and no mismatch")
    else:
        caught = [result["name"] for result in results if result["summary"][3] > 0]
        noticed = [result["name"] for result in results if result["bench"] != "PASS"]
        print(f"lockstep: the bench alone failed {len(noticed)} of {len(results)} runs"
              + (f" ({', '.join(noticed)})" if noticed else ""))
        if not caught:
            print(f"lockstep: FAILED, the comparison reported no mismatch on {args.label}")
            sys.exit(1)
        print(f"lockstep: caught, {total} mismatches in {len(caught)} of {len(results)} runs ({', '.join(caught)})")


if __name__ == "__main__":
    main()
