#!/usr/bin/env python3
"""Compares the port arcs of a level's Liberty views with its flat timing."""

import argparse
import re
import sys

# The views print five decimals, and a clock to output table is read between its load
# points (5.76 and 11.52 fF around the SDC's 10 fF), where the delay is not quite linear in
# the load. Against the timer's own figure at the load that leaves well under 1 ps.
TOLERANCE_PS = 1.0

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][A-Za-z0-9_.\[\]]*|[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?|[(){}:;,]')

CHECK_TYPES = {"setup_rising": "setup", "hold_rising": "hold"}
TREE_TYPES = {"min_clock_tree_path": "min", "max_clock_tree_path": "max"}
TABLE_GROUPS = {"cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint"}
VARIABLES = {"total_output_net_capacitance"}


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]

    def carries_arcs(self):
        return self.kind == "timing" or any(child.carries_arcs() for child in self.children)


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    tokens = []
    for number, line in enumerate(text.split("\n"), 1):
        position = 0
        for match in TOKEN.finditer(line):
            gap = line[position:match.start()]
            if gap.strip():
                raise LibertyError(f"line {number}: cannot read '{gap.strip()}'")
            tokens.append((match.group(0), number))
            position = match.end()
        if line[position:].strip():
            raise LibertyError(f"line {number}: cannot read '{line[position:].strip()}'")
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(text):
    tokens = tokenize(text)
    index = 0

    def expect(value):
        nonlocal index
        if index >= len(tokens) or tokens[index][0] != value:
            found = tokens[index] if index < len(tokens) else ("end of file", tokens[-1][1])
            raise LibertyError(f"line {found[1]}: expected '{value}', found '{found[0]}'")
        index += 1

    def statements(parent):
        nonlocal index
        while index < len(tokens) and tokens[index][0] != "}":
            name, line = tokens[index]
            index += 1
            if index >= len(tokens):
                raise LibertyError(f"line {line}: '{name}' ends the file")
            if tokens[index][0] == ":":
                index += 1
                value = []
                while index < len(tokens) and tokens[index][0] not in (";", "}") and tokens[index][1] == line:
                    value.append(unquote(tokens[index][0]))
                    index += 1
                if not value:
                    raise LibertyError(f"line {line}: '{name}' has no value")
                if index < len(tokens) and tokens[index][0] == ";":
                    index += 1
                parent.attributes[name] = " ".join(value)
            elif tokens[index][0] == "(":
                index += 1
                args = []
                while index < len(tokens) and tokens[index][0] != ")":
                    if tokens[index][0] != ",":
                        args.append(unquote(tokens[index][0]))
                    index += 1
                expect(")")
                if index < len(tokens) and tokens[index][0] == "{":
                    index += 1
                    group = Group(name, args, line)
                    statements(group)
                    expect("}")
                    parent.children.append(group)
                else:
                    if index < len(tokens) and tokens[index][0] == ";":
                        index += 1
                    parent.complex.setdefault(name, []).append(args)
            else:
                raise LibertyError(f"line {line}: '{name}' is followed by '{tokens[index][0]}'")

    root = Group("file", [], 0)
    statements(root)
    if index != len(tokens):
        raise LibertyError(f"line {tokens[index][1]}: unmatched '}}'")
    return root


def numbers(values, line):
    try:
        return [float(value) for item in values for value in item.split(",") if value.strip()]
    except ValueError:
        raise LibertyError(f"line {line}: a table value is not a number")


class Table:
    """A scalar or a one-dimensional table in load."""

    def __init__(self, group, templates):
        self.line = group.line
        template = group.args[0] if group.args else "scalar"
        values = numbers(sum(group.complex.get("values", []), []), group.line)
        if template == "scalar":
            if len(values) != 1:
                raise LibertyError(f"line {group.line}: a scalar table with {len(values)} values")
            self.index = None
            self.values = values
            return
        if template not in templates:
            raise LibertyError(f"line {group.line}: no template {template}")
        variables, indices = templates[template]
        if len(variables) != 1 or variables[0] not in VARIABLES:
            raise LibertyError(f"line {group.line}: table in {' and '.join(variables)}, which is not compared")
        index = numbers(sum(group.complex.get("index_1", []), []), group.line) or indices
        if len(index) != len(values) or len(index) < 2:
            raise LibertyError(f"line {group.line}: {len(index)} load points and {len(values)} values")
        self.index = index
        self.values = values

    def at(self, load):
        if self.index is None:
            return self.values[0]
        if load is None:
            raise LibertyError(f"line {self.line}: no load to read the table at")
        # Linear between the two nearest points, and beyond the ends along the end segment
        position = 1
        while position < len(self.index) - 1 and self.index[position] < load:
            position += 1
        low, high = self.index[position - 1], self.index[position]
        fraction = (load - low) / (high - low)
        return self.values[position - 1] + fraction * (self.values[position] - self.values[position - 1])


def read_view(path):
    """Returns the cell's pins {name: (direction, [arc])} and the problems found."""
    with open(path) as handle:
        root = parse(handle.read())
    problems = []
    libraries = root.find("library")
    if len(libraries) != 1:
        raise LibertyError(f"{len(libraries)} library groups")
    library = libraries[0]
    templates = {}
    for template in library.find("lu_table_template"):
        variables = [template.attributes[key] for key in sorted(template.attributes) if key.startswith("variable_")]
        index = numbers(sum(template.complex.get("index_1", []), []), template.line)
        templates[template.args[0]] = (variables, index)
    if library.attributes.get("time_unit") != "1ps":
        raise LibertyError(f"time unit {library.attributes.get('time_unit')}, not 1ps")
    if library.complex.get("capacitive_load_unit") != [["1", "fF"]]:
        raise LibertyError(f"capacitive load unit {library.complex.get('capacitive_load_unit')}, not 1 fF")
    for group in library.children:
        if group.kind != "cell" and group.carries_arcs():
            problems.append(f"line {group.line}: {group.kind} group with timing arcs outside a cell")
    cells = library.find("cell")
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells in the library")

    pins = {}

    def read_pin(group, bus_direction):
        name = group.args[0]
        direction = group.attributes.get("direction", bus_direction)
        arcs = []
        # The timer adds the pin's own capacitance to the load before it reads a table
        try:
            pin_cap = float(group.attributes.get("capacitance", "0"))
        except ValueError:
            raise LibertyError(f"line {group.line}: capacitance of pin {name} is not a number")
        for child in group.children:
            if child.kind != "timing":
                if child.carries_arcs():
                    problems.append(f"line {child.line}: {child.kind} group with timing arcs in pin {name}")
                continue
            kind = child.attributes.get("timing_type", "combinational")
            tables = {}
            for table in child.children:
                if table.kind not in TABLE_GROUPS:
                    problems.append(f"line {table.line}: {table.kind} group in an arc of {name}, not read")
                    continue
                try:
                    tables[table.kind] = Table(table, templates)
                except LibertyError as error:
                    problems.append(f"{error} ({name}, {kind})")
            arcs.append({"type": kind, "related": child.attributes.get("related_pin"), "tables": tables,
                         "line": child.line, "when": child.attributes.get("when"), "pin_cap": pin_cap})
        if name in pins:
            problems.append(f"line {group.line}: pin {name} given twice")
        pins[name] = (direction, arcs)

    for group in cells[0].children:
        if group.kind == "pin":
            read_pin(group, None)
        elif group.kind == "bus":
            if any(child.kind == "timing" for child in group.children):
                problems.append(f"line {group.line}: timing arcs on bus {group.args[0]} as a whole, not read")
            for child in group.children:
                if child.kind == "pin":
                    read_pin(child, group.attributes.get("direction"))
                elif child.kind != "timing" and child.carries_arcs():
                    problems.append(f"line {child.line}: {child.kind} group with timing arcs in bus {group.args[0]}")
        elif group.carries_arcs():
            problems.append(f"line {group.line}: {group.kind} group with timing arcs in the cell, not read")
    return pins, problems


def read_flat(path):
    """Flat figures by key, the ports and their directions, the loads and the problems found."""
    figures = {}
    ports = {}
    loads = {}
    unreached = set()
    problems = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            try:
                if kind == "port" and len(fields) == 3:
                    ports[fields[1]] = fields[2]
                elif kind == "port_arrival" and len(fields) == 5:
                    float(fields[4])
                elif kind in ("setup", "hold") and len(fields) in (6, 9):
                    figures[(kind, fields[1], fields[2], fields[3])] = (float(fields[4]), fields[5])
                    [float(value) for value in fields[6:]]
                elif kind in ("output_max", "output_min") and len(fields) == 6:
                    figures[(kind, fields[1], fields[2], fields[3])] = (float(fields[4]), "")
                    loads[fields[1]] = float(fields[5])
                elif kind in ("slew_max", "slew_min") and len(fields) == 4:
                    figures[(kind, fields[1], "", fields[2])] = (float(fields[3]), "")
                elif kind in ("latency_max", "latency_min") and len(fields) == 6:
                    figures[(kind, fields[1], fields[2], fields[3])] = (float(fields[4]), fields[5])
                elif kind == "through" and len(fields) == 3:
                    problems.append(f"flat path from input {fields[1]} to output {fields[2]}, which the view has no arc for")
                elif kind == "unreached" and len(fields) == 2:
                    unreached.add(fields[1])
                else:
                    raise ValueError
            except ValueError:
                problems.append(f"{path} line {number}: not read: {line.strip()}")
    if not ports:
        problems.append(f"{path}: no ports")
    return figures, ports, loads, unreached, problems


def compare_view(pins, figures, ports, loads, unreached, skip, label):
    """Rows of one view against the flat figures, with the problems and the figures used."""
    rows = []
    notes = []
    problems = []
    used = set()
    arc_count = 0
    for pin, (direction, arcs) in sorted(pins.items()):
        if pin not in ports:
            if arcs:
                problems.append(f"{label}view pin {pin} with arcs is no port of the flat netlist")
            else:
                notes.append(f"{label}view pin {pin} has no arc and is no signal port of the netlist")
            continue
        if ports[pin] != direction:
            problems.append(f"{label}{pin} is {direction} in the view and {ports[pin]} flat")
        for arc in arcs:
            arc_count += 1
            kind = arc["type"]
            if arc["when"]:
                problems.append(f"{label}{pin}: {kind} arc with a condition ({arc['when']}), which flat does not time")
                continue
            if kind in CHECK_TYPES:
                check = CHECK_TYPES[kind]
                pairs = [(check, "rise", "rise_constraint", ">="), (check, "fall", "fall_constraint", ">=")]
            elif kind == "rising_edge":
                pairs = [("output_max", "rise", "cell_rise", ">="), ("output_max", "fall", "cell_fall", ">="),
                         ("output_min", "rise", "cell_rise", "<="), ("output_min", "fall", "cell_fall", "<="),
                         ("slew_max", "rise", "rise_transition", "=="), ("slew_max", "fall", "fall_transition", "=="),
                         ("slew_min", "rise", "rise_transition", "=="), ("slew_min", "fall", "fall_transition", "==")]
            elif kind in TREE_TYPES:
                side = TREE_TYPES[kind]
                relation = ">=" if side == "max" else "<="
                pairs = [(f"latency_{side}", "rise", "cell_rise", relation), (f"latency_{side}", "fall", "cell_fall", relation)]
            else:
                problems.append(f"{label}{pin}: {kind} arc from {arc['related']}, which flat does not time")
                continue
            # A clock tree path has no related pin, and its figures are those of the port's own clock
            related = arc["related"] if kind not in TREE_TYPES else None
            for figure_kind, edge, table_name, relation in pairs:
                if figure_kind in skip:
                    continue
                table = arc["tables"].get(table_name)
                if table is None:
                    problems.append(f"{label}{pin}: {kind} arc from {related} has no {table_name}")
                    continue
                if related is None:
                    keys = [key for key in figures if key[0] == figure_kind and key[1] == pin and key[3] == edge]
                elif figure_kind.startswith("slew"):
                    keys = [(figure_kind, pin, "", edge)]
                else:
                    keys = [(figure_kind, pin, related, edge)]
                keys = [key for key in keys if key in figures]
                if not keys:
                    problems.append(f"{label}{pin}: {kind} {edge} from {related or pin} has no flat figure"
                                    f"{' (no flat path at all)' if pin in unreached else ''}")
                    continue
                for key in keys:
                    used.add(key)
                    flat, where = figures[key]
                    try:
                        view = table.at(loads[pin] + arc["pin_cap"] if kind == "rising_edge" and pin in loads else None)
                    except LibertyError as error:
                        problems.append(f"{label}{pin}: {error}")
                        continue
                    # A transition counts against the view either way
                    kinder = {">=": flat - view, "<=": view - flat, "==": abs(view - flat)}[relation]
                    name = {"setup": "setup", "hold": "hold", "output_max": "clock to output max",
                            "output_min": "clock to output min", "latency_max": "clock tree max",
                            "latency_min": "clock tree min", "slew_max": "transition max",
                            "slew_min": "transition min"}[figure_kind]
                    source = f" from {key[2]}" if key[2] else ""
                    rows.append((kinder, pin, f"{label}{name} {edge}{source}", view, flat, where))

    for key in sorted(set(figures) - used):
        if key[0] not in skip:
            problems.append(f"{label}{key[1]}: flat {key[0]} {key[3]} from {key[2]} has no arc in the view")
    for port in sorted(ports):
        if port not in pins:
            problems.append(f"{label}port {port} is missing from the view")
        elif not pins[port][1] and port in unreached:
            notes.append(f"{label}port {port} has no arc and no flat path")
        elif not pins[port][1]:
            problems.append(f"{label}port {port} has no arc")
    return rows, notes, problems, arc_count, len(pins)


def compare(view_path, flat_path, corner, listing, early_path=None):
    """With an early view, the view is read for late analysis and the early one for early analysis,
    so each leaves out the other's clock to output figure."""
    views = [(view_path, {"output_min", "slew_min"} if early_path else set(), "")]
    if early_path:
        views.append((early_path, {"output_max", "slew_max"}, "early "))
    try:
        figures, ports, loads, unreached, problems = read_flat(flat_path)
    except OSError as error:
        print(f"{corner}: {flat_path} not read: {error}")
        return False
    rows = []
    notes = []
    arc_count = 0
    pin_count = 0
    for path, skip, label in views:
        try:
            pins, view_problems = read_view(path)
        except (OSError, LibertyError) as error:
            print(f"{corner}: {path} not read: {error}")
            return False
        problems += [f"{label}{problem}" for problem in view_problems]
        view_rows, view_notes, view_problems, arcs, count = compare_view(
            pins, figures, ports, loads, unreached, skip, label)
        rows += view_rows
        notes += view_notes
        problems += view_problems
        arc_count += arcs
        pin_count += count

    kinder_rows = [row for row in rows if row[0] > TOLERANCE_PS]
    with open(listing, "w") as handle:
        handle.write(f"# {corner}: view {view_path}{', early view ' + early_path if early_path else ''}, flat {flat_path}; kinder is how much better the view reads, in ps\n")
        handle.write("kinder_ps port arc view_ps flat_ps flat_endpoint status\n")
        for kinder, pin, arc, view, flat, where in sorted(rows, key=lambda row: -row[0]):
            status = "kinder" if kinder > TOLERANCE_PS else "ok"
            handle.write(f"{kinder:.3f} {pin} {arc.replace(' ', '_')} {view:.3f} {flat:.3f} {where or '-'} {status}\n")
        for problem in problems:
            handle.write(f"problem {problem}\n")

    print(f"{corner}: {pin_count} pins, {arc_count} arcs, {len(rows)} values compared with flat, "
          f"{len(kinder_rows)} kinder than flat by more than {TOLERANCE_PS:.1f} ps, {len(problems)} other failures")
    if rows:
        worst = max(rows)
        print(f"{corner}: worst {worst[1]} {worst[2]}, view {worst[3]:.1f} ps, flat {worst[4]:.1f} ps "
              f"({'kinder' if worst[0] > 0 else 'safer'} by {abs(worst[0]):.1f} ps)")
    groups = {}
    for row in kinder_rows:
        group = row[2].rsplit(" from ", 1)[0].rsplit(" ", 1)[0]
        groups.setdefault(group, []).append(row)
    for group, members in sorted(groups.items()):
        worst = max(members)
        print(f"{corner}:   {group}: {len(members)} kinder, worst {worst[1]} {worst[2]}, "
              f"view {worst[3]:.1f} ps, flat {worst[4]:.1f} ps ({worst[0]:.1f} ps)")
    for note in notes:
        print(f"{corner}:   note: {note}")
    for problem in problems[:20]:
        print(f"{corner}:   {problem}")
    if len(problems) > 20:
        print(f"{corner}:   and {len(problems) - 20} more in {listing}")
    return not kinder_rows and not problems and bool(rows)


def shift_arc(source, target, pin, arc_type, related, change):
    """Writes a copy of a view with one pin's arc of one type moved by change ps."""
    with open(source) as handle:
        lines = handle.readlines()
    inside_pin = inside_timing = False
    depth = timing_depth = 0
    arc_lines = []
    current = []
    for number, line in enumerate(lines):
        if re.match(rf'\s*pin\("{re.escape(pin)}"\)\s*{{', line):
            inside_pin = True
            depth = 0
        if inside_pin:
            if re.match(r"\s*timing\(\)\s*{", line):
                inside_timing = True
                timing_depth = depth
                current = []
            if inside_timing:
                current.append(number)
            depth += line.count("{") - line.count("}")
            if inside_timing and depth == timing_depth:
                text = "".join(lines[index] for index in current)
                if f"timing_type : {arc_type};" in text and f'related_pin : "{related}";' in text:
                    arc_lines = current
                inside_timing = False
            if depth == 0:
                inside_pin = False
    if not arc_lines:
        sys.exit(f"no {arc_type} arc from {related} on pin {pin} in {source}")
    changed = 0
    for number in arc_lines:
        match = re.match(r'(\s*values\(")([^"]*)("\);.*)', lines[number], re.S)
        if match:
            values = ",".join(f"{float(value) + change:.5f}" for value in match.group(2).split(","))
            lines[number] = match.group(1) + values + match.group(3)
            changed += 1
    with open(target, "w") as handle:
        handle.writelines(lines)
    print(f"{target}: {changed} tables of the {arc_type} arc of {pin} from {related} moved by {change:+.1f} ps")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    run = sub.add_parser("compare")
    run.add_argument("--corner", nargs=4, action="append", required=True, metavar=("NAME", "VIEW", "FLAT", "LISTING"))
    run.add_argument("--early", nargs=2, action="append", default=[], metavar=("NAME", "VIEW"),
                     help="the corner's view for early analysis")
    shift = sub.add_parser("shift")
    shift.add_argument("source")
    shift.add_argument("target")
    shift.add_argument("pin")
    shift.add_argument("arc_type")
    shift.add_argument("related")
    shift.add_argument("change", type=float)
    options = parser.parse_args()
    if options.command == "shift":
        shift_arc(options.source, options.target, options.pin, options.arc_type, options.related, options.change)
        return 0
    early = dict(options.early)
    unknown = set(early) - {name for name, *_ in options.corner}
    if unknown:
        parser.error(f"early view of no compared corner: {' '.join(sorted(unknown))}")
    passed = True
    for name, view, flat, listing in options.corner:
        passed = compare(view, flat, name, listing, early.get(name)) and passed
    print("VIEWS TIMING PASS" if passed else "VIEWS TIMING FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
