"""Prints the slacks of the mode constraints, the port timing and the pins of the hand-off views
as reStructuredText tables.

With --doc, the printed tables also replace their earlier copies in that document.
"""
import argparse
import bisect
import collections
import re
import subprocess
import sys

# Port groups: Liberty pin prefix, interface name, clock and the budget variable
# of the mode constraints for inputs and outputs.
INTERFACES = [
    ("tm", "thread management", "clk", "tm_budget", "tm_budget"),
    ("exc", "exception lines", "clk", None, "exc_budget"),
    ("ntf", "notification", "clk", "ntf_budget", "ntf_budget"),
    ("mem", "memory", "clk", "mem_budget", "mem_budget"),
    ("apb", "APB", "pclk", "apb_budget", "apb_budget"),
    ("tap", "TAP", "tck", "tap_in_budget", "tap_out_budget"),
]
PERIODS = {"clk": "clk_period", "pclk": "pclk_period", "tck": "tck_period"}

# Table point: 20 ps on every input and clock pin, and the outputs' 10 fF
# load of the mode constraints.
TRANSITION_PS = 20.0
LOAD_FF = 10.0

MODES_BEGIN = ".. Printed by flow/views_report.py: mode constraints"
TIMING_BEGIN = ".. Printed by flow/views_report.py: port timing"
PINS_BEGIN = ".. Printed by flow/views_report.py: pins"
END = ".. End of the printed table"


# LIBERTY
TOKEN = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.isspace() or word.startswith("/*") or word == "\\\n":
            continue
        yield word


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    words = list(tokens(open(path).read()))
    position = 0

    def take():
        nonlocal position
        word = words[position]
        position += 1
        return word

    def arguments():
        values = []
        assert take() == "("
        while words[position] != ")":
            word = take()
            if word != ",":
                values.append(word.strip('"'))
        take()
        return values

    def body(group):
        while words[position] != "}":
            name = take()
            if words[position] == ":":
                take()
                value = []
                while words[position] != ";":
                    value.append(take())
                take()
                group.attributes[name] = " ".join(value).strip('"')
            elif words[position] == "(":
                values = arguments()
                if words[position] == "{":
                    take()
                    child = Group(name, values)
                    body(child)
                    take()
                    group.groups.append(child)
                else:
                    if words[position] == ";":
                        take()
                    group.attributes[name] = values
            else:
                raise SystemExit(f"{path}: cannot read the Liberty near '{name} {words[position]}'")

    if take() != "library":
        raise SystemExit(f"{path}: does not start with a library group")
    library = Group("library", arguments())
    assert take() == "{"
    body(library)
    return library


def numbers(text):
    return [float(value) for value in " ".join(text).replace(",", " ").split()]


def table_value(library, table):
    """Interpolates the table at the chosen transition and load."""
    template = next((group for group in library.find("lu_table_template") if group.args == table.args), None)
    if table.args == ["scalar"]:
        return numbers(table.attributes["values"])[0]
    if template is None:
        raise SystemExit(f"no table template {table.args}")
    variables = [template.attributes.get(f"variable_{index}") for index in (1, 2)]
    indices = [numbers(table.attributes.get(f"index_{index}", template.attributes.get(f"index_{index}", [])))
               for index in (1, 2)]
    rows = [numbers([row]) for row in table.attributes["values"]]
    points = [LOAD_FF if variable == "total_output_net_capacitance" else TRANSITION_PS for variable in variables]
    if not indices[1]:
        return interpolate(indices[0], rows[0], points[0])
    column = [interpolate(indices[1], row, points[1]) for row in rows]
    return interpolate(indices[0], column, points[0])


def interpolate(index, values, point):
    if len(index) == 1:
        return values[0]
    at = min(max(bisect.bisect_left(index, point), 1), len(index) - 1)
    low, high = index[at - 1], index[at]
    return values[at - 1] + (values[at] - values[at - 1]) * (point - low) / (high - low)


def pins(library):
    found = {}
    for cell in library.find("cell"):
        stack = [(group, None) for group in cell.groups]
        while stack:
            group, direction = stack.pop()
            direction = group.attributes.get("direction", direction)
            if group.kind == "pin":
                found[group.args[0]] = (group, direction)
            elif group.kind == "bus":
                stack.extend((child, direction) for child in group.groups)
    return found


def arc_values(library, pin, kinds, late=True):
    """(timing_type, value) of each arc of these kinds; late arcs have no sdf_cond."""
    values = []
    for timing in pin.find("timing"):
        if timing.attributes.get("timing_type") not in kinds:
            continue
        if ("sdf_cond" not in timing.attributes) != late:
            continue
        tables = [group for group in timing.groups
                  if group.kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")]
        if tables:
            values.append((timing.attributes["timing_type"], max(table_value(library, table) for table in tables)))
    return values


# BUDGETS
def budgets(mode_sdc):
    script = (
        "proc source {args} {}\n"
        f"set channel [open {{{mode_sdc}}}]\n"
        "eval [read $channel]\n"
        "foreach name [lsort [info vars *_budget]] {puts \"$name [set $name]\"}\n"
        "foreach name {clk_period pclk_period tck_period} {puts \"$name [set $name]\"}\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise SystemExit(f"{mode_sdc}: {result.stderr.strip()}")
    return {name: float(value) for name, value in (line.split() for line in result.stdout.splitlines())}


def setup_uncertainty(shared_sdc):
    match = re.search(r"^set_clock_uncertainty -setup ([0-9.]+)", open(shared_sdc).read(), re.M)
    if not match:
        raise SystemExit(f"{shared_sdc}: no setup uncertainty")
    return float(match.group(1))


def arrivals(path):
    found = {}
    for line in open(path):
        words = line.split()
        fields = dict(zip(words[1::2], words[2::2]))
        found[words[0]] = float(fields["mean"])
    return found


# LEF
def lef_pins(path):
    text = open(path).read()
    size = re.search(r"SIZE ([0-9.]+) BY ([0-9.]+) ;", text)
    width, height = float(size.group(1)), float(size.group(2))
    found = {}
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        use = re.search(r"USE (\S+) ;", body)
        found[name] = (use.group(1) if use else "SIGNAL", shapes)
    obstructions = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    blocked = {}
    if obstructions:
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s*RECT[^\n]*\n?)*)", obstructions.group(1)):
            boxes = [tuple(float(value) for value in box) for box in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", rects)]
            blocked[layer] = boxes
    return width, height, found, blocked


def side(shape, width, height):
    layer, x0, y0, x1, y1 = shape
    if x0 <= 0:
        return "west", y0, y1
    if x1 >= width:
        return "east", y0, y1
    if y0 <= 0:
        return "south", x0, x1
    if y1 >= height:
        return "north", x0, x1
    return "inside", x0, x1


# TABLES
def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def timing_tables(slow_path, fast_path, mode_sdc, shared_sdc, arrivals_path):
    slow, fast = parse_liberty(slow_path), parse_liberty(fast_path)
    slow_pins, fast_pins = pins(slow), pins(fast)
    budget = budgets(mode_sdc)
    uncertainty = setup_uncertainty(shared_sdc)
    means = arrivals(arrivals_path)

    rows = []
    for prefix, interface, clock, input_budget, output_budget in INTERFACES:
        period = budget[PERIODS[clock]]
        mean = means[clock]
        for direction, variable in (("input", input_budget), ("output", output_budget)):
            if variable is None:
                continue
            limit = budget[variable]
            kinds = ("setup_rising", "setup_falling") if direction == "input" else ("rising_edge", "falling_edge")
            worst = None
            for name, (pin, pin_direction) in slow_pins.items():
                if not name.startswith(prefix + "_") or pin_direction != direction:
                    continue
                for kind, value in arc_values(slow, pin, kinds):
                    # A falling edge comes half a period after the rising one.
                    shift = period / 2 if kind.endswith("falling") or kind.startswith("falling") else 0
                    if worst is None or value + shift > worst[2] + worst[3]:
                        worst = (name, kind, value, shift)
            if worst is None:
                raise SystemExit(f"{slow_path}: no {direction} arc of the {interface} pins")
            name, kind, value, shift = worst
            fast_value = max(value for arc_kind, value in arc_values(fast, fast_pins[name][0], (kind,)))
            if direction == "input":
                margin = period - uncertainty - limit - (value - shift + mean)
            else:
                margin = period - uncertainty - limit - (value + shift - mean)
            figure = "setup" if direction == "input" else "clock to output"
            edge = f" (falling ``{clock}``)" if shift else ""
            rows.append([interface, f"{direction}, {figure}", f"``{name}``{edge}", f"{value:.1f}", f"{fast_value:.1f}",
                         f"{limit:.0f}", f"{margin:.1f}"])

    insertion = []
    for clock in ("clk", "pclk", "tck"):
        cells = [f"``{clock}``", f"{means[clock]:.1f}"]
        for library, found in ((slow, slow_pins), (fast, fast_pins)):
            pin = found[clock][0]
            early = [value for kind, value in arc_values(library, pin, ("min_clock_tree_path",), late=True)]
            late = [value for kind, value in arc_values(library, pin, ("max_clock_tree_path",), late=True)]
            if not early or not late:
                raise SystemExit(f"no clock tree path on {clock}")
            cells.append(f"{min(early):.1f} to {max(late):.1f}")
        insertion.append(cells)

    timing = list_table(["Interface", "Ports", "Worst pin", "SS (ps)", "FF (ps)", "Budget (ps)",
                         "Margin at SS from the mean arrival (ps)"],
                        rows)
    tree = list_table(["Clock", "Mean arrival at SS (ps)", "Tree path at SS (ps)", "Tree path at FF (ps)"], insertion)
    return f"{timing}\n\n{tree}"


def pin_table(lef_path):
    width, height, found, blocked = lef_pins(lef_path)
    groups = {}
    for name, (use, shapes) in found.items():
        if use != "SIGNAL":
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        key = base.split("_")[0] if base.split("_")[0] in {prefix for prefix, *_ in INTERFACES} | {"scan"} else base
        groups.setdefault(key, []).extend(shapes)
    order = ["north", "south", "west", "east", "inside"]
    rows = []
    for key, shapes in groups.items():
        sides = sorted({side(shape, width, height)[0] for shape in shapes}, key=order.index)
        spans = [side(shape, width, height)[1:] for shape in shapes]
        layers = sorted({shape[0] for shape in shapes})
        name = f"``{key}_*``" if key in {prefix for prefix, *_ in INTERFACES} | {"scan"} else f"``{key}``"
        low = min(low for low, high in spans)
        rows.append((order.index(sides[0]), -low if sides[0] == "west" else low,
                     [name, str(len(shapes)), ", ".join(sides), ", ".join(layers),
                      f"{low:.2f} to {max(high for low, high in spans):.2f}"]))
    rows = [row for *_, row in sorted(rows, key=lambda row: row[:2])]

    supplies = []
    for name in ("VDD", "VSS"):
        use, shapes = found[name]
        for layer in sorted({shape[0] for shape in shapes}):
            straps = [shape for shape in shapes if shape[0] == layer]
            vertical = all(y1 - y0 > x1 - x0 for _, x0, y0, x1, y1 in straps)
            centres = sorted((x0 + x1) / 2 if vertical else (y0 + y1) / 2 for _, x0, y0, x1, y1 in straps)
            widths = collections.Counter(round(x1 - x0 if vertical else y1 - y0, 3) for _, x0, y0, x1, y1 in straps)
            width_text = ", ".join(f"{count} of {width:.2f}" for width, count in sorted(widths.items()))
            supplies.append([f"``{name}``", layer, str(len(straps)), "vertical" if vertical else "horizontal",
                             width_text, f"{centres[0]:.2f} to {centres[-1]:.2f}"])

    pins_rst = list_table(["Pins", "Count", "Side", "Layers", "Span along the edge (um)"], rows)
    supply_rst = list_table(["Supply", "Layer", "Straps", "Direction", "Straps of each width (um)", "Centres (um)"], supplies)
    whole = [layer for layer, boxes in blocked.items() if boxes == [(0.0, 0.0, width, height)]]
    partly = [f"{layer} in {len(boxes)} rectangles" for layer, boxes in blocked.items() if layer not in whole]
    outline = f"The abstract is {width:.2f} x {height:.2f} um, blocked on {', '.join(whole)} over the whole die"
    outline += f", and on {', '.join(partly)}." if partly else "."
    return f"{outline}\n\n{pins_rst}\n\n{supply_rst}"


def mode_table(folder, modes):
    rows = []
    for mode in modes:
        found = {}
        for side in ("signoff", "written"):
            for line in open(f"{folder}/{mode}_{side}.slacks"):
                group, delay, slack = line.split()
                found[(side, group, delay)] = None if slack == "none" else float(slack)
        gaps = [abs(found[("signoff", group, delay)] - found[("written", group, delay)])
                for (side, group, delay) in found if side == "signoff" and found[("signoff", group, delay)] is not None
                and found.get(("written", group, delay)) is not None]
        groups = len({group for side, group, delay in found if group != "all"})
        name, corner = (mode[:-3], "FF") if mode.endswith("_ff") else (mode, "SS")
        rows.append([f"``{name}``", corner, f"{found[('signoff', 'all', 'max')]:.3f}", f"{found[('written', 'all', 'max')]:.3f}",
                     f"{found[('signoff', 'all', 'min')]:.3f}", f"{found[('written', 'all', 'min')]:.3f}", str(groups),
                     f"{max(gaps):.3f}"])
    return list_table(["Mode", "Corner", "Setup, sign-off constraints (ps)", "Setup, written (ps)",
                       "Hold, sign-off constraints (ps)", "Hold, written (ps)", "Port groups",
                       "Largest difference (ps)"], rows)


def splice(document, begin, text):
    content = open(document).read()
    pattern = re.compile(re.escape(begin) + r"\n.*?\n" + re.escape(END), re.S)
    if not pattern.search(content):
        raise SystemExit(f"{document}: no '{begin}' section to replace")
    content = pattern.sub(lambda match: f"{begin}\n\n{text}\n\n{END}", content)
    open(document, "w").write(content)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slow", required=True, help="Liberty at SS")
    parser.add_argument("--fast", required=True, help="Liberty at FF")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--mode-sdc", required=True, help="functional constraints with the budgets")
    parser.add_argument("--shared-sdc", required=True, help="constraints with the clock uncertainty")
    parser.add_argument("--arrivals", required=True, help="mean clock arrivals at SS")
    parser.add_argument("--slacks", required=True, help="folder of the slacks of each mode")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--build", required=True, help="words that name the build")
    parser.add_argument("--doc")
    args = parser.parse_args()

    source = f"Printed by make views from {args.build}."
    sections = [
        (MODES_BEGIN, f"{source}\n\n" + mode_table(args.slacks, args.modes)),
        (TIMING_BEGIN, f"{source}\n\n" + timing_tables(args.slow, args.fast, args.mode_sdc, args.shared_sdc,
                                                        args.arrivals)),
        (PINS_BEGIN, f"{source}\n\n" + pin_table(args.lef)),
    ]
    print("\n\n".join(f"{begin}\n\n{text}\n\n{END}" for begin, text in sections))
    if args.doc:
        for begin, text in sections:
            splice(args.doc, begin, text)


if __name__ == "__main__":
    sys.exit(main())
