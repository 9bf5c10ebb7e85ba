#!/usr/bin/env python3
"""Compare parasitics"""

import argparse
import sys


def read_spef(path):
    """Return {net: (total, ground, coupling)} in fF, with each coupling counted on both of its nets."""
    names = {}
    nets = {}
    net = None
    in_map = in_cap = False
    scale = 1.0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                in_map = False
                _, index, total = line.split()
                net = names.get(index, index)
                nets[net] = [float(total) * scale, 0.0, 0.0]
            elif line.startswith("*CAP"):
                in_cap = True
            elif line.startswith(("*RES", "*END", "*CONN")):
                in_cap = False
            elif line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line[1:2].isdigit():
                index, name = line.split(None, 1)
                names[index] = name.strip()
            elif in_map and line.startswith("*"):
                in_map = False
            elif in_cap and line.strip():
                fields = line.split()
                value = float(fields[-1]) * scale
                nets[net][1 if len(fields) == 3 else 2] += value
    return nets


def main():
    parser = argparse.ArgumentParser(description="Compare the capacitance of two SPEF files of one design")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", type=int, default=10, help="nets to list with the largest increase")
    arguments = parser.parse_args()

    # Read both files
    tables = []
    for path in (arguments.before, arguments.after):
        print(f"compare_spef: reading {path}", flush=True)
        tables.append(read_spef(path))
    before, after = tables
    if set(before) != set(after):
        print(f"compare_spef: the files hold different nets ({len(before)} and {len(after)})")
        return 1

    # Sum each kind of capacitance
    # A coupling capacitor is listed under both of its nets, so its sum is halved.
    for label, table in (("before", before), ("after", after)):
        total = sum(entry[0] for entry in table.values())
        ground = sum(entry[1] for entry in table.values())
        coupling = sum(entry[2] for entry in table.values()) / 2
        print(f"compare_spef: {label:6} {len(table)} nets, total {total / 1e3:.3f} pF, "
              f"to ground {ground / 1e3:.3f} pF, coupling {coupling / 1e3:.3f} pF")

    # Count and list the nets that gained
    changes = sorted(((after[net][0] - before[net][0], net) for net in before), reverse=True)
    for percent in (1, 5, 10, 20):
        count = sum(1 for change, net in changes if before[net][0] > 0 and change > before[net][0] * percent / 100)
        print(f"compare_spef: {count} nets gained more than {percent}% of their total")
    print(f"compare_spef: {sum(1 for change, net in changes if change < 0)} nets lost capacitance")
    print("compare_spef: nets with the largest increase (fF total before, after; to ground before, after)")
    for change, net in changes[:arguments.top]:
        print(f"  {net:60} {before[net][0]:8.3f} {after[net][0]:8.3f}   {before[net][1]:8.3f} {after[net][1]:8.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
