#!/usr/bin/env python3
# ==============================================================================
# check_spares.py
# Reach of the spare-cell groups in a final layout
# ==============================================================================

import argparse
import math
import os
import re
import sys

ROLES = ["tie", "nand2_0", "nand2_1", "nor2_0", "nor2_1", "inv_0", "inv_1", "buf",
         "aoi22", "oai22", "ao22", "xor2", "flop_0", "flop_1"]
CELL_LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef"]


class CheckError(Exception):
    pass


def read_classes(lef_dir):
    classes = {}
    for name in CELL_LEFS:
        with open(os.path.join(lef_dir, name)) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS ([^;]+);", match.group(2), re.M)
            classes[match.group(1)] = kind.group(1).strip() if kind else ""
    if not classes:
        raise CheckError("no cell classes read from %s" % lef_dir)
    return classes


def read_components(def_file):
    with open(def_file) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not section:
        raise CheckError("%s has no units or no COMPONENTS section" % def_file)
    scale = float(units.group(1))
    components = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section.group(2), re.M | re.S):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", match.group(3))
        if not place:
            raise CheckError("component %s is not placed" % match.group(1))
        components.append((match.group(1), match.group(2),
                           int(place.group(1)) / scale, int(place.group(2)) / scale))
    if len(components) != int(section.group(1)):
        raise CheckError("read %d components, the section declares %s" % (len(components), section.group(1)))
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lef"))
    parser.add_argument("--max-reach", type=float, required=True, help="um from a logic cell to its nearest group")
    parser.add_argument("--min-groups", type=int, default=1)
    args = parser.parse_args()

    try:
        classes = read_classes(args.lef_dir)
        components = read_components(args.def_file)

        # Group centres are the mean of their cells' places, as the placement
        # stage and the specification's spare table take them
        places = {}
        for name, master, x, y in components:
            match = re.fullmatch(r"spare_(\d+)_(\w+)", name)
            if match:
                places.setdefault(int(match.group(1)), {})[match.group(2)] = (x, y)
        if len(places) < args.min_groups:
            raise CheckError("%d spare groups, at least %d expected" % (len(places), args.min_groups))
        centres = {}
        for group, roles in sorted(places.items()):
            if sorted(roles) != sorted(ROLES):
                raise CheckError("spare group %02d has roles %s" % (group, " ".join(sorted(roles))))
            centres[group] = (sum(x for x, y in roles.values()) / len(roles),
                              sum(y for x, y in roles.values()) / len(roles))

        farthest = (0.0, None, None)
        counted = 0
        for name, master, x, y in components:
            if master not in classes:
                if master.startswith(("TAPCELL", "TIE", "FILLER", "DECAP")) or "ASAP7" in master:
                    raise CheckError("cell %s of %s has no class in the cell LEFs" % (name, master))
                continue
            if classes[master] != "CORE" or re.match(r"(TAPCELL|TIE)", master) or name.startswith("spare_"):
                continue
            counted += 1
            group, reach = min(((group, math.hypot(x - cx, y - cy)) for group, (cx, cy) in centres.items()),
                               key=lambda entry: entry[1])
            if reach > farthest[0]:
                farthest = (reach, name, group)
        if counted == 0:
            raise CheckError("no logic cell in %s" % args.def_file)
    except (CheckError, OSError) as error:
        print("check-spares: FAIL %s" % error)
        return 1

    reach, name, group = farthest
    summary = "%d groups, %d logic cells, farthest %s at %.2f um from group %02d (at most %.2f)" % (
        len(centres), counted, name, reach, group, args.max_reach)
    if reach > args.max_reach:
        print("check-spares: FAIL %s" % summary)
        return 1
    print("check-spares: PASS %s" % summary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
