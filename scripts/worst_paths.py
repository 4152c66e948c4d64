#!/usr/bin/env python3
"""Worst setup and hold paths of a sign-off run, as reStructuredText tables.

Reads the run's timing reports (the five worst paths of each path group and mode, setup
at the slow corner and hold at the fast one) and its endpoint slacks, and fails when a report
is missing or holds fewer paths than asked for.
"""
import argparse
import csv
import pathlib
import re
import sys

# units by the first level of the instance name
UNITS = {
    "u_tracker": "tracker and count loop",
    "u_data_store": "data store",
    "u_select": "completion select",
    "u_ports": "bank port registers",
    "u_ingress": "directory ingress",
    "u_directory": "directory ingress",
    "u_tid_map": "directory ingress (TID map)",
    "u_response0": "response ingress",
    "u_response1": "response ingress",
    "u_crossbar": "response crossbar",
    "u_packer": "completion packer",
    "u_flit_queue": "flit buffer control",
    "u_pass": "pass-through",
    "u_ahb": "registers (hclk)",
    "u_core_registers": "registers (clk)",
    "u_core_reset": "core reset",
    "u_core_reset_fabric": "core reset (hclk copy)",
    "u_fabric_reset": "register reset",
}

# count registers of every tracker entry, the ends of the outstanding-count loop
LOOP = re.compile(r"^u_tracker\.g_entry\[\d+\]\.u_entry\.(count|other_count|done|early_ready)(\[\d+\])?\$\S*/D$")
CELL = re.compile(r"[v^] (\S+)/\S+ \((\S+)\)$")


def unit(name):
    if name.endswith("(in)") or name.endswith("(out)") or "/" not in name and "." not in name:
        return "port"
    top = name.split(".")[0].split("/")[0]
    if top.startswith("u_bank"):
        return "bank " + top[len("u_bank"):] + " (its timing view)"
    for prefix, label in UNITS.items():
        if top == prefix:
            return label
    return top


def paths(report):
    text = report.read_text()
    found = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split("\n")[0].split(" (")[0].strip()
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        if not slack:
            sys.exit(f"no slack in a path of {report}")
        # the data path runs from the launch (an external delay or the start's clock pin) to the arrival time
        lines = block.split("data arrival time")[0].split("\n")
        launch = 0
        for index, line in enumerate(lines):
            if "input external delay" in line or re.search(re.escape(start) + r"/\S+ \(", line):
                launch = index
                break
        cells = set()
        for line in lines[launch:]:
            match = CELL.search(line.strip())
            if match and not match.group(1).startswith("clkbuf"):
                cells.add(match.group(1))
        found.append((float(slack.group(1)) * 1000.0, start, end, len(cells)))
    return found


def table(title, rows):
    out = [f".. list-table:: {title}", "   :header-rows: 1", "",
           "   * - Slack (ps)", "     - Start", "     - End", "     - Cells", "     - Unit"]
    for slack, start, end, cells in rows:
        units = unit(start) if unit(start) == unit(end) else f"{unit(start)} to {unit(end)}"
        out += [f"   * - {slack:+.1f}", f"     - ``{start}``", f"     - ``{end}``", f"     - {cells}", f"     - {units}"]
    return "\n".join(out) + "\n"


def loop_slack(tsv):
    worst = None
    with open(tsv, newline="") as handle:
        for row in csv.reader(handle, delimiter="\t"):
            if len(row) >= 7 and row[0] == "slack" and row[1] == "max" and LOOP.match(row[5]):
                slack = float(row[4]) * 1000.0
                if worst is None or slack < worst[0]:
                    worst = (slack, row[6], row[5])
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=pathlib.Path, help="sign-off run folder")
    parser.add_argument("--modes", default="func,shift,capture")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--loop", action="store_true", help="also the count loop's slack (a bank)")
    args = parser.parse_args()
    for mode in args.modes.split(","):
        for check, corner in (("setup", "SS"), ("hold", "FF")):
            report = args.run / "timing" / mode / corner / f"{check}.rpt"
            if not report.is_file():
                sys.exit(f"missing {report}")
            # a report holds the worst paths of each path group, so the level's worst come from all of them
            rows = sorted(paths(report))
            if len(rows) < args.count:
                sys.exit(f"{report} holds {len(rows)} paths, fewer than {args.count}")
            print(table(f"{mode}, {check} at the {'slow' if corner == 'SS' else 'fast'} corner", rows[:args.count]))
    if args.loop:
        tsv = args.run / "timing" / "func" / "SS" / "sta.tsv"
        if not tsv.is_file():
            sys.exit(f"missing {tsv}")
        worst = loop_slack(tsv)
        if worst is None:
            sys.exit(f"no count-loop endpoint in {tsv}")
        print(f"Count loop, func, slow corner: {worst[0]:+.1f} ps, from ``{worst[1]}`` to ``{worst[2]}``.")


if __name__ == "__main__":
    main()
