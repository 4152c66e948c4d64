#!/usr/bin/env python3
"""Run-time copy of the kit's cell models for gate-level simulation, one file for every threshold."""
import argparse
import pathlib
import re

parser = argparse.ArgumentParser()
parser.add_argument("--kit", required=True, help="the platform's verilog/stdcell folder")
parser.add_argument("--out", required=True, help="the file to write")
args = parser.parse_args()

kit = pathlib.Path(args.kit)
sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v")) + [kit / "empty.v"]
if len(sources) < 6:
    raise SystemExit(f"cell models missing in {kit}")

primitives = {}
modules = []
for source in sources:
    text = source.read_text()
    for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
        primitives.setdefault(match.group(1), match.group(0))
    text = re.sub(r"^primitive\s+.*?^endprimitive", "", text, flags=re.S | re.M)
    modules.append(text)
cells = "\n".join(modules)

# a register's output changes a step after its clock edge, because the clock reaches registers
# behind a clock gate or a tree later in zero-delay simulation and would otherwise take the new data
cells = re.sub(r"^(\s*)buf \((QN?), ", r"\1buf #0.01 (\2, ", cells, flags=re.M)
if "buf #0.01 (QN, " not in cells:
    raise SystemExit("register outputs not found in the cell models")

with open(args.out, "w") as out:
    out.write("`timescale 1ns/10ps\n")
    out.write("\n".join(primitives.values()) + "\n")
    for threshold in ("R", "L", "SL"):
        out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{threshold}", cells))
