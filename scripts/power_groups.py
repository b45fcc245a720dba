#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_groups.py  Instance power of a sign-off run by group
# ----------------------------------------------------------------------------
"""Sums the sign-off power run's instance list (power/instances.tsv) by
group: macros, registers, clock tree, hold buffers and logic. The macro
figures that the limits add to the run's power_mw are not in the list.

Usage: power_groups.py INSTANCES_TSV
Exits 1 on a missing file, a wrong header or an unparsed line."""

import sys

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
GROUPS = ["macros", "registers", "clock tree", "hold buffers", "logic"]
CLOCK_PREFIXES = ("clkbuf", "clkinv", "clkload", "delaybuf", "sram_clk_tap", "port_clk_tap")


def group(instance, cell):
    if cell.startswith(("fakeram", "fakeregfile")):
        return "macros"
    if instance.startswith(CLOCK_PREFIXES) or cell.startswith("ICG") or instance.endswith("u_icg"):
        return "clock tree"
    if cell.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "registers"
    if instance.startswith("hold"):
        return "hold buffers"
    return "logic"


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    sums = {name: [0, 0.0, 0.0, 0.0, 0.0] for name in GROUPS}
    with open(sys.argv[1]) as listing:
        header = listing.readline().rstrip("\n").split("\t")
        if header != HEADER:
            sys.exit(f"power_groups: unexpected header {header}")
        for number, line in enumerate(listing, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(HEADER):
                    raise ValueError(f"{len(fields)} fields")
                watts = [float(value) for value in fields[2:]]
            except ValueError as error:
                sys.exit(f"power_groups: line {number} not read ({error}): {line.strip()}")
            entry = sums[group(fields[0], fields[1])]
            entry[0] += 1
            for index, value in enumerate(watts):
                entry[index + 1] += value
    total = sum(entry[4] for entry in sums.values())
    if total <= 0:
        sys.exit("power_groups: no power in the list")
    print(f"{'group':13s} {'cells':>7s} {'total mW':>9s} {'internal':>9s} {'switching':>9s} {'leakage':>8s}")
    for name in GROUPS:
        count, internal, switching, leakage, watts = sums[name]
        print(f"{name:13s} {count:7d} {watts * 1e3:9.2f} {internal * 1e3:9.2f} {switching * 1e3:9.2f} {leakage * 1e3:8.2f}")
    print(f"{'total':13s} {sum(entry[0] for entry in sums.values()):7d} {total * 1e3:9.2f}")


if __name__ == "__main__":
    main()
