"""Holds a placed DEF and the flow's settings to the floorplan and scan targets.

Exit 1 with a line for each miss; --print-sources prints the bump feed points
for signoff/ipc.toml instead."""
import argparse
import collections
import glob
import os
import re
import sys
import tomllib

DIE = (0.0, 0.0, 191.97, 120.69)       # frozen with the RTL
CORE = (1.08, 1.08, 190.89, 119.61)
OUTLINE_TOLERANCE = 0.005
UTILIZATION = 0.54
UTILIZATION_GROWTH = 0.10       # scan flops, taps and repair added after the outline was sized
CHANNEL = (6.0, 8.0)            # facing macro pins
HALO = 1.9                      # no cell this close to a macro
BUMP_PITCH = 50.0
BUMP_ORIGIN = (20.0, 10.0)     # first bump column and row, from the die's lower-left corner
PAIR_DISTANCE = 6.0             # VDD and VSS straps under one bump
CHAINS = {"clk": 14, "pclk": 1, "tck": 1}
TOP_SIGNAL_LAYER = 7
FLOW = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ipc")


def plain(name):
    return name.replace("\\", "")


def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return found[1] if found else ""


class Layout:
    def __init__(self, path, lef_paths):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
        die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
        self.die = [v / self.units for v in die]
        self.sizes, self.blocks = {}, set()
        for lef in lef_paths:
            for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", open(lef).read(), re.M | re.S):
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
                if size:
                    self.sizes[macro] = (float(size[1]), float(size[2]))
                if re.search(r"CLASS BLOCK", body):
                    self.blocks.add(macro)
        self.components = {}
        for name, master, rest in re.findall(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            if place:
                x, y = int(place[1]) / self.units, int(place[2]) / self.units
                self.components[plain(name)] = (master, x, y, place[3])
        self.pins = {}
        for name, rest in re.findall(r"^\s*- (\S+) (.*?);", section(text, "PINS"), re.M | re.S):
            layer = re.search(r"LAYER (\S+)", rest)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
            if layer and place:
                self.pins[plain(name)] = (layer[1], int(place[1]) / self.units, int(place[2]) / self.units)
        self.nets, self.pin_net = {}, {}
        self.routed_layers = collections.Counter()
        for name, rest in re.findall(r"^\s*- (\S+)(.*?);", section(text, "NETS"), re.M | re.S):
            head = rest.split("+")[0]
            ends = [(plain(inst), plain(pin)) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
            self.nets[plain(name)] = ends
            for end in ends:
                self.pin_net[end] = plain(name)
            for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", rest):
                self.routed_layers[layer] += 1
        self.straps = collections.defaultdict(list)
        for name, rest in re.findall(r"^\s*- (\S+)(.*?);", section(text, "SPECIALNETS"), re.M | re.S):
            for layer, width, x0, y0, x1, y1 in re.findall(r"(M[89]) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", rest):
                self.straps[name, layer].append([int(v) / self.units for v in (width, x0, y0, x1, y1)])
        self.core = self._core(text)

    def _core(self, text):
        rows = [(int(x), int(y)) for x, y in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+)", text, re.M)]
        if not rows:
            return self.die
        site = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
        x1 = max(int(x) + int(count) * int(step) for x, _, count, step in site)
        return [min(x for x, _ in rows) / self.units, min(y for _, y in rows) / self.units,
                x1 / self.units, (max(y for _, y in rows) + 270) / self.units]

    def box(self, name):
        master, x, y, orient = self.components[name]
        width, height = self.sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        return x, y, x + width, y + height

    def macros(self):
        return sorted(name for name, (master, *_) in self.components.items() if master in self.blocks)


def read_config(path):
    """A sign-off configuration with its included files merged in, tables key by key and lists end to end."""
    config = tomllib.load(open(path, "rb"))
    includes = config.pop("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        merge(config, read_config(name))
    return config


def merge(into, other):
    for key, value in other.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        elif isinstance(value, list) and isinstance(into.get(key), list):
            into[key] = into[key] + value
        else:
            into.setdefault(key, value)


def lef_files():
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7")
    cells = glob.glob(f"{platform}/lef/asap7sc7p5t_28_*_1x_220121a.lef")
    return cells + [f"{platform}/lef/{macro}.lef" for macro in ("fakeram_256x64", "fakeram7_256x32", "fakeram7_128x64")]


def bump_sources(layout):
    """Feed points under each bump: three on its net's M9 strap, 6 um apart."""
    def pairs(layer, axis):
        """VDD/VSS strap pairs, centred within 1 um of a bump column or row."""
        origin = BUMP_ORIGIN[0 if axis == "x" else 1]
        centres = {}
        for net in ("VDD", "VSS"):
            for width, x0, y0, x1, y1 in layout.straps[net, layer]:
                centres.setdefault(net, []).append(x0 if axis == "x" else y0)
        found = []
        for vss in sorted(centres.get("VSS", [])):
            vdd = [value for value in centres.get("VDD", []) if abs(abs(value - vss) - PAIR_DISTANCE) < 0.1]
            if not vdd:
                continue
            centre = (vss + vdd[0]) / 2
            offset = (centre - origin) % BUMP_PITCH
            if min(offset, BUMP_PITCH - offset) < 1.0:
                found.append((centre, {"VSS": vss, "VDD": vdd[0]}))
        return sorted(found)
    columns, rows = pairs("M9", "x"), pairs("M8", "y")
    sources = {"VDD": [], "VSS": []}
    for i, (x, column) in enumerate(columns):
        for j, (y, _) in enumerate(rows):
            net = "VDD" if (i + j) % 2 == 0 else "VSS"
            for dy in (-6.0, 0.0, 6.0):
                if layout.core[1] < y + dy < layout.core[3]:
                    sources[net].append(["M9", round(column[net], 3), round(y + dy, 3)])
    return sources


def check(layout, chains_path, config_path, flow_dir, leave_out_fill=False, die_box=DIE, core_box=CORE):
    misses = []
    core = layout.core
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    # OUTLINE AND UTILIZATION
    def differs(box, frozen):
        return len(box) != 4 or any(abs(a - b) > OUTLINE_TOLERANCE for a, b in zip(box, frozen))
    def text(box):
        return "(" + " ".join(f"{v:.2f}" for v in box) + ")"
    settings = open(os.path.join(flow_dir, "floorplan.tcl")).read()
    for name, frozen in (("die_box", die_box), ("core_box", core_box)):
        stated = re.search(rf"^set {name} {{([^}}]*)}}", settings, re.M)
        if not stated:
            misses.append(f"outline: the floorplan script states no {name}")
        elif differs([float(v) for v in stated[1].split()], frozen):
            misses.append(f"outline: the floorplan script's {name} {{{stated[1]}}} is not the frozen {text(frozen)}")
    if differs(layout.die, die_box):
        misses.append(f"outline: the die is {text(layout.die)}, not the frozen {text(die_box)}")
    if differs(core, core_box):
        misses.append(f"outline: the core is {text(core)}, not the frozen {text(core_box)}")
    used = sum(layout.sizes[m][0] * layout.sizes[m][1] for m, *_ in layout.components.values()
               if m in layout.sizes and not (leave_out_fill and re.match(r"(FILLER|DECAP)", m)))
    placed = used / (core_width * core_height)
    if not UTILIZATION - 0.02 <= placed <= UTILIZATION + UTILIZATION_GROWTH:
        misses.append(f"utilization: {placed:.1%} of the core, against {UTILIZATION:.0%} at the outline")

    # MACROS
    macros = layout.macros()
    if not macros:
        misses.append("macros: none placed")
    boxes = {name: layout.box(name) for name in macros}
    for name in macros:
        master, x, y, orient = layout.components[name]
        x0, y0, x1, y1 = boxes[name]
        if orient not in ("N", "FN"):
            misses.append(f"macros: {name} is turned {orient}; its pins must face a channel (N or FN)")
            continue
        facing = (x1, x1 + CHANNEL[0]) if orient == "FN" else (x0 - CHANNEL[0], x0)
        for other, (ox0, oy0, ox1, oy1) in boxes.items():
            if other != name and ox0 < facing[1] and facing[0] < ox1 and oy0 < y1 and y0 < oy1:
                misses.append(f"macros: {other} stands in the channel of {name}'s pins")
        if facing[0] < core[0] - 0.01 or facing[1] > core[2] + 0.01:
            misses.append(f"macros: {name}'s pins face the edge of the core")
    for name, (master, x, y, orient) in layout.components.items():
        if master in layout.blocks or master not in layout.sizes:
            continue
        cx0, cy0, cx1, cy1 = layout.box(name)
        for macro, (x0, y0, x1, y1) in boxes.items():
            if cx0 < x1 + HALO and x0 - HALO < cx1 and cy0 < y1 + HALO and y0 - HALO < cy1:
                misses.append(f"keep-out: {name} lies within {HALO} um of {macro}")
                break

    # PINS
    die = layout.die
    top_row = max((box[3] for box in boxes.values() if box[1] < core[1] + 1), default=core[1])
    def side(pin):
        layer, x, y = layout.pins[pin]
        if abs(y - die[3]) < 1: return "north"
        if abs(y - die[1]) < 1: return "south"
        if abs(x - die[0]) < 1: return "west"
        if abs(x - die[2]) < 1: return "east"
        return "inside"
    wanted = [(r"tm_", "north"), (r"exc_", "north"), (r"ntf_", "south"), (r"mem_", "south"),
              (r"apb_|tap_|scan_|test_mode|clk$|pclk$|tck$|rst_n$|presetn$|trst_n$", "west")]
    for pin in layout.pins:
        for pattern, edge in wanted:
            if re.match(pattern, pin) and side(pin) != edge:
                misses.append(f"pins: {pin} is on the {side(pin)} edge, not the {edge}")
            if re.match(pattern, pin) and edge == "west" and layout.pins[pin][2] < top_row:
                misses.append(f"pins: {pin} lies beside the macro row")
    threads = sorted(int(n) for n in re.findall(r"exc_hv\[(\d+)\]", " ".join(layout.pins)))
    order = [f"exc_{ring}[{t}]" for t in threads for ring in ("hv", "os", "usr")]
    xs = [layout.pins[pin][1] for pin in order if pin in layout.pins]
    if xs != sorted(xs):
        misses.append("pins: the exception lines are not in thread order from west to east")
    third = core_width / 3
    for pin in layout.pins:
        if pin.startswith("tm_") and not core[0] + third - 1 <= layout.pins[pin][1] <= core[2] - third + 1:
            misses.append(f"pins: {pin} lies outside the middle third of the north edge")

    # ROUTING LAYERS
    for script in glob.glob(os.path.join(flow_dir, "*.tcl")):
        for low, high in re.findall(r"set_routing_layers[^\n]*-signal M(\d)-M(\d)", open(script).read()):
            if int(high) > TOP_SIGNAL_LAYER:
                misses.append(f"layers: {os.path.basename(script)} routes signals up to M{high}")
    for layer in ("M8", "M9"):
        if layout.routed_layers[layer]:
            misses.append(f"layers: {layout.routed_layers[layer]} signal wires on {layer}")
    if config_path:
        config = read_config(config_path)
        top = config.get("routing", {}).get("top_layer")
        if top and int(top[1:]) > TOP_SIGNAL_LAYER:
            misses.append(f"layers: sign-off allows signals up to {top}")

    # SCAN CHAINS, traced in the layout from scan_in to scan_out
    def clock_of(inst):
        pin, seen = (inst, "CLK"), 0
        while seen < 50:
            net = layout.pin_net.get(pin)
            if net is None:
                return None
            driver = [end for end in layout.nets[net] if end[1] in ("GCLK", "Y") or end[0] == "PIN"]
            if not driver:
                return None
            inst, port = driver[0]
            if inst == "PIN":
                return port
            pin, seen = (inst, "CLK" if port == "GCLK" else "A"), seen + 1
        return None
    def through_buffers(net, wanted):
        """Repair may buffer a chain's nets, with buffers or pairs of inverters: search
        through them, a few levels deep, for the net that reaches the wanted pin."""
        level = [net]
        for _ in range(6):
            following = []
            for one in level:
                ends = layout.nets.get(one, [])
                if wanted in ends or any(pin == wanted for inst, pin in ends):
                    return one
                following += [layout.pin_net.get((inst, "Y")) for inst, pin in ends
                              if pin == "A" and layout.components.get(inst, ("",))[0].startswith(("BUF", "HB", "INV"))]
            level = [one for one in following if one]
        return net
    chains = []
    for index in range(sum(CHAINS.values())):
        net, flops = layout.pin_net.get(("PIN", f"scan_in[{index}]")), []
        while net is not None and len(flops) < 100000:
            net = through_buffers(net, "SI")
            follower = [inst for inst, pin in layout.nets.get(net, []) if pin == "SI"]
            if not follower:
                break
            flops.append(follower[0])
            net = layout.pin_net.get((follower[0], "QN"))
        net = through_buffers(net, ("PIN", f"scan_out[{index}]")) if net is not None else None
        ends_at_port = net is not None and ("PIN", f"scan_out[{index}]") in layout.nets.get(net, [])
        if not flops or not ends_at_port:
            misses.append(f"chains: scan_in[{index}] does not reach scan_out[{index}] through scan flops")
        chains.append(flops)
    clocks = collections.Counter()
    scan_flops = {name for name, (master, *_) in layout.components.items() if master.startswith("SDF")}
    for index, flops in enumerate(chains):
        kinds = {clock_of(flop) for flop in flops}
        if len(kinds) > 1:
            misses.append(f"chains: chain {index} mixes the clocks {', '.join(sorted(map(str, kinds)))}")
        clocks.update(kinds if len(kinds) == 1 else [])
        for position, flop in enumerate(flops):
            if ".stage1" in flop:
                after = flops[position + 1] if position + 1 < len(flops) else None
                if after != flop.replace(".stage1", ".stage2"):
                    misses.append(f"chains: chain {index} goes on from the first synchronizer stage {flop} to {after or 'its output'}")
    if dict(clocks) != CHAINS and chains and all(chains):
        misses.append(f"chains: {dict(clocks)} chains by clock, against {CHAINS}")
    stitched = {flop for flops in chains for flop in flops}
    if scan_flops - stitched:
        misses.append(f"chains: {len(scan_flops - stitched)} scan flops are on no chain")
    if chains_path:
        listed = re.findall(r"^chain (\d+) clock (\S+) length (\d+)", open(chains_path).read(), re.M)
        for index, clock, length in listed:
            if int(index) < len(chains) and int(length) != len(chains[int(index)]):
                misses.append(f"chains: the chain file gives chain {index} {length} flops, the layout {len(chains[int(index)])}")

    # SUPPLY FEEDS
    if config_path and layout.straps:
        given = read_config(config_path).get("power", {}).get("sources", {})
        if given != bump_sources(layout):
            misses.append("power: signoff/ipc.toml's sources are not the bump sites of this grid (make power-sources prints them)")
    return misses, placed, core_width, core_height, len(macros), [len(flops) for flops in chains]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--config")
    parser.add_argument("--flow", default=FLOW)
    parser.add_argument("--print-sources", action="store_true")
    parser.add_argument("--die", type=float, nargs=4, default=DIE, help="frozen die box of another outline (the derivative's)")
    parser.add_argument("--core", type=float, nargs=4, default=CORE, help="frozen core box of another outline")
    parser.add_argument("--leave-out-fill", action="store_true", help="for a filled DEF: utilization without fill and decap cells")
    args = parser.parse_args()
    layout = Layout(args.def_path, lef_files())
    if args.print_sources:
        for net, points in bump_sources(layout).items():
            print(f"sources.{net} = [" + ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points) + "]")
        return 0
    misses, placed, width, height, macros, lengths = check(layout, args.chains, args.config, args.flow, args.leave_out_fill, tuple(args.die), tuple(args.core))
    print(f"floorplan: core {width:.2f} x {height:.2f} um ({width / height:.2f}:1), utilization {placed:.1%}, "
          f"{macros} macros, chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops")
    for miss in misses:
        print(miss)
    print(f"{'FAIL' if misses else 'PASS'}: {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
