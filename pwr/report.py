import argparse
import collections
import csv
import os
import re

import liberty
from estimate import unit_of


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--swaps", required=True)
    parser.add_argument("--before", required=True, help="1.1 final netlist")
    parser.add_argument("--after", required=True, help="1.2 final netlist")
    parser.add_argument("--logs", required=True, help="the stage's logs")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    leakage = {corner: liberty.leakage(platform, corner) for corner in ("SS", "TT")}

    def totals(path):
        found = collections.defaultdict(collections.Counter)
        masters = {}
        for master, instance in re.findall(r"^\s*(\w+_ASAP7_75t_(?:SL|L|R))\s+(\S+)", open(path).read(), re.M):
            masters[instance.replace("\\", "")] = master
            if master in leakage["SS"]:
                flavour = liberty.flavour(master)
                found[flavour]["cells"] += 1
                for corner in ("SS", "TT"):
                    found[flavour][corner] += leakage[corner][master]
        return found, masters

    before, masters_before = totals(args.before)
    after, masters_after = totals(args.after)
    moves = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    with open(args.swaps) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        row["instance"] = row["instance"].replace("\\", "")
        original, final = row["original"], row["final"]
        if masters_before.get(row["instance"]) != original or masters_after.get(row["instance"]) != final:
            raise SystemExit(f"{row['instance']}: the netlists do not show {original} to {final}")
        kind = "register" if re.match(r"(SDF|DFF)", original) else row["kind"]
        moves[(liberty.flavour(original), liberty.flavour(final), kind)] += 1
        if original not in leakage["SS"]:
            continue
        unit = unit_of(row["instance"])
        units[unit]["cells"] += 1
        for corner in ("SS", "TT"):
            units[unit][corner] += leakage[corner][original] - leakage[corner][final]
    changed = sum(1 for name, master in masters_after.items() if masters_before.get(name) != master)
    if changed != len(rows):
        raise SystemExit(f"{changed} cells differ between the netlists, {len(rows)} swaps listed")

    lines = ["Cells swapped", "", f"{'from':<6}{'to':<6}{'kind':<10}{'cells':>7}"]
    for (source, target, kind), count in sorted(moves.items()):
        lines.append(f"{source:<6}{target:<6}{kind:<10}{count:>7}")
    lines.append(f"{'total':<22}{len(rows):>7}")
    lines += ["", "Leakage by flavour (state-independent values of the kit's libraries, mW)", "",
              f"{'flavour':<9}{'cells 1.1':>10}{'cells 1.2':>10}{'SS 1.1':>9}{'SS 1.2':>9}{'TT 1.1':>9}{'TT 1.2':>9}"]
    for flavour in ("LVT", "RVT", "SLVT"):
        one, two = before[flavour], after[flavour]
        lines.append(f"{flavour:<9}{one['cells']:>10}{two['cells']:>10}{one['SS'] * 1e3:>9.4f}{two['SS'] * 1e3:>9.4f}"
                     f"{one['TT'] * 1e3:>9.4f}{two['TT'] * 1e3:>9.4f}")
    sums = [sum(side[flavour][corner] for flavour in side) for side in (before, after) for corner in ("SS", "TT")]
    lines.append(f"{'total':<29}{sums[0] * 1e3:>9.4f}{sums[2] * 1e3:>9.4f}{sums[1] * 1e3:>9.4f}{sums[3] * 1e3:>9.4f}")
    lines.append(f"cut: {100 * (1 - sums[2] / sums[0]):.1f}% at SS, {100 * (1 - sums[3] / sums[1]):.1f}% at TT")
    lines += ["", "Leakage saved by unit (mW)", "", f"{'unit':<30}{'cells':>7}{'SS':>9}{'TT':>9}"]
    for unit, row in sorted(units.items(), key=lambda item: -item[1]["SS"]):
        lines.append(f"{unit:<30}{row['cells']:>7}{row['SS'] * 1e3:>9.4f}{row['TT'] * 1e3:>9.4f}")
    lines += ["", "Stage's timing (its own timer, ps)", ""]
    for log in ("swap", "verify_shift", "verify_mbist", "verify_func"):
        path = os.path.join(args.logs, f"{log}.log")
        text = open(path).read()
        lines += [line for line in text.splitlines() if re.match(r"(baseline|result|swap|verify|mend):", line)]
    print("\n".join(lines))


if __name__ == "__main__":
    main()
