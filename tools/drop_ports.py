"""Writes a copy of a flat Verilog netlist without the named output port, for an
equivalence check against an RTL that lacks it: scan_out PORT NETLIST COPY."""
import re
import sys

port, source, copy = sys.argv[1:4]
text = open(source).read()
text = re.sub(rf"\n\s*output\s+(\[[^\]]*\]\s*)?{port}\s*;", "\n", text)
text = re.sub(rf"\bassign\s+{port}(\[\d+\])?\s*=[^;]*;\n", "", text)
text = re.sub(rf"(module\s+\w+\s*\()([^;]*)\);", lambda m: m[1] + ",".join(
    p for p in m[2].split(",") if p.strip() != port) + ");", text, count=1)
open(copy, "w").write(text)
