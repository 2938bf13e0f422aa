import glob
import gzip
import os
import re

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
PHYSICAL_CLASSES = ("SPACER", "WELLTAP", "ANTENNACELL", "ENDCAP")


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top=None):
    """Returns the instances of the first (or the named) module, each with its pin to net map."""
    text = open(path).read()
    modules = re.findall(r"^module\s+(\S+)\s*\(.*?;(.*?)^endmodule", text, re.M | re.S)
    if not modules:
        raise ValueError(f"{path}: no module")
    body = modules[0][1] if top is None else dict(modules)[top]
    instances = []
    for cell, name, connections in re.findall(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", body, re.M | re.S):
        if cell in ("input", "output", "inout", "wire", "assign", "reg"):
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){},]*?)\s*\)", connections)}
        instances.append(Instance(plain(name), cell, pins))
    return instances


def read_ports(path):
    """Direction of each port bit, with buses split into their bits (scan_in[3])."""
    text = open(path).read()
    header = re.search(r"^module\s+\S+\s*\(.*?;(.*?)^\s*(?:wire|[A-Za-z_]\w*\s+\\?\S+\s*\()", text, re.M | re.S)
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\])?\s*([^;]+);", header[1], re.M):
        for name in names.split(","):
            name = name.strip()
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def buffer_pins(cell):
    """Input pin, output pin and inversion of a one-input buffer or inverter, else None."""
    kind, pins, _ = cell
    inputs = [pin for pin, (direction, _) in pins.items() if direction == "input"]
    outputs = [(pin, function) for pin, (direction, function) in pins.items() if direction == "output"]
    if kind != "logic" or len(inputs) != 1 or len(outputs) != 1:
        return None
    source = inputs[0]
    output, function = outputs[0]
    if function in (source, f"({source})"):
        return source, output, False
    if function in (f"!{source}", f"!({source})", f"({source})'", f"{source}'"):
        return source, output, True
    return None


def liberty_cells(cells, corner="TT"):
    """Kind ('flop', 'latch', 'gate', 'macro', 'logic'), pin directions and functions, and the clock
    expression of a flop, for each named cell, from the kit's Liberty."""
    found = {}
    paths = glob.glob(os.path.join(PLATFORM, "lib", "NLDM", f"asap7sc7p5t_*_{corner}_nldm_2*.lib*"))
    paths += glob.glob(os.path.join(PLATFORM, "lib", "NLDM", "fakeram*.lib"))
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match[1]) for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        for index, (start, name) in enumerate(starts):
            if name not in cells or name in found:
                continue
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            clocked_on = re.search(r"clocked_on\s*:\s*\"([^\"]*)\"", body)
            if "clock_gating_integrated_cell" in body:
                kind = "gate"
            elif re.search(r"^\s*ff\s*\(", body, re.M):
                kind = "flop"
            elif re.search(r"^\s*latch\s*\(", body, re.M):
                kind = "latch"
            elif re.search(r"is_macro_cell\s*:\s*true", body) or name.startswith("fakeram"):
                kind = "macro"
            else:
                kind = "logic"
            pins = {}
            for pin, pin_body in re.findall(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s*\}", body, re.M | re.S):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin] = (direction[1] if direction else "", function[1].replace(" ", "") if function else "")
            found[name] = (kind, pins, clocked_on[1].replace(" ", "") if clocked_on else "")
    return found


def physical_cells():
    found = set()
    for lef in glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_*.lef")):
        for macro, body in re.findall(r"^MACRO (\S+)$(.*?)^END \1$", open(lef).read(), re.M | re.S):
            kind = re.search(r"^\s*CLASS ([^;]*);", body, re.M)
            if kind and kind[1].split()[-1] in PHYSICAL_CLASSES:
                found.add(macro)
    return found


def vt_of(cell):
    """Threshold flavour from the kit's cell suffix (_R, _L, _SL, _SRAM)."""
    suffix = re.search(r"_ASAP7_75t_(\w+)$", cell)
    return {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}.get(suffix[1], suffix[1]) if suffix else None
