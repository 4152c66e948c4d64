#!/usr/bin/env python3
"""Copy of a netlist in which one register's data input is unknown, so that it holds X through reset."""
import re
import sys

source, target, register = sys.argv[1], sys.argv[2], sys.argv[3]
text = open(source).read()
pattern = re.compile(r"^\s*\w*DFF\w*_ASAP7_75t_\w+\s+\\" + re.escape(register) + r"\$\S*\s*\((.*?)\);", re.S | re.M)
flop = pattern.search(text)
if not flop:
    raise SystemExit(f"no register {register} in {source}")
body = flop.group(1)
unknown = re.sub(r"\.D\([^)]*\)", ".D(1'bx)", body)
if unknown == body:
    raise SystemExit(f"no D pin on {register}")
print(f"data input of {register} made unknown")
open(target, "w").write(text[:flop.start(1)] + unknown + text[flop.end(1):])
