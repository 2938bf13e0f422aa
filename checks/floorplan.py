import argparse
import collections
import glob
import os
import re
import statistics
import subprocess
import sys

import netlist

ASPECT = 1.6
ASPECT_TOLERANCE = 0.05         # "about 1.6:1"
UTILIZATION = 0.54              # synthesized cells and macros over the core
UTILIZATION_TOLERANCE = 0.01
ROOT_GATE = re.compile(r"^(u_\w+)\.u_root_gate\.u_icg$")


def lef_sizes():
    sizes = {}
    for lef in glob.glob(os.path.join(netlist.PLATFORM, "lef", "*.lef")):
        for macro, body in re.findall(r"^MACRO (\S+)$(.*?)^END \1$", open(lef).read(), re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if size:
                sizes[macro] = float(size[1]) * float(size[2])
    return sizes


def def_figures(path, sizes, physical):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = [(int(row[1]), int(row[2]), int(row[3]), int(row[4])) for row in
            re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M)]
    if not rows:
        raise ValueError(f"{path}: no rows")
    heights = sorted({row[1] for row in rows})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    core = (min(row[0] for row in rows) / units, heights[0] / units,
            max(row[0] + row[2] * row[3] for row in rows) / units, (heights[-1] + row_height) / units)
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    area = collections.Counter()
    count = collections.Counter()
    for master in re.findall(r"^\s*- \S+ (\S+)", components, re.M):
        if master.startswith("fakeram"):
            kind = "macro"
        elif master in physical:
            kind = "tap" if "TAPCELL" in master else "fill"
        else:
            kind = "cell"
        area[kind] += sizes.get(master, 0.0)
        count[kind] += 1
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return {
        "die": (die[2] - die[0], die[3] - die[1]),
        "core": (core[2] - core[0], core[3] - core[1]),
        "cells": count["cell"], "macros": count["macro"], "taps": count["tap"],
        "utilization": (area["cell"] + area["macro"]) / core_area,
        "with_taps": (area["cell"] + area["macro"] + area["tap"]) / core_area,
    }


def synthesized_area(path, sizes):
    cells = re.findall(r"^\s*([A-Za-z]\w*)\s+\\?\S+\s*\(", open(path).read(), re.M)
    known = [cell for cell in cells if cell in sizes]
    if not known:
        raise ValueError(f"{path}: no cell of the kit")
    return sum(sizes[cell] for cell in known)


def root_gate_flops(path):
    """Flops under each root gate, found by tracing every flop's clock back through buffers, inverters and leaf gates."""
    instances = netlist.read_netlist(path)
    ports = netlist.read_ports(path)
    cells = netlist.liberty_cells({instance.cell for instance in instances})
    drivers = {}
    for instance in instances:
        pins = cells.get(instance.cell, ("physical", {}, ""))[1]
        for pin, net in instance.pins.items():
            if pins.get(pin, ("", ""))[0] == "output":
                drivers[net] = instance
    under = collections.defaultdict(list)
    for instance in instances:
        if cells.get(instance.cell, ("",))[0] != "flop":
            continue
        net = instance.pins.get("CLK")
        root = None
        while net not in ports and net in drivers and root is None:
            driver = drivers[net]
            found = ROOT_GATE.match(driver.name)
            if found:
                root = found[1]
            elif cells[driver.cell][0] == "gate":
                net = driver.pins["CLK"]
            elif netlist.buffer_pins(cells[driver.cell]):
                net = driver.pins[netlist.buffer_pins(cells[driver.cell])[0]]
            else:
                break
        under[root or f"{net if net in ports else 'other'}, no root gate"].append(instance.name)
    return under


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--snapshot", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--skip-clock", action="store_true", help="outline and utilization only")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    problems = []

    # OUTLINE AND UTILIZATION
    sizes = lef_sizes()
    physical = netlist.physical_cells()
    stages = {}
    for stage in ["2_floorplan", "4_place", "7_final"]:
        path = os.path.join(args.snapshot, f"{stage}.def")
        try:
            stages[stage] = def_figures(path, sizes, physical)
        except (OSError, ValueError, TypeError) as error:
            problems.append(f"{stage}: {error}")
    if "7_final" in stages:
        width, height = stages["7_final"]["die"]
        if abs(width / height - ASPECT) > ASPECT * ASPECT_TOLERANCE:
            problems.append(f"outline {width:.2f} x {height:.2f} um is {width / height:.2f}:1, not about {ASPECT}:1")
    # The outline is sized on the synthesized netlist, before the scan flops
    # replace the plain ones, so the starting utilization is taken from it.
    start = None
    if "2_floorplan" in stages:
        core = stages["2_floorplan"]["core"]
        start = synthesized_area(os.path.join(args.snapshot, "1_synth.v"), sizes) / (core[0] * core[1])
        if abs(start - UTILIZATION) > UTILIZATION_TOLERANCE:
            problems.append(f"starting utilization {start:.1%}, not {UTILIZATION:.0%}")

    # CLOCK INSERTION
    under = {} if args.skip_clock else root_gate_flops(os.path.join(args.snapshot, "7_final.v"))
    roots = sorted(name for name in under if "no root gate" not in name)
    others = sorted(name for name in under if "no root gate" in name)
    if not roots and not args.skip_clock:
        problems.append("no root clock gate (u_*.u_root_gate.u_icg) drives a flop")
    pins_path = os.path.join(args.work, "clock_pins.txt")
    with open(pins_path, "w") as handle:
        for root, flops in under.items():
            for flop in flops:
                handle.write(f"{root.replace(' ', '_')} {flop}/CLK\n")
    arrivals = {}
    jobs = {}
    for corner in [] if args.skip_clock else ["SS", "FF"]:
        out = os.path.join(args.work, f"insertion_{corner}.txt")
        environment = dict(os.environ, CHECK_SNAPSHOT=args.snapshot, CHECK_CORNER=corner, CHECK_PINS=pins_path, CHECK_OUT=out)
        log = open(os.path.join(args.work, f"insertion_{corner}.log"), "w")
        jobs[corner] = (subprocess.Popen(["sta", "-no_splash", "-exit", os.path.join(os.path.dirname(__file__), "clock_insertion.tcl")],
                                         stdout=log, stderr=subprocess.STDOUT, env=environment), out)
    for corner, (job, out) in jobs.items():
        if job.wait(timeout=1800) or not os.path.exists(out):
            problems.append(f"the timing run at {corner} failed (see {args.work}/insertion_{corner}.log)")
            continue
        for line in open(out):
            root, pin, value = line.split()
            if value == "none":
                problems.append(f"{corner}: no clock arrival at {pin}")
                continue
            arrivals.setdefault(corner, collections.defaultdict(list))[root].append(float(value))
        found = arrivals.setdefault(corner, collections.defaultdict(list))
        found["every_root_gate"] = [value for root in roots for value in found[root]]

    # REPORT
    lines = ["Outline, utilization and clock insertion of the final layout", "",
             "Utilization counts cells and macros over the core. Fill, decap and tap cells are left out, and the",
             "last column adds the taps.", "",
             f"{'stage':<13}{'die um':>16}{'core um':>16}{'ratio':>7}{'cells':>8}{'util':>7}{'+taps':>7}"]
    for stage, figures in stages.items():
        die, core = figures["die"], figures["core"]
        lines.append(f"{stage:<13}{die[0]:>8.2f}x{die[1]:<7.2f}{core[0]:>8.2f}x{core[1]:<7.2f}{die[0] / die[1]:>7.2f}"
                     f"{figures['cells']:>8}{figures['utilization']:>7.1%}{figures['with_taps']:>7.1%}")
    if start is not None:
        lines += ["", f"Starting utilization (synthesized cells and macros over the core): {start:.1%}"]
    lines += ["", f"Limits: outline {ASPECT}:1 within {ASPECT_TOLERANCE:.0%}, starting utilization {UTILIZATION:.0%} "
              f"within {UTILIZATION_TOLERANCE * 100:.0f} point.", "",
              "Clock insertion (late rising arrival at the flop clock pins, ps) below each root gate, then over all",
              "of them together, then for the flops that no root gate clocks. The one falling-edge flop (TDO) is",
              "listed by the rising edge at its pin. No limit is held here: sign-off judges the skew at the ports.", "",
              f"{'root gate':<22}{'corner':>7}{'flops':>7}{'min':>8}{'mean':>8}{'max':>8}{'skew':>8}"]
    summary = {}
    for root in roots + ["every root gate"] + others:
        for corner in ["SS", "FF"]:
            values = arrivals.get(corner, {}).get(root.replace(" ", "_"), [])
            if not values:
                if root in roots:
                    problems.append(f"{root}: no insertion figures at {corner}")
                continue
            low, high, mean = min(values), max(values), statistics.mean(values)
            if root in roots:
                summary[(root, corner)] = high - low
            lines.append(f"{root:<22}{corner:>7}{len(values):>7}{low:>8.1f}{mean:>8.1f}{high:>8.1f}{high - low:>8.1f}")
    lines += ["", "Problems" if problems else "No problems"] + [f"  {problem}" for problem in problems]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    verdict = "PASS" if not problems else "FAIL"
    final = stages.get("7_final")
    figure = (f"outline {final['die'][0] / final['die'][1]:.2f}:1, utilization {start or 0:.1%} at the start and "
              f"{final['utilization']:.1%} final" if final else "no final DEF")
    worst = max(summary.items(), key=lambda item: item[1]) if summary else None
    if worst:
        figure += f", worst root-gate skew {worst[1]:.0f} ps ({worst[0][0]} at {worst[0][1]})"
    print(f"CHECK floorplan-figures {verdict} {figure}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"CHECK floorplan-figures FAIL could not run: {type(error).__name__}: {error}")
        sys.exit(1)
