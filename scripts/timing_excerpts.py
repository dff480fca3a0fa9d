# Worst timing paths from sign-off

import json
import os
import re
import sys

mode = "func"
corners = ["SS", "TT", "FF"]
checks = {"setup": "max", "hold": "min"}
columns = ["Fanout", "Cap", "Slew", "Delay", "Time"]
labels = [
    r"clock \S+ \((rise|fall) edge\)",
    r"clock source latency",
    r"clock network delay \((propagated|ideal)\)",
    r"clock uncertainty",
    r"clock reconvergence pessimism",
    r"library (setup|hold|recovery|removal) time",
    r"clock gating (setup|hold) time",
    r"[\^v] input external delay",
    r"output external delay",
    r"(max|min)_delay",
    r"data arrival time",
    r"data required time",
    r"slack \((MET|VIOLATED)\)",
]


def fail(message):
    print(f"FAIL timing_excerpts: {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"unparsed number '{text}' in {where}")


# Split one row of a path table by the columns of its header
def parse_row(line, ends, where):
    row = {"line": line}
    start = 0
    for name, end in zip(columns, ends):
        field = line[start:end].strip()
        row[name] = number(field, where) if field else None
        start = end
    description = line[start:].strip()
    pin = re.fullmatch(r"([\^v]) (\S+) \((.+)\)", description)
    if pin:
        row["kind"] = "pin"
        row["edge"], row["pin"], row["cell"] = pin.groups()
        row["instance"] = row["pin"].rsplit("/", 1)[0]
    elif any(re.fullmatch(label, description) for label in labels):
        row["kind"] = "label"
        row["label"] = description.lstrip("^v ")
    else:
        fail(f"unparsed line in {where}: {line.strip()}")
    if row["Time"] is None:
        fail(f"row without a time in {where}: {line.strip()}")
    return row


# Read one path of a report into its header and rows
def parse_path(lines, where):
    path = {"header": [], "rows": [], "closing": []}
    index = 0
    while index < len(lines) and not lines[index].startswith("Fanout"):
        line = lines[index]
        field = re.match(r"(Startpoint|Endpoint|Path Group|Path Type): (\S+)(.*)", line)
        if field:
            path[field.group(1)] = field.group(2)
            path[field.group(1) + " kind"] = field.group(3).strip()
        elif re.fullmatch(r"\s+\(.*\)", line) and path["header"]:
            key = path["header"][-1].split(":")[0] + " kind"
            path[key] = (path.get(key, "") + " " + line.strip()).strip()
        elif line.strip():
            fail(f"unparsed line in {where}: {line.strip()}")
        if line.strip():
            path["header"].append(line)
        index += 1
    for key in ["Startpoint", "Endpoint", "Path Group", "Path Type"]:
        if key not in path:
            fail(f"path without '{key}:' in {where}")
    if index >= len(lines) or not all(name in lines[index] for name in columns + ["Description"]):
        fail(f"path without a column header in {where}: {path['Startpoint']}")
    header = lines[index]
    path["column header"] = header
    ends = [header.index(name) + len(name) for name in columns]
    if index + 1 >= len(lines) or not re.fullmatch(r"-{20,}", lines[index + 1]):
        fail(f"no rule under the column header in {where}")
    path["rule"] = lines[index + 1]

    # Read the rows, and keep the tool's closing lines after the required time
    required = False
    for line in lines[index + 2:]:
        if not line.strip():
            continue
        if re.fullmatch(r"-{20,}", line):
            required = True
            path["closing"].append(line)
            continue
        row = parse_row(line, ends, where)
        (path["closing"] if required else path["rows"]).append(row)
    slacks = [row for row in path["closing"] if isinstance(row, dict) and row.get("label", "").startswith("slack")]
    if len(slacks) != 1:
        fail(f"path without one slack line in {where}: {path['Startpoint']}")
    path["slack"] = slacks[0]["Time"]
    return path


# Split the rows into launch clock, data, capture clock and required time
def segment(path, where):
    rows = path["rows"]
    arrivals = [index for index, row in enumerate(rows) if row.get("label") == "data arrival time"]
    if len(arrivals) != 1:
        fail(f"path without one data arrival time in {where}: {path['Startpoint']}")
    launch = rows[:arrivals[0]]
    capture = rows[arrivals[0] + 1:]

    # Find where the data starts
    start = path["Startpoint"]
    if "port" in path["Startpoint kind"]:
        found = [index for index, row in enumerate(launch) if row.get("label") == "input external delay"]
        if not found:
            found = [index for index, row in enumerate(launch) if row.get("pin") == start]
        if not found:
            fail(f"no input delay or port row for {start} in {where}")
        data_start = found[0]
    else:
        found = [index for index, row in enumerate(launch) if row.get("instance") == start]
        if not found:
            fail(f"launch clock path not expanded to {start} in {where}")
        data_start = found[0] + 1
    path["launch clock"] = launch[:data_start]
    path["data"] = launch[data_start:] + [rows[arrivals[0]]]

    # Find where the capture clock path ends
    pins = [index for index, row in enumerate(capture) if row["kind"] == "pin"]
    clock_end = pins[-1] + 1 if pins else 0
    while not pins and clock_end < len(capture) and capture[clock_end].get("label", "").startswith("clock "):
        clock_end += 1
    path["capture clock"] = capture[:clock_end]
    path["required"] = capture[clock_end:]
    end = path["Endpoint"]
    registered = "flip-flop" in path["Endpoint kind"] or "latch" in path["Endpoint kind"]
    if registered and (not pins or capture[pins[-1]]["instance"] != end):
        fail(f"capture clock path not expanded to {end} in {where}")
    if not any(row.get("label") == "data required time" for row in path["required"]):
        fail(f"path without a data required time in {where}: {start}")


def edge_time(rows):
    edges = [row["Time"] for row in rows if re.fullmatch(labels[0], row.get("label", ""))]
    return edges[0] if edges else None


def cell_count(rows):
    return sum(1 for row in rows if row["kind"] == "pin" and row["Cap"] is not None and row["cell"] not in ("in", "out"))


# Describe each part of a path in one heading
def headings(path):
    launch_edge = edge_time(path["launch clock"])
    capture_edge = edge_time(path["capture clock"])
    launch_pins = [row for row in path["launch clock"] if row["kind"] == "pin"]
    capture_pins = [row for row in path["capture clock"] if row["kind"] == "pin"]
    result = {}
    if launch_pins and launch_edge is not None:
        reference = "" if launch_pins[-1]["instance"] == path["Startpoint"] else ", to the input delay's reference pin"
        latency = launch_pins[-1]["Time"] - launch_edge
        result["launch clock"] = f"Launch clock path: {cell_count(launch_pins)} cells, latency {latency:.4f} ns{reference}"
    else:
        result["launch clock"] = "Launch clock path: not in the report, the clock edge only"
    data_time = path["data"][-1]["Time"] - (path["launch clock"][-1]["Time"] if path["launch clock"] else 0)
    result["data"] = f"Data path: {cell_count(path['data'])} cells, {data_time:.4f} ns after the launch clock"
    if capture_pins and capture_edge is not None:
        reference = "" if capture_pins[-1]["instance"] == path["Endpoint"] else ", to the output delay's reference pin"
        latency = capture_pins[-1]["Time"] - capture_edge
        result["capture clock"] = f"Capture clock path: {cell_count(capture_pins)} cells, latency {latency:.4f} ns{reference}"
    elif path["capture clock"] or capture_edge is not None:
        result["capture clock"] = "Capture clock path: the clock edge only"
    else:
        result["capture clock"] = f"Capture clock path: none, the {path['Path Group']} check has no clock at its end"
    result["required"] = "Required time and slack"
    return result


def render(path):
    text = path["header"] + ["", path["column header"], path["rule"]]
    titles = headings(path)
    for part in ["launch clock", "data", "capture clock", "required"]:
        text += [titles[part]] if part == "launch clock" else ["", titles[part]]
        text += [row["line"] for row in path[part]]
    text += [row if isinstance(row, str) else row["line"] for row in path["closing"]]
    return text


def main():
    if len(sys.argv) != 3:
        fail("usage: timing_excerpts.py SIGNOFF_OUT OUTPUT")
    signoff_dir, output = sys.argv[1:]

    # Remove the old excerpt first, so that a failed run leaves none behind.
    if os.path.exists(output):
        os.remove(output)

    # Read sign-off's figures
    report_path = os.path.join(signoff_dir, "report.json")
    try:
        figures = json.loads(read(report_path))["figures"]
    except (ValueError, KeyError, TypeError):
        fail(f"no figures in {report_path}")
    print(f"timing_excerpts: reading {signoff_dir}")

    sections = []
    derates = {}
    for corner in corners:
        folder = os.path.join(signoff_dir, "timing", mode, corner)
        if not os.path.isdir(folder):
            fail(f"missing corner {corner}: no folder {folder}")

        # Read the derates as sign-off's session held them
        sdc = read(os.path.join(folder, "effective.sdc"))
        derates[corner] = [line for line in sdc.splitlines() if line.startswith("set_timing_derate")]

        for check, side in checks.items():
            name = os.path.join("timing", mode, corner, f"{check}.rpt")
            text = read(os.path.join(signoff_dir, name))

            # Split the report into paths
            blocks = re.split(r"\n(?=Startpoint: )", text)
            if not blocks[0].startswith("Startpoint: "):
                for line in blocks.pop(0).splitlines():
                    if line.strip() and not re.match(r"\[(WARNING|INFO) ", line):
                        fail(f"unparsed line in {name}: {line.strip()}")
            if not blocks:
                fail(f"no path in {name}")
            paths = []
            for number_in_file, block in enumerate(blocks, 1):
                path = parse_path(block.splitlines(), f"{name}, path {number_in_file}")
                if path["Path Type"] != side:
                    fail(f"path {number_in_file} of {name} is of type {path['Path Type']}, not {side}")
                path["number"] = number_in_file
                paths.append(path)

            # Take the worst path and hold it to sign-off's figure
            worst = min(paths, key=lambda path: path["slack"])
            key = f"{check}_slack_{mode}_{corner}_ns"
            if key not in figures:
                fail(f"no figure {key} in {report_path}")
            if abs(worst["slack"] - figures[key]) > 0.00005 + 1e-9:
                fail(f"{mode} {corner} {check}: worst slack {worst['slack']:.4f} in {name} is not sign-off's {figures[key]:.6f}")
            segment(worst, f"{name}, path {worst['number']}")
            print(f"  {corner} {check}: {len(paths)} paths, worst {worst['slack']:.4f} ns ({worst['Path Group']}), "
                  f"sign-off {figures[key]:.6f} ns, matches")
            title = (f"{mode} {corner} {check}: slack {worst['slack']:.4f} ns, "
                     f"path {worst['number']} of {len(paths)} in {name}")
            sections.append([title, "=" * len(title), ""] + render(worst))

    # Write the excerpt
    same = all(derates[corner] == derates[corners[0]] for corner in corners)
    lines = [
        f"Written by scripts/timing_excerpts.py (make worst-paths) from {signoff_dir}.",
        f"Worst setup and worst hold path of mode {mode} at {', '.join(corners[:-1])} and {corners[-1]}.",
        "",
        "Every path is copied from the reports that sign-off wrote (report_checks -format full_clock_expanded),",
        "and no timer was run for this file. The slack of each path was compared with sign-off's worst slack",
        "of its check and corner in report.json, and the two agree to 0.05 ps.",
        "Times are in ns and capacitances in fF. The reports give no input pins, so the delay of a cell's row",
        "includes the wire into that cell. The derates below are applied in every delay and have no row of their own.",
        "",
    ]
    for corner in ([corners[0]] if same else corners):
        where = "of every corner" if same else f"at {corner}"
        lines.append(f"Derates in the effective.sdc {where}:")
        lines += [f"    {line}" for line in derates[corner]] or ["    none"]
        lines.append("")
    for section in sections:
        lines += section + ["", ""]
    with open(output, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    print(f"timing_excerpts: wrote {output}, {len(sections)} paths")


# Report a crash as a failure too
try:
    main()
except SystemExit:
    raise
except Exception as error:
    fail(f"cannot read the reports: {error!r}")
