#!/usr/bin/env python3
"""Cell counts by unit, from a netlist whose units kept their borders."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")


def read_modules(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                current = line.split()[1].split("(")[0]
                modules[current] = []
                continue
            if current is None:
                continue
            if line.startswith("endmodule"):
                current = None
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                modules[current].append((match.group(1), match.group(2).lstrip("\\")))
    return modules


def is_macro(kind, blocks):
    return kind.startswith("fakeram") or kind in blocks


def totals(modules, name, memo, blocks):
    if name in memo:
        return memo[name]
    cells = registers = macros = 0
    for kind, _ in modules.get(name, []):
        if kind in modules:
            sub = totals(modules, kind, memo, blocks)
            cells, registers, macros = cells + sub[0], registers + sub[1], macros + sub[2]
        elif is_macro(kind, blocks):
            macros += 1
        else:
            cells += 1
            registers += bool(REGISTER.match(kind))
    memo[name] = (cells, registers, macros)
    return memo[name]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--units", required=True, help="netlist with every module kept")
    parser.add_argument("--flat", required=True, help="the flat netlist of the flow")
    parser.add_argument("--blocks", nargs="*", default=[], help="hardened blocks, counted as macros")
    args = parser.parse_args()

    modules = read_modules(args.units)
    if args.top not in modules:
        sys.exit(f"count_cells: {args.top} is not in {args.units}")
    memo = {}
    rows = []
    glue = [0, 0, 0]
    for kind, name in modules[args.top]:
        if kind in modules:
            rows.append((name, kind.split("$")[0], *totals(modules, kind, memo, args.blocks)))
        elif is_macro(kind, args.blocks):
            glue[2] += 1
        else:
            glue[0] += 1
            glue[1] += bool(REGISTER.match(kind))
    rows.sort(key=lambda row: -row[2])
    rows.append(("(top module)", args.top, *glue))

    flat = read_modules(args.flat).get(args.top)
    if flat is None:
        sys.exit(f"count_cells: {args.top} is not in {args.flat}")
    flat_cells = sum(1 for kind, _ in flat if not is_macro(kind, args.blocks) and kind not in modules)
    kept_cells = sum(row[2] for row in rows)

    print("instance,module,cells,registers,macros")
    for row in rows:
        print(",".join(str(field) for field in row))
    print(f"total with units kept,{args.top},{kept_cells},{sum(r[3] for r in rows)},{sum(r[4] for r in rows)}")
    print(f"total of the flat netlist,{args.top},{flat_cells},,")


if __name__ == "__main__":
    main()
