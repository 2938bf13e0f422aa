"""Sets the port timing of two builds' views reports side by side."""
import argparse
import re


def port_rows(path):
    text = open(path).read()
    table = text[text.index("port timing"):]
    table = table[:table.index("   * - Clock")]
    rows = []
    for entry in re.split(r"\n   \* - ", table)[2:]:
        cells = [cell.strip().strip("`") for cell in re.split(r"\n     - ", entry.strip())]
        rows.append(cells)
    if not rows:
        raise SystemExit(f"{path}: no port timing table")
    return {(row[0], row[1]): row for row in rows}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()
    before, after = port_rows(args.before), port_rows(args.after)
    if set(before) != set(after):
        raise SystemExit("the two reports do not list the same interfaces")
    print(".. Printed by eco/views_compare.py from the views reports of releases 1.0 and 1.1\n")
    print(".. list-table::\n   :header-rows: 1\n")
    for cell in ("Interface", "Ports", "1.0 at SS (ps)", "1.1 at SS (ps)", "1.0 at FF (ps)", "1.1 at FF (ps)", "Budget (ps)"):
        print(("   * - " if cell == "Interface" else "     - ") + cell)
    worst = 0.0
    for key in before:
        one, two = before[key], after[key]
        worst = max(worst, abs(float(one[3]) - float(two[3])), abs(float(one[4]) - float(two[4])))
        print(f"   * - {key[0]}\n     - {key[1]}\n     - {one[3]}\n     - {two[3]}\n     - {one[4]}\n     - {two[4]}\n     - {one[5]}")
    print(f"\nLargest change of a worst pin's figure: {worst:.1f} ps.")


if __name__ == "__main__":
    main()
