import argparse
import collections
import re
import sys

import netlist

LIMIT = 0.90


def register(name):
    """Register name of a flop instance, without the synthesis suffix and bit index."""
    name = re.sub(r"\$_\w+$", "", name)
    return re.sub(r"\[\d+\]$", "", name)


def module_of(name):
    return name.rsplit(".", 1)[0] if "." in name else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    instances = netlist.read_netlist(args.netlist)
    ports = netlist.read_ports(args.netlist)
    cells = netlist.liberty_cells({instance.cell for instance in instances})
    unknown = sorted({instance.cell for instance in instances} - set(cells) - netlist.physical_cells())
    if unknown:
        print(f"CHECK gating FAIL no Liberty view of {', '.join(unknown[:5])}")
        sys.exit(1)

    # NET DRIVERS
    drivers = {}
    for instance in instances:
        pins = cells.get(instance.cell, ("physical", {}, ""))[1]
        for pin, net in instance.pins.items():
            if pins.get(pin, ("", ""))[0] == "output":
                drivers[net] = instance

    def tied_on(gate):
        enable = gate.pins.get("ENA", "")
        driver = drivers.get(enable)
        return enable in ("1'b1", "1'h1") or (driver is not None and driver.cell.startswith("TIEHI"))

    # CLOCK TRACE
    # A flop is gated when its clock meets a clock gate before a clock port. Buffers
    # and inverters are passed; any other driver ends the trace as ungated, and so
    # does a gate whose enable is tied on.
    def trace(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in ports:
                return "port", net
            driver = drivers.get(net)
            if driver is None:
                return "undriven", net
            if cells[driver.cell][0] == "gate":
                return ("tied-on gate", driver.name) if tied_on(driver) else ("gate", driver.name)
            passing = netlist.buffer_pins(cells[driver.cell])
            if not passing:
                return "logic", f"{driver.name} ({driver.cell})"
            net = driver.pins[passing[0]]
        return "loop", net

    flops = [instance for instance in instances if cells.get(instance.cell, ("",))[0] == "flop"]
    if not flops:
        print("CHECK gating FAIL no flops in the netlist")
        sys.exit(1)
    ends = collections.Counter()
    ungated = collections.defaultdict(collections.Counter)
    totals = collections.Counter()
    unit_ungated = collections.Counter()
    gates = collections.Counter()
    for flop in flops:
        clock_pin = next((pin for pin in ("CLK", "CK", "clk") if pin in flop.pins), None)
        kind, where = trace(flop.pins[clock_pin]) if clock_pin else ("unconnected", "")
        unit = flop.name.split(".", 1)[0] if "." in flop.name else "(top)"
        totals[unit] += 1
        ends[kind] += 1
        if kind == "gate":
            gates[where] += 1
        else:
            unit_ungated[unit] += 1
            ungated[module_of(flop.name)][f"{register(flop.name)} ({kind} {where})"] += 1

    gated = ends["gate"]
    share = gated / len(flops)
    verdict = "PASS" if share >= LIMIT else "FAIL"

    # REPORT
    lines = [f"Flops behind clock gates in {args.netlist}", "",
             f"flops {len(flops)}, behind a gate {gated}, share {share:.1%} (limit {LIMIT:.0%})",
             f"clock gates in use {len(gates)}", ""]
    lines.append(f"{'unit':<24}{'flops':>8}{'ungated':>9}")
    for unit in sorted(totals):
        lines.append(f"{unit:<24}{totals[unit]:>8}{unit_ungated[unit]:>9}")
    lines += ["", "Ungated flops by module (register, where its clock comes from, bits)"]
    for module in sorted(ungated):
        lines.append(f"  {module}")
        for name, bits in sorted(ungated[module].items()):
            lines.append(f"    {name} x{bits}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"CHECK gating {verdict} {share:.1%} of {len(flops)} flops behind clock gates (limit {LIMIT:.0%}), {len(flops) - gated} ungated")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"CHECK gating FAIL could not run: {type(error).__name__}: {error}")
        sys.exit(1)
