"""Lists the worst paths and the port margins from the sign-off's timing reports.

Reads <out>/timing/<mode>/<corner>/{setup,hold}.rpt and sta.tsv, and prints
reStructuredText tables for the run record. Exit 1 if a report is missing or a
path cannot be read."""
import argparse
import collections
import os
import re
import sys

SETUP = [("func", "SS"), ("mbist", "SS")]
HOLD = [(mode, corner) for mode in ("func", "shift", "mbist") for corner in ("FF", "SS")]
PATHS = 5
GROUPS = [("thread management", r"tm_"), ("exception lines", r"exc_"), ("notification", r"ntf_"),
          ("memory", r"mem_"), ("APB", r"apb_"), ("test access port", r"tap_")]
BUFFER = re.compile(r"^(BUF|HB|INV)")


class Unreadable(Exception):
    pass


def paths(report):
    text = open(report).read()
    found = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint: "):
            continue
        start = re.search(r"^Startpoint: (\S+)", block, re.M)[1]
        end = re.search(r"^Endpoint: (\S+)", block, re.M)[1]
        group = re.search(r"^Path Group: (.*)$", block, re.M)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (group and slack):
            raise Unreadable(f"{report}: the path from {start} to {end} has no group or slack")
        found.append(path(block, start, end, group[1].strip(), float(slack[1])))
    if not found:
        raise Unreadable(f"{report}: no path")
    return found


def path(block, start, end, group, slack):
    """Splits a path into its launch clock, data and capture clock lines."""
    lines = [line for line in block.splitlines() if re.match(r"^\s+[\d.]", line)]
    stages = []
    for line in lines:
        pin = re.search(r"[v^] (\S+) \((\S+)\)\s*$", line)
        time = re.search(r"^\s+(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
        stages.append((pin[1] if pin else None, pin[2] if pin else None, float(time[2]) if time else None, line))
    data_at = next((i for i, (pin, cell, *_) in enumerate(stages)
                    if pin and (pin.startswith(start + "/") or pin == start) and not pin.endswith(("/CLK", "/CLK)"))), None)
    if data_at is None:
        data_at = next((i for i, (pin, *_) in enumerate(stages) if pin and pin.split("/")[0] == start), None)
    capture_at = next((i for i in range(len(stages)) if "data arrival time" in stages[i][3]), None)
    if data_at is None or capture_at is None:
        raise Unreadable(f"the path from {start} to {end} has no data start or arrival line")
    launch = [s for s in stages[:data_at] if s[0] and s[0].endswith("/CLK")]
    launch_latency = launch[-1][2] if launch else 0.0
    data = [s for s in stages[data_at:capture_at] if s[1]]
    cells = [cell for pin, cell, *_ in data[1:-1]]
    capture = [s for s in stages[capture_at:] if s[0] and s[0].endswith("/CLK")]
    period = re.search(r"^\s+[\d.]+\s+([\d.]+)\s+clock \S+ \((?:rise|fall) edge\)", "\n".join(s[3] for s in stages[capture_at:]), re.M)
    capture_latency = capture[-1][2] - (float(period[1]) if period else 0.0) if capture else None
    return {"start": start, "end": end, "group": group, "slack": slack, "cells": len(cells),
            "buffers": sum(1 for cell in cells if BUFFER.match(cell)), "macro_out": "u_macro" in start,
            "launch": launch_latency, "capture": capture_latency, "registered": bool(launch),
            "through": [pin for pin, *_ in data if pin]}


def limit(found, check):
    start, end = found["start"], found["end"]
    port_in = "/" not in start and "$" not in start and "." not in start
    port_out = "/" not in end and "$" not in end and "." not in end
    if found["group"] == "path delay":
        return "reset to a registered-free output (max delay)"
    if port_in:
        early = found["capture"] is not None and found["capture"] - found["launch"] < -0.05
        return f"input budget ({start.split('[')[0]})" + (", into an early clock" if early else "")
    if port_out:
        return f"output budget ({end.split('[')[0]})"
    if found["macro_out"]:
        return "SRAM clock-to-output"
    if "u_macro" in end:
        return "SRAM input"
    if check == "hold" and found["cells"] == 0:
        return "scan hop with no logic" if any(pin.endswith("/SI") for pin in found["through"]) else "flop to flop with no logic"
    if any(".g_copy[" in pin for pin in found["through"]) or ".g_copy[" in start:
        return "broadcast to the rings"
    if "u_icg" in end:
        return "clock-gate enable"
    return "logic depth"


def short(name):
    return name.replace("$_", " ").split(" ")[0]


def table(title, rows):
    out = [title, "", ".. list-table::", "   :header-rows: 1", ""]
    for index, row in enumerate(rows):
        out.append("   * - " + row[0])
        out += ["     - " + cell for cell in row[1:]]
    return out + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="the sign-off run's folder")
    args = parser.parse_args()
    lines = []
    try:
        for check, cases in (("setup", SETUP), ("hold", HOLD)):
            for mode, corner in cases:
                report = os.path.join(args.out, "timing", mode, corner, f"{check}.rpt")
                if not os.path.exists(report):
                    raise Unreadable(f"{report} is missing")
                worst = sorted(paths(report), key=lambda p: p["slack"])[:PATHS]
                rows = [["start", "end", "slack (ps)", "cells (buffers)", "capture clock against the launch or reference register (ps)", "limited by"]]
                for found in worst:
                    skew = "" if found["capture"] is None or not found["registered"] else f"{1000 * (found['capture'] - found['launch']):+.0f}"
                    rows.append([f"``{short(found['start'])}``", f"``{short(found['end'])}``", f"{1000 * found['slack']:+.1f}",
                                 f"{found['cells']} ({found['buffers']})", skew, limit(found, check)])
                lines += table(f"{check.capitalize()}, {mode}, {corner}", rows)
        rows = [["interface", "setup margin (ps)", "at", "hold margin (ps)", "at"]]
        margins = collections.defaultdict(dict)
        for mode, corner in (("func", "SS"), ("func", "FF")):
            tsv = os.path.join(args.out, "timing", mode, corner, "sta.tsv")
            if not os.path.exists(tsv):
                raise Unreadable(f"{tsv} is missing")
            for row in open(tsv):
                fields = row.rstrip("\n").split("\t")
                if fields[0] != "slack":
                    continue
                if len(fields) != 7:
                    raise Unreadable(f"{tsv}: a slack line with {len(fields)} fields")
                _, kind, _, _, slack, end, start = fields
                for name, pattern in GROUPS:
                    for pin in (start, end):
                        if re.match(pattern, pin):
                            key = ("setup" if kind == "max" else "hold", corner)
                            if float(slack) < margins[name].get(key, (1e9,))[0]:
                                margins[name][key] = (float(slack), pin)
        for name, _ in GROUPS:
            setup = margins[name].get(("setup", "SS"))
            hold = min((margins[name][k] for k in (("hold", "SS"), ("hold", "FF")) if k in margins[name]), default=None)
            if not setup or not hold:
                raise Unreadable(f"no port path of the {name} interface")
            rows.append([name, f"{1000 * setup[0]:+.1f}", f"``{setup[1]}`` (SS)", f"{1000 * hold[0]:+.1f}", f"``{hold[1]}``"])
        lines += table("Port margins, func", rows)
    except (Unreadable, OSError) as problem:
        print(f"worst paths: {problem}", file=sys.stderr)
        return 1
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
