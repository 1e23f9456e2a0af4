#!/usr/bin/env python3
# =============================================================================
# check_vt.py
# Share of SLVT cells in the netlist
# =============================================================================

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_netlist import CheckError, limit_from_environment, read_netlist

MAXIMUM_PCT = 28.0

# Taps, fillers and decaps hold no logic and are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description="share of SLVT cells")
    parser.add_argument("netlist", nargs="?", default="build/flow/6_final.v")
    args = parser.parse_args()

    try:
        maximum = limit_from_environment("CHECK_VT_MAX_PCT", MAXIMUM_PCT, upper=True)
        netlist = read_netlist(args.netlist)
    except CheckError as error:
        print("check-vt: FAIL %s" % error)
        return 1

    # Spare cells count like any other.
    flavours = collections.Counter()
    spares = sum(1 for name in netlist.instances if name.startswith("spare_"))
    for cell, _ in netlist.instances.values():
        if PHYSICAL.match(cell):
            flavours["physical"] += 1
            continue
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", cell)
        flavours[match.group(1) if match else "macro"] += 1

    cells = flavours["L"] + flavours["R"] + flavours["SL"]
    if cells == 0:
        print("check-vt: FAIL no standard cells found in %s" % args.netlist)
        return 1
    share = 100.0 * flavours["SL"] / cells
    print("  cells: %d LVT (%.1f%%), %d RVT (%.1f%%), %d SLVT (%.1f%%); %d macros and %d physical cells left out"
          % (flavours["L"], 100.0 * flavours["L"] / max(1, flavours["L"] + flavours["R"] + flavours["SL"]),
             flavours["R"], 100.0 * flavours["R"] / max(1, flavours["L"] + flavours["R"] + flavours["SL"]),
             flavours["SL"], 100.0 * flavours["SL"] / max(1, flavours["L"] + flavours["R"] + flavours["SL"]),
             flavours["macro"], flavours["physical"]))
    figure = "SLVT %.1f%% of %d cells, %d spare cells among them (limit %.1f%%)" % (share, cells, spares, maximum)
    if share > maximum:
        print("check-vt: FAIL %s" % figure)
        return 1
    print("check-vt: PASS %s" % figure)
    return 0


if __name__ == "__main__":
    sys.exit(main())
