import argparse
import collections
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

import netlist

RUNS = ["workload", "quarter", "idle"]
LIMITS = {"idle": 0.15, "quarter": 0.40}
PERIOD = "+period_ns=" + os.environ.get("CHECK_PERIOD_NS", "1.176")
SCOPE = "power_harness/bench/dut"
MIN_ANNOTATED = 0.95
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
CORNERS = ["TT", "SS"]
CONDITIONS = {"TT": "0.7 V, 25 C", "SS": "0.63 V, 100 C"}
MACROS = ["fakeram_256x64", "fakeram7_256x32", "fakeram7_128x64"]
FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVOURS = ["LVT", "RVT", "SLVT"]
SUM_TOLERANCE = 0.005
MACRO_ROW = "SRAM macros"
PHYSICAL_ROW = "fill, decap and tap"
OTHER_ROW = "other cells without a unit name"

# Cells without a unit in their name, by the stage that named them
UNNAMED = [("clock tree", r"(eco_)?clkbuf_\w+"),
           ("hold buffers", r"hold\d+"),
           ("timing and slew repair", r"(rebuffer|load_slew|remap)\d+"),
           ("port buffers", r"(input|output)\d+"),
           ("ECO patch logic", r"eco_\d+_"),
           ("synthesis logic without a unit name", r"_\d+_(_\d+)?")]


def window(log):
    text = open(log).read() if os.path.exists(log) else ""
    start = re.findall(r"^FIGURE window_start_ns ([\d.]+)", text, re.M)
    end = re.findall(r"^FIGURE window_end_ns ([\d.]+)", text, re.M)
    passed = re.search(r"^BENCH PASS\s*$", text, re.M) and not re.search(r"^BENCH FAIL", text, re.M)
    return (float(start[0]) if start else None, float(end[0]) if end else None, bool(passed), text)


def log_name(run, corner):
    return f"{run}.sta.log" if corner == "TT" else f"{run}.{corner.lower()}.sta.log"


def instances_name(run, corner):
    return f"{run}.{corner.lower()}.instances.txt"


def simulate(simulator, run, work, snapshot):
    """Runs the test twice, once to read its window and once with the activity dump over it, then the power report of each corner."""
    first = os.path.join(work, f"{run}.window.log")
    subprocess.run(simulator + ["--snapshot", snapshot, "--log", first, "--", f"+test={run}", PERIOD], timeout=3600)
    start, end, passed, _ = window(first)
    if start is None or end is None or not passed:
        return
    dump = os.path.join(work, f"{run}.vcd")
    subprocess.run(simulator + ["--snapshot", snapshot, "--log", os.path.join(work, f"{run}.power.log"), "--", f"+test={run}", PERIOD,
                                f"+dump={dump}", f"+window_start_ns={start}", f"+window_end_ns={end}"], timeout=3600)

    # TIMER SESSIONS
    # One session a corner, both on the same dump, which goes only when both are done.
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power.tcl")
    sessions = []
    try:
        for corner in CORNERS:
            environment = dict(os.environ, CHECK_SNAPSHOT=snapshot, CHECK_ACTIVITY=dump, CHECK_SCOPE=SCOPE, CHECK_CORNER=corner,
                               CHECK_INSTANCES=os.path.join(work, instances_name(run, corner)))
            log = open(os.path.join(work, log_name(run, corner)), "w")
            sessions.append((subprocess.Popen(["sta", "-no_splash", "-exit", script], stdout=log, stderr=subprocess.STDOUT,
                                              env=environment), log))
        deadline = time.monotonic() + 3600
        for session, _ in sessions:
            session.wait(timeout=max(1, deadline - time.monotonic()))
    finally:
        for session, log in sessions:
            if session.poll() is None:
                session.kill()
                session.wait()
            log.close()
    os.remove(dump)


def power_table(text):
    """Rows of report_power in W: group -> (internal, switching, leakage, total)."""
    rows = {}
    for group in GROUPS:
        found = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not found:
            raise ValueError(f"no {group} row in the power report")
        try:
            rows[group] = tuple(float(value) for value in found.groups())
        except ValueError:
            raise ValueError(f"the {group} row of the power report is not understood: {found[0].strip()}")
    return rows


def annotation(text):
    """Pins with activity from the dump, and all pins, from report_activity_annotation."""
    found = re.search(r"^vcd\s+(\d+)\s*$", text, re.M)
    missing = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    if not found or not missing:
        raise ValueError("the activity annotation report is not understood")
    return int(found[1]), int(found[1]) + int(missing[1])


def libraries(text, corner):
    """Problems with the Liberty libraries that a session lists: the cell libraries of its corner and the SRAM views."""
    names = re.findall(r"^library (\S+)\s*$", text, re.M)
    cells = [name for name in names if not name.startswith("fakeram")]
    expected = {(family, vt) for family in FAMILIES for vt in FLAVOURS}
    found = set()
    for name in cells:
        parts = re.fullmatch(r"asap7sc7p5t_([A-Z]+)_([A-Z]+)_([A-Z]+)_nldm_\d+", name)
        if not parts or parts[3] != corner:
            return f"the session read {name}, which is not a cell library of {corner}"
        found.add((parts[1], parts[2]))
    if found != expected or len(cells) != len(expected):
        return f"the session read {len(cells)} cell libraries, not the {len(expected)} of {corner}"
    if sorted(name for name in names if name.startswith("fakeram")) != sorted(MACROS):
        return "the session did not read the three SRAM views"
    return None


def instance_power(path):
    """Rows of report_power -instances in W: instance -> (internal, switching, leakage, total)."""
    if not os.path.exists(path):
        raise ValueError(f"no per-instance power report {path}")
    lines = open(path).read().splitlines()
    if len(lines) < 4 or not re.match(r"^\s*Internal\s+Switching\s+Leakage\s+Total\s*$", lines[0]):
        raise ValueError(f"the per-instance power report {path} has no header")
    powers = {}
    for number, line in enumerate(lines[3:], 4):
        found = re.fullmatch(r"\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*", line)
        try:
            values = tuple(float(value) for value in found.groups()[:4])
        except (AttributeError, ValueError):
            raise ValueError(f"line {number} of the per-instance power report {path} is not understood: {line.strip()}")
        name = re.sub(r"\\(.)", r"\1", found[5])
        if name in powers:
            raise ValueError(f"the per-instance power report {path} lists {name} twice")
        powers[name] = values
    return powers


def classify(instances):
    """Threshold flavour and unit row of each instance, and the instances that fit no flavour."""
    physical = netlist.physical_cells()
    row_of = {}
    unknown = []
    for instance in instances:
        if instance.cell.startswith("fakeram"):
            row_of[instance.name] = ("macros", MACRO_ROW)
            continue
        if instance.cell in physical:
            row_of[instance.name] = (PHYSICAL_ROW, PHYSICAL_ROW)
            continue
        flavour = netlist.vt_of(instance.cell)
        if flavour not in FLAVOURS:
            unknown.append(f"{instance.name} ({instance.cell})")
        if "." in instance.name:
            unit = instance.name.split(".")[0]
        else:
            unit = next((row for row, pattern in UNNAMED if re.fullmatch(pattern, instance.name)), OTHER_ROW)
        row_of[instance.name] = (flavour, unit)
    return row_of, unknown


def leakage_split(powers, row_of):
    """Leakage in W by flavour and by unit row."""
    flavours = collections.Counter()
    units = collections.Counter()
    for name, values in powers.items():
        flavour, unit = row_of[name]
        flavours[flavour] += values[2]
        units[unit] += values[2]
    return flavours, units


def judge(work, report, snapshot):
    problems = []
    figures = {corner: {} for corner in CORNERS}
    leakage = {corner: {} for corner in CORNERS}
    instances = netlist.read_netlist(os.path.join(snapshot, "7_final.v"))
    row_of, unknown = classify(instances)
    if unknown:
        problems.append(f"{len(unknown)} cells have no threshold flavour: {', '.join(unknown[:3])}")
    for run in RUNS:
        start, end, passed, _ = window(os.path.join(work, f"{run}.window.log"))
        if start is None or end is None:
            problems.append(f"{run}: the testbench printed no measurement window")
            continue
        if end <= start:
            problems.append(f"{run}: the window {start} to {end} ns is empty")
            continue
        if not passed:
            problems.append(f"{run}: the testbench did not pass")
            continue
        again_start, again_end, _, text = window(os.path.join(work, f"{run}.power.log"))
        dumped = re.search(r"^HARNESS dump from ([\d.]+) ns$", text, re.M), re.search(r"^HARNESS dump to ([\d.]+) ns$", text, re.M)
        if (again_start, again_end) != (start, end):
            problems.append(f"{run}: the run with the dump gave another window")
            continue
        if not all(dumped) or abs(float(dumped[0][1]) - start) > 0.1 or abs(float(dumped[1][1]) - end) > 0.1:
            problems.append(f"{run}: the activity dump does not cover the window {start} to {end} ns")
            continue

        # EACH CORNER
        for corner in CORNERS:
            label = run if corner == "TT" else f"{run} at {corner}"
            sta_log = os.path.join(work, log_name(run, corner))
            text = open(sta_log).read() if os.path.exists(sta_log) else ""
            try:
                groups = power_table(text)
                annotated, pins = annotation(text)
            except ValueError as error:
                problems.append(f"{label}: {error} ({sta_log})")
                continue
            cells = tuple(sum(groups[group][index] for group in ["Sequential", "Combinational", "Clock", "Pad"]) for index in range(4))
            if cells[3] <= 0 or groups["Total"][3] <= 0:
                problems.append(f"{label}: zero standard-cell power")
                continue
            if abs(groups["Total"][3] - cells[3] - groups["Macro"][3]) > 1e-3 * groups["Total"][3]:
                problems.append(f"{label}: the power groups do not add up to the total")
            if pins == 0 or annotated / pins < MIN_ANNOTATED:
                problems.append(f"{label}: only {annotated} of {pins} pins have activity from the dump")
            wrong = libraries(text, corner)
            if wrong:
                problems.append(f"{label}: {wrong} ({sta_log})")
            figures[corner][run] = {"window": (start, end), "cells": cells, "clock": groups["Clock"][3], "macro": groups["Macro"][3],
                                    "annotated": (annotated, pins)}

            # LEAKAGE BY INSTANCE
            if cells[2] <= 0:
                problems.append(f"{label}: zero standard-cell leakage")
                continue
            try:
                powers = instance_power(os.path.join(work, instances_name(run, corner)))
            except ValueError as error:
                problems.append(f"{label}: {error}")
                continue
            missing = [instance.name for instance in instances if instance.name not in powers]
            extra = [name for name in powers if name not in row_of]
            if missing or extra:
                problems.append(f"{label}: the per-instance power report misses {len(missing)} instances of the netlist and has "
                                f"{len(extra)} others ({', '.join((missing + extra)[:3])})")
                continue
            flavours, units = leakage_split(powers, row_of)
            summed = {"cells": sum(value for flavour, value in flavours.items() if flavour != "macros"), "macros": flavours["macros"]}
            summed["total"] = summed["cells"] + summed["macros"]
            table = {"cells": cells[2], "macros": groups["Macro"][2], "total": groups["Total"][2]}
            for part in ["cells", "macros", "total"]:
                if table[part] <= 0 or abs(summed[part] - table[part]) > SUM_TOLERANCE * table[part]:
                    problems.append(f"{label}: the per-instance leakage of the {'standard cells' if part == 'cells' else part}, "
                                    f"{summed[part] * 1e3:.4f} mW, does not add up to the table's {table[part] * 1e3:.4f} mW "
                                    f"(limit {SUM_TOLERANCE:.1%})")
            leakage[corner][run] = {"flavours": flavours, "units": units, "summed": summed, "table": table}

    ratios = {corner: {} for corner in CORNERS}
    for corner in CORNERS:
        if "workload" in figures[corner]:
            for run, limit in LIMITS.items():
                if run in figures[corner]:
                    ratios[corner][run] = figures[corner][run]["cells"][3] / figures[corner]["workload"]["cells"][3]
                    if corner == "TT" and ratios[corner][run] > limit:
                        problems.append(f"{run}: {ratios[corner][run]:.1%} of full-load standard-cell power, limit {limit:.0%}")
    if len(figures["TT"]) < len(RUNS):
        problems.append("not every run gave its power")
    if len(figures["SS"]) < len(RUNS):
        problems.append("not every run gave its power at SS")
    if any(len(leakage[corner]) < len(RUNS) for corner in CORNERS):
        problems.append("not every run and corner gave its leakage by instance")

    # REPORT
    lines = ["Standard-cell power of the final netlist with its parasitics at the typical corner (TT), with the functional",
             "constraints and the activity of each testbench run over the window it prints. Macro power rests on the",
             "typical-only SRAM views and is an estimate. Fill, decap and tap cells have no Liberty view and carry no",
             "power here.", ""]
    lines += power_lines(figures["TT"])
    lines += ["", "The cells column adds the sequential, combinational and clock groups, and the clock column is the clock",
              "network's part of it. The macros column holds the ten SRAMs, an estimate that stays out of the ratios.", ""]
    for run, ratio in ratios["TT"].items():
        lines.append(f"{run} / workload standard-cell power: {ratio:.1%} (limit {LIMITS[run]:.0%})")

    lines += ["", "", "SLOW CORNER", "",
              f"The same dumps and parasitics, read with the SS cell libraries ({CONDITIONS['SS']}) of every threshold flavour in",
              "a timer session of their own. The SRAMs have one typical view, which serves both corners, so the macros",
              "column is the TT estimate again. The SS ratios are measured and reported, not judged against the limits.", ""]
    lines += power_lines(figures["SS"])
    lines += ["", f"{'ratio to workload':<20}{'TT, judged':>12}{'SS, not judged':>16}{'limit':>8}"]
    for run in LIMITS:
        lines.append(f"{run:<20}{percent(ratios['TT'].get(run)):>12}{percent(ratios['SS'].get(run)):>16}{LIMITS[run]:>8.0%}")

    counts = collections.Counter(row_of[instance.name] for instance in instances)
    flavour_counts = collections.Counter()
    unit_counts = collections.Counter()
    for (flavour, unit), number in counts.items():
        flavour_counts[flavour] += number
        unit_counts[unit] += number
    corner_heading = f"{'':<43}" + "".join(f"{'leakage at ' + corner + ', mW':>33}" for corner in CORNERS)
    run_heading = "".join(f"{'':3}" + "".join(f"{run:>10}" for run in RUNS) for corner in CORNERS)

    def leakage_line(name, number, part):
        values = "".join(f"{'':3}" + "".join(f"{leak(leakage[corner].get(run), part, name):>10}" for run in RUNS) for corner in CORNERS)
        return f"{name:<36}{number:>7}{values}"

    lines += ["", "", "LEAKAGE BY THRESHOLD FLAVOUR", "",
              "Leakage in mW from each session's per-instance power report, with the number of instances. Leakage depends",
              "on the state of each cell, so it is given for every run. Macros carry their typical-view leakage at both",
              "corners. The sums are held to the group table's leakage within 0.5%.", ""]
    lines += [corner_heading, f"{'flavour':<36}{'cells':>7}{run_heading}"]
    for flavour in FLAVOURS + ["macros", PHYSICAL_ROW]:
        lines.append(leakage_line(flavour, flavour_counts[flavour], "flavours"))
    lines.append(leakage_line("sum of instances", len(instances), "total"))
    lines.append(leakage_line("group table", "", "table"))

    named = sorted((unit for unit in unit_counts if unit.startswith("u_")),
                   key=lambda unit: -leak_value(leakage["TT"].get("workload"), "units", unit))
    lines += ["", "", "LEAKAGE BY UNIT", "",
              "Units are the first level of the instance hierarchy in the flat netlist. Cells that synthesis or the layout",
              "named without a unit go in a row for what they are, and the SRAM macros in one row of their own.", ""]
    lines += [corner_heading, f"{'unit':<36}{'cells':>7}{run_heading}"]
    for unit in named + [row for row, _ in UNNAMED] + [OTHER_ROW, MACRO_ROW, PHYSICAL_ROW]:
        if unit_counts[unit]:
            lines.append(leakage_line(unit, unit_counts[unit], "units"))
    lines.append(leakage_line("sum of instances", len(instances), "total"))

    lines += ["", "Problems" if problems else "No problems"] + [f"  {problem}" for problem in problems]
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # SUMMARY FOR RUN RECORDS
    def milliwatts(value):
        return round(value * 1e3, 6)

    summary = {"verdict": "PASS" if not problems else "FAIL", "problems": problems, "limits": LIMITS, "judged_corner": "TT",
               "sram_views": "typical only, read at both corners", "corners": {}}
    for corner in CORNERS:
        runs = {}
        for run, data in figures[corner].items():
            runs[run] = {"window_ns": list(data["window"]), "annotated_pins": data["annotated"][0], "pins": data["annotated"][1]}
            runs[run].update({f"{part}_mw": milliwatts(value) for part, value in zip(["internal", "switching", "leakage", "cells"], data["cells"])})
            runs[run].update({"clock_mw": milliwatts(data["clock"]), "macros_mw": milliwatts(data["macro"])})
        split = {}
        for part, names, counted in [("flavours", FLAVOURS + ["macros", PHYSICAL_ROW], flavour_counts), ("units", list(unit_counts), unit_counts)]:
            split[part] = {name: {"cells": counted[name], "leakage_mw": {run: milliwatts(data[part][name]) for run, data in leakage[corner].items()}}
                           for name in names}
        summary["corners"][corner] = {
            "conditions": CONDITIONS[corner], "runs": runs, "ratios": {run: round(ratio, 5) for run, ratio in ratios[corner].items()},
            "leakage_by_flavour": split["flavours"], "leakage_by_unit": split["units"],
            "leakage_sums_mw": {run: {"instances": {part: milliwatts(value) for part, value in data["summed"].items()},
                                      "table": {part: milliwatts(value) for part, value in data["table"].items()}}
                                for run, data in leakage[corner].items()}}
    with open(os.path.splitext(report)[0] + ".json", "w") as handle:
        json.dump(summary, handle, indent=1)
        handle.write("\n")

    verdict = "PASS" if not problems else "FAIL"
    figure = ", ".join(f"{run} {ratio:.1%} (limit {LIMITS[run]:.0%})" for run, ratio in ratios["TT"].items()) or "no ratio"
    if "workload" in figures["TT"]:
        figure += f", full load {figures['TT']['workload']['cells'][3] * 1e3:.2f} mW of standard cells"
    if ratios["SS"]:
        figure += "; at SS, not judged, " + ", ".join(f"{run} {ratio:.1%}" for run, ratio in ratios["SS"].items())
        figure += f", full load {figures['SS']['workload']['cells'][3] * 1e3:.2f} mW"
    print(f"CHECK power {verdict} {figure}{'' if not problems else f'; {len(problems)} problems'}")
    return verdict == "PASS"


def power_lines(figures):
    lines = [f"{'run':<10}{'window ns':>20}{'internal':>10}{'switching':>11}{'leakage':>9}{'cells':>9}{'clock':>9}{'macros*':>9}{'pins':>8}",
             f"{'':<10}{'':>20}{'mW':>10}{'mW':>11}{'mW':>9}{'mW':>9}{'mW':>9}{'mW':>9}{'annot.':>8}"]
    for run, data in figures.items():
        internal, switching, leakage, total = (value * 1e3 for value in data["cells"])
        lines.append(f"{run:<10}{data['window'][0]:>10.1f}-{data['window'][1]:<9.1f}{internal:>10.3f}{switching:>11.3f}{leakage:>9.3f}"
                     f"{total:>9.3f}{data['clock'] * 1e3:>9.3f}{data['macro'] * 1e3:>9.3f}{data['annotated'][0] / data['annotated'][1]:>8.1%}")
    return lines


def percent(ratio):
    return "-" if ratio is None else f"{ratio:.1%}"


def leak_value(data, part, name):
    if data is None:
        return 0.0
    if part in ("total", "table"):
        return data["summed" if part == "total" else "table"]["total"]
    return data[part][name]


def leak(data, part, name):
    return "-" if data is None else f"{leak_value(data, part, name) * 1e3:.4f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", default="tools/gate_sim.sh", help="runs checks/power_harness.sv on the final netlist")
    parser.add_argument("--snapshot", default="build/checks/snapshot")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--judge-only", action="store_true", help="read the logs already in --work")
    args = parser.parse_args()

    # The runs fill a folder of their own, which replaces the last one when they
    # are done, so that a copy of the last good run is never half written.
    if not args.judge_only:
        partial = args.work.rstrip("/") + ".partial"
        shutil.rmtree(partial, ignore_errors=True)
        os.makedirs(partial)
        with concurrent.futures.ThreadPoolExecutor(len(RUNS)) as pool:
            for done in [pool.submit(simulate, args.simulator.split(), run, partial, args.snapshot) for run in RUNS]:
                done.result()
        shutil.rmtree(args.work, ignore_errors=True)
        os.rename(partial, args.work)
    sys.exit(0 if judge(args.work, args.report, args.snapshot) else 1)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"CHECK power FAIL could not run: {type(error).__name__}: {error}")
        sys.exit(1)
