import argparse
import collections
import sys

import netlist

LIMIT = 0.25


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # Fill, decap and tap cells (LEF classes SPACER and WELLTAP) carry no logic and
    # stay out of the share. Macros have no threshold flavour.
    instances = netlist.read_netlist(args.netlist)
    physical = netlist.physical_cells()
    logic = collections.Counter()
    fill = collections.Counter()
    slvt_cells = collections.Counter()
    macros = collections.Counter()
    unknown = collections.Counter()
    for instance in instances:
        vt = netlist.vt_of(instance.cell)
        if instance.cell.startswith("fakeram"):
            macros[instance.cell] += 1
        elif vt is None:
            unknown[instance.cell] += 1
        elif instance.cell in physical:
            fill[vt] += 1
        else:
            logic[vt] += 1
            if vt == "SLVT":
                slvt_cells[instance.cell] += 1

    count = sum(logic.values())
    if unknown or count == 0:
        print(f"CHECK vt FAIL {count} standard cells read, unknown cells {', '.join(sorted(unknown)[:5]) or 'none'}")
        sys.exit(1)
    share = logic["SLVT"] / count
    verdict = "PASS" if share <= LIMIT else "FAIL"
    everything = count + sum(fill.values())

    # REPORT
    lines = [f"Threshold mix of {args.netlist}", "",
             f"Counted: {count} standard cells with logic. Left out: {sum(fill.values())} fill, decap and tap cells, "
             f"{sum(macros.values())} macros.", "",
             f"{'flavour':<8}{'cells':>8}{'share':>8}{'with fill':>11}"]
    for vt in ["LVT", "RVT", "SLVT", "SRAM"]:
        if logic[vt] or fill[vt]:
            lines.append(f"{vt:<8}{logic[vt]:>8}{logic[vt] / count:>8.1%}{(logic[vt] + fill[vt]) / everything:>11.1%}")
    lines += ["", f"SLVT share {share:.1%} (limit {LIMIT:.0%})", "", "SLVT cells"]
    lines += [f"  {cell:<28}{number:>6}" for cell, number in slvt_cells.most_common()]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    mix = ", ".join(f"{vt} {logic[vt] / count:.1%}" for vt in ["LVT", "RVT", "SLVT"])
    print(f"CHECK vt {verdict} SLVT {share:.1%} of {count} cells (limit {LIMIT:.0%}; {mix}; fill, decap and tap left out)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"CHECK vt FAIL could not run: {type(error).__name__}: {error}")
        sys.exit(1)
