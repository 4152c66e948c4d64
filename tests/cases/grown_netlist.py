#!/usr/bin/env python3
"""Copy of a base netlist with every tenth cell given a twin, about 10% more cell area."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
cell = re.compile(r"^\s*\S+_ASAP7_75t_\w+\s")
count = 0
with open(source) as netlist, open(target, "w") as out:
    for line in netlist:
        out.write(line)
        if cell.match(line):
            count += 1
            if count % 10 == 0:
                out.write(line)
if count == 0:
    raise SystemExit(f"no cells in {source}")
print(f"{count // 10} of {count} cells given a twin")
