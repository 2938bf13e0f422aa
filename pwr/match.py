import argparse
import json
import os
import re
import sys

MODES = ["func", "shift", "mbist"]
CORNERS = ["SS", "FF"]


def paths(report):
    """(startpoint, endpoint pin, slack in ns) of each path in a sign-off timing report."""
    found = []
    for block in re.split(r"\n(?=Startpoint: )", open(report).read()):
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        arrival = block.split("data arrival time")[0] if "data arrival time" in block else ""
        pins = re.findall(r"^\s.*?[\^v] (\S+) \(", arrival, re.M)
        if start and slack and pins:
            pin = pins[-1]
            found.append((start[1], pin, float(slack[1])))
    return found


def write_lists(signoff, out):
    os.makedirs(out, exist_ok=True)
    for mode in MODES:
        rows = ["kind\tcorner\tstartpoint\tendpoint\tsignoff_slack"]
        for corner in CORNERS:
            for kind, name in (("max", "setup"), ("min", "hold")):
                report = os.path.join(signoff, "timing", mode, corner, f"{name}.rpt")
                listed = paths(report)
                if not listed:
                    raise ValueError(f"no path read from {report}")
                rows += [f"{kind}\t{corner}\t{start}\t{end}\t{slack}" for start, end, slack in listed]
        open(os.path.join(out, f"{mode}_paths.tsv"), "w").write("\n".join(rows) + "\n")


def compare(signoff, out):
    figures = json.load(open(os.path.join(signoff, "report.json")))["figures"]
    lines = [f"Slack of the paths in sign-off's reports in {signoff}, timed again by the stage's own timer on the",
             "same database and parasitics, from the same startpoint to the same endpoint pin (stage minus sign-off, ps).", "",
             f"{'mode':<7}{'corner':<7}{'check':<7}{'paths':>6}{'mean':>8}{'min':>8}{'max':>8}{'worst sign-off':>16}{'worst stage':>13}"]
    problems = []
    overall = []
    stage_worst = {}
    for line in open(os.path.join(out, "match.log")):
        found = re.match(r"match: mode (\w+), (\w+), worst setup (\S+) ps, worst hold (\S+) ps", line)
        if found:
            stage_worst[(found[1], found[2].upper(), "max")] = float(found[3])
            stage_worst[(found[1], found[2].upper(), "min")] = float(found[4])
    for mode in MODES:
        rows = [line.rstrip("\n").split("\t") for line in open(os.path.join(out, f"{mode}_stage.tsv"))][1:]
        for corner in CORNERS:
            for kind, name in (("max", "setup"), ("min", "hold")):
                selected = [row for row in rows if row[0] == kind and row[1] == corner]
                missing = [row for row in selected if row[5] == "-"]
                if missing:
                    problems.append(f"{mode} {corner} {name}: {len(missing)} paths not found by the stage, first {missing[0][2]} to {missing[0][3]}")
                differences = [(float(row[5]) - float(row[4])) * 1e3 for row in selected if row[5] != "-"]
                if not differences:
                    problems.append(f"{mode} {corner} {name}: no path compared")
                    continue
                overall += [(mode, corner, name, value) for value in differences]
                signoff_worst = figures[f"{name}_slack_{mode}_{corner}_ns"] * 1e3
                stage = stage_worst.get((mode, corner, kind))
                if stage is None:
                    problems.append(f"{mode} {corner} {name}: the stage printed no worst slack")
                    continue
                lines.append(f"{mode:<7}{corner:<7}{name:<7}{len(differences):>6}{sum(differences) / len(differences):>8.2f}"
                             f"{min(differences):>8.2f}{max(differences):>8.2f}{signoff_worst:>16.2f}{stage:>13.2f}")
    optimistic = max((value for mode, corner, name, value in overall if name == "setup"), default=None)
    pessimistic = min((value for mode, corner, name, value in overall if name == "setup"), default=None)
    lines += ["", f"Setup: the stage reads from {pessimistic:.2f} to {optimistic:+.2f} ps against sign-off on {sum(1 for row in overall if row[2] == 'setup')} paths."
              if optimistic is not None else "Setup: nothing compared."]
    hold = [value for mode, corner, name, value in overall if name == "hold"]
    if hold:
        lines.append(f"Hold: the stage reads from {min(hold):.2f} to {max(hold):+.2f} ps against sign-off on {len(hold)} paths.")
    lines += ["", "Problems" if problems else "No problems"] + [f"  {problem}" for problem in problems]
    open(os.path.join(out, "match.rst"), "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return not problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off's folder of the layout's run")
    parser.add_argument("--out", required=True)
    parser.add_argument("--compare", action="store_true")
    args = parser.parse_args()
    if args.compare:
        sys.exit(0 if compare(args.signoff, args.out) else 1)
    write_lists(args.signoff, args.out)


if __name__ == "__main__":
    main()
