#!/usr/bin/env python3
"""Bench runs with the transaction monitor bound in"""

import argparse
import concurrent.futures
import json
import pathlib
import re
import shlex
import subprocess
import sys
import time


def run_name(index, plusargs):
    name = re.search(r"\+test=(\S+)", plusargs).group(1)
    return f"{index + 1:02d}_{name.replace(',', '_')}"


def simulate(index, plusargs, args):
    name = run_name(index, plusargs)
    log = args.folder / f"{name}.log"
    transactions = args.folder / f"{name}.txn"
    transactions.unlink(missing_ok=True)
    command = shlex.split(args.sim) + args.sources + shlex.split(plusargs) + [f"+transaction_log={transactions}"]
    start = time.monotonic()
    with log.open("w") as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
    (args.folder / f"{name}.status").write_text(f"{status}\n")
    text = log.read_text()
    verdict = "PASS" if re.search(r"^BENCH PASS$", text, re.M) else "FAIL" if "BENCH FAIL" in text else "no verdict"
    return name, status, verdict, time.monotonic() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--runs", required=True, type=pathlib.Path)
    parser.add_argument("--folder", required=True, type=pathlib.Path)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--label", required=True)
    parser.add_argument("--design", type=pathlib.Path,
                        help="take the sources and bench from this design description, ahead of SOURCES")
    parser.add_argument("sources", nargs="*")
    args = parser.parse_args()

    # Take the runs from the design's bench entry, and the sources from its own where given
    runs = json.loads(args.runs.read_text())["bench"]["plusargs"]
    if args.design:
        design = json.loads(args.design.read_text())
        if design["bench"]["plusargs"] != runs:
            print(f"transactions: FAILED, {args.design} lists other bench runs than {args.runs}")
            sys.exit(1)
        args.sources = design["files"] + design["bench"]["files"] + args.sources
    missing = [source for source in args.sources if not pathlib.Path(source).is_file()]
    if missing:
        print(f"transactions: FAILED, missing sources for {args.label}: {' '.join(missing)}")
        sys.exit(1)

    # Run side by side, and report each as it ends
    args.folder.mkdir(parents=True, exist_ok=True)
    print(f"transactions: {args.label}, {len(runs)} runs, {args.jobs} side by side", flush=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(simulate, index, plusargs, args) for index, plusargs in enumerate(runs)]
        for future in concurrent.futures.as_completed(futures):
            name, status, verdict, seconds = future.result()
            print(f"transactions: {args.label}: {name} bench {verdict}, exit status {status}, {seconds:.1f} s", flush=True)


if __name__ == "__main__":
    main()
