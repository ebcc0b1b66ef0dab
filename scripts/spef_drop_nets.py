#!/usr/bin/env python3
"""Copy a SPEF file without the D_NET sections of the listed nets.

The ECO stage (flow/common/eco.tcl) reads the routed block's extraction back
after its edits. A net whose pins the ECO changed keeps its name, so the
old extraction would time it with wires that the following route replaces
(r28); such nets are left out here and keep the placement estimate.

usage: spef_drop_nets.py IN.spef NETS.txt OUT.spef
NETS.txt holds one net name a line, as OpenDB gives it. Every listed net
must be found in the name map or among the D_NET names, else the script
fails.
"""
import re
import sys


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__)
    source, list_path, target = argv[1:]
    with open(list_path) as handle:
        wanted = {unescape(line.strip()) for line in handle if line.strip()}
    names = {}
    found = set()
    dropped = 0
    skipping = False
    in_map = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not re.match(r"\*\d+\s", line):
                in_map = False
            if in_map:
                match = re.match(r"(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = unescape(match.group(2))
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 2:
                    sys.exit(f"spef_drop_nets: unparsed line: {line.rstrip()}")
                name = names.get(fields[1], unescape(fields[1]))
                skipping = name in wanted
                if skipping:
                    found.add(name)
                    dropped += 1
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    missing = wanted - found
    if missing:
        sys.exit(f"spef_drop_nets: {len(missing)} nets not in {source}, e.g. {sorted(missing)[:5]}")
    print(f"spef_drop_nets: {dropped} nets left out of {source}")


if __name__ == "__main__":
    main(sys.argv)
