#!/usr/bin/env python3
# Reset four-state check

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

from scan_flush import FlushError, liberty_files

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "xcheck" / "xcheck_tb.sv"
MODELS = ROOT / "tb" / "models"
TIMEOUT_SECONDS = 600

CLOCK_GATE = "ICGx1_ASAP7_75t_L"
CLOCK_GATE_CELL = re.compile(r"^\s*cell\s*\(\s*(ICG\w+)\s*\)", re.MULTILINE)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)


def run(command, cwd, name=None):
    print(f"xcheck: running {name or command[0]}", flush=True)
    return subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=TIMEOUT_SECONDS)


def prepare_rtl(work, patch):
    # Copy the RTL, so that a patch never touches the tree
    rtl = work / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)
    if patch is not None:
        with open(patch) as handle:
            result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(work)],
                                    stdin=handle, capture_output=True, text=True, timeout=TIMEOUT_SECONDS)
        print(result.stdout, end="", flush=True)
        if result.returncode != 0:
            print(result.stderr, end="")
            print(f"xcheck: patch {patch} does not apply")
            return None

    # Compile the design with the macro and cell models, packages first
    design = sorted(rtl.glob("*.sv"), key=lambda path: (not path.stem.endswith("_pkg"), path.name))
    models = sorted(MODELS.glob("*.sv"))
    if not design or not models or not BENCH.is_file():
        print("xcheck: missing RTL, models or bench")
        return None
    print(f"xcheck: compiling {len(design)} RTL files and {len(models)} models", flush=True)
    return design + models


def count_changes(original, edited):
    # Count the lines that differ, and any added or removed at the end
    with open(original) as first, open(edited) as second:
        old, new = first.readlines(), second.readlines()
    return sum(a != b for a, b in zip(old, new)) + abs(len(old) - len(new))


def clock_gate_wrappers(work, liberty, defined):
    # Give every other clock gate of the kit the function of the ICGx1 model
    names = set()
    for path in liberty:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            names.update(CLOCK_GATE_CELL.findall(handle.read()))
    text = []
    for name in sorted(names - defined):
        text.append(f"module {name} (CLK, ENA, SE, GCLK);\n"
                    f"  input CLK, ENA, SE;\n  output GCLK;\n"
                    f"  {CLOCK_GATE} gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n")
    path = work / "clock_gates.v"
    path.write_text("".join(text))
    return path, len(text)


def prepare_netlist(work, netlist, edit, vts):
    # Copy the netlist through the edit, if one is given
    if edit is not None:
        copy = work / "netlist.v"
        print(f"xcheck: editing a copy of {netlist.name} with {edit.name}", flush=True)
        result = run([sys.executable, str(edit), str(netlist), str(copy)], work, edit.name)
        print(result.stdout, end="")
        print(result.stderr, end="", flush=True)
        if result.returncode != 0 or not copy.is_file():
            print(f"xcheck: edit {edit} failed")
            return None
        changes = count_changes(netlist, copy)
        if changes == 0:
            print(f"xcheck: edit {edit} changed nothing")
            return None
        print(f"xcheck: the edit changed {changes} line{'s' if changes > 1 else ''}", flush=True)
        netlist = copy

    # Model the standard cells from their Liberty functions, without the clock gates' state tables
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        print("xcheck: FLOW_HOME is not set")
        return None
    try:
        liberty = liberty_files(flow_home, vts)
    except FlushError as error:
        print(f"xcheck: {error}")
        return None
    reads = " ".join(f"read_liberty -ignore_miss_func {path};" for path in liberty)
    result = run(["yosys", "-q", "-p", f"{reads} write_verilog -noattr cells.v"], work)
    if result.returncode != 0:
        print(result.stdout + result.stderr, end="")
        print("xcheck: yosys could not read the cell Liberty")
        return None
    cells = work / "cells.v"
    if re.search(r"\binitial\b", cells.read_text()):
        print("xcheck: the cell models give their flops initial values, which would hide unreset ones")
        return None

    # Take the macros and ICGx1 from the bench models, which yosys must not have modelled too
    models = sorted(MODELS.glob("*.sv"))
    if not models or not BENCH.is_file():
        print("xcheck: missing models or bench")
        return None
    defined = {name for path in models for name in MODULE.findall(path.read_text())}
    if CLOCK_GATE not in defined:
        print(f"xcheck: no {CLOCK_GATE} model in {MODELS}")
        return None
    cell_names = set(MODULE.findall(cells.read_text()))
    twice = sorted(cell_names & defined)
    if twice:
        print(f"xcheck: yosys also modelled {', '.join(twice)}")
        return None
    wrappers, count = clock_gate_wrappers(work, liberty, defined | cell_names)
    print(f"xcheck: compiling {netlist.name} with {len(cell_names)} {' '.join(vts)} cell models, "
          f"{count} clock gates as {CLOCK_GATE} and {len(models)} models", flush=True)
    return [cells, wrappers] + models + [netlist]


def simulate(work, sources, defines):
    # Compile the bench and run it
    if sources is None:
        return "error", set()
    image = work / "xcheck.vvp"
    options = [f"-D{name}" for name in defines]
    sources = sources + [BENCH]
    result = run(["iverilog", "-g2012"] + options + ["-o", "xcheck.vvp", "-s", "xcheck_tb"]
                 + [str(path) for path in sources], work)
    print(result.stdout, end="")
    print(result.stderr, end="", flush=True)
    if result.returncode != 0:
        print("xcheck: compilation failed")
        return "error", set()

    # Run the bench and read its verdict
    result = run(["vvp", "-n", image.name], work)
    print(result.stdout, end="")
    print(result.stderr, end="", flush=True)
    lines = result.stdout.splitlines()
    if result.returncode != 0:
        print(f"xcheck: simulator exited with {result.returncode}")
        return "error", set()
    unknown = {line.split(": ")[1].split()[0] for line in lines if line.startswith("XCHECK cycle")}
    if "XCHECK PASS" in lines:
        return "pass", unknown
    if any(line.startswith("XCHECK FAIL") for line in lines):
        return "fail", unknown
    print("xcheck: no verdict in the simulator output")
    return "error", unknown


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    parser.add_argument("--patch", type=Path, help="apply this patch to a copy of the RTL first")
    parser.add_argument("--netlist", type=Path, help="check this gate-level netlist instead of the RTL")
    parser.add_argument("--netlist-edit", type=Path, metavar="SCRIPT",
                        help="with --netlist, write an edited copy with this Python script (SCRIPT NETLIST COPY) first")
    parser.add_argument("--vt", nargs="+", default=["LVT", "SLVT", "RVT"],
                        help="with --netlist, threshold voltages of the cells in use")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if the check finds unknown outputs")
    parser.add_argument("--expect-unknown", action="append", default=[], metavar="PORT",
                        help="with --expect-fail, pass only if this port is among the unknown outputs")
    parser.add_argument("--keep", type=Path, help="work in this folder and keep it")
    arguments = parser.parse_args()

    patch = arguments.patch.resolve() if arguments.patch else None
    if patch is not None and not patch.is_file():
        print(f"xcheck: no patch {patch}")
        return 1
    netlist = arguments.netlist.resolve() if arguments.netlist else None
    edit = arguments.netlist_edit.resolve() if arguments.netlist_edit else None
    if netlist is not None and patch is not None:
        print("xcheck: --patch applies to the RTL, not to a netlist")
        return 1
    if edit is not None and netlist is None:
        print("xcheck: --netlist-edit needs --netlist")
        return 1
    if netlist is not None and not netlist.is_file():
        print(f"xcheck: no netlist {netlist}")
        return 1
    if edit is not None and not edit.is_file():
        print(f"xcheck: no edit script {edit}")
        return 1

    # Choose the design under test
    def check(work):
        if netlist is None:
            return simulate(work, prepare_rtl(work, patch), [])
        return simulate(work, prepare_netlist(work, netlist, edit, arguments.vt), ["NETLIST"])

    try:
        if arguments.keep:
            work = arguments.keep.resolve()
            if work.exists():
                shutil.rmtree(work)
            work.mkdir(parents=True)
            verdict, unknown = check(work)
        else:
            with tempfile.TemporaryDirectory(prefix="xcheck_") as folder:
                verdict, unknown = check(Path(folder))
    except subprocess.TimeoutExpired as timeout:
        print(f"xcheck: {timeout.cmd[0]} timed out after {TIMEOUT_SECONDS} s")
        verdict, unknown = "error", set()

    # Judge the verdict against the expectation
    expected = "fail" if arguments.expect_fail or arguments.expect_unknown else "pass"
    if verdict != expected:
        print(f"xcheck: FAIL (check result {verdict}, expected {expected})")
        return 1
    missing = sorted(set(arguments.expect_unknown) - unknown)
    if missing:
        print(f"xcheck: FAIL (expected unknown {', '.join(missing)}, found {', '.join(sorted(unknown))})")
        return 1
    if expected == "fail":
        print(f"xcheck: PASS, the check failed as expected on {', '.join(sorted(unknown))}")
    else:
        print("xcheck: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
