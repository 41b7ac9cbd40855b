#!/usr/bin/env python3
"""SRAM port activity and clock power"""

import argparse
import csv
import re
import sys
from pathlib import Path

# Liberty energy of fakeregfile_128x64 and fakeregfile_64x64 on each clock edge, in pJ
CLOCK_EDGE_PJ = 1.345

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
MACRO = re.compile(r"^(.*)\.g_macro\.u_macro\.(ren_in|wen_in|rclk|wclk)$")


def read_activity(path):
    ports = {}
    with open(path) as file:
        for line in file:
            match = ACTIVITY.match(line.strip())
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            pin = MACRO.match(name)
            if pin:
                ports.setdefault(pin.group(1), {})[pin.group(2)] = (float(match.group(2)), float(match.group(3)))
    return ports


def read_power(path):
    power = {}
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            if row["cell"].startswith("fakeregfile"):
                power[row["instance"].removesuffix(".g_macro.u_macro")] = float(row["total_w"]) * 1e3
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", type=Path, help="sign-off output folder of the design")
    parser.add_argument("--clock-ghz", type=float, default=1 / 0.943)
    args = parser.parse_args()

    # Read the workload's activity and each macro's power
    activity = args.signoff / "activity" / "activity.tcl"
    instances = args.signoff / "power" / "instances.tsv"
    for path in (activity, instances):
        if not path.is_file():
            sys.exit(f"sram_activity: {path} is missing")
    ports = read_activity(activity)
    power = read_power(instances)
    if not power:
        sys.exit(f"sram_activity: no SRAM in {instances}")

    # One line a macro: share of time with each enable high, clock edges a cycle, power
    pin_mw = 2 * CLOCK_EDGE_PJ * args.clock_ghz
    print(f"# clock power of one macro pin toggling every cycle: {pin_mw:.3f} mW")
    print(f"{'# sram':<34} {'read':>6} {'write':>6} {'rclk':>6} {'wclk':>6} {'power_mw':>9} {'gated_mw':>9}")
    total_now = 0.0
    total_gated = 0.0
    for name in sorted(power):
        entry = ports.get(name, {})
        missing = [pin for pin in ("ren_in", "wen_in", "rclk", "wclk") if pin not in entry]
        if missing:
            sys.exit(f"sram_activity: no activity for {name} {' '.join(missing)}")
        clock_rate = ports[name]["rclk"][0], ports[name]["wclk"][0]
        edges = [rate / 2 / (args.clock_ghz * 1e9) for rate in clock_rate]
        read_share = entry["ren_in"][1]
        write_share = entry["wen_in"][1]
        clock_mw = pin_mw * sum(edges)
        gated = power[name] - clock_mw + pin_mw * (read_share + write_share)
        total_now += power[name]
        total_gated += gated
        print(f"{name:<34} {read_share:6.3f} {write_share:6.3f} {edges[0]:6.3f} {edges[1]:6.3f} "
              f"{power[name]:9.3f} {gated:9.3f}")
    print(f"{'# all':<34} {'':6} {'':6} {'':6} {'':6} {total_now:9.3f} {total_gated:9.3f}")
    print(f"sram_activity: {len(power)} macros, {total_now:.2f} mW now, {total_gated:.2f} mW with each port "
          f"clocked on its enabled cycles, {total_now - total_gated:.2f} mW less")


if __name__ == "__main__":
    main()
