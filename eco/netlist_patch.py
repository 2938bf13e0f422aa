"""Functional patch of a routed netlist.

Compares the resynthesized netlist with the routed one, cone by cone, and
writes the edits that make the routed netlist compute what the new one does:
new and rewired pins, new gates where no routed net has the same logic, the
scan hook-up and clock connection of new registers, and the gates left
without a load. Logic is compared by structure, with buffers taken as wires,
registers and macros as cut points, and the inputs of symmetric gates in any
order, so a routed net that is reused computes exactly the new net's function.
"""
import argparse
import collections
import fnmatch
import gzip
import math
import os
import re
import sys

sys.setrecursionlimit(1000000)

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
CELL_LEFS = [f"{PLATFORM}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
MACRO_LEFS = [f"{PLATFORM}/lef/{name}.lef" for name in ("fakeram_256x64", "fakeram7_256x32", "fakeram7_128x64")]
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC|fakeram)")
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
DELAY = re.compile(r"^HB\d")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d+$|^MAJI?$")
SCAN_PINS = ("SI", "SE")
INVERTERS = ("INV", "CKINVDC")
FAR = 40.0                      # um from the new logic, beyond which a routed gate is copied rather than shared
CLOCK_PINS = ("CLK",)


# LIBRARY
def read_lefs(paths):
    masters = {}
    for path in paths:
        text = open(path).read()
        for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1", body, re.M | re.S):
                use = re.search(r"USE (\w+)", pin_body)
                if use and use[1] in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                pins[pin] = direction[1] if direction else "INPUT"
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            masters[name] = {"pins": pins, "width": float(size[1]), "height": float(size[2]),
                             "class": re.search(r"CLASS ([\w ]+?) ;", body)[1]}
    return masters


def function(master):
    match = re.match(r"^(.+?)x(p?\d+\w*)_ASAP7_75t_(L|R|SL)$", master)
    return match[1] if match else master


# NETLISTS
class Netlist:
    def __init__(self, path, masters):
        text = open(path).read()
        header, body = re.match(r"\s*(?:/\*.*?\*/\s*)?module\s+\S+\s*\((.*?)\);(.*?)^endmodule", text, re.M | re.S).groups()
        self.inputs, self.outputs = [], []
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
            bits = []
            for name in (n.strip() for n in names.split(",")):
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits += [f"{name}[{i}]" for i in range(low, high + 1)]
                else:
                    bits.append(name)
            (self.inputs if direction == "input" else self.outputs).extend(bits)
        self.instances = {}
        for cell, name, connections in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", body, re.M | re.S):
            if cell in ("input", "output", "inout", "wire", "assign", "reg"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^(){},]*?)\s*\)", connections):
                if net.startswith("{"):
                    bits = [plain(bit) for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    pins[pin] = plain(net)
            self.instances[plain(name)] = [cell, pins]
        self.masters = masters
        self.index()

    def index(self):
        self.driver, self.loads = {}, collections.defaultdict(list)
        for port in self.inputs:
            self.driver[port] = ("PORT", port)
        for port in self.outputs:
            self.loads[port].append(("PORT", port))
        for name, (cell, pins) in self.instances.items():
            directions = self.masters[cell]["pins"]
            for pin, net in pins.items():
                if directions.get(pin) == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"net {net} has two drivers: {self.driver[net]} and {name}/{pin}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_sequential(self, name):
        return bool(SEQUENTIAL.match(self.instances[name][0]))

    def outputs_of(self, name):
        cell, pins = self.instances[name]
        return [pin for pin in pins if self.masters[cell]["pins"].get(pin) == "OUTPUT"]

    def inputs_of(self, name):
        cell, pins = self.instances[name]
        return [pin for pin in pins if self.masters[cell]["pins"].get(pin) != "OUTPUT"]


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# SIGNATURES
class Signatures:
    """Interned structural signatures of every net of a netlist."""

    table = {}
    keys = []

    def __init__(self, netlist):
        self.netlist = netlist
        self.of = {}

    @classmethod
    def intern(cls, key):
        if key not in cls.table:
            cls.table[key] = len(cls.keys)
            cls.keys.append(key)
        return cls.table[key]

    def net(self, net):
        if net in self.of:
            return self.of[net]
        self.of[net] = None
        driver = self.netlist.driver.get(net)
        if driver is None:
            key = ("undriven", net)
        elif driver[0] == "PORT":
            key = ("port", driver[1])
        else:
            name, pin = driver
            cell, pins = self.netlist.instances[name]
            base = function(cell)
            if self.netlist.is_sequential(name):
                key = ("seq", name, pin)
            elif base.startswith("TIEHI"):
                key = ("const", 1)
            elif base.startswith("TIELO"):
                key = ("const", 0)
            elif BUFFER.match(cell):
                value = self.net(pins["A"])
                self.of[net] = value
                return value
            else:
                groups = collections.defaultdict(list)
                for input_pin in self.netlist.inputs_of(name):
                    group = "all" if SYMMETRIC.match(base) else re.match(r"[A-Z]+", input_pin)[0]
                    groups[group].append(self.net(pins[input_pin]))
                key = (base, pin, tuple((group, tuple(sorted(groups[group]))) for group in sorted(groups)))
                # An inverter pair is a buffer.
                if base in INVERTERS:
                    inner = self.keys[groups["A"][0]]
                    if inner[0] in INVERTERS:
                        value = inner[2][0][1][0]
                        self.of[net] = value
                        return value
                    key = ("INV", pin, key[2])
        value = self.intern(key)
        self.of[net] = value
        return value


# PLACEMENT OF THE ROUTED LAYOUT
def read_locations(def_path):
    locations, units = {}, 1000
    with open(def_path) as handle:
        in_components = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if in_components:
                match = re.match(r"\s*- (\S+) (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match:
                    locations[match[1].replace("\\", "")] = (int(match[3]) / units, int(match[4]) / units, match[2])
    return locations, units


def read_chains(path):
    chains, current = [], None
    for line in open(path):
        if line.startswith("chain"):
            fields = line.split()
            current = {"index": int(fields[1]), "clock": fields[3], "header": line.rstrip("\n"), "flops": []}
            chains.append(current)
        elif line.strip():
            edge, name = line.split()
            current["flops"].append((edge, name.replace("\\", "")))
    return chains


def write_chains(path, chains):
    with open(path, "w") as handle:
        for chain in chains:
            handle.write(f"chain {chain['index']} clock {chain['clock']} length {len(chain['flops'])} inverting\n")
            for edge, name in chain["flops"]:
                handle.write(f"  {edge} {escape(name)}\n")


def escape(name):
    """The layout database keeps brackets that are not a bus index escaped."""
    return re.sub(r"([\[\]])", r"\\\1", name)


def common_prefix(a, b):
    length = 0
    for x, y in zip(a, b):
        if x != y:
            break
        length += 1
    return length


# PATCH
class Patch:
    def __init__(self, new, routed, locations, masters, changed, region):
        self.new, self.routed = new, routed
        self.changed, self.listed = changed, set()
        self.region = region
        self.locations, self.masters = locations, masters
        self.new_sigs, self.routed_sigs = Signatures(new), Signatures(routed)
        self.by_signature = collections.defaultdict(list)
        for net in routed.driver:
            self.by_signature[self.routed_sigs.net(net)].append(net)
        self.added = {}          # name -> master
        self.created_nets = set()
        self.connect = {}        # (instance, pin) -> net
        self.copied = {}         # new netlist's (gate, pin) -> net name
        self.rewired = []
        self.far_copies = 0
        self.notes = []

    def location_of_net(self, net):
        driver = self.routed.driver.get(net)
        if driver and driver[0] != "PORT" and driver[0] in self.locations:
            return self.locations[driver[0]][:2]
        return None

    def realize(self, net, near=None):
        """A routed or new net that carries the new netlist's net."""
        signature = self.new_sigs.net(net)
        candidates = self.by_signature.get(signature)
        driver = self.new.driver.get(net)
        copyable = (driver is not None and driver[0] != "PORT" and not self.new.is_sequential(driver[0])
                    and not BUFFER.match(self.new.instances[driver[0]][0]))
        if candidates:
            def distance(candidate):
                place = self.location_of_net(candidate)
                return 0.0 if near is None or place is None else abs(place[0] - near[0]) + abs(place[1] - near[1])

            # An input port's own net is taken last: its buffer is the port's
            # only load in the routed layout.
            def cost(candidate):
                driver = self.routed.driver[candidate]
                port = driver[0] == "PORT"
                delay = not port and bool(DELAY.match(self.routed.instances[driver[0]][0]))
                return (port, delay, distance(candidate), candidate)
            best = min(candidates, key=cost)
            # A routed net whose driver is far off would bring a long wire on
            # a small driver that the repair may not touch: a gate is copied
            # beside the new logic instead.
            if not copyable or distance(best) <= FAR:
                return best
            self.far_copies += 1
        if driver is None or driver[0] == "PORT":
            raise SystemExit(f"new net {net} has no counterpart in the routed netlist and no gate to copy")
        gate, pin = driver
        if (gate, pin) in self.copied:
            return self.copied[(gate, pin)]
        cell, pins = self.new.instances[gate]
        if BUFFER.match(cell):
            return self.realize(pins["A"], near)
        if self.new.is_sequential(gate) and (gate, pin) in self.connect:
            return self.connect[(gate, pin)]
        if self.new.is_sequential(gate):
            raise SystemExit(f"register {gate} of the new netlist has no counterpart in the routed one")
        name = f"eco{gate}" if gate.startswith("_") else f"eco_{gate}"
        self.added[name] = cell
        for output in self.new.outputs_of(gate):
            out_net = f"{name}_{output}"
            self.copied[(gate, output)] = out_net
            self.created_nets.add(out_net)
            self.connect[(name, output)] = out_net
        for input_pin in self.new.inputs_of(gate):
            self.connect[(name, input_pin)] = self.realize(pins[input_pin], near)
        return self.copied[(gate, pin)]

    def sibling(self, name, candidates):
        """The candidate whose name differs from this one only in its numbers, or else shares the longest start."""
        masked = re.sub(r"\d+", "#", name)
        numbers = [int(n) for n in re.findall(r"\d+", name)]
        alike = [other for other in candidates if re.sub(r"\d+", "#", other) == masked]

        def closeness(other):
            theirs = [int(n) for n in re.findall(r"\d+", other)]
            return (sum(a == b for a, b in zip(numbers, theirs)), -sum(abs(a - b) for a, b in zip(numbers, theirs)), other)
        if alike:
            return max(alike, key=closeness)
        return max(candidates, key=lambda other: (common_prefix(name, other), other))

    def clock_source(self, net):
        """The routed clock net's source pin, through buffers and inverters."""
        while True:
            driver = self.routed.driver.get(net)
            if driver is None or driver[0] == "PORT":
                return driver
            cell, pins = self.routed.instances[driver[0]]
            if re.match(r"^(BUF|CKINV|INV|HB)", cell) and "A" in pins:
                net = pins["A"]
                continue
            return driver

    def build(self):
        new, routed = self.new, self.routed
        registers = [name for name in new.instances if new.is_sequential(name)]
        missing = [name for name in routed.instances if routed.is_sequential(name) and name not in new.instances]
        if missing:
            raise SystemExit(f"{len(missing)} routed registers are not in the new netlist, e.g. {missing[:3]}")
        fresh = [name for name in registers if name not in routed.instances]
        self.fresh = fresh
        for name in fresh:
            for pin in new.outputs_of(name):
                net = re.sub(r"[^\w]", "_", f"eco_{name}_{pin}")
                self.connect[(name, pin)] = net
                self.created_nets.add(net)

        # Changed inputs of the listed registers. The rest keep their routed
        # cones: resynthesis restructures logic all over the block, so a
        # structural difference alone does not mean a change of function.
        for name in registers:
            if name in fresh or not any(fnmatch.fnmatchcase(name, pattern) for pattern in self.changed):
                continue
            self.listed.add(name)
            cell, pins = new.instances[name]
            routed_pins = routed.instances[name][1]
            for pin in new.inputs_of(name):
                if pin in CLOCK_PINS:
                    continue
                if self.new_sigs.net(pins[pin]) != self.routed_sigs.net(routed_pins[pin]):
                    near = self.locations.get(name, (None, None))[:2]
                    self.connect[(name, pin)] = self.realize(pins[pin], near)
                    self.rewired.append(f"{name}/{pin}")
        unmatched = [pattern for pattern in self.changed if not any(fnmatch.fnmatchcase(name, pattern) for name in self.listed)]
        if unmatched:
            raise SystemExit(f"changed registers {unmatched} match no register")

        # New registers and clock gates, from their data pins; scan flops for flops.
        routed_registers = [name for name in routed.instances if routed.is_sequential(name) and name in self.locations]
        for name in fresh:
            cell, pins = new.instances[name]
            near = self.locations[self.sibling(name, routed_registers)][:2]
            scan = re.match(r"^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$", cell)
            master = f"SDF{scan[1]}x{scan[2]}_ASAP7_75t_{scan[3]}" if scan else cell
            self.added[name] = master
            for pin in new.inputs_of(name):
                if pin in CLOCK_PINS:
                    continue
                self.connect[(name, pin)] = self.realize(pins[pin], near)
        return self

    def hook_clocks(self):
        """New sinks join the clock net of their nearest sibling with the same source."""
        new, routed = self.new, self.routed
        sinks_by_source = collections.defaultdict(list)
        for name, (cell, pins) in routed.instances.items():
            if "CLK" in pins and (routed.is_sequential(name)):
                sinks_by_source[self.clock_source(pins["CLK"])].append(name)
        self.clock_buffers = {}
        for name in self.fresh:
            cell, pins = new.instances[name]
            source = new.driver[pins["CLK"]]
            if source[0] in self.fresh:
                continue
            routed_source = source if source[0] == "PORT" else (source[0], source[1])
            siblings = sinks_by_source.get(routed_source)
            if not siblings:
                raise SystemExit(f"no routed sink shares the clock source {source} of {name}")
            sibling = self.sibling(name, siblings)
            self.connect[(name, "CLK")] = routed.instances[sibling][1]["CLK"]
            self.notes.append(f"clock: {name} joins the clock net of {sibling}")
        # Sinks of a new clock gate: one buffer under the gate where its sibling has one.
        for gate in self.fresh:
            if not new.instances[gate][0].startswith("ICG"):
                continue
            sinks = [name for name in self.fresh if new.driver[new.instances[name][1].get("CLK", "")][0] == gate]
            siblings = [name for name, (cell, pins) in routed.instances.items() if cell.startswith("ICG")]
            sibling = self.sibling(gate, siblings)
            sibling_loads = routed.loads[routed.instances[sibling][1]["GCLK"]]
            buffers = [load for load in sibling_loads if load[0] != "PORT" and BUFFER.match(routed.instances[load[0]][0])]
            gclk = self.connect[(gate, "GCLK")]
            if buffers:
                buffer_cell = routed.instances[buffers[0][0]][0]
                buffer = f"eco_clkbuf_{gate.split('.u_icg')[0]}".replace("[", "_").replace("]", "_").replace(".", "_")
                self.added[buffer] = buffer_cell
                leaf = buffer + "_Y"
                self.created_nets.add(leaf)
                self.connect[(buffer, "A")] = gclk
                self.connect[(buffer, "Y")] = leaf
                gclk = leaf
                self.notes.append(f"clock: {gate} drives {len(sinks)} registers through {buffer_cell}, as {sibling} does")
            for sink in sinks:
                self.connect[(sink, "CLK")] = gclk

    def hook_scan(self, chains):
        """New flops go into the nearest clk chain, between the two flops where they add the least wire."""
        new_flops = [name for name in self.fresh if self.added[name].startswith("SDF")]
        if not new_flops:
            return chains
        places = [self.place[name] for name in new_flops]
        centre = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
        best = None
        for chain in chains:
            if chain["clock"] != "clk":
                continue
            for position in range(len(chain["flops"]) - 1):
                a, b = chain["flops"][position][1], chain["flops"][position + 1][1]
                if a not in self.locations or b not in self.locations or re.search(r"\.stage1\b", a):
                    continue
                pa, pb = self.locations[a], self.locations[b]
                cost = math.dist(pa[:2], centre) + math.dist(centre, pb[:2]) - math.dist(pa[:2], pb[:2])
                if best is None or cost < best[0]:
                    best = (cost, chain, position)
        _, chain, position = best
        before, after = chain["flops"][position][1], chain["flops"][position + 1][1]
        # Nearest neighbour from the flop before.
        order, current, left = [], self.locations[before][:2], list(new_flops)
        while left:
            nearest = min(left, key=lambda name: (math.dist(self.place[name], current), name))
            order.append(nearest)
            left.remove(nearest)
            current = self.place[nearest]
        scan_enable = self.routed.instances[before][1]["SE"]
        previous = self.routed.instances[before][1]["QN"]
        for name in order:
            self.connect[(name, "SI")] = previous
            self.connect[(name, "SE")] = scan_enable
            previous = self.connect[(name, "QN")]
        self.connect[(after, "SI")] = previous
        chain["flops"][position + 1:position + 1] = [("rising", name) for name in order]
        self.notes.append(f"scan: {len(order)} flops into chain {chain['index']} between {before} and {after}")
        self.scan_chain = (chain["index"], before, after, order)
        return chains

    def sweep(self):
        """Routed gates whose every output is left without a load."""
        loads = collections.defaultdict(set)
        drivers = {}
        for name, (cell, pins) in self.routed.instances.items():
            for pin, net in pins.items():
                key = (name, pin)
                net = self.connect.get(key, net)
                if self.masters[cell]["pins"].get(pin) == "OUTPUT":
                    drivers[key] = net
                else:
                    loads[net].add(key)
        for (name, pin), net in self.connect.items():
            if name in self.added and self.masters[self.added[name]]["pins"].get(pin) != "OUTPUT":
                loads[net].add((name, pin))
        for port in self.routed.outputs:
            loads[port].add(("PORT", port))
        removed = set()
        work = list(self.routed.instances)
        while work:
            name = work.pop()
            if name in removed or self.routed.is_sequential(name):
                continue
            cell, pins = self.routed.instances[name]
            outputs = [pin for pin in pins if self.masters[cell]["pins"].get(pin) == "OUTPUT"]
            if not outputs or any(loads[drivers[(name, pin)]] for pin in outputs):
                continue
            removed.add(name)
            for pin in pins:
                if pin in outputs:
                    continue
                net = self.connect.get((name, pin), pins[pin])
                loads[net].discard((name, pin))
                driver = self.routed.driver.get(net)
                if driver and driver[0] != "PORT":
                    work.append(driver[0])
        self.removed = sorted(removed)

    def spread(self, iterations=200):
        """Places new cells at the mean of what they connect to, the routed cells held."""
        nets = collections.defaultdict(list)
        for (name, pin), net in self.connect.items():
            nets[net].append(name)
        for name, (cell, pins) in self.routed.instances.items():
            if name in self.removed:
                continue
            for pin, net in pins.items():
                if net in nets:
                    nets[net].append(name)
        # New cells stay beside the register file: every point is held to the
        # box of the middle 80% of its registers, so a far connection pulls a
        # cell only to the box's edge.
        xs = sorted(self.locations[name][0] for name in self.locations if name.startswith(self.region))
        ys = sorted(self.locations[name][1] for name in self.locations if name.startswith(self.region))
        low, high = len(xs) // 10, len(xs) - 1 - len(xs) // 10
        self.box = (xs[low], ys[low], xs[high], ys[high])

        def clamp(point):
            return (min(max(point[0], self.box[0]), self.box[2]), min(max(point[1], self.box[1]), self.box[3]))
        fixed = {name: clamp(self.locations[name][:2]) for name in self.locations}
        anchors = [fixed[name] for members in nets.values() for name in members if name in fixed and name not in self.added]
        start = (sum(p[0] for p in anchors) / len(anchors), sum(p[1] for p in anchors) / len(anchors))
        self.place = {name: start for name in self.added}
        routed_registers = [name for name in self.routed.instances if self.routed.is_sequential(name) and name in self.locations]
        seeded = {}
        for name in self.fresh:
            sibling = self.sibling(name, routed_registers)
            seeded[name] = self.locations[sibling][:2]
            self.place[name] = seeded[name]
            self.notes.append(f"place: {name} starts at {sibling}")
        neighbours = collections.defaultdict(list)
        for net, members in nets.items():
            if len(members) > 40:
                continue
            for name in members:
                if name in self.added:
                    neighbours[name].extend(other for other in members if other != name)
        for _ in range(iterations):
            moved = {}
            for name in self.added:
                if name in seeded:
                    moved[name] = seeded[name]
                    continue
                points = [self.place[other] if other in self.added else fixed[other]
                          for other in neighbours[name] if other in self.added or other in fixed]
                if points:
                    moved[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                else:
                    moved[name] = self.place[name]
            self.place = moved


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True, help="netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed layout")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out-tcl", required=True)
    parser.add_argument("--out-chains", required=True)
    parser.add_argument("--out-frozen", required=True, help="sign-off's frozen exceptions, as TOML")
    parser.add_argument("--report", required=True)
    parser.add_argument("--changed", required=True, help="registers whose next state the change alters, one pattern a line")
    parser.add_argument("--region", required=True, help="name prefix of the registers beside which new cells go")
    args = parser.parse_args()

    masters = read_lefs(CELL_LEFS + MACRO_LEFS)
    new = Netlist(args.synth, masters)
    routed = Netlist(args.routed, masters)
    locations, _ = read_locations(args.def_path)
    changed = [line.split("#")[0].strip() for line in open(args.changed)]
    patch = Patch(new, routed, locations, masters, [line for line in changed if line], args.region).build()
    patch.hook_clocks()
    patch.sweep()
    patch.spread()
    chains = patch.hook_scan(read_chains(args.chains))
    patch.sweep()

    # Nets whose connections change, by an existing pin that stays on them.
    edits = []
    for (name, pin), net in sorted(patch.connect.items()):
        if net in patch.created_nets:
            edits.append(("new", name, pin, net))
        else:
            anchor = routed.driver.get(net)
            if anchor is None:
                raise SystemExit(f"routed net {net} has no driver to find it by")
            edits.append(("old", name, pin, anchor))

    with open(args.out_tcl, "w") as out:
        out.write("# Generated by eco/netlist_patch.py; applied by eco/eco.tcl.\n")
        for name in sorted(patch.added):
            x, y = patch.place[name]
            out.write(f"eco_add_instance {tcl_word(escape(name))} {patch.added[name]} {x:.3f} {y:.3f}\n")
        for net in sorted(patch.created_nets):
            out.write(f"eco_add_net {tcl_word(net)}\n")
        for kind, name, pin, target in edits:
            if kind == "new":
                out.write(f"eco_connect {tcl_word(escape(name))} {pin} net {tcl_word(target)}\n")
            elif target[0] == "PORT":
                out.write(f"eco_connect {tcl_word(escape(name))} {pin} port {tcl_word(target[1])}\n")
            else:
                out.write(f"eco_connect {tcl_word(escape(name))} {pin} pin {tcl_word(escape(target[0]) + ' ' + target[1])}\n")
        for name in patch.removed:
            out.write(f"eco_remove_instance {tcl_word(escape(name))}\n")
    write_chains(args.out_chains, chains)

    # The start cells that the patch removes, and the new registers, clock
    # gate and clock buffer that join the tree, for sign-off's frozen check.
    sinks = sorted(name for name in patch.added if name in patch.fresh or name.startswith("eco_clkbuf"))
    with open(args.out_frozen, "w") as out:
        out.write("# Generated by eco/netlist_patch.py from the 1.0 routed netlist and the\n")
        out.write("# resynthesized one; make eco-frozen-list copies it here.\n")
        out.write("[frozen]\n")
        out.write('reason = "the patch removes the listed start cells, whose logic the resynthesized cones replace, '
                  'and adds the new counter\'s registers, clock gate and clock buffer to the clock tree"\n')
        out.write("except = [\n")
        for name in patch.removed + sinks:
            out.write(f'  "{name}",\n')
        out.write("]\n")

    kinds = collections.Counter(function(cell) for cell in patch.added.values())
    with open(args.report, "w") as report:
        report.write(f"registers added: {len(patch.fresh)}\n")
        report.write(f"cells added: {len(patch.added)} ({', '.join(f'{n} {k}' for k, n in sorted(kinds.items()))})\n")
        report.write(f"cells removed: {len(patch.removed)}\n")
        report.write("placement box: ({:.1f} {:.1f}) to ({:.1f} {:.1f}) um\n".format(*patch.box))
        report.write(f"pins rewired on kept registers: {len(patch.rewired)}\n")
        report.write(f"gates copied rather than shared with a routed driver over {FAR:.0f} um away: {patch.far_copies}\n")
        for pin in patch.rewired:
            report.write(f"  rewired {pin}\n")
        for note in patch.notes:
            report.write(note + "\n")
        for name in patch.removed:
            report.write(f"  removed {name} {routed.instances[name][0]}\n")
    print("\n".join(line for line in open(args.report).read().splitlines()
                    if not line.startswith(("  ", "place:"))))


if __name__ == "__main__":
    main()
