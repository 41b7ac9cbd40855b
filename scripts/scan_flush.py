#!/usr/bin/env python3
# Scan chain flush

import argparse
import collections
import os
import random
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan" / "scan_flush_tb.sv"
CLOCK_GATE_MODELS = ROOT / "tests" / "scan" / "clock_gate_cells.v"
DEFAULT_NETLIST = ROOT / "build" / "pyramid_scaler" / "6_final.v"
DEFAULT_WORK = ROOT / "build" / "scan_flush"
WORK_MARKER = "scan_flush.work"
TIMEOUT_SECONDS = 900

LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
MACROS = ["fakeregfile_128x64", "fakeregfile_64x64"]
BENCH_CHAINS = 8
SCAN_FLOP = re.compile(r"SDFH")
STORAGE = re.compile(r"(DFF|SDF|DHL|DLL)")
BUFFER = re.compile(r"(BUFx|HB\dx)")
INVERTER = re.compile(r"(INVx|CKINVDCx)")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOhHdD][0-9a-fA-FxXzZ_?]+|\d+|\S")


class FlushError(Exception):
    pass


def log(message):
    print(f"scan_flush: {message}", flush=True)


def run(command, cwd, name):
    log(f"running {name}")
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=TIMEOUT_SECONDS)
    except subprocess.TimeoutExpired:
        raise FlushError(f"{name} timed out after {TIMEOUT_SECONDS} s")
    except FileNotFoundError:
        raise FlushError(f"{command[0]} is not installed")
    return result


def statements(path):
    # Split a structural Verilog file into statements of tokens. An escaped name is one token,
    # so a semicolon inside it never ends a statement.
    text = re.sub(r"(^|\s)//[^\n]*", r"\1", path.read_text())
    text = re.sub(r"(^|\s)/\*.*?\*/", r"\1", text, flags=re.DOTALL)
    statement = []
    for token in TOKEN.findall(text):
        if token == ";":
            if statement:
                yield statement
            statement = []
        elif token == "endmodule":
            if statement:
                raise FlushError(f"{path.name}: unterminated statement before endmodule")
            yield [token]
        else:
            statement.append(token)
    if statement:
        raise FlushError(f"{path.name}: text after the last statement")


def bit_range(tokens):
    # Read an optional [msb:lsb] and return the bits from msb down, with what follows
    if tokens and tokens[0] == "[":
        end = tokens.index("]")
        msb, lsb = (int(value) for value in "".join(tokens[1:end]).split(":"))
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step)), tokens[end + 1:]
    return None, tokens


def model_pins(paths):
    # Collect the pin directions of every cell model
    pins = {}
    module = None
    for path in paths:
        for statement in statements(path):
            if statement[0] == "module":
                module = statement[1]
                pins[module] = {}
            elif statement[0] == "endmodule":
                module = None
            elif module is not None and statement[0] in ("input", "output", "inout"):
                _, names = bit_range(statement[1:])
                for name in names:
                    if name != ",":
                        pins[module][name] = statement[0]
    return pins


class Netlist:
    def __init__(self, path, top):
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self.widths = {}
        found = False
        module = None
        for statement in statements(path):
            if statement[0] == "module":
                module = statement[1]
                found |= module == top
            elif statement[0] == "endmodule":
                module = None
            elif module != top:
                continue
            elif statement[0] in ("input", "output", "inout"):
                self.read_port(statement)
            elif statement[0] in ("wire", "supply0", "supply1"):
                continue
            elif statement[0] == "assign":
                equals = statement.index("=")
                self.assigns.append((self.bits(statement[1:equals]), self.bits(statement[equals + 1:])))
            else:
                self.read_instance(statement)
        if not found:
            raise FlushError(f"{path} has no module {top}")

    def read_port(self, statement):
        bits, names = bit_range(statement[1:])
        for name in names:
            if name == ",":
                continue
            self.widths[name] = bits
            for key in ([f"{name}[{bit}]" for bit in bits] if bits else [name]):
                self.ports[key] = statement[0]

    def bits(self, tokens):
        # Turn an expression into one net key a bit, msb first (None for a constant bit)
        if not tokens:
            return []
        if tokens[0] == "{":
            keys = []
            depth = 0
            part = []
            for token in tokens[1:-1]:
                if token == "," and depth == 0:
                    keys += self.bits(part)
                    part = []
                    continue
                depth += (token in "{[") - (token in "}]")
                part.append(token)
            return keys + self.bits(part)
        if "'" in tokens[0]:
            width = int(tokens[0].split("'")[0] or 1)
            return [None] * width
        name = tokens[0]
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return [f"{name}[{tokens[2]}]"]
        if len(tokens) != 1:
            raise FlushError(f"cannot read the expression {' '.join(tokens)}")
        if self.widths.get(name):
            return [f"{name}[{bit}]" for bit in self.widths[name]]
        return [name]

    def read_instance(self, statement):
        if len(statement) < 3 or statement[2] != "(" or statement[-1] != ")":
            raise FlushError(f"cannot read the statement {' '.join(statement[:6])}")
        cell, name = statement[0], statement[1]
        pins = {}
        tokens = statement[3:-1]
        while tokens:
            if tokens[0] == ",":
                tokens = tokens[1:]
                continue
            if tokens[0] != "." or tokens[2] != "(":
                raise FlushError(f"{name}: only named pin connections are read")
            depth = 0
            for end, token in enumerate(tokens[2:], start=2):
                depth += (token == "(") - (token == ")")
                if depth == 0:
                    break
            pins[tokens[1]] = self.bits(tokens[3:end])
            tokens = tokens[end + 1:]
        self.instances[name] = (cell, pins)


def find_drivers(netlist, pins):
    # List the drivers of every net, so that a second driver shows up
    drivers = collections.defaultdict(list)
    for key, direction in netlist.ports.items():
        if direction == "input":
            drivers[key].append(("port", key))
    for target, source in netlist.assigns:
        if len(target) != len(source):
            raise FlushError(f"assign of {len(source)} bits to {len(target)}")
        for target_bit, source_bit in zip(target, source):
            drivers[target_bit].append(("assign", source_bit))
    for name, (cell, connections) in netlist.instances.items():
        for pin, keys in connections.items():
            if pins[cell].get(pin) == "output":
                for key in keys:
                    if key is not None:
                        drivers[key].append(("cell", name, pin))
    return drivers


def single_driver(drivers, key, where):
    found = drivers.get(key, [])
    if len(found) != 1:
        raise FlushError(f"{where}: net {key} has {len(found)} drivers")
    return found[0]


def trace_chain(netlist, drivers, chain):
    # Walk back from scan_out through buffers, inverters and scan flops to scan_in
    key = f"scan_out[{chain}]"
    flops = []
    inverters = 0
    buffers = 0
    seen = set()
    while True:
        if key in seen:
            raise FlushError(f"chain {chain} loops at net {key}")
        seen.add(key)
        driver = single_driver(drivers, key, f"chain {chain}")
        if driver[0] == "port":
            if driver[1] != f"scan_in[{chain}]":
                raise FlushError(f"chain {chain} starts at port {driver[1]}")
            break
        if driver[0] == "assign":
            if driver[1] is None:
                raise FlushError(f"chain {chain} is tied to a constant at net {key}")
            key = driver[1]
            continue
        name, pin = driver[1], driver[2]
        cell, connections = netlist.instances[name]
        if SCAN_FLOP.match(cell) and pin == "QN":
            flops.append(name)
            inverters += 1
            source = connections.get("SI", [None])
        elif BUFFER.match(cell):
            buffers += 1
            source = connections.get("A", [None])
        elif INVERTER.match(cell):
            inverters += 1
            source = connections.get("A", [None])
        else:
            raise FlushError(f"chain {chain} passes through {cell} {name}, pin {pin}")
        if len(source) != 1 or source[0] is None:
            raise FlushError(f"chain {chain}: the input of {name} is unconnected or constant")
        key = source[0]
    flops.reverse()
    return {"flops": flops, "inverting": inverters % 2 == 1, "inverters": inverters - len(flops), "buffers": buffers}


def check_scan_enable(netlist, drivers):
    # Follow every SE pin back through buffers, which must end at scan_en
    reached = collections.Counter()
    for name, (cell, connections) in netlist.instances.items():
        if "SE" not in connections:
            continue
        key = connections["SE"][0]
        seen = set()
        while True:
            if key is None:
                raise FlushError(f"SE of {name} is tied to a constant")
            if key in seen:
                raise FlushError(f"SE of {name} loops at net {key}")
            seen.add(key)
            driver = single_driver(drivers, key, f"SE of {name}")
            if driver[0] == "port" and driver[1] == "scan_en":
                break
            if driver[0] == "assign":
                key = driver[1]
                continue
            if driver[0] == "cell" and BUFFER.match(netlist.instances[driver[1]][0]):
                key = netlist.instances[driver[1]][1]["A"][0]
                continue
            raise FlushError(f"SE of {name} is driven by {driver[1]}, not by scan_en through buffers")
        reached[re.sub(r"_ASAP7.*", "", cell)] += 1
    return reached


def liberty_files(flow_home, vts):
    # Find the SS Liberty file of every cell group and threshold voltage
    library = Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    liberty = []
    for vt in vts:
        for group in LIBERTY_GROUPS:
            found = sorted(library.glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
            if len(found) != 1:
                raise FlushError(f"expected one {group} {vt} SS Liberty file in {library}, found {len(found)}")
            liberty += found
    return liberty


def cell_models(work, flow_home, vts):
    # Write the cells' behaviour from their Liberty functions, and the macros as empty shells
    library = Path(flow_home) / "platforms" / "asap7" / "lib" / "NLDM"
    liberty = liberty_files(flow_home, vts)
    macros = [library / f"{name}.lib" for name in MACROS]
    for path in macros:
        if not path.is_file():
            raise FlushError(f"no Liberty file {path}")

    # Cells whose function Liberty gives as a state table, such as the clock gates, are left out
    reads = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty)
    result = run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr cells.v"], work, "yosys on the cell Liberty")
    if result.returncode != 0:
        print(result.stdout + result.stderr, end="")
        raise FlushError("yosys could not read the cell Liberty")
    reads = " ".join(f"read_liberty -lib {path};" for path in macros)
    result = run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr -blackboxes macros.v"], work, "yosys on the macro Liberty")
    if result.returncode != 0:
        print(result.stdout + result.stderr, end="")
        raise FlushError("yosys could not read the macro Liberty")
    return [work / "cells.v", work / "macros.v", CLOCK_GATE_MODELS]


def add_shells(work, netlist, pins):
    # Give the physical cells (taps, fillers) empty modules, and fail on any other missing cell
    shells = []
    for name, (cell, connections) in netlist.instances.items():
        if cell in pins or cell in shells:
            continue
        if connections:
            raise FlushError(f"no model for {cell} ({name})")
        shells.append(cell)
    path = work / "physical_cells.v"
    path.write_text("".join(f"module {cell};\nendmodule\n" for cell in shells))
    log(f"{len(shells)} physical cell types without pins: {' '.join(shells) or 'none'}")
    return path


def cut_chain(netlist_path, netlist, chains, chain, copy):
    # Tie the SI pin of the middle flop of a chain low in a copy of the netlist
    flops = chains[chain]["flops"]
    name = flops[len(flops) // 2]
    cell = netlist.instances[name][0]
    text = netlist_path.read_text()
    start = re.search(rf"\b{re.escape(cell)}\s+{re.escape(name)}\s*\(", text)
    if start is None:
        raise FlushError(f"cannot find {name} in {netlist_path}")
    end = text.index(";", start.end())
    body, count = re.subn(r"\.SI\s*\([^()]*\)", ".SI(1'b0)", text[start.start():end])
    if count != 1:
        raise FlushError(f"cannot find the SI pin of {name}")
    copy.write_text(text[:start.start()] + body + text[end:])
    log(f"cut chain {chain} at flop {len(flops) // 2} of {len(flops)}, {name}: SI tied low in {copy.name}")


def patterns(chains, length):
    # Give each chain its own pattern, then pad with zeros until the longest chain has shifted it out
    stimulus = {}
    for chain in chains:
        bits = [0] * (8 + chain) + [1] + [0] * 24
        bits += [0, 0, 1, 1] * 6 + [0, 1, 0, 1] * 6
        bits += [1] * (8 + chain) + [0] + [1] * 24
        generator = random.Random(chain + 1)
        bits += [generator.getrandbits(1) for _ in range(64)]
        stimulus[chain] = bits
    cycles = max(len(bits) for bits in stimulus.values()) + length
    for chain in chains:
        stimulus[chain] += [0] * (cycles - len(stimulus[chain]))
    return stimulus, cycles


def build(work, sources, simulator, threads):
    # Build the bench with Verilator (two states, flops start random) or Icarus (four states, flops start unknown)
    started = time.monotonic()
    if simulator == "verilator":
        objects = work / "obj"
        command = ["verilator", "--binary", "-j", str(threads), "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "--top-module", "scan_flush_tb", "-Mdir", str(objects), "-o", "scan_flush_sim"]
        runner = [str(objects / "scan_flush_sim"), "+verilator+rand+reset+2", "+verilator+seed+7"]
    else:
        command = ["iverilog", "-g2012", "-o", "scan_flush.vvp", "-s", "scan_flush_tb"]
        runner = ["vvp", "-n", "scan_flush.vvp"]
    result = run(command + [str(path) for path in sources] + [str(BENCH)], work, simulator)
    (work / "build.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print("\n".join((result.stdout + result.stderr).splitlines()[-30:]))
        raise FlushError("the bench does not compile (build.log)")
    warnings = len(re.findall(r"warning", result.stdout + result.stderr, flags=re.IGNORECASE))
    log(f"built the bench in {time.monotonic() - started:.0f} s, {warnings} warnings in build.log")
    return runner


def simulate(work, runner, stimulus, cycles):
    # Write one word a cycle, bit i for chain i
    lines = [str(cycles)]
    for cycle in range(cycles):
        lines.append(f"{sum(bits[cycle] << chain for chain, bits in stimulus.items()):02x}")
    (work / "stimulus.hex").write_text("\n".join(lines) + "\n")

    # Run the bench and read back one word a cycle
    response_path = work / "response.txt"
    if response_path.exists():
        response_path.unlink()
    started = time.monotonic()
    result = run(runner + ["+stimulus=stimulus.hex", "+response=response.txt"], work, "the bench")
    print(result.stdout + result.stderr, end="", flush=True)
    if result.returncode != 0:
        raise FlushError(f"the bench exited with {result.returncode}")
    if f"SCAN DONE {cycles}" not in result.stdout.splitlines():
        raise FlushError("the bench did not finish")
    log(f"simulated in {time.monotonic() - started:.0f} s")
    response = response_path.read_text().split() if response_path.is_file() else []
    if len(response) != cycles or not all(re.fullmatch(r"[01xz]{%d}" % BENCH_CHAINS, word) for word in response):
        raise FlushError("response.txt does not hold one word of scan_out a cycle")
    return [word[::-1] for word in response]


def compare(chains, stimulus, cycles, response):
    # Expect each pattern back after exactly the chain's length, inverted for an odd count
    failing = []
    for chain, trace in chains.items():
        length = len(trace["flops"])
        flip = int(trace["inverting"])
        mismatches = [cycle for cycle in range(length, cycles)
                      if response[cycle][chain] != str(stimulus[chain][cycle - length] ^ flip)]
        if mismatches:
            failing.append(chain)
            first = mismatches[0]
            expected = stimulus[chain][first - length] ^ flip
            log(f"chain {chain}: FAIL, {len(mismatches)} of {cycles - length} bits wrong, first at cycle {first} "
                f"(bit {first - length} of the pattern, scan_out is {response[first][chain]}, not {expected})")
        else:
            log(f"chain {chain}: pass, {cycles - length} bits back after {length} cycles")
    return failing


def flush(arguments, work):
    netlist_path = arguments.netlist.resolve()
    if not netlist_path.is_file():
        raise FlushError(f"no netlist {netlist_path}")
    if not BENCH.is_file() or not CLOCK_GATE_MODELS.is_file():
        raise FlushError("missing bench or clock gate model under tests/scan")
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise FlushError("FLOW_HOME is not set")

    # Generate the cell models and read the netlist
    models = cell_models(work, flow_home, arguments.vt)
    pins = model_pins(models)
    log(f"{len(pins)} cell models")
    log(f"reading {netlist_path}")
    netlist = Netlist(netlist_path, arguments.top)
    log(f"{len(netlist.instances)} instances, {len(netlist.ports)} port bits")
    shells = add_shells(work, netlist, pins)
    drivers = find_drivers(netlist, pins)

    # Trace the chains and the scan enable
    count = len(netlist.widths.get("scan_in") or [])
    if count != len(netlist.widths.get("scan_out") or []) or count == 0:
        raise FlushError("scan_in and scan_out differ in width or are missing")
    if arguments.chains is not None and count != arguments.chains:
        raise FlushError(f"the netlist has {count} chains, not {arguments.chains}")
    if count != BENCH_CHAINS:
        raise FlushError(f"the bench drives {BENCH_CHAINS} chains, the netlist has {count}")
    chains = {chain: trace_chain(netlist, drivers, chain) for chain in range(count)}
    for chain, trace in chains.items():
        polarity = "inverting" if trace["inverting"] else "not inverting"
        log(f"chain {chain}: {len(trace['flops'])} flops, {trace['inverters']} inverters, "
            f"{trace['buffers']} buffers, {polarity}")
    storage = sum(1 for cell, _ in netlist.instances.values() if STORAGE.match(cell))
    chained = sum(len(trace["flops"]) for trace in chains.values())
    if len({name for trace in chains.values() for name in trace["flops"]}) != chained:
        raise FlushError("a flop is on two chains")
    if chained != storage:
        raise FlushError(f"{storage - chained} of {storage} flops and latches are on no chain")
    log(f"all {storage} flops are on the chains")
    reached = check_scan_enable(netlist, drivers)
    log("scan_en reaches every SE pin: " + ", ".join(f"{count} {cell}" for cell, count in sorted(reached.items())))

    # Cut a chain in a copy, if asked
    if arguments.cut_chain is not None:
        if arguments.cut_chain not in chains:
            raise FlushError(f"no chain {arguments.cut_chain}")
        copy = work / "cut_netlist.v"
        cut_chain(netlist_path, netlist, chains, arguments.cut_chain, copy)
        netlist_path = copy

    # Shift the patterns through all chains at once
    longest = max(len(trace["flops"]) for trace in chains.values())
    stimulus, cycles = patterns(chains, longest)
    runner = build(work, models + [shells, netlist_path], arguments.simulator, arguments.threads)
    log(f"shifting {cycles} cycles at 5 ns")
    response = simulate(work, runner, stimulus, cycles)
    return compare(chains, stimulus, cycles, response)


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a gate-level netlist.")
    parser.add_argument("netlist", type=Path, nargs="?", default=DEFAULT_NETLIST)
    parser.add_argument("--top", default="pyramid_scaler")
    parser.add_argument("--chains", type=int, help="fail unless the netlist has this many chains")
    parser.add_argument("--vt", nargs="+", default=["LVT", "SLVT"], help="threshold voltages of the cells in use")
    parser.add_argument("--work", type=Path, default=DEFAULT_WORK, help="scratch folder, emptied first")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--simulator", choices=["icarus", "verilator"], default="icarus")
    parser.add_argument("--cut-chain", type=int, metavar="CHAIN", help="tie one SI pin of this chain low in a copy")
    parser.add_argument("--expect-fail", type=int, action="append", default=[], metavar="CHAIN",
                        help="pass only if exactly these chains fail")
    arguments = parser.parse_args()

    # Empty the scratch folder, but only one that a flush made
    started = time.monotonic()
    work = arguments.work.resolve()
    if work.exists():
        if any(work.iterdir()) and not (work / WORK_MARKER).is_file():
            log(f"FAIL, {work} is not empty and was not made by a flush")
            return 1
        shutil.rmtree(work)
    work.mkdir(parents=True)
    (work / WORK_MARKER).write_text("")
    try:
        failing = flush(arguments, work)
    except FlushError as error:
        log(f"FAIL, {error}")
        return 1
    elapsed = time.monotonic() - started

    # Judge the result against the expectation
    expected = sorted(set(arguments.expect_fail))
    if failing != expected:
        log(f"FAIL (failing chains {failing or 'none'}, expected {expected or 'none'}) in {elapsed:.0f} s")
        return 1
    if expected:
        log(f"PASS, chains {expected} failed as expected, in {elapsed:.0f} s")
    else:
        log(f"PASS, every chain flushed, in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
