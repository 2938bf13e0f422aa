import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "pwr"))
import liberty  # noqa: E402


def def_masters(path):
    """Master of every component of a DEF."""
    masters = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                found = re.match(r"\s*-\s+\S+\s+(\S+)", line)
                if found:
                    masters.append(found[1])
    if not inside:
        raise ValueError(f"{path}: no COMPONENTS section")
    return masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--budget-mw", type=float, required=True)
    args = parser.parse_args()

    cells = liberty.leakage(args.platform, "SS")
    counts = {flavour: 0 for flavour in liberty.FLAVOURS.values()}
    totals = {flavour: 0.0 for flavour in liberty.FLAVOURS.values()}
    without = 0
    for master in def_masters(args.def_file):
        if master not in cells:
            without += 1
            continue
        flavour = liberty.flavour(master)
        counts[flavour] += 1
        totals[flavour] += cells[master]

    total = sum(totals.values()) * 1e3
    print(f"{args.stage}: standard-cell leakage at SS from the kit's state-independent values")
    for flavour in counts:
        print(f"  {flavour:5} {counts[flavour]:7d} cells {totals[flavour] * 1e3:8.4f} mW")
    print(f"  {without} instances without a timing view (macros, fill, decap, tap) are left out")
    verdict = "within" if total <= args.budget_mw else "OVER"
    print(f"{args.stage}: leakage {total:.4f} mW at SS, {verdict} the budget of {args.budget_mw} mW")
    return 0 if total <= args.budget_mw else 1


if __name__ == "__main__":
    sys.exit(main())
