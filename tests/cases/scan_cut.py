#!/usr/bin/env python3
"""Copy of a netlist with one scan chain cut: the scan input of the hundredth scan flop is tied low."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
flops = [match for match in re.finditer(r"^\s*SDFHx\d_ASAP7_75t_\w+\s+(\S+)\s*\((.*?)\);", text, re.S | re.M)]
if len(flops) < 100:
    raise SystemExit(f"only {len(flops)} scan flops in {source}")
flop = flops[99]
body = flop.group(2)
cut = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", body)
if cut == body:
    raise SystemExit(f"no SI pin on {flop.group(1)}")
print(f"scan input of {flop.group(1)} tied low")
open(target, "w").write(text[:flop.start(2)] + cut + text[flop.end(2):])
