#!/usr/bin/env python3
"""Workload power by kind of instance"""

import argparse
import csv
import re
import sys
from pathlib import Path

# First match wins, on instance name and master
KINDS = [
    ("SRAMs", lambda name, cell: cell.startswith("fakeregfile")),
    ("SRAM clock cells", lambda name, cell: re.search(r"u_(read|write)_gate$", name)
        or re.search(r"_g_macro_u_macro_clock_", name)),
    ("Clock gates", lambda name, cell: cell.startswith("ICG")),
    ("Tree buffers", lambda name, cell: re.match(r"(clkbuf|clkload|clock_root_buffer|clock_feed_buffer)", name)),
    ("Delay cells", lambda name, cell: re.search(r"_delay\d*$", name) and cell.startswith("BUF")),
    ("Hold buffers", lambda name, cell: re.match(r"hold\d+$", name)),
    ("Registers", lambda name, cell: cell.startswith(("SDF", "DFF", "DHL", "DLL"))),
    ("Other cells", lambda name, cell: True),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", type=Path, help="power/instances.tsv of a sign-off run")
    args = parser.parse_args()
    if not args.instances.is_file():
        sys.exit(f"power_by_kind: {args.instances} is missing")

    # Sum each kind's power and count
    totals = {kind: [0.0, 0] for kind, _ in KINDS}
    rows = 0
    with open(args.instances) as file:
        reader = csv.DictReader(file, delimiter="\t")
        missing = {"instance", "cell", "total_w"} - set(reader.fieldnames or [])
        if missing:
            sys.exit(f"power_by_kind: {args.instances} has no column {' '.join(sorted(missing))}")
        for row in reader:
            name = row["instance"].replace("\\", "")
            cell = row["cell"]
            for kind, match in KINDS:
                if match(name, cell):
                    totals[kind][0] += float(row["total_w"]) * 1e3
                    totals[kind][1] += 1
                    break
            rows += 1
    if not rows:
        sys.exit(f"power_by_kind: no instance in {args.instances}")

    # Print one line a kind
    print(f"{'# kind':<18} {'power_mw':>9} {'cells':>7}")
    for kind, (power, count) in totals.items():
        print(f"{kind:<18} {power:9.3f} {count:7d}")
    clock = sum(totals[kind][0] for kind in ("SRAM clock cells", "Clock gates", "Tree buffers", "Delay cells"))
    print(f"power_by_kind: {rows} instances, {sum(power for power, _ in totals.values()):.3f} mW, "
          f"clock cells {clock:.3f} mW")


if __name__ == "__main__":
    main()
