#!/usr/bin/env python3

import argparse
import csv
import os
import re
import sys

# The view writer leaves the 5% derates out of clock-to-output arcs, and
# sign-off counts an output budget from the reference register's late (setup)
# or early (hold) arrival. A wrapper that timed the views without derates and
# from the mean arrival read release 1.2's scan outputs 0.101 ns optimistic.
# A view may read less slack than sign-off by the bound of its side, and more
# only by the model's own error, 13 ps at most port by port in release 1.2.
BOUND_NS = {"input": 0.050, "output": 0.100}
OPTIMISM_NS = 0.020

# The views model the raw resets' checks with ideal clocks, each at the least
# slew that its tree gives the clock pins of those checks. A reset check falls
# by at most 0.55 ns per ns of clock slew (the partitions' reset pins at the
# slow corner), and core_clk's reset checks see 0.041 to 0.110 ns, so a reset
# may read 0.038 ns less than sign-off, or 0.051 ns with the model's own error.
RESET_BOUND_NS = 0.055

GROUPS = [
    ("converter inputs", "input", r"adc\d_(i|q|valid)\b", ("setup", "hold")),
    ("equalizer outputs", "output", r"eq_", ("setup", "hold")),
    ("register inputs", "input", r"reg_(req|write|addr|wdata)\b", ("setup", "hold")),
    ("register outputs", "output", r"reg_(ack|rdata)\b", ("setup", "hold")),
    ("scan inputs", "input", r"scan_in\[", ("setup", "hold")),
    ("scan outputs", "output", r"scan_out\[", ("setup", "hold")),
    # The raw resets have no hold check.
    ("raw resets", "input", r"\w+rst\w*_n$", ("setup",)),
]


def netlist_ports(path, top):
    text = open(path).read()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        sys.exit(f"{path}: no module {top}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    for kind, high, low, names in re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in (name.strip().lstrip("\\") for name in names.split(",")):
            if high:
                for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{index}]"] = kind
            else:
                ports[name] = kind
    return ports


def die_size(path):
    with open(path) as stream:
        for line in stream:
            match = re.match(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                x0, y0, x1, y1 = map(int, match.groups())
            units = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if units:
                scale = int(units.group(1))
            if line.startswith("COMPONENTS"):
                break
    return (x1 - x0) / scale, (y1 - y0) / scale


def read_lef(path, macro):
    text = open(path).read()
    body = re.search(r"MACRO\s+" + re.escape(macro) + r"\b(.*?)END\s+" + re.escape(macro) + r"\b", text, re.S)
    if not body:
        return None
    body = body.group(1)
    size = tuple(map(float, re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", body).groups()))
    pins = {}
    for start in re.finditer(r"\n\s*PIN\s+(\S+)", body):
        name = start.group(1)
        end = re.compile(r"\n\s*END\s+" + re.escape(name) + r"\s").search(body, start.end())
        pin = body[start.end():end.start()]
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        layers = set(re.findall(r"LAYER\s+(\S+)\s*;", pin))
        pins[name] = (direction.group(1).lower() if direction else "", use.group(1) if use else "SIGNAL", layers)
    obstructions = {}
    for block in re.findall(r"\n\s*OBS(.*?)\n\s*END\b", body, re.S):
        layer = None
        for line in block.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                obstructions.setdefault(layer, []).append(tuple(map(float, words[1:5])))
    return {"size": size, "pins": pins, "obstructions": obstructions}


def check_lef(args, ports, faults):
    lef = read_lef(args.lef, args.top)
    if lef is None:
        faults.append(f"{args.lef}: no macro {args.top}")
        return
    width, height = die_size(args.def_file)
    if abs(lef["size"][0] - width) > 1e-3 or abs(lef["size"][1] - height) > 1e-3:
        faults.append(f"LEF: size {lef['size']} against the die's {width} by {height}")
    for port, kind in ports.items():
        if port not in lef["pins"]:
            faults.append(f"LEF: no pin {port}")
        elif lef["pins"][port][0] != kind:
            faults.append(f"LEF: pin {port} is {lef['pins'][port][0]}, the netlist's {kind}")
    for pin in lef["pins"]:
        if pin not in ports and pin not in args.supplies:
            faults.append(f"LEF: pin {pin} is no port of the netlist")
    for supply, use in zip(args.supplies, ("POWER", "GROUND")):
        found = lef["pins"].get(supply)
        if not found or found[1] != use or args.supply_layer not in found[2]:
            faults.append(f"LEF: no {use} pin {supply} on {args.supply_layer}")
    for layer in args.obstruct:
        covered = any(x0 <= 0 and y0 <= 0 and x1 >= width - 1e-3 and y1 >= height - 1e-3
                      for x0, y0, x1, y1 in lef["obstructions"].get(layer, []))
        if not covered:
            faults.append(f"LEF: {layer} is not obstructed over the whole outline")
    for layer in args.open:
        if layer in lef["obstructions"]:
            faults.append(f"LEF: {layer} is obstructed, where the chip must reach the pins")
    print(f"LEF: {lef['size'][0]} by {lef['size'][1]} um, {len(lef['pins'])} pins, obstructions on "
          f"{', '.join(lef['obstructions'])}")


def check_liberty(corner, path, top, ports, faults):
    text = open(path).read()
    point = re.search(r"(\d+)p(\d+)V_(m?)(\d+)C", corner)
    expected = (float(f"{point[1]}.{point[2]}"), -float(point[4]) if point[3] else float(point[4]))
    found = tuple(float(re.search(name + r"\s*:\s*(\S+);", text).group(1)) for name in ("nom_voltage", "nom_temperature"))
    if found != expected:
        faults.append(f"{corner}: the view is at {found[0]} V and {found[1]} C")
    cells = re.findall(r"\bcell\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
    if cells != [top]:
        faults.append(f"{corner}: the view holds the cells {cells}")
    pins = dict(re.findall(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;", text))
    for port, kind in ports.items():
        if port not in pins:
            faults.append(f"{corner}: no pin {port} in the view")
        elif pins[port] != kind:
            faults.append(f"{corner}: pin {port} is {pins[port]}, the netlist's {kind}")
    for pin in pins:
        if pin not in ports:
            faults.append(f"{corner}: pin {pin} of the view is no port of the netlist")


def check_gds(args, faults):
    import klayout.db as db

    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        faults.append(f"GDS: top cells {tops}")
        return
    block_name, block_lef, block_netlist = args.block
    expected = len(re.findall(r"^\s*" + re.escape(block_name) + r"\s+\S+\s*\(", open(args.netlist).read(), re.M))
    top = layout.cell(args.top)
    placed = sum(1 for inst in top.each_inst() if inst.cell.name == block_name)
    if placed != expected:
        faults.append(f"GDS: {placed} instances of {block_name}, the netlist has {expected}")
    block = layout.cell(block_name)
    if block is None:
        faults.append(f"GDS: no cell {block_name}")
        return
    size = read_lef(block_lef, block_name)["size"]
    box = block.dbbox()
    if abs(box.width() - size[0]) > 1e-3 or abs(box.height() - size[1]) > 1e-3:
        faults.append(f"GDS: {block_name} is {box.width()} by {box.height()} um, its LEF {size[0]} by {size[1]}")
    inside = {layout.cell(index).name for index in block.called_cells()}
    masters = set(re.findall(r"^\s*(\w+)\s+\S+\s*\(", open(block_netlist).read(), re.M)) - {"module"}
    missing = sorted(masters - inside)
    if missing:
        faults.append(f"GDS: {block_name} lacks the layout of {len(missing)} cells of its netlist, such as {missing[0]}")
    print(f"GDS: {placed} instances of {block_name}, holding the layout of {len(masters) - len(missing)} of the "
          f"{len(masters)} masters of its netlist")


def signoff_slacks(path, ports, faults, endpoints=None):
    slacks = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
            faults.append(f"{path}:{number}: unread slack line")
            continue
        try:
            slack = float(fields[4])
        except ValueError:
            faults.append(f"{path}:{number}: unread slack line")
            continue
        check = "setup" if fields[1] == "max" else "hold"
        port = fields[5] if fields[3] == "1" else fields[6]
        if endpoints is not None and fields[3] == "0":
            endpoints.append((check, fields[5], fields[6], slack))
        if port not in ports:
            continue
        key = (check, port)
        slacks[key] = min(slacks.get(key, float("inf")), slack)
    return slacks


# Sign-off lists the worst path of each endpoint alone. A port whose every path ends at a
# register whose worst path starts at another port, such as a data input that a request
# enables, therefore has no sign-off line. Each such port is listed with the endpoints
# it reaches and the port that dominates them, and the check holds the entry to sign-off's
# table: the endpoints start at that port alone, and the view's slack of the listed port
# is no less than sign-off's worst at those endpoints by more than the input bound.
def read_dominated(path):
    entries = []
    with open(path, newline="") as stream:
        rows = list(csv.reader(stream))
    if not rows or [cell.strip() for cell in rows[0]] != ["ports", "check", "endpoints", "start", "reason"]:
        raise SystemExit(f'{path}: the first line must be "ports,check,endpoints,start,reason"')
    for number, row in enumerate(rows[1:], 2):
        if not row or not "".join(row).strip():
            continue
        if len(row) != 5 or not all(cell.strip() for cell in row) or row[1].strip() not in ("setup", "hold"):
            raise SystemExit(f"{path}:{number}: expected a port pattern, setup or hold, an endpoint pattern, "
                             f"a port and a reason")
        entries.append([cell.strip() for cell in row] + [0])
    return entries


def glob(pattern):
    return re.compile(".*".join(re.escape(part) for part in pattern.split("*")))


def check_dominated(corner, entries, signoff, view, endpoints, bound, faults, rows):
    for entry in entries:
        pattern, check, endpoint_pattern, start, reason, _ = entry
        listed = [port for kind, port in view if kind == check and glob(pattern).fullmatch(port)]
        reached = [line for line in endpoints if line[0] == check and glob(endpoint_pattern).fullmatch(line[1])]
        if not listed or not reached:
            faults.append(f"{corner}: dominated entry {pattern}: {len(listed)} ports through the view, "
                          f"{len(reached)} sign-off endpoints matching {endpoint_pattern}")
            continue
        others = sorted({line[2] for line in reached if line[2] != start})
        if others:
            faults.append(f"{corner}: dominated entry {pattern}: endpoints {endpoint_pattern} also start at {others[0]}")
            continue
        worst = min(line[3] for line in reached)
        for port in listed:
            if (check, port) in signoff:
                faults.append(f"{corner}: dominated entry {pattern}: {port} has a {check} line at sign-off")
                continue
            entry[5] += 1
            signoff[check, port] = None
            if view[check, port] < worst - bound:
                faults.append(f"{corner}: {port} {check} {view[check, port]:.4f} ns through the view, below "
                              f"sign-off's worst {worst:.4f} ns at {endpoint_pattern} by more than {bound:.3f} ns")
        rows.append([corner, f"dominated by {start}", check, len(listed), f"{worst:.4f}",
                     f"{min(view[check, port] for port in listed):.4f}", "", "not compared", f"{bound:.3f}", "met"])


def view_slacks(path, faults):
    slacks = {}
    with open(path, newline="") as stream:
        for number, row in enumerate(csv.DictReader(stream, delimiter="\t"), 2):
            try:
                slacks[row["check"], row["port"]] = float(row["slack_ns"])
            except (KeyError, TypeError, ValueError):
                faults.append(f"{path}:{number}: unread line")
    return slacks


def signoff_corners(tables):
    corners = set()
    for table in tables:
        mode = os.path.dirname(os.path.dirname(os.path.abspath(table)))
        if os.path.isdir(mode):
            corners.update(name for name in os.listdir(mode) if os.path.isfile(os.path.join(mode, name, "sta.tsv")))
    return corners


def compare(corner, signoff, view, ports, bound, faults, rows):
    for name, direction, pattern, checks in GROUPS:
        members = [port for port, kind in ports.items() if kind == direction and re.match(pattern, port)]
        if not members:
            faults.append(f"{corner}: no {direction} of the netlist is among the {name}")
            continue
        for check in checks:
            both = [port for port in members if signoff.get((check, port)) is not None and (check, port) in view]
            if not both:
                faults.append(f"{corner}: {name} have no {check} slack both at sign-off and through the view")
                continue
            worst_signoff = min(signoff[check, port] for port in both)
            worst_view = min(view[check, port] for port in both)
            difference = round(worst_view - worst_signoff, 4) or 0.0
            reading = "optimistic" if difference > 0 else "pessimistic" if difference < 0 else "equal"
            limit = OPTIMISM_NS if difference > 0 else bound.get(name, bound[direction])
            result = "met" if abs(difference) <= limit else "exceeded"
            if result == "exceeded":
                faults.append(f"{corner}: {name} {check} {worst_view:.4f} ns through the view, "
                              f"{worst_signoff:.4f} ns at sign-off, {difference:+.4f} ns {reading} "
                              f"beyond {limit:.3f} ns")
            rows.append([corner, name, check, len(both), f"{worst_signoff:.4f}", f"{worst_view:.4f}",
                         f"{difference:+.4f}", reading, f"{limit:.3f}", result])
    for port in sorted(set(signoff) | set(view)):
        if signoff.get(port, 0.0) is None:
            continue
        if port not in view:
            faults.append(f"{corner}: {port[1]} has {port[0]} slack at sign-off and no path through the view")
        elif port not in signoff:
            faults.append(f"{corner}: {port[1]} has a {port[0]} path through the view and none at sign-off")


def main():
    parser = argparse.ArgumentParser(description="Check a level's abstract, timing views and GDS, and compare "
                                     "the port slacks of a wrapper timed through the views with sign-off's.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="routed netlist of the level")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level, for its outline")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--supplies", nargs=2, default=["VDD", "VSS"])
    parser.add_argument("--supply-layer", default="TopMetal2")
    parser.add_argument("--obstruct", nargs="+", default=["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"],
                        help="layers obstructed over the whole outline")
    parser.add_argument("--open", nargs="*", default=[], help="layers with no obstruction")
    parser.add_argument("--gds")
    parser.add_argument("--block", nargs=3, metavar=("NAME", "LEF", "NETLIST"),
                        help="partition whose layout the GDS must hold in full")
    parser.add_argument("--corner", nargs=4, action="append", required=True,
                        metavar=("CORNER", "LIBERTY", "VIEW_SLACKS", "SIGNOFF_TIMING"),
                        help="sign-off corner, the view of it, the wrapper's slacks and sign-off's timing table")
    parser.add_argument("--bound-input", type=float, default=BOUND_NS["input"],
                        help="most that an input group may read below sign-off, ns")
    parser.add_argument("--bound-output", type=float, default=BOUND_NS["output"],
                        help="most that an output group may read below sign-off, ns")
    parser.add_argument("--bound-reset", type=float, default=RESET_BOUND_NS,
                        help="most that the raw resets may read below sign-off, ns")
    parser.add_argument("--dominated", help="ports that sign-off lists under another port's start, with the "
                        "endpoints and that port")
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    ports = netlist_ports(args.netlist, args.top)
    dominated = read_dominated(args.dominated) if args.dominated else []
    faults = []
    check_lef(args, ports, faults)
    if args.gds:
        check_gds(args, faults)

    rows = []
    for corner, liberty, view_table, signoff_table in args.corner:
        missing = [path for path in (liberty, view_table, signoff_table) if not os.path.isfile(path)]
        for path in missing:
            faults.append(f"{corner}: no file {path}")
        if missing:
            continue
        check_liberty(corner, liberty, args.top, ports, faults)
        endpoints = []
        signoff = signoff_slacks(signoff_table, ports, faults, endpoints)
        view = view_slacks(view_table, faults)
        check_dominated(corner, dominated, signoff, view, endpoints, args.bound_input, faults, rows)
        compare(corner, signoff, view, ports,
                {"input": args.bound_input, "output": args.bound_output, "raw resets": args.bound_reset},
                faults, rows)
    for pattern, check, *_, used in dominated:
        if not used:
            faults.append(f"dominated entry {pattern} ({check}) matches no port in any corner")
    given = [corner for corner, *_ in args.corner]
    for corner in sorted(signoff_corners(table for *_, table in args.corner) - set(given)):
        faults.append(f"{corner}: timed by sign-off, but no view of it is checked")

    header = ["corner", "group", "check", "ports", "signoff_ns", "view_ns", "view_minus_signoff_ns", "reading",
              "bound_ns", "result"]
    with open(args.table, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(header)
        writer.writerows(rows)
    for row in rows:
        print(f"{row[0]:16} {row[1]:18} {row[2]:5} {row[3]:4} sign-off {row[4]:>8}  view {row[5]:>8}  "
              f"{row[6]:>8} {row[7]:11} {row[9]}")

    for fault in faults[:40]:
        print(f"FAULT {fault}")
    if len(faults) > 40:
        print(f"FAULT and {len(faults) - 40} more")
    if faults:
        sys.exit(1)
    print(f"views read at most {OPTIMISM_NS:.3f} ns more slack than sign-off, and at most {args.bound_input:.3f} ns "
          f"less on inputs, {args.bound_output:.3f} ns less on outputs and {args.bound_reset:.3f} ns less on the "
          f"raw resets")


if __name__ == "__main__":
    main()
