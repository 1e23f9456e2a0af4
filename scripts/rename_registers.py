#!/usr/bin/env python3
# =============================================================================
# rename_registers.py
# Netlist copy with spare flops under their RTL names
# =============================================================================

"""A proof that pairs registers by name reads a copy of the netlist in which
each used spare flop carries the name that synthesis gives its RTL register.
Only instance names change."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", required=True, help="lines of 'SPARE RTL_REGISTER'")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the same RTL")
    parser.add_argument("netlist")
    args = parser.parse_args()

    with open(args.synth) as handle:
        synth = handle.read()
    with open(args.netlist) as handle:
        text = handle.read()

    for line in open(args.map):
        if not line.strip():
            continue
        spare, register = line.split()
        names = re.findall(r"\\(%s\$\S*)" % re.escape(register), synth)
        if len(set(names)) != 1:
            sys.exit("rename_registers: %s names %d instances in %s" % (register, len(set(names)), args.synth))
        pattern = re.compile(r"(?m)^(\s*\w+\s+)%s(\s*\()" % re.escape(spare))
        text, count = pattern.subn(lambda match: match.group(1) + "\\" + names[0] + " " + match.group(2), text)
        if count != 1:
            sys.exit("rename_registers: %s found %d times in %s" % (spare, count, args.netlist))
        print("rename_registers: %s as %s" % (spare, names[0]), file=sys.stderr)

    sys.stdout.write(text)


if __name__ == "__main__":
    main()
