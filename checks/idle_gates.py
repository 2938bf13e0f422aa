import argparse
import collections
import os
import re
import subprocess
import sys

PERIOD_NS = float(os.environ.get("CHECK_PERIOD_NS", "1.176"))
BENCH = "ipc_tb.dut."

# Gates that the specification lets stand open, or undefined, in an idle cycle
LEFT_OUT = {
    "u_tap.u_data_gate": "its enable follows the TAP controller's state, which may rest in Shift-DR with tck stopped and "
                         "is undefined until tck has run: 'A request reaches the core only once the test access port's "
                         "reset has been released and its flops have been reset by tck edges' (Interface of the "
                         "interrupt presentation controller, Test access port), and tck is 'normally stopped' (Ports)",
}


def gate_name(path):
    """The RTL instance of a gate model's path: ipc_tb.dut.u_match.u_root_gate.u_icg -> u_match.u_root_gate."""
    name = path.removesuffix(".u_icg")
    return name[len(BENCH):] if name.startswith(BENCH) else name


def group_name(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", default="tools/rtl_sim.sh", help="runs the testbench on the RTL of a source tree")
    parser.add_argument("--source", required=True, help="the source tree (rtl, tb, design.json) to simulate")
    parser.add_argument("--log", required=True, help="the idle run's log, written unless --judge-only")
    parser.add_argument("--report", required=True)
    parser.add_argument("--judge-only", action="store_true")
    args = parser.parse_args()

    # IDLE RUN
    status = 0
    if not args.judge_only:
        os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
        partial = args.log + ".partial"
        status = subprocess.run(args.simulator.split() + ["--source", args.source, "--log", partial, "--", "+test=idle",
                                                          f"+period_ns={PERIOD_NS}", "+list_gates"]).returncode
        os.replace(partial, args.log)
    if not os.path.exists(args.log):
        raise FileNotFoundError(f"no log {args.log}")
    text = open(args.log).read()

    # LOG
    problems = []
    gates = []
    opened = {}
    unparsed = []
    for line in text.splitlines():
        if line.startswith("GATE"):
            listed = re.fullmatch(r"GATE (\S+)", line)
            found = re.fullmatch(r"GATE OPEN (\S+) at (\d+), enable ([01xz])", line)
            if found:
                opened[gate_name(found[1])] = (int(found[2]), found[3])
            elif listed:
                gates.append(gate_name(listed[1]))
            else:
                unparsed.append(line)
        elif re.match(r"^ERROR|.*: error:", line):
            problems.append(f"the simulator reported: {line.strip()[:200]}")
    summary = re.search(r"^(\d+) idle windows of (\d+) cycles in all, (\d+) clock gates, (\d+) of them seen open in a window$",
                        text, re.M)
    start = re.search(r"^FIGURE window_start_ns ([\d.]+)", text, re.M)
    end = re.search(r"^FIGURE window_end_ns ([\d.]+)", text, re.M)
    passed = re.search(r"^BENCH PASS\s*$", text, re.M) and not re.search(r"^BENCH FAIL", text, re.M)

    if status == 124:
        problems.append("the idle run ran past the simulator's time limit")
    elif status:
        problems.append(f"the idle run ended with code {status}")
    if unparsed:
        problems.append(f"{len(unparsed)} gate lines not understood, first: {unparsed[0][:200]}")
    if not summary:
        problems.append("the idle run printed no summary of its idle windows and clock gates")
    else:
        windows, cycles, count, openings = (int(value) for value in summary.groups())
        if windows == 0 or cycles == 0:
            problems.append("the idle run held no idle window")
        if count == 0 or count != len(gates):
            problems.append(f"the models counted {count} clock gates and listed {len(gates)}")
        if openings != len(opened):
            problems.append(f"the models counted {openings} gates open and printed {len(opened)}")
    if not (start and end):
        problems.append("the idle run printed no main idle window")
    if not passed:
        problems.append("the idle run did not end with BENCH PASS")
    if len(set(gates)) != len(gates):
        problems.append("a clock gate is listed twice")
    missing = sorted(name for name in LEFT_OUT if name not in gates)
    if gates and missing:
        problems.append(f"the gates left out are not in the design: {', '.join(missing)}")

    watched = [name for name in gates if name not in LEFT_OUT]
    open_watched = sorted(name for name in opened if name not in LEFT_OUT)

    # REPORT
    windows, cycles = (int(summary[1]), int(summary[2])) if summary else (0, 0)
    main_cycles = round((float(end[1]) - float(start[1])) / PERIOD_NS) if start and end else 0
    groups = collections.Counter(group_name(name) for name in watched)
    lines = [f"Clock gate enables in the idle windows, testbench run +test=idle on the RTL of {args.source} ({args.log})", "",
             f"{windows} idle windows, {cycles} cycles in all; the main window is {start[1] if start else '?'} to "
             f"{end[1] if end else '?'} ns ({main_cycles} cycles)", "",
             f"Watched, {len(watched)} gates:"]
    lines += [f"  {count:4d}  {group}" for group, count in sorted(groups.items())]
    lines += ["", "Left out:"] + [f"  {name}: {reason}" for name, reason in LEFT_OUT.items()]
    lines += ["", "Open in an idle window:"]
    lines += [f"  {name} at {time} ps, enable {value}{' (left out)' if name in LEFT_OUT else ''}"
              for name, (time, value) in sorted(opened.items())] or ["  none"]
    if open_watched:
        problems.insert(0, f"watched gates open in an idle window: {len(open_watched)}")
    lines += ["", "Problems" if problems else "No problems"] + [f"  {problem}" for problem in problems]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    verdict = "PASS" if not problems else "FAIL"
    named = ", ".join(open_watched[:5]) + (f" and {len(open_watched) - 5} more" if len(open_watched) > 5 else "")
    details = [f"open: {named}" if open_watched else "none open"] + problems[1 if open_watched else 0:][:1]
    detail = "; ".join(details)
    print(f"CHECK idle-gates {verdict} {len(watched)} gates watched in {windows} idle windows ({cycles} cycles), {detail}")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"CHECK idle-gates FAIL could not run: {type(error).__name__}: {error}")
        sys.exit(1)
