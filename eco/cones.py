#!/usr/bin/env python3
# Register fan-in cones for a functional ECO

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

# Cells that end a cone: registers, clock gates, latches and macros
BOUNDARY = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeregfile|fakeram)")


class ConeError(Exception):
    pass


def log(message):
    print(f"cones: {message}", flush=True)


def pin_directions(lef_paths):
    directions = {}
    macro = None
    pin = None
    for path in lef_paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
                pin = None
    return directions


def read_netlist(netlist, work):
    # Let Yosys parse the netlist, which leaves the kit's cells as unknown modules
    work.mkdir(parents=True, exist_ok=True)
    json_path = work / "netlist.json"
    script = f"read_verilog {netlist}; write_json {json_path}"
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        raise ConeError(f"yosys could not read {netlist}: {result.stderr.strip()[-400:]}")
    modules = json.loads(json_path.read_text())["modules"]
    if "pyramid_scaler" not in modules:
        raise ConeError(f"{netlist} has no module pyramid_scaler")
    return modules["pyramid_scaler"]


def register_name(cell_name):
    # Drop the suffix that Yosys gives a mapped flop, for example $_SDFFE_PP0P_
    return re.sub(r"\$_[A-Z0-9_]+_$", "", cell_name)


def main():
    parser = argparse.ArgumentParser(description="Write the fan-in cones of registers as a Tcl list.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--lef", type=Path, nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="register names without the mapping suffix")
    parser.add_argument("--prefix", default="eco", help="prefix of the new cell and net names")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    directions = pin_directions(arguments.lef)
    log(f"pin directions of {len(directions)} cells")
    module = read_netlist(arguments.netlist, arguments.work)
    cells = module["cells"]
    log(f"{len(cells)} cells in {arguments.netlist}")

    # Name each bit, and find its driver
    names = {}
    for name, net in module["netnames"].items():
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and (bit not in names or net.get("hide_varname", 0) == 0):
                width = len(net["bits"])
                names[bit] = name if width == 1 else f"{name}[{index + net.get('offset', 0)}]"
    drivers = {}
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                drivers[bit] = ("port", name if len(port["bits"]) == 1 else f"{name}[{index}]", None)
    for name, cell in cells.items():
        pins = directions.get(cell["type"])
        if pins is None:
            raise ConeError(f"no LEF pin directions for {cell['type']} ({name})")
        for pin, bits in cell["connections"].items():
            # Take a bus pin's direction from its first bit
            if pin not in pins and f"{pin}[0]" in pins:
                pins[pin] = pins[f"{pin}[0]"]
            if pin not in pins:
                raise ConeError(f"{cell['type']} has no pin {pin} in its LEF ({name})")
            if pins[pin] == "output":
                for bit in bits:
                    drivers[bit] = ("cell", name, pin)

    # Walk back from each register's D pin to registers, ports and constants
    by_register = {}
    for name, cell in cells.items():
        if cell["type"].startswith("DFF"):
            by_register.setdefault(register_name(name), []).append(name)
    registers = []
    for wanted in arguments.registers:
        found = by_register.get(wanted, [])
        if len(found) != 1:
            raise ConeError(f"register {wanted} matches {len(found)} flops in the netlist")
        registers.append(found[0])

    cone_cells = []
    inputs = {}
    seen = set()
    for register in registers:
        stack = list(cells[register]["connections"]["D"])
        while stack:
            bit = stack.pop()
            if bit in ("0", "1"):
                raise ConeError(f"constant {bit} in the cone of {register}; expected a tie cell")
            if bit in seen:
                continue
            seen.add(bit)
            kind, name, pin = drivers.get(bit, (None, None, None))
            if kind is None:
                raise ConeError(f"bit {names.get(bit, bit)} in the cone of {register} has no driver")
            if kind == "port":
                inputs[bit] = ("port", name, "")
                continue
            cell = cells[name]
            if BOUNDARY.match(cell["type"]):
                inputs[bit] = ("register", register_name(name), pin)
                continue
            if name not in cone_cells:
                cone_cells.append(name)
            for cell_pin, bits in cell["connections"].items():
                if directions[cell["type"]][cell_pin] == "input":
                    stack.extend(bits)
    log(f"{len(registers)} registers, {len(cone_cells)} cone cells, {len(inputs)} cone inputs")

    # Write the cones as Tcl lists
    prefix = arguments.prefix
    lines = [f"# Generated by eco/cones.py from {arguments.netlist}, do not edit", ""]
    lines.append("set eco_registers {")
    for register in registers:
        cell = cells[register]
        d_bit = cell["connections"]["D"][0]
        q_bit = cell["connections"]["QN"][0]
        kind, clock, _ = drivers.get(cell["connections"]["CLK"][0], (None, None, None))
        if kind is None:
            raise ConeError(f"the clock of {register} has no driver")
        lines.append(f"  {{{{{register}}} {cell['type']} {prefix}_n{d_bit} {prefix}_n{q_bit} {{{clock}}}}}")
    lines.append("}")
    lines.append("set eco_cells {")
    for index, name in enumerate(cone_cells):
        cell = cells[name]
        connections = " ".join(f"{pin} {prefix}_n{bits[0]}" for pin, bits in sorted(cell["connections"].items()))
        lines.append(f"  {{{prefix}_g{index} {cell['type']} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_inputs {")
    for bit, (kind, name, pin) in sorted(inputs.items()):
        lines.append(f"  {{{prefix}_n{bit} {kind} {{{name}}} {pin}}}")
    lines.append("}")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    log(f"wrote {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except ConeError as error:
        print(f"cones: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
