#!/usr/bin/env python3
"""Copy a SPEF file without the nets named in a list (one name a line), and
with load pins renamed on other nets.

The ECO on the routed top (flow/top/eco_fix.tcl) estimates the nets that it
changed from their placement and reads the extraction for all others: it
estimates every net, then reads this copy, which leaves the changed nets'
estimates in place. Names are compared without escapes (the
backslashes left out on both sides, since the extraction also escapes the
dots of hierarchical names).

A hold buffer that the ECO puts beside a register's data pin takes that
pin's place on the driver's net, and the net's wires stay where they are
up to a micron or so. Such a net keeps its extraction: the optional fourth
file lists one rename a line, "NET OLD_INSTANCE OLD_PIN NEW_INSTANCE
NEW_PIN NEW_CELL", and the copy names the new instance's pin in place of
the old one in that net's connections and nodes (the new instance is added
to the name map).

Usage: spef_without.py IN.spef NAMES.txt OUT.spef [RENAMES.txt]
"""
import re
import sys


def unescape(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit("usage: spef_without.py IN.spef NAMES.txt OUT.spef [RENAMES.txt]")
    source, names_file, target = sys.argv[1:4]
    with open(names_file) as handle:
        names = {unescape(line.strip()) for line in handle if line.strip()}
    renames = {}
    if len(sys.argv) == 5:
        with open(sys.argv[4]) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.split()
                if not fields:
                    continue
                if len(fields) != 6:
                    sys.exit(f"spef_without.py: {sys.argv[4]} line {number}: six fields expected, got {len(fields)}")
                net, old_inst, old_pin, new_inst, new_pin, new_cell = fields
                renames.setdefault(unescape(net), []).append(
                    (unescape(old_inst), old_pin, new_inst, new_pin, new_cell))
    index = {}
    reverse = {}
    added = {}
    next_index = 0
    dropped = kept = renamed = 0
    skipping = False
    in_map = False
    net_renames = None
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                out.write(line)
                continue
            if in_map:
                parts = line.split(None, 1)
                if line.startswith("*") and len(parts) == 2 and parts[0][1:].isdigit():
                    key = parts[0]
                    value = unescape(parts[1].strip())
                    index[key] = value
                    reverse[value] = key
                    next_index = max(next_index, int(key[1:]))
                    out.write(line)
                    continue
                if line.strip() == "":
                    out.write(line)
                    continue
                # End of the name map: the new instances are added
                in_map = False
                for items in renames.values():
                    for _, _, new_inst, _, _ in items:
                        if new_inst not in added and new_inst not in reverse:
                            next_index += 1
                            added[new_inst] = f"*{next_index}"
                            out.write(f"*{next_index} {new_inst}\n")
            if line.startswith("*D_NET"):
                key = line.split()[1]
                name = index.get(key, key)
                skipping = name in names
                net_renames = None
                if skipping:
                    dropped += 1
                else:
                    kept += 1
                    if name in renames:
                        net_renames = []
                        for old_inst, old_pin, new_inst, new_pin, new_cell in renames[name]:
                            if old_inst not in reverse:
                                sys.exit(f"spef_without.py: instance {old_inst} of net {name} not in the name map")
                            new_key = added.get(new_inst, reverse.get(new_inst))
                            net_renames.append((re.compile(re.escape(f"{reverse[old_inst]}:{old_pin}") + r"(?=\s|$)"),
                                                f"{new_key}:{new_pin}", new_cell))
                        renamed += 1
            if not skipping:
                if net_renames:
                    for pattern, replacement, new_cell in net_renames:
                        if pattern.search(line):
                            line = pattern.sub(replacement, line)
                            if line.startswith("*I ") and " *D " in line:
                                line = line.rsplit(" *D ", 1)[0] + f" *D {new_cell}\n"
                out.write(line)
            if line.startswith("*END"):
                skipping = False
                net_renames = None
    missing = len(names) - dropped
    wanted = len(renames)
    print(f"spef_without.py: {kept} nets kept, {dropped} left out, {missing} listed names not in the file, "
          f"{renamed} of {wanted} nets with renamed pins")
    if kept == 0:
        sys.exit("spef_without.py: no net left, the input is not a SPEF file")
    if renamed != wanted:
        sys.exit("spef_without.py: a net with a renamed pin is not in the file")


if __name__ == "__main__":
    main()
