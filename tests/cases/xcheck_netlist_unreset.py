#!/usr/bin/env python3
# Unreset stat_tuser in a netlist copy

import re
import sys
from pathlib import Path

PORT = "stat_tuser[0]"
RESET_PREFIX = "\\u_reset."
INSTANCE = re.compile(r"^ (\w+) (\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
PASS_CELL = re.compile(r"(BUFx|HB\dx|INVx|CKINVDCx)")
INVERTER = re.compile(r"(INVx|CKINVDCx)")


def fail(message):
    print(f"unreset edit: {message}")
    sys.exit(1)


def read_instances(text):
    # Map every net to the instance pin that drives it
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2)
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        for pin in ("Y", "QN"):
            if pin in pins:
                drivers[pins[pin]] = (cell, name, pins, match)
    return drivers


def trace(drivers, net):
    # Walk back through buffers and inverters, counting the inversions
    inversions = 0
    while net in drivers:
        cell, name, pins, match = drivers[net]
        if not PASS_CELL.match(cell):
            return drivers[net], inversions
        inversions += bool(INVERTER.match(cell))
        net = pins["A"]
    return None, inversions


def main():
    if len(sys.argv) != 3:
        fail("usage: xcheck_netlist_unreset.py NETLIST COPY")
    text = Path(sys.argv[1]).read_text()
    drivers = read_instances(text)

    # Find the register behind the port
    register, _ = trace(drivers, PORT)
    if register is None or not register[0].startswith("SDF"):
        fail(f"{PORT} is not driven by a scan flop")
    cell, flop, pins, _ = register

    # Find the reset input of the gate in front of its D pin
    gate_cell, gate, gate_pins, gate_match = drivers.get(pins["D"], (None, None, {}, None))
    found = []
    for pin, net in gate_pins.items():
        if pin == "Y":
            continue
        source, inversions = trace(drivers, net)
        if source is not None and source[1].startswith(RESET_PREFIX):
            found.append((pin, net, inversions))
    if len(found) != 1:
        fail(f"expected one reset input on {gate_cell} {gate} in front of {flop}, found {len(found)}")
    pin, net, inversions = found[0]

    # Tie that input to its value out of reset, which is 1 at the reset flop's QN and flips at each inverter
    idle = "1'b1" if inversions % 2 == 0 else "1'b0"
    body, count = re.subn(rf"\.{pin}\({re.escape(net)}\s*\)", f".{pin}({idle})", gate_match.group(0))
    if count != 1:
        fail(f"cannot tie pin {pin} of {gate}")
    Path(sys.argv[2]).write_text(text[:gate_match.start()] + body + text[gate_match.end():])
    print(f"unreset edit: {flop} keeps no reset, pin {pin} of {gate_cell} {gate} tied to {idle} instead of {net}")


if __name__ == "__main__":
    main()
