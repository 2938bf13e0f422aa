import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="power check figures of 1.1 (power.json)")
    parser.add_argument("--after", required=True, help="power check figures of 1.2")
    parser.add_argument("--cut", type=float, required=True, help="least cut of standard-cell leakage at SS, percent")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        before, after = (json.load(open(path))["corners"] for path in (args.before, args.after))
        lines = ["Standard-cell leakage of the power check's runs, 1.1 against 1.2 (mW)", "",
                 f"{'corner':<8}{'run':<10}{'1.1':>9}{'1.2':>9}{'cut':>8}{'cells 1.1':>11}{'cells 1.2':>11}"]
        cuts = {}
        for corner in ("SS", "TT"):
            for run in ("workload", "quarter", "idle"):
                one, two = before[corner]["runs"][run], after[corner]["runs"][run]
                if one["leakage_mw"] <= 0 or two["leakage_mw"] <= 0:
                    raise ValueError(f"{corner} {run}: zero leakage")
                cut = 100 * (1 - two["leakage_mw"] / one["leakage_mw"])
                cuts[(corner, run)] = cut
                lines.append(f"{corner:<8}{run:<10}{one['leakage_mw']:>9.4f}{two['leakage_mw']:>9.4f}{cut:>7.1f}%"
                             f"{one['cells_mw']:>11.4f}{two['cells_mw']:>11.4f}")
    except (OSError, KeyError, ValueError) as error:
        print(f"CHECK leakage FAIL could not read the power figures: {error}")
        sys.exit(1)
    worst = min(cut for (corner, run), cut in cuts.items() if corner == "SS")
    verdict = "PASS" if worst >= args.cut else "FAIL"
    lines += ["", f"least cut at SS {worst:.1f}% (target {args.cut:.1f}%)"]
    open(args.report, "w").write("\n".join(lines) + "\n")
    print(f"CHECK leakage {verdict} standard-cell leakage at SS {worst:.1f}% below 1.1 in every run (target {args.cut:.1f}%)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
