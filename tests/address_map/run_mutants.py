#!/usr/bin/env python3
"""Address-map mutants under the locked bench"""

import argparse
import concurrent.futures
import json
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import threading
import time

FAIL_LINE = re.compile(r"BENCH FAIL (.*)$", re.M)


def run_name(index, plusargs):
    name = re.search(r"\+test=(\S+)", plusargs).group(1)
    return f"{index + 1:02d}_{name.replace(',', '_')}"


class Simulations:
    """Run the simulator, at most a given number of runs at a time"""

    def __init__(self, command, jobs):
        self.command = command
        self.slots = threading.Semaphore(jobs)

    def run(self, sources, plusargs, log):
        with self.slots:
            with log.open("w") as stream:
                status = subprocess.run(self.command + sources + shlex.split(plusargs), stdout=stream,
                                        stderr=subprocess.STDOUT).returncode
        text = log.read_text()
        if not re.search(r"^ *\d+ +run \S+, seed \d+$", text, re.M):
            return "no start", status, "the bench never started"
        if re.search(r"^BENCH PASS$", text, re.M) and status == 0:
            return "pass", status, ""
        failure = FAIL_LINE.search(text)
        return "fail", status, failure.group(1).split(": expected")[0] if failure else f"exit status {status}, no BENCH PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--runs", required=True, type=pathlib.Path)
    parser.add_argument("--rtl", required=True, type=pathlib.Path, help="folder of the sources that the mutants patch")
    parser.add_argument("--folder", required=True, type=pathlib.Path)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--mutants", nargs="+", required=True, type=pathlib.Path)
    parser.add_argument("--bench", nargs="+", required=True)
    parser.add_argument("sources", nargs="+", help="the design's sources, those in --rtl replaced in each mutant")
    args = parser.parse_args()

    runs = json.loads(args.runs.read_text())["bench"]["plusargs"]
    simulations = Simulations(shlex.split(args.sim), args.jobs)
    started = time.monotonic()
    shutil.rmtree(args.folder, ignore_errors=True)
    args.folder.mkdir(parents=True)

    # Patch a copy of the sources for each mutant
    failed = []
    mutants = {}
    for patch in args.mutants:
        name = patch.stem.removeprefix("mutant_")
        folder = args.folder / name
        shutil.copytree(args.rtl, folder / "rtl")
        result = subprocess.run(["patch", "--quiet", "-p1", "-d", str(folder)], stdin=patch.open(), capture_output=True,
                                text=True)
        if result.returncode != 0:
            print(f"address-map: mutant {name} does not apply: {(result.stdout + result.stderr).strip()}", flush=True)
            failed.append(name)
            continue
        rtl = args.rtl.resolve()
        mutants[name] = [str(folder / "rtl" / pathlib.Path(source).resolve().relative_to(rtl))
                         if pathlib.Path(source).resolve().is_relative_to(rtl) else source for source in args.sources]
    print(f"address-map: {len(mutants)} of {len(args.mutants)} mutants applied, {len(runs)} runs, "
          f"{args.jobs} simulations at a time", flush=True)

    # The unchanged sources must pass every run
    def reference(index, plusargs):
        log = args.folder / f"rtl_{run_name(index, plusargs)}.log"
        return simulations.run(args.sources + args.bench, plusargs, log)

    # A mutant runs the runs in turn until one fails
    def hunt(name):
        for index, plusargs in enumerate(runs):
            log = args.folder / name / f"{run_name(index, plusargs)}.log"
            verdict, status, reason = simulations.run(mutants[name] + args.bench, plusargs, log)
            if verdict != "pass":
                return name, verdict, run_name(index, plusargs), reason
        return name, "survived", "", ""

    with concurrent.futures.ThreadPoolExecutor(max_workers=len(runs) + len(mutants)) as pool:
        checks = [pool.submit(reference, index, plusargs) for index, plusargs in enumerate(runs)]
        hunts = [pool.submit(hunt, name) for name in mutants]
        for index, check in enumerate(checks):
            verdict, status, reason = check.result()
            if verdict != "pass":
                print(f"address-map: FAILED, run {run_name(index, runs[index])} fails on the unchanged sources: {reason}")
                failed.append("sources")
        if "sources" not in failed:
            print(f"address-map: the unchanged sources pass all {len(runs)} runs", flush=True)
        for future in concurrent.futures.as_completed(hunts):
            name, verdict, run, reason = future.result()
            if verdict == "fail":
                print(f"address-map: mutant {name:<22} caught by run {run}: {reason}", flush=True)
            elif verdict == "no start":
                print(f"address-map: mutant {name:<22} did not build or start in run {run}, see {args.folder / name}",
                      flush=True)
                failed.append(name)
            else:
                print(f"address-map: mutant {name:<22} SURVIVED all {len(runs)} runs", flush=True)
                failed.append(name)

    # Summarize
    seconds = time.monotonic() - started
    caught = len(args.mutants) - len([name for name in failed if name != "sources"])
    print(f"address-map: {caught} of {len(args.mutants)} mutants caught in {seconds:.0f} s")
    if failed:
        print(f"address-map: FAILED: {', '.join(failed)}")
        sys.exit(1)
    print("address-map: all checks passed, every mutant caught by the bench")


if __name__ == "__main__":
    main()
