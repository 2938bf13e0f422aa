"""Sets the port timing of several releases' views reports side by side."""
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
    parser.add_argument("--release", action="append", required=True, help="NAME=views report, oldest first")
    args = parser.parse_args()
    releases = [entry.split("=", 1) for entry in args.release]
    reports = [(name, port_rows(path)) for name, path in releases]
    first = reports[0][1]
    for name, rows in reports[1:]:
        if set(rows) != set(first):
            raise SystemExit(f"the report of {name} does not list the interfaces of {reports[0][0]}")
    names = [name for name, _ in reports]
    print(f".. Printed by eco/views_compare.py from the views reports of releases {', '.join(names)}\n")
    print(".. list-table::\n   :header-rows: 1\n")
    header = ["Interface", "Ports"] + [f"{name} at SS (ps)" for name in names] + [f"{name} at FF (ps)" for name in names] + ["Budget (ps)"]
    for cell in header:
        print(("   * - " if cell == "Interface" else "     - ") + cell)
    changes = {name: 0.0 for name in names[1:]}
    for key in first:
        rows = [report[key] for _, report in reports]
        for (name, _), before, after in zip(reports[1:], rows, rows[1:]):
            changes[name] = max(changes[name], abs(float(before[3]) - float(after[3])), abs(float(before[4]) - float(after[4])))
        cells = [key[0], key[1]] + [row[3] for row in rows] + [row[4] for row in rows] + [first[key][5]]
        print(f"   * - {cells[0]}\n" + "".join(f"     - {cell}\n" for cell in cells[1:]), end="")
    print()
    for previous, name in zip(names, names[1:]):
        print(f"Largest change of a worst pin's figure from {previous} to {name}: {changes[name]:.1f} ps.")


if __name__ == "__main__":
    main()
