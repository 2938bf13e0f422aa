import argparse
import collections
import csv
import glob
import json
import os
import re
import sys

import liberty

MODES = ["func", "shift", "mbist"]
ORDER = {"SLVT": 0, "LVT": 1, "RVT": 2}


def unit_of(instance):
    """First level of the hierarchy, or the kind of cell that the layout added."""
    if "." in instance:
        return instance.split(".")[0]
    found = re.match(r"([a-z]+(?:_[a-z]+)*)_?\d", instance)
    return f"layout: {found[1]}" if found else "logic with flat names"


def read_trials(folder):
    """Trial swaps of every candidate in every mode: instance -> target -> mode -> row."""
    trials = collections.defaultdict(lambda: collections.defaultdict(dict))
    masters = {}
    for mode in MODES:
        files = sorted(glob.glob(os.path.join(folder, f"{mode}_*.tsv")))
        if not files:
            raise ValueError(f"no trial swaps for mode {mode} in {folder}")
        for path in files:
            with open(path) as handle:
                for row in csv.DictReader(handle, delimiter="\t"):
                    trials[row["instance"]][row["target"]][mode] = row
                    masters[row["instance"]] = row["master"]
    for instance, targets in trials.items():
        for target, modes in targets.items():
            if set(modes) != set(MODES):
                raise ValueError(f"{instance} to {target}: trial missing in {sorted(set(MODES) - set(modes))}")
    return trials, masters


def judge(trials, masters, floor, hold_floor):
    """The highest flavour each candidate can take on its own and with its path's slack shared out."""
    results = {}
    for instance, targets in trials.items():
        master = masters[instance]
        entries = []
        for target, modes in targets.items():
            rows = list(modes.values())
            if any(row["same_footprint"] != "1" for row in rows):
                entries.append({"target": target, "footprint": False})
                continue
            slack = min(float(row["setup_before"]) for row in rows)
            loss = max(float(row["setup_loss"]) for row in rows)
            hold_after = min(float(row["hold_after"]) for row in rows)
            hold_before = min(float(row["hold_before"]) for row in rows)
            sharing = max(max(int(row["path_candidates"]) for row in rows), 1)
            path_slack = min(float(row["path_slack"]) for row in rows)
            hold_ok = hold_after >= min(hold_before, hold_floor)
            slack_after = min(float(row["setup_after"]) for row in rows)
            entries.append({"target": target, "footprint": True, "slack": slack, "loss": max(loss, 0.0), "sharing": sharing,
                            "alone": slack_after >= floor and hold_ok, "shared": max(loss, 0.0) <= (min(slack, path_slack) - floor) / sharing
                            and hold_ok, "hold_before": hold_before, "hold_after": hold_after})
        entries.sort(key=lambda entry: ORDER[liberty.flavour(entry["target"])], reverse=True)
        results[instance] = {"master": master, "entries": entries}
    return results


def choose(result, key):
    for entry in result["entries"]:
        if entry.get(key):
            return entry["target"]
    return result["master"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--trials", required=True, help="folder of the stage's trial swaps")
    parser.add_argument("--netlist", required=True, help="1.1 final netlist")
    parser.add_argument("--floor", type=float, required=True, help="setup floor of the stage in ps")
    parser.add_argument("--hold-margin", type=float, required=True, help="ps above 1.1's worst hold")
    parser.add_argument("--baseline", required=True, help="the stage's 1.1 figures in the functional mode")
    parser.add_argument("--signoff-leakage", type=float, required=True, help="sign-off's leakage_power_mw of 1.1")
    parser.add_argument("--order", required=True, help="ordered swaps for the stage")
    parser.add_argument("--report", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    leakage = {corner: liberty.leakage(platform, corner) for corner in ("SS", "TT")}
    trials, masters = read_trials(args.trials)
    figures = open(args.baseline).read().split()
    baseline_timing = {key: float(value) for key, value in zip(figures[::2], figures[1::2])}
    hold_floor = min(baseline_timing["hold_ss"], baseline_timing["hold_ff"]) + args.hold_margin
    results = judge(trials, masters, args.floor, hold_floor)

    # BASELINE
    cells = re.findall(r"^\s*(\w+_ASAP7_75t_(?:SL|L|R))\s+(\S+)", open(args.netlist).read(), re.M)
    baseline = collections.defaultdict(lambda: collections.Counter())
    by_unit = collections.defaultdict(lambda: collections.Counter())
    logic = 0
    for master, instance in cells:
        if master not in leakage["SS"]:
            continue
        logic += 1
        instance = instance.lstrip("\\")
        flavour = liberty.flavour(master)
        for corner in ("SS", "TT"):
            baseline[flavour][corner] += leakage[corner][master]
            by_unit[unit_of(instance)][corner] += leakage[corner][master]
        baseline[flavour]["cells"] += 1
    total = {corner: sum(row[corner] for row in baseline.values()) for corner in ("SS", "TT")}

    # ESTIMATE
    summary = {}
    for key in ("alone", "shared"):
        saving = collections.Counter()
        swapped = collections.Counter()
        units = collections.defaultdict(collections.Counter)
        for instance, result in results.items():
            target = choose(result, key)
            if target == result["master"]:
                continue
            move = f"{liberty.flavour(result['master'])} to {liberty.flavour(target)}"
            swapped[move] += 1
            for corner in ("SS", "TT"):
                gain = leakage[corner][result["master"]] - leakage[corner][target]
                saving[corner] += gain
                units[unit_of(instance)][corner] += gain
            units[unit_of(instance)]["cells"] += 1
        summary[key] = {"swapped": dict(swapped), "cells": sum(swapped.values()),
                        "saving_mw": {corner: saving[corner] * 1e3 for corner in ("SS", "TT")},
                        "cut_pct": {corner: 100 * saving[corner] / total[corner] for corner in ("SS", "TT")},
                        "units": {unit: dict(values) for unit, values in units.items()}}
    estimate = summary["shared"]
    goal_leakage = args.signoff_leakage - estimate["saving_mw"]["TT"]
    goal_cells = int(estimate["cells"] * 1.1)

    # ORDER OF THE STAGE
    # Every trial that keeps its footprint, by leakage saved at SS per
    # picosecond lost; an SLVT cell's move on to RVT follows its move to LVT.
    moves = []
    for instance, result in results.items():
        master = result["master"]
        by_target = {entry["target"]: entry for entry in result["entries"] if entry["footprint"]}
        if liberty.flavour(master) == "SLVT":
            lvt, rvt = liberty.twin(master, "LVT"), liberty.twin(master, "RVT")
            if lvt in by_target:
                moves.append((instance, master, lvt, leakage["SS"][master] - leakage["SS"][lvt], by_target[lvt]["loss"]))
                if rvt in by_target:
                    moves.append((instance, lvt, rvt, leakage["SS"][lvt] - leakage["SS"][rvt],
                                  max(by_target[rvt]["loss"] - by_target[lvt]["loss"], 0.0)))
        else:
            rvt = liberty.twin(master, "RVT")
            if rvt in by_target:
                moves.append((instance, master, rvt, leakage["SS"][master] - leakage["SS"][rvt], by_target[rvt]["loss"]))
    rank = {}
    for instance, source, target, gain, loss in moves:
        rank[(instance, target)] = gain / max(loss, 0.1)
    for instance, source, target, gain, loss in moves:
        if liberty.flavour(source) == "LVT" and (instance, source) in rank:
            rank[(instance, target)] = min(rank[(instance, target)], rank[(instance, source)])
    moves.sort(key=lambda move: (-rank[(move[0], move[2])], ORDER[liberty.flavour(move[1])], move[0]))
    with open(args.order, "w") as handle:
        handle.write("instance\tfrom\tto\tsaving_ss_nw\tloss_ps\n")
        for instance, source, target, gain, loss in moves:
            handle.write(f"{instance}\t{source}\t{target}\t{gain * 1e9:.4f}\t{loss:.3f}\n")

    # REPORT
    lines = [f"Leakage of the 1.1 standard cells ({logic} cells with a timing view), from each cell's state-independent",
             "leakage in the kit's libraries, in mW.", "",
             f"{'flavour':<9}{'cells':>8}{'SS 100 C':>10}{'TT 25 C':>10}"]
    for flavour in ("LVT", "RVT", "SLVT"):
        row = baseline[flavour]
        lines.append(f"{flavour:<9}{row['cells']:>8}{row['SS'] * 1e3:>10.4f}{row['TT'] * 1e3:>10.4f}")
    lines.append(f"{'total':<9}{logic:>8}{total['SS'] * 1e3:>10.4f}{total['TT'] * 1e3:>10.4f}")
    lines += ["", f"{'unit':<28}{'SS 100 C':>10}{'TT 25 C':>10}"]
    for unit, row in sorted(by_unit.items(), key=lambda item: -item[1]["SS"]):
        lines.append(f"{unit:<28}{row['SS'] * 1e3:>10.4f}{row['TT'] * 1e3:>10.4f}")
    lines += ["", f"Candidates: {len(results)} LVT and SLVT cells outside the clock tree, clock gates and synchronizers,",
              f"tried at SS in {', '.join(MODES)} against a setup floor of {args.floor:.1f} ps and a hold floor of {hold_floor:.2f} ps", ""]
    for key, title in (("alone", "each cell alone (its own loss against the worst slack through it)"),
                       ("shared", "slack shared (the worst path's spare slack split among its candidates)")):
        data = summary[key]
        moves_text = ", ".join(f"{count} {move}" for move, count in sorted(data["swapped"].items()))
        lines += [f"Estimate with {title}:",
                  f"  {data['cells']} cells swapped ({moves_text})",
                  f"  saving {data['saving_mw']['SS']:.4f} mW at SS ({data['cut_pct']['SS']:.1f}%), "
                  f"{data['saving_mw']['TT']:.4f} mW at TT ({data['cut_pct']['TT']:.1f}%)", ""]
    lines += ["Goals from the second estimate:",
              f"  cells_resized at most {goal_cells} (its {estimate['cells']} cells and a tenth)",
              f"  leakage_power_mw at most {goal_leakage:.4f} (sign-off's {args.signoff_leakage:.4f} for 1.1 less its TT saving)",
              f"  standard-cell leakage at SS at least {max(30.0, estimate['cut_pct']['SS']):.1f}% below 1.1", ""]
    lines += [f"Order of the stage: {len(moves)} moves in {args.order}"]
    open(args.report, "w").write("\n".join(lines) + "\n")
    json.dump({"baseline_mw": {flavour: {corner: baseline[flavour][corner] * 1e3 for corner in ("SS", "TT")} | {"cells": baseline[flavour]["cells"]}
                               for flavour in baseline}, "total_mw": {corner: total[corner] * 1e3 for corner in total},
               "estimates": summary, "goal_cells_resized": goal_cells, "goal_leakage_power_mw": goal_leakage,
               "floor_ps": args.floor, "hold_floor_ps": hold_floor}, open(args.json, "w"), indent=1)
    print("\n".join(lines))


if __name__ == "__main__":
    main()
