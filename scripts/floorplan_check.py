#!/usr/bin/env python3
"""Floorplan and scan check of a placed design against the flow's settings."""

import argparse
import collections
import fnmatch
import re

from register_fanout import REGISTER_COLUMNS
from tables import fail, number, read_keys, read_settings, read_table
from utilization import CELL_COLUMNS

PIN_COLUMNS = ["name", "direction", "type", "layer", "xmin", "ymin", "xmax", "ymax"]
CHAIN_COLUMNS = ["chain", "position", "kind", "name"]
ROW_COLUMNS = ["name", "xmin", "ymin", "xmax", "ymax"]
SETTINGS = ["CORE_WIDTH_UM", "CORE_HEIGHT_UM", "MACRO_CHANNEL_UM", "MACRO_HALO_UM", "MACRO_MASTERS",
            "PIN_LAYER", "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MAX_SUPPLY_LAYER", "SCAN_CHAINS"]

GROUPS = ["in", "ref", "pyr", "ren0", "ren1", "stat", "core", "scan"]
FIELDS = ["tdata", "tuser", "tkeep", "tlast", "tvalid", "tready", "clk", "rst_n", "en", "in", "out"]

# Macro pairs from west to east, left one first
PAIRS = [
    ("octave 1", "*u_octave1?*u_store_even?*", "*u_octave1?*u_store_odd?*"),
    ("window store", "*u_motion?*u_store_even?*", "*u_motion?*u_store_odd?*"),
    ("octave 2 and 3", "*u_octave2?*u_store?*", "*u_octave3?*u_store?*"),
    ("trim 0", "*u_trim0?*u_store_even?*", "*u_trim0?*u_store_odd?*"),
    ("trim 1", "*u_trim1?*u_store_even?*", "*u_trim1?*u_store_odd?*"),
]

# Pin groups above each pair
PAIR_GROUPS = ["in", "ref", "pyr", "ren0", "ren1"]

# Outline fixed at RTL freeze, and the utilization that it gave the frozen netlist
FROZEN_CORE_UM = (196.56, 98.28)
START_UTILIZATION = 0.54

# Most that scan, repair and clones may add to the floorplan's utilization
GROWTH = 0.14
TOLERANCE = 0.005


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, message):
        if not condition:
            self.failures.append(message)
            print(f"  fail: {message}")
        return condition


def layer_number(name, where):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        fail(f"{where}: {name!r} is no metal layer")
    return int(match[1])


def port_key(name):
    match = re.fullmatch(r"([a-z0-9]+)_([a-z_]+?)(?:\[(\d+)\])?", name)
    if not match or match[1] not in GROUPS or match[2] not in FIELDS:
        fail(f"port {name} is in no known group")
    return GROUPS.index(match[1]), FIELDS.index(match[2]), int(match[3] or 0)


def check_settings(check, settings):
    print("settings")
    outline = (float(settings["CORE_WIDTH_UM"]), float(settings["CORE_HEIGHT_UM"]))
    check.expect(outline == FROZEN_CORE_UM, f"core set to {outline[0]:g} x {outline[1]:g} um, not the frozen outline")
    check.expect(settings["PIN_LAYER"] == "M5", f"pins on {settings['PIN_LAYER']}, not M5")
    check.expect(layer_number(settings["MIN_ROUTING_LAYER"], "MIN_ROUTING_LAYER") >= 1, "signals below M1")
    check.expect(settings["MAX_ROUTING_LAYER"] == "M7", f"signals up to {settings['MAX_ROUTING_LAYER']}, not M7")
    check.expect(settings["MAX_SUPPLY_LAYER"] == "M9", f"supply up to {settings['MAX_SUPPLY_LAYER']}, not M9")
    check.expect(int(settings["SCAN_CHAINS"]) == 8, f"{settings['SCAN_CHAINS']} scan chains, not 8")


def check_outline(check, keys, settings):
    print("outline and utilization")
    die = [number(value, "die") for value in keys["die"].split()]
    core = [number(value, "core") for value in keys["core"].split()]
    width, height = core[2] - core[0], core[3] - core[1]
    print(f"  core {width:.2f} x {height:.2f} um")
    check.expect(abs(width - FROZEN_CORE_UM[0]) < 0.001 and abs(height - FROZEN_CORE_UM[1]) < 0.001,
                 f"core is {width:.2f} x {height:.2f} um, not the frozen {FROZEN_CORE_UM[0]:g} x {FROZEN_CORE_UM[1]:g} um")
    check.expect(die[2] - die[0] > die[3] - die[1], "the long edge is not north")
    core_area = width * height
    utilization = (number(keys["cell_area_um2"], "cell_area_um2") + number(keys["macro_area_um2"], "macro_area_um2")) / core_area
    target = START_UTILIZATION
    print(f"  utilization {100 * utilization:.1f} %, floorplan target {100 * target:.0f} %")
    check.expect(target - TOLERANCE <= utilization <= target + GROWTH,
                 f"utilization {100 * utilization:.1f} % outside {100 * (target - TOLERANCE):.1f} to {100 * (target + GROWTH):.0f} %")
    return die, core


def check_macros(check, cells, rows, legalized, core, settings):
    print("macros")
    macros = [cell for cell in cells if cell["block"] == "1"]
    check.expect(len(macros) == 10, f"{len(macros)} macros, not 10")
    for cell in macros:
        check.expect(fnmatch.fnmatch(cell["master"], settings["MACRO_MASTERS"]), f"{cell['name']} is a {cell['master']}")
    channel = float(settings["MACRO_CHANNEL_UM"])
    halo = float(settings["MACRO_HALO_UM"])
    previous_east = None
    for unit, left_pattern, right_pattern in PAIRS:
        pair = []
        for pattern in (left_pattern, right_pattern):
            found = [cell for cell in macros if fnmatch.fnmatch(cell["name"], pattern)]
            if not check.expect(len(found) == 1, f"{pattern} matches {len(found)} macros"):
                return
            pair.append(found[0])
        left, right = pair
        check.expect(left["orient"] == "MY", f"{unit}: left macro {left['name']} is {left['orient']}, not MY")
        check.expect(right["orient"] == "R0", f"{unit}: right macro {right['name']} is {right['orient']}, not R0")
        left_east = float(left["x"]) + float(left["width"])
        gap = float(right["x"]) - left_east
        check.expect(abs(gap - channel) < 0.001, f"{unit}: channel {gap:.3f} um, not {channel:g}")
        for cell in pair:
            check.expect(abs(float(cell["y"]) - core[1]) < 0.001, f"{cell['name']} is not flush with the core's south edge")
            check.expect(cell["status"] in ("FIRM", "LOCKED"), f"{cell['name']} is {cell['status']}")
        if previous_east is not None:
            check.expect(float(left["x"]) >= previous_east + 2 * halo, f"{unit} is not east of the pair before it")
        previous_east = float(right["x"]) + float(right["width"])
        print(f"  {unit:15s} {left['orient']} at {float(left['x']):7.2f}, {right['orient']} at {float(right['x']):7.2f} um")

    print("keep-outs")
    boxes = []
    for cell in macros:
        x, y = float(cell["x"]), float(cell["y"])
        boxes.append((x - halo, y - halo, x + float(cell["width"]) + halo, y + float(cell["height"]) + halo, cell["name"]))

    def inside(x, y, x2, y2):
        return [name for bx, by, bx2, by2, name in boxes
                if x < bx2 - 0.001 and x2 > bx + 0.001 and y < by2 - 0.001 and y2 > by + 0.001]

    crossing = [row["name"] for row in rows if inside(*(float(row[key]) for key in ("xmin", "ymin", "xmax", "ymax")))]
    check.expect(rows, "no rows in the dump")
    check.expect(not crossing, f"{len(crossing)} rows reach into a macro's {halo:g} um keep-out")
    if not legalized:
        print(f"  no row within {halo:g} um of a macro; cells are not legalized yet")
        return macros
    intruders = collections.Counter()
    for cell in cells:
        if cell["block"] == "1":
            continue
        x, y = float(cell["x"]), float(cell["y"])
        for name in inside(x, y, x + float(cell["width"]), y + float(cell["height"])):
            intruders[name] += 1
    for name, count in intruders.items():
        check.expect(False, f"{count} cells inside the {halo:g} um keep-out of {name}")
    if not intruders and not crossing:
        print(f"  no row or cell within {halo:g} um of a macro")
    return macros


def check_pins(check, pins, die, macros, settings):
    print("pins")
    signal = [pin for pin in pins if pin["type"] not in ("POWER", "GROUND")]
    supply = [pin for pin in pins if pin["type"] in ("POWER", "GROUND")]
    check.expect(len(signal) > 0, "no signal pins")
    top = layer_number(settings["MAX_ROUTING_LAYER"], "MAX_ROUTING_LAYER")
    for pin in signal:
        check.expect(float(pin["ymax"]) >= die[3] - 0.001, f"{pin['name']} is not on the north edge")
        check.expect(pin["layer"] == settings["PIN_LAYER"], f"{pin['name']} is on {pin['layer']}")
        check.expect(layer_number(pin["layer"], pin["name"]) <= top, f"{pin['name']} is above {settings['MAX_ROUTING_LAYER']}")
    for pin in supply:
        check.expect(pin["layer"] == settings["MAX_SUPPLY_LAYER"], f"supply pin {pin['name']} on {pin['layer']}")
    check.expect({pin["name"] for pin in supply} >= {"VDD", "VSS"}, "no VDD and VSS pins")

    placed = sorted(signal, key=lambda pin: float(pin["xmin"]))
    wanted = sorted(signal, key=lambda pin: port_key(pin["name"]))
    misplaced = [(one["name"], other["name"]) for one, other in zip(placed, wanted) if one["name"] != other["name"]]
    if check.expect(not misplaced, f"{len(misplaced)} pins out of order, first {misplaced[:1]}"):
        print(f"  {len(signal)} pins in order from {wanted[0]['name']} to {wanted[-1]['name']}")

    for group, (unit, left_pattern, right_pattern) in zip(PAIR_GROUPS, PAIRS):
        xs = [float(pin["xmin"]) for pin in signal if port_key(pin["name"])[0] == GROUPS.index(group)]
        pair = [cell for cell in macros if fnmatch.fnmatch(cell["name"], left_pattern) or fnmatch.fnmatch(cell["name"], right_pattern)]
        if not xs or len(pair) != 2:
            check.expect(False, f"no pins or macros for {group}")
            continue
        west = min(float(cell["x"]) for cell in pair)
        east = max(float(cell["x"]) + float(cell["width"]) for cell in pair)
        middle = (min(xs) + max(xs)) / 2
        check.expect(west <= middle <= east, f"{group} pins centered at {middle:.1f} um, not above {unit} ({west:.1f} to {east:.1f})")


def check_chains(check, chains, cells, settings):
    print("scan chains")
    count = int(settings["SCAN_CHAINS"])
    flops = {cell["name"] for cell in cells if cell["master"].startswith("SDFH")}
    others = [cell["name"] for cell in cells if re.match(r"^(DFF|DHL|DLL)", cell["master"])]
    check.expect(not others, f"{len(others)} flops without scan, first {others[:1]}")
    members = collections.defaultdict(list)
    ends = {}
    for row in chains:
        chain = int(number(row["chain"], "chain"))
        if row["kind"] == "flop":
            members[chain].append(row["name"])
        elif row["kind"] == "port":
            ends[chain] = row["name"]
        else:
            check.expect(False, f"chain {chain} breaks at position {row['position']}: {row['name']}")
    check.expect(sorted(members) == list(range(count)), f"chains {sorted(members)}, not 0 to {count - 1}")
    for chain in range(count):
        check.expect(ends.get(chain) == f"scan_out[{chain}]", f"chain {chain} ends at {ends.get(chain)}")
        print(f"  chain {chain}: {len(members[chain])} flops to {ends.get(chain)}")
    seen = collections.Counter(name for names in members.values() for name in names)
    twice = [name for name, times in seen.items() if times > 1]
    missing = flops - set(seen)
    check.expect(not twice, f"{len(twice)} flops in more than one chain")
    check.expect(not missing, f"{len(missing)} of {len(flops)} scan flops in no chain")
    check.expect(flops, "no scan flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", help="folder with the design dump of reports.tcl")
    parser.add_argument("--settings", required=True, help="the flow's config.mk")
    args = parser.parse_args()
    settings = read_settings(args.settings, SETTINGS)
    keys = read_keys(f"{args.reports}/design.tsv")
    cells = read_table(f"{args.reports}/cells.tsv", CELL_COLUMNS)
    pins = read_table(f"{args.reports}/pins.tsv", PIN_COLUMNS)
    chains = read_table(f"{args.reports}/chains.tsv", CHAIN_COLUMNS)
    rows = read_table(f"{args.reports}/rows.tsv", ROW_COLUMNS)
    read_table(f"{args.reports}/registers.tsv", REGISTER_COLUMNS)

    check = Check()
    check_settings(check, settings)
    die, core = check_outline(check, keys, settings)
    legalized = keys.get("legalized") == "1"
    macros = check_macros(check, cells, rows, legalized, core, settings) or []
    check_pins(check, pins, die, macros, settings)
    check_chains(check, chains, cells, settings)
    if check.failures:
        fail(f"{len(check.failures)} floorplan checks failed")
    print("floorplan check: pass")


if __name__ == "__main__":
    main()
