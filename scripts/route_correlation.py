#!/usr/bin/env python3
# Route correlation report

import heapq
import os
import re
import sys

SET_WINDOW_PS = 50.0
TOP_NETS = 25


def fail(message):
    print(f"FAIL route correlation: {message}")
    sys.exit(1)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"cannot read {where}: '{text}' is not a number")


def read_table(path, stage):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        fail(f"cannot read the {stage} table {path}")
    table = {"references": {}, "own_references": {}, "endpoints": {}, "arcs": {}, "nets": {}, "complete": False}
    fields_of = {"stage": 2, "database": 2, "parasitics": 2, "spef": 2, "reference": 3, "own_reference": 3,
                 "worst": 2, "endpoint": 13, "arc": 8, "net": 5, "runtime": 2, "end": 1}
    with open(path) as handle:
        for count, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            kind = fields[0]
            where = f"line {count} of {path}"
            if kind not in fields_of or len(fields) != fields_of[kind]:
                fail(f"cannot read {where}: {line}")
            if table["complete"]:
                fail(f"cannot read {where}: a line after the end")
            if kind in ("stage", "database", "parasitics", "spef"):
                table[kind] = fields[1]
            elif kind == "reference":
                table["references"][fields[1]] = fields[2]
            elif kind == "own_reference":
                table["own_references"][fields[1]] = fields[2]
            elif kind in ("worst", "runtime"):
                table[kind] = number(fields[1], where)
            elif kind == "endpoint":
                name, end_kind = fields[1], fields[2]
                if end_kind not in ("macro", "register", "port"):
                    fail(f"cannot read {where}: endpoint kind {end_kind}")
                slack, arrival, required, launch, margin, target = (number(value, where) for value in fields[3:9])
                table["endpoints"][name] = {
                    "kind": end_kind, "slack": slack, "arrival": arrival, "required": required, "launch": launch,
                    "margin": margin, "target": target, "start": fields[9], "start_clock": fields[10],
                    "end_clock": fields[11], "written": number(fields[12], where) > 0}
            elif kind == "arc":
                endpoint, driver, load, net, edge = fields[1:6]
                table["arcs"].setdefault(endpoint, []).append(
                    {"driver": driver, "load": load, "net": net, "edge": edge,
                     "delay": number(fields[6], where), "driver_delay": number(fields[7], where)})
            elif kind == "net":
                layers = {}
                for item in filter(None, fields[4].split(",")):
                    layer, _, length = item.partition(":")
                    layers[layer] = number(length, where)
                table["nets"][fields[1]] = {
                    "length": number(fields[2], where), "capacitance": number(fields[3], where), "layers": layers}
            elif kind == "end":
                table["complete"] = True
    if not table["complete"]:
        fail(f"{path} ends early, so its session did not finish")
    if table.get("stage") != stage:
        fail(f"{path} is the table of the {table.get('stage')} stage, not of the {stage} stage")
    for key in ("database", "parasitics", "spef", "worst", "runtime"):
        if key not in table:
            fail(f"{path} has no {key} line")
    if not table["endpoints"]:
        fail(f"{path} holds no endpoint")
    if not table["references"]:
        fail(f"{path} names no reference pin")
    missing = [name for name in table["arcs"] if name not in table["endpoints"]]
    if missing:
        fail(f"{path} has arcs of {missing[0]}, which it lists as no endpoint")
    return table


def spef_resistances(path, arcs):
    # Resistance from driver to load of each (net, driver, load), the least over the net's resistors, in ohms
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        fail(f"cannot read the SPEF {path}")
    nets = {net for net, _, _ in arcs}
    unescape = re.compile(r"\\(.)")
    scale = None
    delimiter = ":"
    names = {}
    resistors = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*R_UNIT"):
                parts = line.split()
                units = {"OHM": 1.0, "KOHM": 1000.0}
                if len(parts) != 3 or parts[2] not in units:
                    fail(f"cannot read the resistance unit of {path}: {line.strip()}")
                scale = float(parts[1]) * units[parts[2]]
            elif line.startswith("*DELIMITER"):
                delimiter = line.split()[1]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "net"
                reference = line.split()[1]
                current = unescape.sub(r"\1", names.get(reference, reference))
                if current not in nets:
                    current = None
                elif current in resistors:
                    fail(f"{path} holds {current} twice")
                else:
                    resistors[current] = []
            elif section == "map" and line.startswith("*"):
                parts = line.split()
                if len(parts) == 2:
                    names[parts[0]] = parts[1]
                else:
                    section = None
            elif current is not None and line.startswith("*"):
                keyword = line.split()[0]
                if keyword == "*END":
                    current = None
                section = keyword
            elif current is not None and section == "*RES" and line.strip():
                parts = line.split()
                if len(parts) != 4:
                    fail(f"cannot read a resistor of {current} in {path}: {line.strip()}")
                resistors[current].append((parts[1], parts[2], float(parts[3])))
    if scale is None:
        fail(f"{path} gives no resistance unit")

    # Name each node as the timer does, instance and pin joined by a slash
    def node_name(node):
        head, mark, tail = node.partition(delimiter)
        head = unescape.sub(r"\1", names.get(head, head))
        return f"{head}/{tail}" if mark else head

    found = {}
    for net, driver, load in arcs:
        graph = {}
        for first, second, ohms in resistors.get(net, []):
            first, second = node_name(first), node_name(second)
            graph.setdefault(first, []).append((second, ohms))
            graph.setdefault(second, []).append((first, ohms))
        if driver not in graph or load not in graph:
            found[(net, driver, load)] = None
            continue
        distance = {driver: 0.0}
        queue = [(0.0, driver)]
        while queue:
            length, node = heapq.heappop(queue)
            if node == load:
                break
            if length > distance[node]:
                continue
            for neighbour, ohms in graph[node]:
                if length + ohms < distance.get(neighbour, float("inf")):
                    distance[neighbour] = length + ohms
                    heapq.heappush(queue, (length + ohms, neighbour))
        found[(net, driver, load)] = distance[load] * scale if load in distance else None
    return found


def signed(value, digits=1):
    return "-" if value is None else f"{value:+.{digits}f}"


def layers_text(layers):
    return " ".join(f"{layer} {length:.1f}" for layer, length in sorted(layers.items())) or "-"


def table_text(header, rows, right):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [str(cell).rjust(width) if index in right else str(cell).ljust(width)
                 for index, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    lines.insert(1, "  ".join("-" * width for width in widths))
    return lines


def main():
    if len(sys.argv) != 4:
        fail("usage: route_correlation.py GLOBAL_ROUTE_TABLE ROUTED_TABLE REPORT")
    global_path, routed_path, report_path = sys.argv[1:]

    # Read both sessions' tables
    print(f"route correlation: reading {global_path} and {routed_path}")
    early = read_table(global_path, "global_route")
    late = read_table(routed_path, "routed")
    if early["references"] != late["references"]:
        fail(f"the sessions counted the port budgets from different pins: {early['references']} and "
             f"{late['references']}")
    if set(early["endpoints"]) != set(late["endpoints"]):
        only = sorted(set(early["endpoints"]) ^ set(late["endpoints"]))
        fail(f"{len(only)} endpoints are timed at one stage only, for example {only[0]}")

    # Choose the endpoints within the window of the worst at either stage
    worst = {}
    for label, table in (("global route", early), ("routed", late)):
        name = min(table["endpoints"], key=lambda end: table["endpoints"][end]["slack"])
        worst[label] = (table["endpoints"][name]["slack"], name)
        if abs(worst[label][0] - table["worst"]) > 0.01:
            fail(f"the {label} table's worst slack {table['worst']} is not that of its endpoints")
    chosen = {stage: {name for name, end in table["endpoints"].items()
                      if end["slack"] <= worst[stage][0] + SET_WINDOW_PS}
              for stage, table in (("global route", early), ("routed", late))}
    union = chosen["global route"] | chosen["routed"]
    if not union:
        fail("no endpoint is within the window of the worst slack")
    print(f"route correlation: {len(union)} endpoints within {SET_WINDOW_PS:.0f} ps of the worst at either stage")

    # Split each endpoint's move into the parts that add up to it
    moves = []
    unwritten = 0
    for name in union:
        before, after = early["endpoints"][name], late["endpoints"][name]
        move = after["slack"] - before["slack"]
        launch = -(after["launch"] - before["launch"])
        data = -((after["arrival"] - after["launch"]) - (before["arrival"] - before["launch"]))
        capture = (after["required"] + after["margin"]) - (before["required"] + before["margin"])
        rest = -(after["margin"] - before["margin"])
        if abs(launch + data + capture + rest - move) > 0.02:
            fail(f"the parts of the move at {name} do not add up")
        wires = None
        if name in early["arcs"] and name in late["arcs"]:
            wires = -(sum(arc["delay"] for arc in late["arcs"][name]) - sum(arc["delay"] for arc in early["arcs"][name]))
        else:
            unwritten += 1
        marks = ""
        if before["start"] != after["start"]:
            marks += "*"
        if (before["start_clock"], before["end_clock"]) != (after["start_clock"], after["end_clock"]):
            marks += "c"
        moves.append({"name": name, "before": before["slack"], "after": after["slack"], "move": move,
                      "launch": launch, "capture": capture, "data": data, "wires": wires, "rest": rest,
                      "start": after["start"], "marks": marks})
    moves.sort(key=lambda entry: (entry["move"], entry["name"]))

    # Worst input slack of each macro at both stages
    macros = {}
    for stage, table in (("early", early), ("late", late)):
        for name, end in table["endpoints"].items():
            if end["kind"] != "macro":
                continue
            instance = name.rsplit("/", 1)[0]
            entry = macros.setdefault(instance, {})
            if stage not in entry or end["slack"] < entry[stage][0]:
                entry[stage] = (end["slack"], name.rsplit("/", 1)[1])

    # Compare each net arc of the set's worst paths that both stages pass through
    arcs = {}
    users = {}
    for stage, table in (("early", early), ("late", late)):
        for name in union:
            for arc in table["arcs"].get(name, []):
                key = (arc["driver"], arc["load"], arc["edge"])
                arcs.setdefault(key, {})[stage] = arc
                users.setdefault(arc["net"], set()).add(name)
    shared = {key: pair for key, pair in arcs.items() if len(pair) == 2}
    by_net = {}
    for key, pair in shared.items():
        move = pair["late"]["delay"] - pair["early"]["delay"]
        net = pair["late"]["net"]
        if net not in by_net or abs(move) > abs(by_net[net]["move"]):
            by_net[net] = {"net": net, "driver": key[0], "load": key[1], "edge": key[2], "move": move,
                           "before": pair["early"]["delay"], "after": pair["late"]["delay"],
                           "driver_move": pair["late"]["driver_delay"] - pair["early"]["driver_delay"]}
    top = sorted(by_net.values(), key=lambda entry: (-abs(entry["move"]), entry["net"]))[:TOP_NETS]
    for entry in top:
        for label, table in (("global route", early), ("routed", late)):
            if entry["net"] not in table["nets"]:
                fail(f"the {label} table has no line for net {entry['net']}")
    wanted = {(entry["net"], entry["driver"], entry["load"]) for entry in top}
    ohms = {}
    for label, table in (("early", early), ("late", late)):
        print(f"route correlation: tracing the resistance of {len(top)} nets in {table['spef']}")
        ohms[label] = spef_resistances(table["spef"], wanted)

    # Write the report
    lines = ["Route correlation at SS", "",
             "Generated by scripts/route_correlation.py from the tables that scripts/route_correlation.tcl wrote in",
             "one session for each stage, with the SS views only.", ""]
    lines += table_text(["stage", "database", "parasitics", "SPEF", "session"],
                        [[label, table["database"], table["parasitics"], table["spef"], f"{table['runtime']:.0f} s"]
                         for label, table in (("global route", early), ("routed", late))], {4})
    lines += ["", "Reference pins of the port budgets. The SDC chose them in the routed session, and the global-route",
              "session read them from a copy of the SDC. The last column is the pin that the global route's own",
              "estimate picks.", ""]
    lines += table_text(["clock", "routed session", "global-route session", "global route's own choice"],
                        [[clock, pin, early["references"][clock], early["own_references"].get(clock, "-")]
                         for clock, pin in sorted(late["references"].items())], set())
    loss, gain = moves[0], max(moves, key=lambda entry: entry["move"])
    lines += ["",
              f"Endpoints within {SET_WINDOW_PS:.0f} ps of the worst setup slack at either stage: {len(union)} "
              f"({len(chosen['global route'])} at global route, {len(chosen['routed'])} routed)",
              f"Worst setup slack at global route: {worst['global route'][0]:+.2f} ps at {worst['global route'][1]}",
              f"Worst setup slack routed: {worst['routed'][0]:+.2f} ps at {worst['routed'][1]}",
              f"Largest loss: {loss['move']:+.2f} ps at {loss['name']} ({loss['before']:+.2f} to {loss['after']:+.2f} ps)",
              f"Largest gain: {gain['move']:+.2f} ps at {gain['name']} ({gain['before']:+.2f} to {gain['after']:+.2f} ps)",
              "", "Worst input slack of each macro (ps):", ""]
    rows = []
    for instance in sorted(macros):
        entry = macros[instance]
        if "early" not in entry or "late" not in entry:
            fail(f"macro {instance} is timed at one stage only")
        rows.append([instance, f"{entry['early'][0]:+.2f}", entry["early"][1], f"{entry['late'][0]:+.2f}", entry["late"][1],
                     f"{entry['late'][0] - entry['early'][0]:+.2f}"])
    lines += table_text(["macro", "global route", "pin", "routed", "pin", "move"], rows, {1, 3, 5})
    lines += ["", "Endpoints by loss (ps)", "",
              "Each part is its share of the move, negative where it costs slack. Launch is the clock arrival at the",
              "startpoint's clock pin (at the reference pin for a port), capture the arrival at the endpoint's clock pin",
              "with its reconvergence credit, data the path from the clock pin to the endpoint, of which wires are the",
              "net delays, and rest the setup time. A * marks a worst path that starts elsewhere at global route, and",
              "a c one whose clocks differ.", ""]
    rows = [[entry["name"] + (" " + entry["marks"] if entry["marks"] else ""), f"{entry['before']:+.2f}",
             f"{entry['after']:+.2f}", signed(entry["move"], 2), signed(entry["launch"]), signed(entry["capture"]),
             signed(entry["data"]), signed(entry["wires"]), signed(entry["rest"]), entry["start"]] for entry in moves]
    lines += table_text(["endpoint", "global route", "routed", "move", "launch", "capture", "data", "wires", "rest",
                         "routed startpoint"], rows, {1, 2, 3, 4, 5, 6, 7, 8})
    if unwritten:
        lines += ["", f"{unwritten} endpoints of the set have no routed path written out, so their wires are not split."]
    lines += ["", f"Nets whose delay moves most on the worst paths of the set ({len(top)} of {len(by_net)} nets that both",
              "stages pass through)", "",
              "The delay of a net is the arrival at the load pin less the arrival at its driver, for the load with the",
              "largest move. Driver is the move of the driving cell's own delay. Lengths are in um, global route from its",
              "guides, centre to centre of the end cells. C is the wire's capacitance and R the resistance from the",
              "driver to that load, traced through each stage's SPEF. Each pair gives global route, then routed.", ""]
    rows = []
    for entry in top:
        before, after = early["nets"][entry["net"]], late["nets"][entry["net"]]
        key = (entry["net"], entry["driver"], entry["load"])
        resistance = "-"
        if ohms["early"][key] is not None and ohms["late"][key] is not None:
            resistance = f"{ohms['early'][key]:.0f}/{ohms['late'][key]:.0f}"
        rows.append([entry["net"], f"{entry['before']:.1f}", f"{entry['after']:.1f}", signed(entry["move"]),
                     signed(entry["driver_move"]), len(users.get(entry["net"], ())),
                     f"{before['capacitance']:.1f}/{after['capacitance']:.1f}", resistance,
                     f"{before['length']:.1f}/{after['length']:.1f}"])
    lines += table_text(["net", "global route", "routed", "move", "driver", "endpoints", "C fF", "R ohm", "length"],
                        rows, {1, 2, 3, 4, 5, 6, 7, 8})
    lines += ["", "Layers of those nets (um) and the load of each", ""]
    rows = [[entry["net"], entry["load"], layers_text(early["nets"][entry["net"]]["layers"]),
             layers_text(late["nets"][entry["net"]]["layers"])] for entry in top]
    lines += table_text(["net", "load", "global route", "routed"], rows, set())
    with open(report_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"route correlation: largest loss {loss['move']:+.2f} ps at {loss['name']}, report in {report_path}")


if __name__ == "__main__":
    main()
