#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import json
import random
import re
import subprocess
import sys
import time
from pathlib import Path

SCAN_FLOP = re.compile(r"SDFH")
PASS_CELL = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"(INV|CKINV)")
SYNCHRONIZER = re.compile(r"sync\.stage\[(\d+)\]")
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")
MARGIN = 256

started = time.monotonic()


def say(message):
    print(f"scan-shift [{time.monotonic() - started:6.1f} s] {message}", flush=True)


def plain(name):
    return name[1:].rstrip() if name.startswith("\\") else name.strip()


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


class Netlist:
    """One module of a netlist written by the layout tool"""

    def __init__(self, path):
        text = Path(path).read_text()
        header = re.search(r"module\s+(\S+)\s*\((.*?)\);", text, re.S)
        self.name = header.group(1)
        self.ports = {}
        self.cells = {}
        self.loads = {}
        self.drivers = {}
        body = text[header.end():text.rindex("endmodule")]

        # Read the ports and their widths
        for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
            for name in names.split(","):
                width = abs(int(msb) - int(lsb)) + 1 if msb else 0
                self.ports[plain(name)] = (direction, width)

        # Read the cells and their pin connections
        for statement in body.split(";"):
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_]\w*)\s*\((.*)\)\s*$", statement, re.S)
            if not match or match.group(1) in ("input", "output", "inout", "wire", "assign"):
                continue
            master, name, pins = match.group(1), plain(match.group(2)), match.group(3)
            connections = {}
            for pin, net in re.findall(r"\.(\w+(?:\[\d+\])?)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins):
                connections[pin] = plain(net)

            # Split a bus pin's concatenation into bits, the first item the most significant
            for pin, items in re.findall(r"\.(\w+)\s*\(\s*\{(.*?)\}\s*\)", pins, re.S):
                bits = re.findall(r"\\\S+\s|[^,\s]+", items)
                for position, net in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - position}]"] = plain(net)
            self.cells[name] = (master, connections)

        # Take assignments as buffers
        for target, source in re.findall(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", body):
            self.cells[f"assign {plain(target)}"] = ("assign", {"A": plain(source), "Y": plain(target)})

        # Index loads and drivers of each net
        for name, (master, connections) in self.cells.items():
            for pin, net in connections.items():
                if pin in OUTPUT_PINS or pin.startswith("scan_out"):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def flops(self):
        return [name for name, (master, _) in self.cells.items() if SCAN_FLOP.match(master)]

    def clock_of(self, name):
        """Follow a flop's or a tile's clock back to a port"""
        net = self.cells[name][1].get("CLK", self.cells[name][1].get("clk"))
        for _ in range(32):
            if net in self.ports:
                return net
            driver = self.drivers.get(net)
            if not driver:
                return None
            master, connections = self.cells[driver[0]]
            net = connections.get("CLK") if master.startswith("ICG") else connections.get("A")
        return None


def next_links(netlist, net):
    """Find the chain elements that a net reaches, through buffers and inverters"""
    found = []
    frontier = [(net, 0)]
    seen = set()
    while frontier:
        net, inverted = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("scan_out[") and "scan_out" in netlist.ports:
            found.append(("port", net, inverted))
        for name, pin in netlist.loads.get(net, []):
            master, connections = netlist.cells[name]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", name, inverted))
            elif master == "lane_tile" and pin.startswith("scan_in["):
                found.append(("tile", name, int(pin[8:-1]), inverted))
            elif pin == "A" and (PASS_CELL.match(master) or INVERTER.match(master) or master == "assign"):
                output = connections.get("Y")
                if output:
                    frontier.append((output, inverted ^ bool(INVERTER.match(master))))
    return found


def trace(netlist):
    """Follow every chain from its scan input to its scan output"""
    chains = []
    errors = []
    for index in range(max(netlist.ports["scan_in"][1], 1)):
        port = f"scan_in[{index}]"
        elements = []
        net = port
        visited = set()
        end = None
        while True:
            links = next_links(netlist, net)
            if len(links) != 1:
                where = elements[-1][1] if elements else port
                errors.append(f"chain {index}: after {where} the chain reaches {len(links)} elements")
                break
            link = links[0]
            if link[0] == "port":
                end = link
                break
            key = link[1:3] if link[0] == "tile" else link[1]
            if key in visited:
                errors.append(f"chain {index}: {link[1]} is reached twice")
                break
            visited.add(key)
            if link[0] == "flop":
                elements.append(["flop", link[1], link[2]])
                net = netlist.cells[link[1]][1]["QN"]
            else:
                elements.append(["tile", link[1], link[2], link[3]])
                net = netlist.cells[link[1]][1].get(f"scan_out[{link[2]}]")
        if end and end[1] != f"scan_out[{index}]":
            errors.append(f"chain {index}: ends on {end[1]}")
        chains.append({"index": index, "elements": elements, "out_inverted": end[2] if end else 0})
    return chains, errors


def flatten(chain, tile_chains):
    """List a chain's flops in order, each with the inversions in front of it, and the inversions after the last"""
    flops = []
    carry = 0
    for element in chain["elements"]:
        if element[0] == "flop":
            flops.append((element[1], element[2] ^ carry))
            carry = 0
            continue
        inner = tile_chains["chains"][element[2]]
        carry ^= element[3]
        for name, inverted in flatten(inner, None)[0]:
            flops.append((f"{element[1]}/{name}", inverted ^ carry))
            carry = 0
        carry ^= inner["out_inverted"]
    return flops, carry


def check_rules(netlist, chains, tile_chains, errors):
    """Check coverage, clock domains and chain ends"""
    covered = {}
    for chain in chains:
        for element in chain["elements"]:
            if element[0] == "flop":
                covered.setdefault(element[1], []).append(chain["index"])
    flops = netlist.flops()
    missing = [name for name in flops if name not in covered]
    twice = [name for name, where in covered.items() if len(where) > 1]
    if missing:
        errors.append(f"{len(missing)} of {len(flops)} scan flops are on no chain, such as {missing[0]}")
    if twice:
        errors.append(f"{len(twice)} scan flops are on two chains, such as {twice[0]}")
    for chain in chains:
        clocks = set()
        for element in chain["elements"]:
            clocks.add(netlist.clock_of(element[1]))
        if len(clocks) > 1:
            errors.append(f"chain {chain['index']}: mixes clocks {', '.join(sorted(str(clock) for clock in clocks))}")
        chain["clock"] = clocks.pop() if len(clocks) == 1 else None
        last = chain["elements"][-1] if chain["elements"] else None
        if last and last[0] == "flop" and SYNCHRONIZER.search(last[1]):
            errors.append(f"chain {chain['index']}: ends on synchronizer flop {last[1]}")
    if tile_chains:
        used = sorted((element[1], element[2]) for chain in chains for element in chain["elements"] if element[0] == "tile")
        tiles = sorted(name for name, (master, _) in netlist.cells.items() if master == "lane_tile")
        expected = sorted((tile, index) for tile in tiles for index in range(len(tile_chains["chains"])))
        if used != expected:
            errors.append(f"{len(used)} tile chains are stitched, {len(expected)} expected")


def check_enable(netlist, errors):
    """Follow scan_en through its buffer tree to every flop and clock gate"""
    reached = set()
    buffers = 0
    depth = 0
    widest = 0
    level = [("scan_en", 0)]
    while level:
        following = []
        for net, inverted in level:
            loads = netlist.loads.get(net, [])
            widest = max(widest, len(loads))
            for name, pin in loads:
                master, connections = netlist.cells[name]
                if pin == "A" and (PASS_CELL.match(master) or INVERTER.match(master) or master == "assign"):
                    buffers += 1
                    following.append((connections["Y"], inverted ^ bool(INVERTER.match(master))))
                elif inverted:
                    errors.append(f"scan_en reaches {name}/{pin} inverted")
                else:
                    reached.add((name, pin))
        level = following
        depth += 1 if following else 0
    enables = [(name, "SE") for name, (master, _) in netlist.cells.items() if SCAN_FLOP.match(master) or master.startswith("ICG")]
    enables += [(name, "scan_en") for name, (master, _) in netlist.cells.items() if master == "lane_tile"]
    missing = [f"{name}/{pin}" for name, pin in enables if (name, pin) not in reached]
    if missing:
        errors.append(f"{len(missing)} of {len(enables)} shift enables are not on scan_en, such as {missing[0]}")
    say(f"scan_en: {len(enables) - len(missing)} shift enables through {buffers} buffers in {depth} levels, "
        f"fanout at most {widest}")


def probes(flops):
    """Pick the flops whose state is dumped: those of this level. The tiles run as scan models, and the
    tile's own check covers the order inside them."""
    return [position for position, (name, _) in enumerate(flops) if "/" not in name]


def write_tile_model(path, tile, tile_chains):
    """Write a scan model of the tile: each chain a shift register of its length, inverting as the flops
    and the inverters in front of them do"""
    lines = [f"// Scan model of {tile.name}, generated by scripts/scan_shift.py from its traced chains",
             f"module {tile.name} ({', '.join(tile.ports)});"]
    for port, (direction, width) in tile.ports.items():
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width else ''}{port};")
    for chain in tile_chains["chains"]:
        flops, tail = flatten(chain, None)
        index, size = chain["index"], len(flops)
        mask = "".join(str(inverted) for _, inverted in reversed(flops))
        lines += [f"  reg [{size - 1}:0] chain{index};",
                  f"  always @(posedge clk) if (scan_en) chain{index} <= ~({{chain{index}[{size - 2}:0], scan_in[{index}]}} ^ {size}'b{mask});",
                  f"  assign scan_out[{index}] = chain{index}[{size - 1}] ^ 1'b{tail ^ chain['out_inverted']};"]
    for port, (direction, width) in tile.ports.items():
        if direction == "output" and port != "scan_out":
            lines.append(f"  assign {port} = '0;")
    lines += ["endmodule", ""]
    Path(path).write_text("\n".join(lines))


def write_harness(path, netlist, chains, tile_chains, length):
    """Write the testbench that shifts the pattern and dumps every flop"""
    count = len(chains)
    clocks = [port for port in ("clk", "pclk") if port in netlist.ports]
    lines = [
        "// Scan shift testbench, generated by scripts/scan_shift.py",
        "module scan_tb;",
        f"  logic [{count - 1}:0] pattern [{length}];",
        f"  logic [{count - 1}:0] scan_in;",
        f"  wire [{count - 1}:0] scan_out;",
        "  logic clock = 0;",
        "  integer stream, state, cycle;",
        "",
    ]
    connections = []
    for port, (direction, width) in netlist.ports.items():
        if port in clocks:
            connections.append(f".{port}(clock)")
        elif port == "scan_en":
            connections.append(f".{port}(1'b1)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            connections.append(f".{port}({max(width, 1)}'d0)")
    lines.append(f"  {netlist.name} dut ({', '.join(connections)});")
    lines += [
        "",
        "  initial begin",
        '    $readmemb("pattern.txt", pattern);',
        '    stream = $fopen("stream.txt", "w");',
        f"    for (cycle = 0; cycle < {length}; cycle = cycle + 1) begin",
        "      scan_in = pattern[cycle];",
        "      #5 clock = 1;",
        "      #1 $fwrite(stream, \"%b\\n\", scan_out);",
        "      #4 clock = 0;",
        f"      if (cycle % 2000 == 1999) $display(\"shift: %0d of {length} cycles\", cycle + 1);",
        "    end",
        "    $fclose(stream);",
        '    state = $fopen("state.txt", "w");',
    ]
    for chain in chains:
        flops, _ = flatten(chain, tile_chains)
        picked = [flops[position] for position in probes(flops)]
        lines.append(f"    $fwrite(state, \"chain {chain['index']}\\n\");")
        for start in range(0, len(picked), 128):
            references = []
            for name, _ in picked[start:start + 128]:
                references.append(f"dut.{escape(name)}.QN")
            lines.append(f"    $fwrite(state, \"%b\\n\", {{{', '.join(references)}}});")
    lines += ["    $fclose(state);", '    $display("shift: done");', "    $finish;", "  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def run(command, log, cwd, echo=None):
    with open(log, "w") as stream:
        process = subprocess.Popen(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            stream.write(line)
            if echo and line.startswith(echo):
                say(line.strip())
        process.wait()
    if process.returncode:
        tail = Path(log).read_text().splitlines()[-20:]
        print("\n".join(tail))
        raise SystemExit(f"scan-shift: {command[0]} failed, see {log}")


def cell_models(work, libs, netlists):
    """Write Verilog models of the cells in use from their Liberty views"""
    wanted = set()
    for netlist in netlists:
        wanted |= {master for master, _ in netlist.cells.values() if "_ASAP7_" in master and not master.startswith("ICG")}
    script = "".join(f"read_liberty -ignore_miss_func {lib}; " for lib in libs)
    run(["yosys", "-q", "-p", script + f"write_verilog -noattr {work}/liberty.v"], work / "yosys.log", work)
    kept = {}
    for block in re.split(r"(?=^module\s)", (work / "liberty.v").read_text(), flags=re.M):
        match = re.match(r"module\s+(\S+?)\s*\(", block)
        if match and match.group(1) in wanted:
            kept[match.group(1)] = block
    if wanted - set(kept):
        raise SystemExit(f"scan-shift: no Liberty model for {', '.join(sorted(wanted - set(kept)))}")
    (work / "cells.v").write_text("// Cell models from Liberty, generated by scripts/scan_shift.py\n" + "".join(kept.values()))
    return len(kept)


def source(outputs, pattern, length, index):
    """Find the scan input and the delay that a scan output follows"""
    count = len(pattern[0])
    streams = [[int(pattern[cycle][count - 1 - chain]) for cycle in range(length)] for chain in range(count)]
    for lag in range(length - MARGIN // 2):
        for chain, inputs in enumerate(streams):
            for flip in (0, 1):
                if all(outputs[cycle] == inputs[cycle - lag] ^ flip for cycle in range(lag, length)):
                    return f"it follows scan_in[{chain}] after {lag + 1} flops{', inverted' if flip else ''}"
    return f"it follows no scan input within {length - MARGIN // 2} flops"


def compare(chains, tile_chains, pattern, work, length):
    """Check the scan outputs and every flop against the chains"""
    stream = (work / "stream.txt").read_text().split()
    states = {}
    current = None
    for word in (work / "state.txt").read_text().split():
        if word == "chain":
            current = None
            continue
        if current is None:
            current = int(word)
            states[current] = ""
            continue
        states[current] += word
    count = len(chains)
    failed = set()
    for chain in chains:
        index = chain["index"]
        bit = count - 1 - index
        flops, tail_inverted = flatten(chain, tile_chains)
        size = len(flops)
        inputs = [int(pattern[cycle][bit]) for cycle in range(length)]
        outputs = [int(stream[cycle][bit]) for cycle in range(length)]

        # Polarity of each flop: every SDFHx1 inverts, and so does each inverter in front of it
        polarity = []
        parity = 0
        for _, inverted in flops:
            parity ^= inverted ^ 1
            polarity.append(parity)
        out_polarity = parity ^ tail_inverted ^ chain["out_inverted"]

        # Scan output: after cycle t it shows the input of cycle t - size + 1
        wrong = [cycle for cycle in range(size - 1, length) if outputs[cycle] != inputs[cycle - size + 1] ^ out_polarity]
        if wrong:
            failed.add(index)
            say(f"FAIL chain {index}: scan_out[{index}] wrong in {len(wrong)} of {length - size + 1} cycles, "
                f"expected after {size} flops{', inverted' if out_polarity else ''}; {source(outputs, pattern, length, index)}")

        # Every flop: after the last cycle, flop i holds the input of cycle length - 1 - i
        dump = states.get(index, "")
        picked = probes(flops)
        if len(dump) != len(picked):
            failed.add(index)
            say(f"FAIL chain {index}: {len(dump)} flop states dumped, {len(picked)} expected")
            continue
        misplaced = [position for position, bit in zip(picked, dump)
                     if bit != str(inputs[length - 1 - position] ^ polarity[position])]
        if misplaced:
            failed.add(index)
            first = misplaced[0]
            say(f"FAIL chain {index}: {len(misplaced)} of {len(picked)} probed flops hold the wrong bit, "
                f"the first at position {first} ({flops[first][0]})")
        elif not wrong:
            say(f"pass chain {index}: {size} flops, {len(picked)} probed in order, scan_out"
                f"{' inverted' if out_polarity else ''} after {size} cycles, {sum(polarity)} flops show the input inverted")
    return len(failed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=["trace", "shift"])
    parser.add_argument("--netlist", required=True, help="level netlist")
    parser.add_argument("--chains", required=True, help="chain file, written by trace and read by shift")
    parser.add_argument("--tile-netlist", help="tile netlist, at the top")
    parser.add_argument("--tile-chains", help="tile chain file, at the top")
    parser.add_argument("--work", help="build folder of the simulation")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file for the cell models")
    parser.add_argument("--model", action="append", default=[], help="model of a cell or macro that Liberty lacks")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--verilate", default="verilator", help="command that builds the harness, with Verilator's options")
    args = parser.parse_args()

    # Read the netlists
    tile_chains = json.loads(Path(args.tile_chains).read_text()) if args.tile_chains else None
    netlist = Netlist(args.netlist)
    say(f"read {args.netlist}: {netlist.name}, {len(netlist.cells)} cells, {len(netlist.flops())} scan flops")

    if args.mode == "trace":
        chains, errors = trace(netlist)
        check_rules(netlist, chains, tile_chains, errors)
        check_enable(netlist, errors)
        for chain in chains:
            flops, _ = flatten(chain, tile_chains)
            top = sum(1 for element in chain["elements"] if element[0] == "flop")
            say(f"chain {chain['index']}: {len(flops)} flops, {top} of them at this level, clock {chain.get('clock')}")
        record = {"generated_by": "scripts/scan_shift.py trace", "netlist": args.netlist, "design": netlist.name,
                  "chains": chains}
        Path(args.chains).write_text(json.dumps(record, indent=1) + "\n")
        for error in errors:
            say(f"FAIL {error}")
        say(f"{len(chains)} chains traced, {len(errors)} faults")
        return 1 if errors else 0

    # Shift: write the pattern and the testbench, build and run
    record = json.loads(Path(args.chains).read_text())
    chains = record["chains"]
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    sizes = [len(flatten(chain, tile_chains)[0]) for chain in chains]
    length = max(sizes) + MARGIN
    generator = random.Random(args.seed)
    pattern = ["".join(generator.choice("01") for _ in chains) for _ in range(length)]
    (work / "pattern.txt").write_text("\n".join(pattern) + "\n")
    write_harness(work / "scan_tb.sv", netlist, chains, tile_chains, length)
    say(f"{len(chains)} chains of {min(sizes)} to {max(sizes)} flops, {length} shift cycles")

    sources = [str(work / "scan_tb.sv"), str(work / "cells.v")] + [str(Path(model).resolve()) for model in args.model]
    sources.append(str(Path(args.netlist).resolve()))
    if args.tile_netlist:
        write_tile_model(work / "tile_model.v", Netlist(args.tile_netlist), tile_chains)
        sources.append(str(work / "tile_model.v"))
        say("tile scan model written from the tile's chains")
    say(f"{cell_models(work, args.lib, [netlist])} cell models written from Liberty")
    command = args.verilate.split() + ["--binary", "--timing", "--top-module", "scan_tb", "-j", str(args.jobs),
               "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--Mdir", str(work / "obj"), "-o", "scan_tb"] + sources
    run(command, work / "build.log", work)
    say("testbench built")
    run([str(work / "obj" / "scan_tb"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"], work / "run.log", work,
        echo="shift:")
    failures = compare(chains, tile_chains, pattern, work, length)
    say(f"{len(chains) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
