#!/usr/bin/env python3
"""Moves the port arcs of a timing model to the level's flat timing at one corner."""

import argparse
import re
import sys

from views_compare import TOLERANCE_PS, LibertyError, read_flat, read_view

# Table groups moved, by arc type: the figure each table takes in the late and early files
CONSTRAINTS = {"setup_rising": "setup", "hold_rising": "hold"}
TREE_PATHS = {"min_clock_tree_path": "latency_min", "max_clock_tree_path": "latency_max"}
EDGES = {"cell_rise": "rise", "cell_fall": "fall", "rise_constraint": "rise", "fall_constraint": "fall",
         "rise_transition": "rise", "fall_transition": "fall"}
TRANSITIONS = {"rise_transition", "fall_transition"}


def target(figures, pin, arc, table_name, side):
    """The flat figure that one table of an arc must read, or None."""
    kind = arc["type"]
    edge = EDGES[table_name]
    if kind in CONSTRAINTS:
        key = (CONSTRAINTS[kind], pin, arc["related"], edge)
        return figures[key][0] if key in figures else None
    if kind == "rising_edge" and table_name in TRANSITIONS:
        key = ("slew_max" if side == "late" else "slew_min", pin, "", edge)
        return figures[key][0] if key in figures else None
    if kind == "rising_edge":
        key = ("output_max" if side == "late" else "output_min", pin, arc["related"], edge)
        return figures[key][0] if key in figures else None
    if kind in TREE_PATHS:
        # A clock tree path has no related pin, and the port may clock more than one clock
        wanted = TREE_PATHS[kind]
        values = [value for key, (value, _) in figures.items() if key[0] == wanted and key[1] == pin and key[3] == edge]
        if not values:
            return None
        return max(values) if wanted == "latency_max" else min(values)
    raise LibertyError(f"{pin}: {kind} arc, which flat timing does not give")


def load_at(arc, pin, loads):
    """The load that the timer reads a clock to output table at: the SDC's and the pin's own."""
    if arc["type"] != "rising_edge":
        return None
    if pin not in loads:
        raise LibertyError(f"{pin}: no SDC load in the flat figures")
    return loads[pin] + arc["pin_cap"]


def shifts(pins, figures, loads, side):
    """Per pin, per arc in file order, per table: the change in ps. Lists what has no figure."""
    result = {}
    missing = []
    for pin, (_, arcs) in pins.items():
        for number, arc in enumerate(arcs):
            if arc["when"]:
                raise LibertyError(f"{pin}: {arc['type']} arc with a condition, which flat does not time")
            for table_name, table in arc["tables"].items():
                if table_name not in EDGES:
                    continue
                flat = target(figures, pin, arc, table_name, side)
                if flat is None:
                    missing.append(f"{pin} {arc['type']} {table_name}")
                    continue
                result[(pin, number, table_name)] = flat - table.at(load_at(arc, pin, loads))
    return result, missing


def rewrite(lines, changes, library, comment):
    """The model's text with every listed table moved and the library renamed."""
    out = []
    pin = None
    arc = -1
    table = None
    done = set()
    for line in lines:
        match = re.match(r'\s*pin\("([^"]+)"\)\s*{', line)
        if match:
            pin = match.group(1)
            arc = -1
        if re.match(r"\s*timing\(\)\s*{", line):
            arc += 1
        match = re.match(r"\s*(\w+)\([^)]*\)\s*{", line)
        if match and match.group(1) in EDGES:
            table = match.group(1)
        match = re.match(r'(\s*values\(")([^"]*)("\);\s*)$', line)
        if match and table is not None:
            key = (pin, arc, table)
            if key in changes:
                change = changes[key]
                values = ",".join(f"{float(value) + change:.5f}" for value in match.group(2).split(","))
                line = match.group(1) + values + match.group(3)
                done.add(key)
            table = None
        if re.match(r"\s*library\s*\(", line):
            line = f"library ({library}) {{\n"
        elif re.match(r"\s*comment\s*:", line) and comment:
            line = f'  comment                        : "{comment}";\n'
            comment = None
        out.append(line)
    if done != set(changes):
        raise LibertyError(f"{len(set(changes) - done)} tables not found in the text, first {sorted(set(changes) - done)[0]}")
    return out


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("model", help="Liberty written by write_timing_model")
    parser.add_argument("flat", help="flat figures of scripts/views_flat.tcl at the same corner")
    parser.add_argument("late", help="view for late (max) analysis")
    parser.add_argument("early", help="view for early (min) analysis")
    parser.add_argument("--library", required=True, help="library name of the late view")
    options = parser.parse_args()

    try:
        pins, problems = read_view(options.model)
        figures, ports, loads, unreached, flat_problems = read_flat(options.flat)
    except (OSError, LibertyError) as error:
        sys.exit(f"VIEWS FROM FLAT FAIL: {error}")
    problems += flat_problems
    if problems:
        for problem in problems[:20]:
            print(f"  {problem}")
        sys.exit(f"VIEWS FROM FLAT FAIL: {len(problems)} problems in the model or the flat figures")

    with open(options.model) as handle:
        lines = handle.readlines()
    for side, path, library in (("late", options.late, options.library),
                                ("early", options.early, f"{options.library}_early")):
        try:
            changes, missing = shifts(pins, figures, loads, side)
            if missing:
                sys.exit(f"VIEWS FROM FLAT FAIL: {side}: {len(missing)} tables without a flat figure, "
                         f"first {missing[0]}")
            comment = f"write_timing_model, port arcs moved to flat {side} timing by views_from_flat.py"
            text = rewrite(lines, changes, library, comment)
        except LibertyError as error:
            sys.exit(f"VIEWS FROM FLAT FAIL: {side}: {error}")
        with open(path, "w") as handle:
            handle.writelines(text)

        # Read back: every moved table must give its figure
        written, _ = read_view(path)
        worst = 0.0
        for (pin, number, table_name), change in changes.items():
            arc = written[pin][1][number]
            flat = target(figures, pin, arc, table_name, side)
            worst = max(worst, abs(arc["tables"][table_name].at(load_at(arc, pin, loads)) - flat))
        moved = [abs(change) for change in changes.values()]
        print(f"{side}: {path}, {len(changes)} tables moved, mean {sum(moved) / len(moved):.1f} ps, "
              f"largest {max(moved):.1f} ps, read back within {worst:.3f} ps")
        if worst > TOLERANCE_PS / 10:
            sys.exit(f"VIEWS FROM FLAT FAIL: {side}: a table reads {worst:.3f} ps from its figure after writing")
    print("VIEWS FROM FLAT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
