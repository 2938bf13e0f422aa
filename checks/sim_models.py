import argparse
import glob
import gzip
import os
import re
import subprocess
import sys
import tempfile

import netlist

FAMILIES = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
VTS = ["RVT", "LVT", "SLVT"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--own", nargs="*", default=[], help="model files that stand in for cells of their names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    used = set(re.findall(r"^\s*([A-Za-z]\w*_ASAP7_75t_\w+)\s", open(args.netlist).read(), re.M))
    own = set()
    for path in args.own:
        own.update(re.findall(r"^module\s+(\w+)", open(path).read(), re.M))
    physical = netlist.physical_cells()

    # LIBERTY MODELS
    with tempfile.TemporaryDirectory() as scratch:
        commands = []
        for family in FAMILIES:
            for vt in VTS:
                for path in glob.glob(os.path.join(netlist.PLATFORM, "lib", "NLDM", f"asap7sc7p5t_{family}_{vt}_TT_nldm_*.lib*")):
                    plain = os.path.join(scratch, os.path.basename(path).removesuffix(".gz"))
                    opener = gzip.open if path.endswith(".gz") else open
                    with opener(path, "rb") as source, open(plain, "wb") as target:
                        target.write(source.read())
                    commands.append(f"read_liberty -ignore_miss_func {plain}")
        written = os.path.join(scratch, "cells.v")
        commands.append(f"write_verilog -noattr {written}")
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
        if result.returncode:
            sys.exit(f"sim_models: yosys failed\n{result.stderr[-2000:]}")
        text = open(written).read()

    modules = {found[1]: found[0] for found in re.finditer(r"^module (\w+)\(.*?^endmodule\n", text, re.M | re.S)}

    # Other drives and flavours of the clock gate, which the 950 MHz grade's
    # layout takes, behave as the own model: each becomes a wrapper of it.
    own_gates = sorted(cell for cell in own if cell.startswith("ICG"))
    for cell in sorted(used):
        if cell.startswith("ICG") and cell not in own and own_gates:
            modules[cell] = (f"module {cell}(input CLK, input ENA, input SE, output GCLK);\n"
                             f"  {own_gates[0]} gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\nendmodule\n")
    missing = sorted(cell for cell in used if cell not in modules and cell not in own and cell not in physical)
    if missing:
        sys.exit(f"sim_models: no model for {', '.join(missing)}")

    with open(args.out, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for cell in sorted(used):
            if cell in own:
                continue
            if cell in physical:
                handle.write(f"module {cell}();\nendmodule\n")
            else:
                handle.write(modules[cell])
    print(f"sim_models: {len(used)} cells, {len(used & physical)} physical only, {len(used & own)} from own models")


if __name__ == "__main__":
    main()
