#!/usr/bin/env python3
# ============================================================================
# slice_view_tables.py : slice timing view with slew-indexed constraints
# ============================================================================
"""Merge slice timing views written at several input transitions.

write_timing_model gives each input a scalar setup and hold value at the
transition set on the port. This script takes one view per transition and
writes a single view whose constraints are tables over the constrained pin
transition, with a max_transition on every data input. Usage:

    slice_view_tables.py OUT MAX_TRANSITION SLEW=VIEW [SLEW=VIEW ...]
                         [--checks SLEW=VIEW [SLEW=VIEW ...]]

The view at the smallest transition supplies everything but the constraint
tables. With --checks, the constraint values come from the views after it,
written at the same transitions on delays with OCV, and the others give the
rest. The script stops on any pin, arc or value that the views do not
share.
"""

import re
import sys

CONSTRAINT = re.compile(
    r'(?P<indent>[ \t]*)(?P<kind>rise_constraint|fall_constraint)\(scalar\) \{\s*'
    r'values\("(?P<value>[-0-9.eE+]+)"\);\s*\}')
PIN = re.compile(r'^    pin\("(?P<name>[^"]+)"\) \{$', re.M)
TIMING_TYPE = re.compile(r'timing_type : (\w+);')
RELATED = re.compile(r'related_pin : "([^"]+)";')
TEMPLATE_ANCHOR = re.compile(r'^  lu_table_template\(template_1\) \{.*?^  \}\n', re.M | re.S)


def fail(message):
    sys.exit(f"slice_view_tables.py: {message}")


def pin_blocks(text):
    """Yield (name, start, end) of each pin group of the cell."""
    starts = list(PIN.finditer(text))
    if not starts:
        fail("no pin group found")
    for number, match in enumerate(starts):
        end = text.index("\n    }\n", match.end()) + len("\n    }\n")
        if number + 1 < len(starts) and end > starts[number + 1].start():
            fail(f"pin {match.group('name')} does not close before the next pin")
        yield match.group("name"), match.start(), end


def constraints(text):
    """{(pin, related, type, kind): value} of every scalar constraint."""
    found = {}
    for name, start, end in pin_blocks(text):
        block = text[start:end]
        for timing in re.finditer(r'timing\(\) \{(.*?)\n      \}', block, re.S):
            body = timing.group(1)
            kind_match = TIMING_TYPE.search(body)
            related_match = RELATED.search(body)
            if not kind_match:
                fail(f"pin {name} has a timing group without a type")
            if kind_match.group(1) not in ("setup_rising", "hold_rising"):
                continue
            if not related_match:
                fail(f"pin {name} has a {kind_match.group(1)} arc without a related pin")
            values = list(CONSTRAINT.finditer(body))
            if len(values) != 2:
                fail(f"pin {name} {kind_match.group(1)} is not a scalar rise and fall pair")
            for value in values:
                key = (name, related_match.group(1), kind_match.group(1), value.group("kind"))
                found[key] = float(value.group("value"))
    return found


def main(argv):
    if len(argv) < 4:
        fail("usage: OUT MAX_TRANSITION SLEW=VIEW SLEW=VIEW ... [--checks SLEW=VIEW ...]")
    out_path, max_transition = argv[1], float(argv[2])
    items = argv[3:]
    check_items = []
    if "--checks" in items:
        position = items.index("--checks")
        items, check_items = items[:position], items[position + 1:]
        if not check_items:
            fail("--checks names no view")
    views = view_list(items)
    texts = read_views(views)
    tables = [constraints(text) for text in texts]
    if not tables[0]:
        fail(f"{views[0][1]} holds no setup or hold constraint")
    for (slew, path), table in zip(views[1:], tables[1:]):
        if table.keys() != tables[0].keys():
            fail(f"{path} constrains other pins than {views[0][1]}")

    # Everything outside the constraint values must agree between views
    blank = [CONSTRAINT.sub("", text) for text in texts]
    for (slew, path), text in zip(views[1:], blank[1:]):
        if text != blank[0]:
            fail(f"{path} differs from {views[0][1]} outside the constraints")

    # Constraint values with OCV, at the same transitions and on the same arcs
    if check_items:
        check_views = view_list(check_items)
        if [slew for slew, _ in check_views] != [slew for slew, _ in views]:
            fail("the --checks views are not at the transitions of the others")
        check_tables = [constraints(text) for text in read_views(check_views)]
        for (slew, path), table in zip(check_views, check_tables):
            if table.keys() != tables[0].keys():
                fail(f"{path} constrains other pins than {views[0][1]}")
        tables = check_tables

    index = ", ".join(f"{slew:.3f}" for slew, _ in views)
    template = (
        "  lu_table_template(constraint_template) {\n"
        "    variable_1 : constrained_pin_transition;\n"
        f'    index_1("{index}");\n'
        "  }\n")
    text = texts[0]
    anchor = TEMPLATE_ANCHOR.search(text)
    if not anchor:
        fail("no template_1 to place the constraint template after")

    pieces = [text[:anchor.end()], template]
    position = anchor.end()
    clock_pins = set()
    for name, start, end in pin_blocks(text):
        block = text[start:end]
        if "clock : true;" in block:
            clock_pins.add(name)
        pieces.append(text[position:start])
        pieces.append(rewrite_pin(name, block, tables, index, max_transition, clock_pins))
        position = end
    pieces.append(text[position:])

    with open(out_path, "w") as handle:
        handle.write("".join(pieces))
    count = len(tables[0]) // 2
    print(f"slice_view_tables.py: {count} constraint arcs as tables over {len(views)} transitions, "
          f"max_transition {max_transition:g} on data inputs, written to {out_path}")


def view_list(items):
    """[(slew, path)] sorted by slew, at least two distinct transitions."""
    views = []
    for item in items:
        slew, _, path = item.partition("=")
        try:
            views.append((float(slew), path))
        except ValueError:
            fail(f"bad view argument {item}")
    views.sort()
    if len(views) < 2 or len({slew for slew, _ in views}) != len(views):
        fail("at least two views at distinct transitions are needed")
    return views


def read_views(views):
    texts = []
    for _, path in views:
        with open(path) as handle:
            texts.append(handle.read())
    return texts


def rewrite_pin(name, block, tables, index, max_transition, clock_pins):
    if "direction : input;" not in block:
        return block
    if name not in clock_pins:
        block = block.replace("direction : input;\n",
                              f"direction : input;\n      max_transition : {max_transition:g};\n", 1)

    def timing(match):
        body = match.group(0)
        kind = TIMING_TYPE.search(body)
        if not kind or kind.group(1) not in ("setup_rising", "hold_rising"):
            return body
        related = RELATED.search(body).group(1)

        def table(value):
            key = (name, related, kind.group(1), value.group("kind"))
            values = ", ".join(f"{view[key]:.5f}" for view in tables)
            indent = value.group("indent")
            return (f'{indent}{value.group("kind")}(constraint_template) {{\n'
                    f'{indent}  index_1("{index}");\n'
                    f'{indent}  values("{values}");\n'
                    f'{indent}}}')
        return CONSTRAINT.sub(table, body)

    return re.sub(r'timing\(\) \{.*?\n      \}', timing, block, flags=re.S)


if __name__ == "__main__":
    main(sys.argv)
