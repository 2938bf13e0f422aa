import argparse
import re
import sys
from decimal import Decimal

parser = argparse.ArgumentParser()
parser.add_argument("--pin", required=True)
parser.add_argument("--by", nargs=2, type=Decimal, required=True, metavar=("DX", "DY"))
parser.add_argument("lef")
args = parser.parse_args()

lines = open(args.lef).read().split("\n")
inside = False
for number, line in enumerate(lines):
    if line.strip() == f"PIN {args.pin}":
        inside = True
    elif line.strip() == f"END {args.pin}":
        break
    elif inside:
        found = re.fullmatch(r"(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)", line)
        if found:
            corners = [Decimal(value) + args.by[axis % 2] for axis, value in enumerate(found.groups()[1:5])]
            lines[number] = found[1] + " ".join(str(value) for value in corners) + found[6]
            sys.stdout.write("\n".join(lines))
            sys.exit(0)
sys.exit(f"{args.lef}: no rectangle of pin {args.pin}")
