"""Writes a copy of a flat Verilog netlist in which the named output port is an
inner wire, for an equivalence check against an RTL that lacks the port:
scan_out NETLIST COPY."""
import re
import sys

port, source, copy = sys.argv[1:4]
text = open(source).read()
text, count = re.subn(rf"\boutput\s+(\[[^\]]*\]\s*)?{port}\s*;", lambda m: f"wire {m[1] or ''}{port};", text, count=1)
if count != 1:
    sys.exit(f"{source}: no output port {port}")
text = re.sub(rf"(module\s+\w+\s*\()([^;]*?)\)\s*;", lambda m: m[1] + ",".join(
    p for p in m[2].split(",") if p.strip() != port) + ");", text, count=1)
open(copy, "w").write(text)
