#!/usr/bin/env python3
"""Copy a SPEF file without the nets named in a list (one name a line).

The ECO on the routed top (flow/top/eco_fix.tcl) estimates the nets that it
changed from their placement and reads the extraction for all others: it
estimates every net, then reads this copy, which leaves the changed nets'
estimates in place. Names are compared without escapes (the
backslashes left out on both sides, since the extraction also escapes the
dots of hierarchical names). Usage: spef_without.py IN.spef NAMES.txt OUT.spef
"""
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: spef_without.py IN.spef NAMES.txt OUT.spef")
    source, names_file, target = sys.argv[1:]
    with open(names_file) as handle:
        names = {line.strip().replace("\\", "") for line in handle if line.strip()}
    index = {}
    dropped = 0
    kept = 0
    skipping = False
    in_map = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*D_NET"):
                in_map = False
            if in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                parts = line.split(None, 1)
                if len(parts) == 2:
                    index[parts[0]] = parts[1].strip().replace("\\", "")
            if line.startswith("*D_NET"):
                key = line.split()[1]
                name = index.get(key, key)
                skipping = name in names
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    missing = len(names) - dropped
    print(f"spef_without.py: {kept} nets kept, {dropped} left out, {missing} listed names not in the file")
    if kept == 0:
        sys.exit("spef_without.py: no net left, the input is not a SPEF file")


if __name__ == "__main__":
    main()
