#!/usr/bin/env python3
"""Table of cells and synthesis time for each unit of hs_top, from the unit runs' stat and log files."""

import argparse
import glob
import os
import re
import sys

COLUMNS = [("LUT4", "LUT4"), ("CCU2C", "CCU2C"), ("DPR16X4", "TRELLIS_DPR16X4"), ("FF", "TRELLIS_FF"),
           ("EBR", "DP16KD"), ("DSP", "MULT18X18D")]


def counts(path):
    with open(path) as handle:
        text = handle.read()
    return {cell: int(number) for number, cell in re.findall(r"^\s+(\d+)\s+(\S+)\s*$", text, re.M)}


def seconds(path):
    try:
        with open(path) as handle:
            match = re.search(r"End of script\. .*time: ([\d.]+)s", handle.read())
        return float(match[1]) if match else None
    except OSError:
        return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("units", help="folder with <unit>.stat and <unit>.log")
    parser.add_argument("--glue", help="stat of the glue logic in hs_top")
    arguments = parser.parse_args()

    rows = []
    for stat in sorted(glob.glob(os.path.join(arguments.units, "*.stat"))):
        unit = os.path.basename(stat)[:-len(".stat")]
        name = unit.split("$hs_top.", 1)[-1]
        rows.append((name, counts(stat), seconds(stat[:-len(".stat")] + ".log")))
    if arguments.glue:
        rows.append(("hs_top glue", counts(arguments.glue), None))
    if not rows:
        sys.exit(f"unit_table: no unit statistics in {arguments.units}")

    # A CCU2C fills two LUT sites. A DPR16X4 fills four as storage and the
    # two of the slice that holds its write port, as nextpnr's packer counts
    # them ("RAM LUTs" and "RAMW LUTs").
    print(f"{'unit':<28}" + "".join(f"{title:>9}" for title, _ in COLUMNS) + f"{'LUT sites':>10}{'seconds':>9}")
    total = {cell: 0 for _, cell in COLUMNS}
    for name, cells, time in rows:
        sites = cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0) + 6 * cells.get("TRELLIS_DPR16X4", 0)
        line = f"{name:<28}" + "".join(f"{cells.get(cell, 0):>9}" for _, cell in COLUMNS) + f"{sites:>10}"
        print(line + (f"{time:>9.0f}" if time is not None else ""))
        for _, cell in COLUMNS:
            total[cell] += cells.get(cell, 0)
    sites = total["LUT4"] + 2 * total["CCU2C"] + 6 * total["TRELLIS_DPR16X4"]
    print(f"{'total':<28}" + "".join(f"{total[cell]:>9}" for _, cell in COLUMNS) + f"{sites:>10}")


if __name__ == "__main__":
    main()
