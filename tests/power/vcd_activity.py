#!/usr/bin/env python3
"""Net activity of time windows from a VCD"""

import argparse
import re
import sys
import time
from pathlib import Path

started = time.monotonic()


def say(message):
    print(f"vcd-activity [{time.monotonic() - started:6.1f} s] {message}", flush=True)


def fail(message):
    print(f"vcd-activity: FAIL {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def window(text):
    match = re.fullmatch(r"(\w+):([0-9.]+):([0-9.]+|end)", text)
    if not match:
        raise argparse.ArgumentTypeError(f"window {text} is not NAME:START_NS:STOP_NS")
    return match.group(1), float(match.group(2)), None if match.group(3) == "end" else float(match.group(3))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True, type=Path)
    parser.add_argument("--scope", required=True, help="dotted path of the instance whose nets are read")
    parser.add_argument("--period", required=True, type=float, help="clock period in ns that the activities count in")
    parser.add_argument("--window", required=True, action="append", type=window)
    parser.add_argument("--output", required=True, help="output name, {window} stands for the window's name")
    args = parser.parse_args()
    if not args.vcd.is_file():
        fail(f"no {args.vcd}")

    # Read the header
    handle = open(args.vcd, "rb")
    scale_ns = None
    scope = []
    slots = {}
    names = []
    states = 0
    lines = iter(handle)
    for raw in lines:
        line = raw.decode().strip()
        if line.startswith("$timescale"):
            text = line
            while "$end" not in text:
                text += " " + next(lines).decode().strip()
            match = re.search(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
            if not match:
                fail(f"unreadable timescale: {text}")
            scale_ns = int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
        elif line.startswith("$scope"):
            scope.append(line.split()[2])
        elif line.startswith("$upscope"):
            scope.pop()
        elif line.startswith("$var"):
            words = line.split()
            if ".".join(scope) == args.scope:
                width, code, name = int(words[2]), words[3], words[4]
                if len(words) > 6 and re.fullmatch(r"\[(\d+):(\d+)\]", words[5]):
                    lsb = min(int(value) for value in re.findall(r"\d+", words[5]))
                    bits = [f"{name}[{lsb + bit}]" for bit in range(width)]
                elif width == 1:
                    bits = [name]
                else:
                    fail(f"vector {name} without a range")
                if code not in slots:
                    slots[code] = list(range(states, states + width))
                    states += width
                elif len(slots[code]) != width:
                    fail(f"{name} shares code {code} at another width")
                names.extend(zip(bits, slots[code]))
        elif line.startswith("$enddefinitions"):
            break
    if scale_ns is None:
        fail("no timescale in the header")
    if not names:
        fail(f"no signals under scope {args.scope}")
    say(f"{len(names)} net bits under {args.scope}, time unit {scale_ns} ns")

    # Per bit: value, time of the last change, and per window its toggles and high time
    windows = args.window
    index = slots
    value = ["x"] * states
    since = [0.0] * states
    toggles = [[0] * states for _ in windows]
    high = [[0.0] * states for _ in windows]

    def close(bit, now):
        # Add the high time of the interval that ends now to each window it overlaps
        if value[bit] == "1":
            for number, (_, start, stop) in enumerate(windows):
                end = now if stop is None else min(now, stop)
                begin = max(since[bit], start)
                if end > begin:
                    high[number][bit] += end - begin

    def change(bit, new, now):
        old = value[bit]
        if new == old:
            return
        close(bit, now)
        if {old, new} == {"0", "1"}:
            for number, (_, start, stop) in enumerate(windows):
                if now >= start and (stop is None or now <= stop):
                    toggles[number][bit] += 1
        value[bit] = new
        since[bit] = now

    now = 0.0
    count = 0
    for raw in lines:
        if not raw.strip():
            continue
        first = raw[0:1]
        if first == b"#":
            now = int(raw[1:]) * scale_ns
            continue
        if first in (b"0", b"1", b"x", b"z", b"X", b"Z"):
            code = raw[1:].strip().decode()
            if code in index:
                change(index[code][0], chr(raw[0]).lower(), now)
        elif first in (b"b", b"B"):
            bits, code = raw[1:].split()
            code = code.decode()
            if code in index:
                targets = index[code]
                text = bits.decode().lower().rjust(len(targets), "0")
                for offset, bit in enumerate(targets):
                    change(bit, text[len(targets) - 1 - offset], now)
        elif first == b"$" or first in (b"r", b"s"):
            continue
        else:
            fail(f"unparsed line: {raw[:60]!r}")
        count += 1
    end = now
    for bit in range(states):
        close(bit, end)
    say(f"{count} value changes up to {end:.3f} ns")

    # Write each window's activities as timing-tool commands
    for number, (name, start, stop) in enumerate(windows):
        stop = end if stop is None else stop
        if stop <= start or stop > end + 1e-6:
            fail(f"window {name} ({start} to {stop} ns) lies outside the dump, which ends at {end:.3f} ns")
        length = stop - start
        cycles = length / args.period
        path = Path(args.output.format(window=name))
        with open(path, "w") as out:
            out.write(f"# Generated by tests/power/vcd_activity.py from {args.vcd}, window {name} {start:.3f} to {stop:.3f} ns\n")
            out.write(f"set activity_window {{{name} {start:.3f} {stop:.3f}}}\n")
            out.write("set activity_nets {\n")
            for net, bit in names:
                out.write(f"  {{{net}}} {toggles[number][bit] / cycles:.6g} {high[number][bit] / length:.6g}\n")
            out.write("}\n")
        say(f"window {name}: {start:.3f} to {stop:.3f} ns, {cycles:.1f} cycles, {sum(toggles[number][bit] for _, bit in names)} toggles, into {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
