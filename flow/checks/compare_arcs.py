#!/usr/bin/env python3
"""Lane timing views against the port arcs of the lane netlist."""

import argparse
import bisect
import re
import sys

# Allowance per ps of port wire delay, for the ideal ramp that the view writer applies
# at each pin in place of the neighbour's driver. The edge at the first cell behind the
# pin may differ by up to 3.2 times the wire delay, the rise time of a lumped RC, and
# that cell moves by up to 0.41 ps per ps of input slew for the kit's buffers and
# inverters and 1.13 for its scan flops. The wire delay itself is counted once more,
# and both factors are rounded up.
BUFFER_ALLOWANCE = 2.4
OTHER_ALLOWANCE = 4.7
BUFFER_CELL = re.compile(r"^(BUF|INV|HB)")

# The view prints two decimals and the netlist figures three
ROUNDING = 0.01

CHECK_TYPES = {"setup_rising", "hold_rising", "setup_falling", "hold_falling"}
DELAY_TYPES = {"rising_edge", "falling_edge"}
CLOCK_PIN_TYPES = {"min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"}
TRANSITION_GROUPS = {"rise_transition", "fall_transition"}


class Unreadable(Exception):
    pass


# Read a Liberty file into nested groups
TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.attributes = {}
        self.complex = []
        self.groups = []


def liberty_tokens(text):
    position = 0
    line = 1
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise Unreadable(f"line {line}: cannot read {text[position:match.start()][:40]!r}")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token == "\\\n"):
            yield token, line
        line += token.count("\n")
        position = match.end()
    if position != len(text):
        raise Unreadable(f"line {line}: cannot read the rest of the file")


def read_liberty(path):
    tokens = list(liberty_tokens(open(path).read()))
    index = 0

    def take(expected=None):
        nonlocal index
        if index >= len(tokens):
            raise Unreadable("the file ends inside a group")
        token, line = tokens[index]
        if expected is not None and token != expected:
            raise Unreadable(f"line {line}: expected {expected!r}, found {token!r}")
        index += 1
        return token, line

    def statement(parent):
        name, line = take()
        token, _ = take()
        if token == ":":
            value, _ = take()
            take(";")
            parent.attributes[name] = value.strip('"')
            return
        if token != "(":
            raise Unreadable(f"line {line}: {name} is followed by {token!r}")
        values = []
        while tokens[index][0] != ")":
            value, _ = take()
            if value != ",":
                values.append(value.strip('"'))
        take(")")
        if index < len(tokens) and tokens[index][0] == "{":
            take("{")
            group = Group(name, values, line)
            while index < len(tokens) and tokens[index][0] != "}":
                statement(group)
            take("}")
            parent.groups.append(group)
        else:
            take(";")
            parent.complex.append((name, values, line))

    root = Group("file", [], 0)
    while index < len(tokens):
        statement(root)
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise Unreadable(f"{len(libraries)} library groups")
    return libraries[0]


def numbers(text, line):
    try:
        return [float(value) for value in text.split(",")]
    except ValueError:
        raise Unreadable(f"line {line}: {text[:40]!r} is not a list of numbers")


# Collect the tables of every port arc in the view
def view_arcs(library):
    templates = {}
    for group in library.groups:
        if group.kind != "lu_table_template":
            continue
        variables = [group.attributes[key] for key in ("variable_1", "variable_2") if key in group.attributes]
        indexes = {name: numbers(values[0], line) for name, values, line in group.complex if name.startswith("index_")}
        templates[group.names[0]] = (variables, [indexes.get(f"index_{number + 1}") for number in range(len(variables))])

    def table(group):
        if group.names[0] not in templates:
            raise Unreadable(f"line {group.line}: unknown template {group.names[0]}")
        variables, indexes = templates[group.names[0]]
        indexes = list(indexes)
        rows = []
        for name, values, line in group.complex:
            if name.startswith("index_"):
                indexes[int(name[6:]) - 1] = numbers(values[0], line)
            elif name == "values":
                rows = [numbers(row, line) for row in values]
            else:
                raise Unreadable(f"line {line}: unknown table statement {name}")
        if not variables or None in indexes or len(rows) != (len(indexes[0]) if len(variables) == 2 else 1) \
                or any(len(row) != len(indexes[-1]) for row in rows):
            raise Unreadable(f"line {group.line}: table does not fit its template {group.names[0]}")
        return variables, indexes, rows

    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise Unreadable(f"{len(cells)} cells, where the view holds one")
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            if any(member.kind == "timing" for member in group.groups):
                raise Unreadable(f"line {group.line}: timing on bus {group.names[0]} as a whole")
            pins += [member for member in group.groups if member.kind == "pin"]
        elif group.kind == "bundle":
            raise Unreadable(f"line {group.line}: bundle {group.names[0]}")

    arcs = {}
    directions = {}
    capacitances = {}
    clock_pin_arcs = 0
    for pin in pins:
        port = pin.names[0]
        directions[port] = pin.attributes.get("direction")
        if "capacitance" in pin.attributes:
            capacitances[port] = float(pin.attributes["capacitance"])
        for timing in pin.groups:
            if timing.kind != "timing":
                continue
            kind = timing.attributes.get("timing_type", "combinational")
            if kind in CLOCK_PIN_TYPES:
                clock_pin_arcs += 1
                continue
            clock = timing.attributes.get("related_pin")
            if kind in CHECK_TYPES:
                role, clock_edge = kind.split("_")
                names = {"rise_constraint": "rise", "fall_constraint": "fall"}
            elif kind in DELAY_TYPES:
                role = "early" if "sdf_cond" in timing.attributes else "late"
                clock_edge = kind.split("_")[0]
                names = {"cell_rise": "rise", "cell_fall": "fall"}
            else:
                raise Unreadable(f"line {timing.line}: {port} has an arc of type {kind}")
            for group in timing.groups:
                if group.kind in TRANSITION_GROUPS and kind in DELAY_TYPES:
                    continue
                if group.kind not in names:
                    raise Unreadable(f"line {group.line}: {group.kind} in a {kind} arc of {port}")
                key = (port, f"{role}_{names[group.kind]}", clock, clock_edge)
                if key in arcs:
                    raise Unreadable(f"line {group.line}: a second {key[1]} arc of {port} on {clock}")
                arcs[key] = table(group)
    return arcs, directions, capacitances, clock_pin_arcs


# Read the figures that the netlist session wrote
def netlist_arcs(path, corner):
    figures = {}
    slews = {}
    loads = {}
    clocks = {}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                if ended:
                    raise ValueError
                if fields[0] == "corner" and len(fields) == 2:
                    if fields[1] != corner:
                        raise Unreadable(f"{path} is of corner {fields[1]}")
                elif fields[0] == "input" and len(fields) == 7 and fields[2] == "slew":
                    early_rise, late_rise, early_fall, late_fall = map(float, fields[3:])
                    slews[fields[1]] = {"rise": (early_rise, late_rise), "fall": (early_fall, late_fall)}
                elif fields[0] == "output" and len(fields) == 4 and fields[2] == "load":
                    loads[fields[1]] = float(fields[3])
                elif fields[0] == "clock" and len(fields) == 11 and fields[2] == "slew" and fields[7] == "wire":
                    clocks[fields[1]] = {"wire": (float(fields[8]), float(fields[9])), "cell": fields[10]}
                elif fields[0] == "arc" and (len(fields) == 11 and fields[6] == "wire" and fields[9] == "endpoint"
                                             or len(fields) == 8 and fields[6] == "startpoint"):
                    key = (fields[1], fields[2], fields[3], fields[4])
                    if key in figures:
                        raise Unreadable(f"{path} line {number}: a second {key[1]} arc of {key[0]} on {key[2]}")
                    wire, cell = (float(fields[7]), fields[8]) if len(fields) == 11 else (0.0, "")
                    figures[key] = {"netlist": float(fields[5]), "wire": wire, "cell": cell}
                elif fields == ["end"]:
                    ended = True
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise Unreadable(f"{path} line {number}: cannot read {line.strip()[:60]!r}")
    if not ended:
        raise Unreadable(f"{path} has no end line, so its session stopped early")
    return figures, slews, loads, clocks


# Interpolate as a timing session reads a table, and extrapolate past its ends
def bracket(axis, value):
    return max(1, min(len(axis) - 1, bisect.bisect_left(axis, value)))


def linear(axis, values, value):
    upper = bracket(axis, value)
    lower = upper - 1
    return values[lower] + (values[upper] - values[lower]) * (value - axis[lower]) / (axis[upper] - axis[lower])


# Bound the interpolation error on one axis
# The gap between the straight line through the two breakpoints either side and the
# parabola through them and the next breakpoint out, on either side.
def interpolation_gap(axis, values, value):
    upper = bracket(axis, value)
    straight = linear(axis, values, value)
    gap = 0.0
    for start in (upper - 2, upper - 1):
        if start < 0 or start + 2 >= len(axis):
            continue
        x0, x1, x2 = axis[start:start + 3]
        y0, y1, y2 = values[start:start + 3]
        parabola = (y0 * (value - x1) * (value - x2) / ((x0 - x1) * (x0 - x2))
                    + y1 * (value - x0) * (value - x2) / ((x1 - x0) * (x1 - x2))
                    + y2 * (value - x0) * (value - x1) / ((x2 - x0) * (x2 - x1)))
        gap = max(gap, abs(parabola - straight))
    return gap


def look_up(table, point):
    variables, indexes, rows = table
    if set(variables) != set(point):
        raise Unreadable(f"table on {variables}, where the arc is looked up on {sorted(point)}")
    if len(variables) == 1:
        value = point[variables[0]]
        return linear(indexes[0], rows[0], value), interpolation_gap(indexes[0], rows[0], value)
    first, second = point[variables[0]], point[variables[1]]
    along_second = [linear(indexes[1], row, second) for row in rows]
    columns = [[row[column] for row in rows] for column in range(len(indexes[1]))]
    along_first = [linear(indexes[0], column, first) for column in columns]
    gap = interpolation_gap(indexes[0], along_second, first) + interpolation_gap(indexes[1], along_first, second)
    return linear(indexes[0], along_second, first), gap


def wire_allowance(wire, cell):
    return (BUFFER_ALLOWANCE if BUFFER_CELL.match(cell) else OTHER_ALLOWANCE) * wire


def compare(corner, view_path, arcs_path, report):
    problems = []
    results = []
    library = read_liberty(view_path)
    view, directions, capacitances, clock_pin_arcs = view_arcs(library)
    figures, slews, loads, clocks = netlist_arcs(arcs_path, corner)
    print(f"compare {corner}: {len(view)} port arcs in {view_path}, {len(figures)} in {arcs_path}")

    # Match the ports and the arcs both ways
    view_ports = set(directions)
    netlist_ports = set(slews) | set(loads)
    for port in sorted(view_ports - netlist_ports):
        problems.append(f"port {port} of the view is not in the netlist")
    for port in sorted(netlist_ports - view_ports):
        problems.append(f"port {port} of the netlist is not in the view")
    for key in sorted(set(view) - set(figures)):
        problems.append(f"{key[0]} {key[1]} on {key[2]} is in the view, not in the netlist timing")
    for key in sorted(set(figures) - set(view)):
        problems.append(f"{key[0]} {key[1]} on {key[2]} is in the netlist timing, not in the view")

    # Look up each arc at the netlist's slews and loads
    for key in sorted(set(view) & set(figures)):
        port, kind, clock, clock_edge = key
        role, edge = kind.split("_")
        figure = figures[key]
        if clock not in clocks or clock not in slews:
            problems.append(f"{port} {kind}: no slew of clock {clock}")
            continue
        if clock_edge != "rising":
            problems.append(f"{port} {kind}: arc on the {clock_edge} edge of {clock}")
            continue
        early = role in ("setup", "early")
        clock_slew = slews[clock]["rise"][0 if early else 1]
        clock_wire = clocks[clock]["wire"][0 if early else 1]
        allowance = wire_allowance(clock_wire, clocks[clock]["cell"]) + ROUNDING
        if role in ("setup", "hold"):
            if port not in slews:
                problems.append(f"{port} {kind}: no slew at the pin")
                continue
            data_slew = slews[port][edge][1 if role == "setup" else 0]
            point = {"related_pin_transition": clock_slew, "constrained_pin_transition": data_slew}
            allowance += wire_allowance(figure["wire"], figure["cell"])
            lookup = f"clock {clock_slew:.2f} ps, data {data_slew:.2f} ps"
        else:
            if port not in loads or port not in capacitances:
                problems.append(f"{port} {kind}: no load or pin capacitance")
                continue
            load = loads[port] + capacitances[port]
            point = {"input_net_transition": clock_slew, "total_output_net_capacitance": load}
            lookup = f"clock {clock_slew:.2f} ps, load {load:.2f} fF"
        try:
            value, gap = look_up(view[key], point)
        except Unreadable as error:
            problems.append(f"{port} {kind}: {error}")
            continue
        tolerance = allowance + gap
        difference = value - figure["netlist"]
        results.append((port, kind, clock, value, figure["netlist"], difference, tolerance, lookup))

    # Write one line per arc
    report.write(f"\n{corner}: {view_path} against {arcs_path}\n")
    report.write(f"{'port':<22} {'arc':<11} {'clock':<9} {'corner':<6} {'view':>9} {'netlist':>9} "
                 f"{'difference':>10} {'tolerance':>9}  lookup\n")
    outside = 0
    for port, kind, clock, value, netlist, difference, tolerance, lookup in results:
        verdict = "" if abs(difference) <= tolerance else "  FAIL"
        if verdict:
            outside += 1
            problems.append(f"{port} {kind} on {clock}: view {value:.2f} ps, netlist {netlist:.2f} ps, "
                            f"difference {difference:+.2f} ps beyond {tolerance:.2f} ps")
        report.write(f"{port:<22} {kind:<11} {clock:<9} {corner:<6} {value:9.2f} {netlist:9.2f} "
                     f"{difference:+10.2f} {tolerance:9.2f}  {lookup}{verdict}\n")
    for problem in problems:
        report.write(f"FAIL {corner}: {problem}\n")

    silent = sorted(port for port, direction in directions.items()
                    if direction == "input" and port not in clocks and not any(key[0] == port for key in view))
    worst = max(results, key=lambda result: abs(result[5]) / result[6], default=None)
    if worst:
        port, kind, clock, value, netlist, difference, tolerance, _ = worst
        worst_text = (f"worst {port} {kind} on {clock}: view {value:.2f} ps, netlist {netlist:.2f} ps, "
                      f"difference {difference:+.2f} ps of {tolerance:.2f} ps allowed")
    else:
        worst_text = "no arc compared"
    summary = f"compare {corner}: {len(results)} arcs compared, {outside} outside their tolerance, {worst_text}"
    report.write(summary + "\n")
    print(summary)
    print(f"compare {corner}: {clock_pin_arcs} clock pin arcs left out, inputs without arcs on either side: "
          f"{' '.join(silent) or 'none'}")
    for problem in problems[:20]:
        print(f"FAIL compare {corner}: {problem}")
    if len(problems) > 20:
        print(f"FAIL compare {corner}: {len(problems) - 20} more in the report")
    return problems, worst, len(results)


parser = argparse.ArgumentParser()
parser.add_argument("--corner", nargs=3, action="append", required=True, metavar=("NAME", "VIEW", "ARCS"),
                    help="corner, its Liberty view and the netlist figures of its session")
parser.add_argument("--report", required=True)
args = parser.parse_args()

failed = 0
compared = 0
worst_overall = None
try:
    report = open(args.report, "w")
except OSError as error:
    print(f"FAIL compare: cannot write the report: {error}")
    sys.exit(1)
with report:
    report.write("Lane timing views against the netlist's own port arcs, written by make handoff-compare\n")
    for corner, view_path, arcs_path in args.corner:
        try:
            problems, worst, count = compare(corner, view_path, arcs_path, report)
        except (OSError, Unreadable) as error:
            print(f"FAIL compare {corner}: {error}")
            report.write(f"FAIL {corner}: {error}\n")
            failed += 1
            continue
        compared += count
        failed += len(problems)
        if worst and (worst_overall is None or abs(worst[5]) / worst[6] > abs(worst_overall[1][5]) / worst_overall[1][6]):
            worst_overall = (corner, worst)

if worst_overall:
    corner, (port, kind, clock, value, netlist, difference, tolerance, _) = worst_overall
    worst_text = (f"worst {port} {kind} on {clock} at {corner}, difference {difference:+.2f} ps "
                  f"of {tolerance:.2f} ps allowed")
else:
    worst_text = "no arc compared"
if failed:
    summary = f"compare: FAIL, {failed} problems in {args.report}, {compared} arcs compared, {worst_text}"
else:
    corners = " ".join(corner for corner, _, _ in args.corner)
    summary = f"compare: {compared} arcs at {corners} within their tolerance, {worst_text}"
with open(args.report, "a") as report:
    report.write(f"\n{summary}\n")
print(summary)
sys.exit(1 if failed else 0)
