#!/usr/bin/env python3
"""Failing setup endpoints of one level by class, and the count loop by register and stage.

Reads the endpoint tables that scripts/grade_timing.tcl writes (one path to each endpoint, its worst)
for one or more runs, and prints reStructuredText tables of the failing endpoints and worst slack of
each class in each run. For a bank it also prints the count loop's own paths by the register they
write, and the worst of them split into the loop's stages. Fails when a table is missing or empty.
"""
import argparse
import csv
import pathlib
import re
import sys

ENTRY = re.compile(r"^u_tracker\.g_entry\[(\d+)\]\.u_entry\.([a-z_]+)")
# registers that the count loop writes, and the registers that it reads besides the entry's own
LOOP_WRITES = ["count", "other_count", "done", "early_ready", "acked", "flags", "carries_data", "awaiting"]
B1 = re.compile(r"^u_tracker\.[a-z_]+_q(\[\d+\])?\$")
LOOP_LABELS = {
    "count": "count: a response and an update applied together",
    "other_count": "second count",
    "done": "zero test into the done bit",
    "early_ready": "second count's zero test into the early-data ready bit",
    "acked": "write back of the acknowledged mask",
    "flags": "write back of the response flags",
    "carries_data": "write back of the data bit",
    "awaiting": "awaited update",
}
SELECT_STATE = {"sent", "data_sent", "chain_wait", "tail", "successor_valid", "successor", "valid"}
SRAM_NAME = "SRAM"
# cells of the count adders, by the kit's cell names
ADDER = re.compile(r"^(FA|HA|MAJ|XOR|XNOR)")
BUFFER = re.compile(r"^(BUF|INV|HB)")

BANK_PORTS = [
    ("dir_* upd_*", "directory and updates"),
    ("rsp_*", "responses"),
    ("cmp_credit cfg_* rst_n", "credit, CONTROL and reset"),
    ("cmp_* dir_credit", "completions and entry credit"),
    ("sts_*", "status"),
    ("scan_*", "scan chain ports"),
]
TOP_PORTS = [
    ("dir_* upd_*", "directory and updates"),
    ("rsp0_* rsp1_*", "responses"),
    ("cmp_*", "completions"),
    ("pass_*", "pass-through"),
    ("h*", "AHB-Lite"),
    ("scan_*", "scan chain ports"),
    ("rst_n hresetn", "resets"),
]
TOP_UNITS = {
    "u_crossbar": "response crossbar",
    "u_response0": "response ingress",
    "u_response1": "response ingress",
    "u_packer": "completion packer and flit buffer control",
    "u_pass": "pass-through stages",
    "u_directory": "directory ingress and TID map",
    "u_tid_map": "directory ingress and TID map",
    "u_core_registers": "registers and resets",
    "u_ahb": "registers and resets",
    "u_core_reset": "registers and resets",
    "u_core_reset_fabric": "registers and resets",
    "u_fabric_reset": "registers and resets",
    "u_core_state_sync": "registers and resets",
}


def matches(pattern, name):
    """A port pattern of the constraints, in which only * is a wildcard."""
    return re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), name) is not None


def is_port(name):
    return "/" not in name and "$" not in name


def port_class(name, table, direction):
    base = re.sub(r"\[\d+\]$", "", name)
    for patterns, label in table:
        if any(matches(pattern, base) for pattern in patterns.split()):
            if label == "scan chain ports":
                return label
            return f"{label}, {direction}"
    return f"other ports, {direction}"


def bank_class(row):
    start, end = row["start"], row["end"]
    if is_port(start):
        return port_class(start, BANK_PORTS, "in")
    if is_port(end):
        return port_class(end, BANK_PORTS, "out")
    sram = sram_class(start, end)
    if sram:
        return sram
    entry_end = ENTRY.match(end)
    entry_start = ENTRY.match(start)
    if entry_end and entry_end.group(2) == "u_field_gate":
        return "request allocation into an entry"
    if entry_end and entry_end.group(2) in LOOP_WRITES:
        same_entry = entry_start and entry_start.group(1) == entry_end.group(1)
        if same_entry or B1.match(start):
            return "count loop (B2)"
        return "request allocation into an entry"
    if entry_end and entry_end.group(2) in SELECT_STATE or end.startswith("u_select."):
        return "completion select and chain release (B3)"
    if entry_end:
        return "request allocation into an entry"
    if B1.match(end):
        return "TID match and update popcount (B1)"
    if end.startswith("u_data_store."):
        return "data store"
    if re.match(r"^u_tracker\.(sts_|unknown_)", end):
        return "status counters"
    if end.startswith("u_ports."):
        return "bank port registers"
    return "other"


def sram_class(start, end):
    if ".u_macro/" in end:
        if re.search(r"/(wd_in|w_mask_in)", end):
            return f"{SRAM_NAME} writes (data and mask)"
        return f"{SRAM_NAME} address and enables (reads and writes)"
    if ".u_macro/" in start:
        return f"{SRAM_NAME} reads (read data)"
    return None


def top_class(row):
    start, end = row["start"], row["end"]
    if is_port(start) and start not in ("-",):
        return port_class(start, TOP_PORTS, "in")
    if is_port(end):
        return port_class(end, TOP_PORTS, "out")
    sram = sram_class(start, end)
    if sram:
        return sram
    if re.match(r"^u_bank\d/", end):
        return "into the banks"
    if re.match(r"^u_bank\d/", start):
        return "out of the banks"
    clocks = {row["start_clock"], row["end_clock"]} - {"-"}
    if len(clocks) > 1:
        return "clock crossings"
    unit = end.split(".")[0].split("/")[0]
    return TOP_UNITS.get(unit, unit)


def read(path):
    path = pathlib.Path(path)
    if not path.is_file():
        sys.exit(f"missing {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"{path} holds no endpoint")
    for row in rows:
        row["slack"] = float(row["slack_ps"])
    return rows


def summary(rows, classify):
    found = {}
    for row in rows:
        label = classify(row)
        entry = found.setdefault(label, {"endpoints": 0, "failing": 0, "worst": None})
        entry["endpoints"] += 1
        if row["slack"] < 0:
            entry["failing"] += 1
        if entry["worst"] is None or row["slack"] < entry["worst"]["slack"]:
            entry["worst"] = row
    return found


def list_table(title, header, body):
    out = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + body:
        out.append("   * - " + str(row[0]))
        out += ["     - " + str(cell) for cell in row[1:]]
    return "\n".join(out) + "\n"


def class_table(title, runs, classify, named):
    tables = {name: summary(rows, classify) for name, rows in runs}
    labels = sorted({label for table in tables.values() for label in table},
                    key=lambda label: min(table[label]["worst"]["slack"] for table in tables.values() if label in table))
    header = ["Class"] + [f"{name}: failing of timed, worst (ps)" for name, _ in runs]
    body = []
    for label in labels:
        cells = [label]
        for name, _ in runs:
            entry = tables[name].get(label)
            if entry is None:
                cells.append("none timed")
            else:
                cells.append(f"{entry['failing']} of {entry['endpoints']}, {entry['worst']['slack']:+.1f}")
        body.append(cells)
    text = list_table(title, header, body)
    for name in named or [runs[0][0]]:
        if name not in tables:
            sys.exit(f"no run named {name}")
        worst = []
        for label in labels:
            entry = tables[name].get(label)
            if entry and entry["failing"]:
                worst.append([label, f"{entry['worst']['slack']:+.1f}", f"``{entry['worst']['start']}``",
                              f"``{entry['worst']['end']}``"])
        if worst:
            text += "\n" + list_table(f"Worst failing path of each class, {name}", ["Class", "Slack (ps)", "Start", "End"], worst)
    return text


def loop_table(runs):
    header = ["Register written by the loop"] + [f"{name}: failing of timed, worst (ps)" for name, _ in runs]
    body = []
    for register in LOOP_WRITES:
        cells = [f"``{register}``, {LOOP_LABELS[register]}"]
        seen = False
        for name, rows in runs:
            picked = [row["slack"] for row in rows if ENTRY.match(row["end"]) and ENTRY.match(row["end"]).group(2) == register]
            if picked:
                seen = True
                cells.append(f"{sum(slack < 0 for slack in picked)} of {len(picked)}, {min(picked):+.1f}")
            else:
                cells.append("none timed")
        if seen:
            body.append(cells)
    return list_table("Count loop's own paths, by the register they write", header, body)


def stages(report):
    """The worst loop path into each register, split into the loop's stages (ps)."""
    text = pathlib.Path(report).read_text()
    found = []
    for block in re.split(r"^loop register ", text, flags=re.M)[1:]:
        register = block.split("\n")[0].strip()
        lines = block.split("\n")
        slack = re.search(r"(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block)
        launch = capture = setup = uncertainty = pessimism = None
        points = []
        required_side = False
        for line in lines:
            if "data arrival time" in line:
                required_side = True
            match = re.match(r"^\s*(?:\d+\s+[\d.]+\s+)?[\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+) [v^] (\S+) \((\S+)\)$", line)
            if "clock network delay" in line:
                value = float(line.split()[0])
                if required_side:
                    capture = value
                else:
                    launch = value
            elif "clock uncertainty" in line:
                uncertainty = -float(line.split()[0])
            elif "clock reconvergence pessimism" in line:
                pessimism = float(line.split()[0])
            elif "library setup time" in line:
                setup = -float(line.split()[0])
            elif match and not required_side:
                points.append((match.group(3), match.group(4), float(match.group(1))))
        if None in (launch, capture, setup, uncertainty) or not points or not slack:
            sys.exit(f"can't read the loop path into {register} in {report}")
        # points: the launching clock pin, the register's output, then one line per cell output and the data pin
        cells = [(pin, cell, delay) for pin, cell, delay in points[1:]]
        data_pin_delay = cells[-1][2]
        cells = cells[:-1]
        read = cells[0][2]
        index = 1
        while index < len(cells) and BUFFER.match(cells[index][1]):
            read += cells[index][2]
            index += 1
        rest = cells[index:]
        last_adder = max([i for i, (_, cell, _) in enumerate(rest) if ADDER.match(cell)], default=-1)
        adder = sum(delay for _, _, delay in rest[:last_adder + 1])
        write_back = (rest[-1][2] if rest else 0.0) + data_pin_delay + setup
        select = sum(delay for _, _, delay in rest[last_adder + 1:-1])
        clock = launch - capture + uncertainty - (pessimism or 0.0)
        found.append((register, float(slack.group(1)), read, adder, select, write_back, clock, len(cells)))
    return found


def stage_table(name, report):
    body = []
    for register, slack, read, adder, select, write_back, clock, count in stages(report):
        if register not in ("count", "other_count", "done", "early_ready", "acked"):
            continue
        body.append([f"``{register}``", f"{read:.1f}", f"{adder:.1f}", f"{select:.1f}", f"{write_back:.1f}",
                     f"{clock:.1f}", f"{slack:+.1f}", count])
    header = ["Into", "Read (clock to output and fan-out)", "Adder", "Decision, select and zero test",
              "Write back (last gate and setup)", "Clock skew and uncertainty", "Slack", "Cells"]
    return list_table(f"Worst loop path split by stage (ps), {name}", header, body)


def hold_table(runs):
    body = []
    for name, rows in runs:
        worst = min(rows, key=lambda row: row["slack"])
        body.append([name, f"{sum(row['slack'] < 0 for row in rows)} of {len(rows)}", f"{worst['slack']:+.1f}",
                     f"``{worst['start']}``", f"``{worst['end']}``"])
    return list_table("Hold at 1.0 ns, fast corner", ["Run", "Failing", "Worst (ps)", "Start", "End"], body)


def get_ports(text):
    """The patterns of a get_ports call at the start of text, braced or bare."""
    match = re.match(r"\[get_ports (?:\{([^}]*)\}|([^\s\]]+))", text)
    return (match.group(1) or match.group(2)).split() if match else None


def sdc_budgets(sdc):
    """Each port pattern's input or output budget (ps), from the bank's constraints."""
    text = pathlib.Path(sdc).read_text()
    groups = {}
    for name, rest in re.findall(r"^set (\w+) (\[get_ports .*)$", text, re.M):
        groups[name] = get_ports(rest)
    budgets = []
    for command, value, target in re.findall(r"^set_(input|output)_delay \{\*\}\$\w+ -max (\d+) (.+)$", text, re.M):
        target = target.strip()
        patterns = groups.get(target[1:]) if target.startswith("$") else get_ports(target)
        if not patterns:
            sys.exit(f"can't read the ports of {target} in {sdc}")
        budgets.append((command, patterns, float(value)))
    if not budgets:
        sys.exit(f"no port budget in {sdc}")
    return budgets


def budget_of(port, direction, budgets):
    """The last budget line of the constraints that names the port, as the timer takes it."""
    found = None
    for index, (command, patterns, value) in enumerate(budgets):
        if command == direction and any(matches(pattern, port) for pattern in patterns):
            found = index
    return found


def port_table(sdc, ports, needs):
    """Each budget of the bank's constraints against the time that the top takes and the room that the bank leaves."""
    budgets = sdc_budgets(sdc)
    groups = {}
    for index, (_, path) in enumerate(ports):
        for row in read(path):
            if re.sub(r"\[\d+\]$", "", row["port"]) in ("clk", "scan_en"):
                continue
            line = budget_of(row["port"], row["direction"], budgets)
            if line is None:
                sys.exit(f"no budget for {row['port']} in {sdc}")
            # the chain ports share a line with the functional ones but not their timing, so they stand apart
            base = re.sub(r"\[\d+\]$", "", row["port"])
            key = (line, base.startswith("scan_"))
            entry = groups.setdefault(key, {"room": [None] * len(ports), "need": [None] * len(needs), "bases": set()})
            entry["bases"].add(base)
            room = budgets[line][2] + row["slack"]
            if entry["room"][index] is None or room < entry["room"][index]:
                entry["room"][index] = room
    for index, (_, path) in enumerate(needs):
        for row in read_plain(path):
            for (line, chain), entry in groups.items():
                if budgets[line][0] == row["direction"] and row["port"] in entry["bases"]:
                    value = float(row["top_ps"])
                    if entry["need"][index] is None or value > entry["need"][index]:
                        entry["need"][index] = value
    body = []
    for (line, chain), entry in sorted(groups.items()):
        command, patterns, value = budgets[line]
        shown = [pattern for pattern in patterns if pattern.startswith("scan_") == chain] or patterns
        cells = [" ".join(f"``{pattern}``" for pattern in shown), command, f"{value:.0f}"]
        cells += ["" if figure is None else f"{figure:.0f}" for figure in entry["need"]]
        cells += ["" if figure is None else f"{figure:.0f}" for figure in entry["room"]]
        body.append(cells)
    header = ["Ports", "Direction", "Budget"] + [f"Top's time, {name}" for name, _ in needs] \
        + [f"Bank's room, {name}" for name, _ in ports]
    return list_table("Bank port budgets at 1.0 ns against both sides (ps, slow corner, worst port of each line)", header, body)


def read_plain(path):
    path = pathlib.Path(path)
    if not path.is_file():
        sys.exit(f"missing {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"{path} is empty")
    return rows


def census_table(runs):
    header = ["Run", "Stage", "Cells", "RVT", "LVT", "SLVT", "Cell area (um2)", "Utilization", "Cells' leakage, typical (uW)"]
    body = []
    for name, path in runs:
        for row in read_plain(path):
            leakage = sum(float(row[key]) for key in ("leakage_rvt_uw", "leakage_lvt_uw", "leakage_slvt_uw"))
            body.append([name, row["stage"], row["cells"], f"{row['rvt_pct']}%", f"{row['lvt_pct']}%", f"{row['slvt_pct']}%",
                         row["cell_area_um2"], f"{row['utilization_pct']}%", f"{leakage:.1f}"])
    return list_table("Threshold census and utilization by stage", header, body)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["bank", "top"], required=True)
    parser.add_argument("--run", action="append", required=True, metavar="NAME=TABLE",
                        help="endpoint table of a run; the first names the worst paths")
    parser.add_argument("--paths", action="append", default=[], metavar="NAME", help="a run whose worst failing paths are listed")
    parser.add_argument("--loop", action="append", default=[], metavar="NAME=TABLE", help="count loop table (bank)")
    parser.add_argument("--stages", action="append", default=[], metavar="NAME=REPORT", help="count loop report (bank)")
    parser.add_argument("--hold", action="append", default=[], metavar="NAME=TABLE", help="endpoint table at the fast corner")
    parser.add_argument("--sdc", help="the bank's constraints, for its port budgets")
    parser.add_argument("--ports", action="append", default=[], metavar="NAME=TABLE", help="port slacks of a bank run")
    parser.add_argument("--budget", action="append", default=[], metavar="NAME=TABLE", help="the top's time at the bank's ports")
    parser.add_argument("--census", action="append", default=[], metavar="NAME=TABLE", help="threshold census by stage")
    args = parser.parse_args()
    global SRAM_NAME
    SRAM_NAME = "SRAM" if args.level == "bank" else "flit buffer SRAM"
    runs = [(item.split("=", 1)[0], read(item.split("=", 1)[1])) for item in args.run]
    print("Generated by scripts/grade_classes.py from the endpoint tables of scripts/grade_timing.tcl.\n")
    level = "collector_bank" if args.level == "bank" else "zorilla_rsp"
    print(class_table(f"Setup endpoints of ``{level}`` at 1.0 ns by class, slow corner", runs,
                      bank_class if args.level == "bank" else top_class, args.paths))
    if args.loop:
        print(loop_table([(item.split("=", 1)[0], read(item.split("=", 1)[1])) for item in args.loop]))
    for item in args.stages:
        name, report = item.split("=", 1)
        print(stage_table(name, report))
    if args.hold:
        print(hold_table([(item.split("=", 1)[0], read(item.split("=", 1)[1])) for item in args.hold]))
    if args.ports:
        if not args.sdc:
            sys.exit("--ports needs --sdc")
        print(port_table(args.sdc, [item.split("=", 1) for item in args.ports], [item.split("=", 1) for item in args.budget]))
    if args.census:
        print(census_table([item.split("=", 1) for item in args.census]))


if __name__ == "__main__":
    main()
