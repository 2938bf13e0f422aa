import argparse
import os
import re
import subprocess
import sys

PERIOD_NS = float(os.environ.get("CHECK_PERIOD_NS", "1.176"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", default="tools/gate_sim.sh", help="runs checks/power_harness.sv on the final netlist")
    parser.add_argument("--snapshot", default="build/checks/snapshot")
    parser.add_argument("--log", required=True, help="the idle run's log, written unless --judge-only")
    parser.add_argument("--report", required=True)
    parser.add_argument("--judge-only", action="store_true")
    args = parser.parse_args()

    # IDLE RUN
    # The SRAM models count every chip enable seen at their own clock edge while
    # the testbench holds its idle flag, print the first five and add them to the
    # run's errors. An enable under a stopped macro clock makes no access and is
    # not counted.
    status = 0
    if not args.judge_only:
        os.makedirs(os.path.dirname(args.log), exist_ok=True)
        partial = args.log + ".partial"
        status = subprocess.run(args.simulator.split() + ["--snapshot", args.snapshot, "--log", partial, "--", "+test=idle",
                                                          f"+period_ns={PERIOD_NS}"], timeout=1800).returncode
        os.replace(partial, args.log)
    text = open(args.log).read() if os.path.exists(args.log) else ""
    enables = re.findall(r"^ERROR (.+?)\s+enabled in an idle cycle at (\d+)", text, re.M)
    start = re.search(r"^FIGURE window_start_ns ([\d.]+)", text, re.M)
    end = re.search(r"^FIGURE window_end_ns ([\d.]+)", text, re.M)
    passed = re.search(r"^BENCH PASS\s*$", text, re.M) and not re.search(r"^BENCH FAIL", text, re.M)

    problems = []
    if status:
        problems.append(f"the idle run ended with code {status}")
    if not (start and end):
        problems.append("the idle run printed no idle window, so the idle check may not have run")
    if enables:
        problems.append(f"{len(enables)} SRAM enables in idle cycles printed (the models print the first five)")
    if not passed:
        problems.append("the idle run did not end with BENCH PASS")
    cycles = round((float(end[1]) - float(start[1])) / PERIOD_NS) if start and end else 0

    lines = [f"SRAM enables in idle cycles, testbench run +test=idle on the final netlist ({args.log})", "",
             f"main idle window {start[1] if start else '?'} to {end[1] if end else '?'} ns, {cycles} cycles, "
             "followed by shorter idle windows after a wake-up and at the end of the run", ""]
    lines += [f"  {instance} enabled at {time} ps" for instance, time in enables]
    lines += ["", "Problems" if problems else "No problems"] + [f"  {problem}" for problem in problems]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    verdict = "PASS" if not problems else "FAIL"
    print(f"CHECK idle-sram {verdict} {len(enables)} SRAM enables in the idle windows ({cycles} cycles in the main window)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"CHECK idle-sram FAIL could not run: {type(error).__name__}: {error}")
        sys.exit(1)
