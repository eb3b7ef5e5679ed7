#!/usr/bin/env python3

import argparse
import collections
import json
import os
import re
import subprocess
import sys

LEVELS = ["asrc_stream", "asrc_top"]
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# kinds of placed cells that are no logic, by master, or by name for the spares
KINDS = [
    ("fill", re.compile(r"^sg13g2_fill")),
    ("decap", re.compile(r"^sg13g2_decap")),
    ("tap", re.compile(r"^sg13g2_(tap|welltap)")),
    ("antenna", re.compile(r"^sg13g2_antenna")),
    ("tie", re.compile(r"^sg13g2_tie")),
]
SPARE = re.compile(r"^spare_")
TREE_CELL = re.compile(r"^sg13g2_(buf|inv)")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")


class Missing(Exception):
    pass


def need(value, what):
    if value is None:
        raise Missing(what)
    return value


def kit_lefs(repo):
    script = f"source {os.path.join(repo, 'flow', 'kit.tcl')}; puts $tech_lef; puts $cell_lef; puts [join $sram_lefs \\n]"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise Missing(f"LEF files from {repo}/flow/kit.tcl: {result.stderr.strip()}")
    return [line for line in result.stdout.splitlines() if line]


def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        if not os.path.exists(path):
            raise Missing(path)
        macro = site = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2 and macro is None:
                site = words[1]
            elif words[0] == "MACRO" and not line[0].isspace():
                macro = words[1]
                macros[macro] = {"size": None, "class": None, "outputs": set()}
            elif words[0] == "SIZE" and site and macro is None:
                sites[site] = (float(words[1]), float(words[3]))
                site = None
            elif macro and words[0] == "SIZE" and pin is None:
                macros[macro]["size"] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "CLASS" and pin is None:
                macros[macro]["class"] = words[1]
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                macros[macro]["outputs"].add(pin)
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif macro and words[1] == macro:
                    macro = None
    return macros, sites


def read_def(path):
    if not os.path.exists(path):
        raise Missing(path)
    layout = {"units": None, "die": None, "rows": [], "components": {}, "clock_nets": []}
    section = None
    statement = []
    wires = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                layout["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                layout["die"] = [int(w) for w in words if re.fullmatch(r"-?\d+", w)][:4]
            elif words[0] == "ROW":
                layout["rows"].append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
            continue
        if words[:2] == ["END", section]:
            section = None
            continue
        # only the connections and attributes of a net, not its wires
        if section == "NETS" and statement and (words[0] == "NEW" or words[:2] in (["+", "ROUTED"], ["+", "FIXED"])):
            wires = True
        if wires:
            if words[-1] != ";":
                continue
            words = [";"]
        statement.extend(words)
        if words[-1] != ";":
            continue
        wires = False
        if section == "COMPONENTS":
            layout["components"][statement[1]] = statement[2]
        elif "CLOCK" in statement and statement[statement.index("CLOCK") - 1] == "USE":
            pins = re.findall(r"\( (\S+) (\S+) \)", " ".join(statement))
            layout["clock_nets"].append((statement[1], pins))
        statement = []
    need(layout["units"], f"UNITS in {path}")
    need(layout["die"], f"DIEAREA in {path}")
    if not layout["rows"] or not layout["components"]:
        raise Missing(f"rows or components in {path}")
    return layout


def netlist_cells(path, top):
    if not os.path.exists(path):
        raise Missing(path)
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        raise Missing(f"module {top} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    return [match.group(1) for match in
            re.finditer(r"(?:^|;)\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", body, flags=re.M)
            if match.group(1) not in ("input", "output", "inout", "wire", "assign", "module")]


def log_lines(path):
    if not os.path.exists(path):
        raise Missing(path)
    return open(path).read().splitlines()


def global_route(path):
    lines = log_lines(path)
    total = None
    for line in lines:
        match = re.search(r"GRT-0018\] Total wirelength: (\d+) um", line)
        if match:
            total = int(match.group(1))
    starts = [index for index, line in enumerate(lines) if "GRT-0096] Final congestion report" in line]
    if not starts:
        raise Missing(f"final congestion report in {path}")
    table = []
    for line in lines[starts[-1] + 1:]:
        words = line.split()
        if words and words[0] == "Total":
            break
        if words and words[0] in LAYERS:
            table.append((words[0], int(words[1]), int(words[2]), float(words[3].rstrip("%"))))
    if not table:
        raise Missing(f"layers of the final congestion report in {path}")
    return need(total, f"GRT-0018 total wirelength in {path}"), max(table, key=lambda row: row[3]), len(starts)


def routed_length(path):
    total = None
    for line in log_lines(path):
        match = re.match(r"Total wire length = (\d+) um\.", line)
        if match:
            total = int(match.group(1))
    return total


# worst func-mode slack at a corner, over the clocks, from the stage lines of final.log
# partition: final slow core_clk setup worst 0.331 tns 0.000 failing 0
# top:       final slow core_clk setup 0.793 0.000 hold 0.357 0.000
def final_slack(path, corner, check):
    worst = None
    for line in log_lines(path):
        words = line.split()
        if words[:2] != ["final", corner] or check not in words:
            continue
        index = words.index(check) + 1
        if words[index] == "worst":
            index += 1
        value = float(words[index])
        if words[2] == "all":
            return (value, "all")
        if worst is None or value < worst[0]:
            worst = (value, words[2])
    return need(worst, f"final {corner} {check} slack in {path}")


def level_figures(build, level, lefs):
    folder = os.path.join(build, level)
    macros, sites = read_lef(lefs)
    layout = read_def(os.path.join(folder, "final.def"))
    units = layout["units"]
    height = need(sites.get("CoreSite"), "site CoreSite in the LEF files")[1]
    rows = layout["rows"]
    core = (min(r[1] for r in rows) / units, min(r[2] for r in rows) / units,
            max(r[1] + r[3] * r[4] for r in rows) / units, max(r[2] for r in rows) / units + height)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    die = [value / units for value in layout["die"]]
    die_area = (die[2] - die[0]) * (die[3] - die[1])

    def area(master):
        return need(macros.get(master), f"LEF of {master}")["size"][0] * macros[master]["size"][1]

    # starting utilization of the synthesized netlist
    synthesized = netlist_cells(os.path.join(folder, "synth.v"), level)
    start_area = sum(area(master) for master in synthesized)

    # placed cells by kind
    counts = collections.Counter()
    spare_ties = 0
    for name, master in layout["components"].items():
        if need(macros.get(master), f"LEF of {master}")["class"] == "BLOCK":
            counts["macro"] += 1
            continue
        kind = next((kind for kind, pattern in KINDS if pattern.match(master)), None)
        if kind == "tie" and SPARE.match(name):
            spare_ties += 1
        elif kind is None and SPARE.match(name):
            kind = "spare"
        counts[kind or "logic"] += 1

    # clock tree: buffers and inverters that drive a clock net
    tree = collections.Counter()
    gates = set()
    for net, pins in layout["clock_nets"]:
        for instance, pin in pins:
            master = layout["components"].get(instance.replace("\\", ""), layout["components"].get(instance))
            if master is None or pin not in macros[master]["outputs"]:
                continue
            if TREE_CELL.match(master):
                tree["buffer" if "_buf" in master else "inverter"] += 1
            elif CLOCK_GATE.match(master):
                gates.add(instance)

    # the floorplan's own figure: the partition over its core, the top's own cells over the strip
    plan_path = os.path.join(folder, "floorplan.json")
    if not os.path.exists(plan_path):
        raise Missing(plan_path)
    plan = json.load(open(plan_path))
    plan_key = "utilization" if level == "asrc_stream" else "strip_utilization"
    planned = need(plan.get(plan_key), f"{plan_key} in {plan_path}")

    grt_total, busiest, reports = global_route(os.path.join(folder, "global_route.log"))
    setup = final_slack(os.path.join(folder, "final.log"), "slow", "setup")
    hold = final_slack(os.path.join(folder, "final.log"), "fast", "hold")
    return {
        "die": (die[2] - die[0], die[3] - die[1], die_area),
        "core": (core[2] - core[0], core[3] - core[1], core_area),
        "start": (len(synthesized), start_area, start_area / core_area),
        "planned": planned,
        "counts": counts,
        "spare_ties": spare_ties,
        "tree": tree,
        "gates": len(gates),
        "grt_total": grt_total,
        "routed": routed_length(os.path.join(folder, "route.log")),
        "busiest": busiest,
        "congestion_reports": reports,
        "setup": setup,
        "hold": hold,
    }


def main():
    parser = argparse.ArgumentParser(description="Layout figures of both levels from a build folder.")
    parser.add_argument("build", help="build folder holding asrc_stream/ and asrc_top/")
    parser.add_argument("--repo", default=".", help="checkout whose flow/kit.tcl names the LEF files")
    args = parser.parse_args()

    try:
        lefs = kit_lefs(args.repo)
        results = {}
        for level in LEVELS:
            extra = [os.path.join(args.build, "asrc_stream", "views", "asrc_stream.lef")] if level == "asrc_top" else []
            results[level] = level_figures(args.build, level, lefs + extra)
    except Missing as missing:
        print(f"layout figures: missing {missing}", file=sys.stderr)
        sys.exit(1)

    rows = [
        ("Die (um, um2)", lambda f: "{:.2f} x {:.2f}, {:,.0f}".format(*f["die"])),
        ("Core from the rows (um, um2)", lambda f: "{:.2f} x {:.2f}, {:,.0f}".format(*f["core"])),
        ("Starting utilization, synthesized cells and macros",
         lambda f: "{:.1f}% ({:,} instances, {:,.0f} um2)".format(100 * f["start"][2], f["start"][0], f["start"][1])),
        ("Floorplan summary (partition core; top strip)", lambda f: f"{100 * f['planned']:.1f}%"),
        ("Placed logic cells, final", lambda f: f"{f['counts']['logic']:,}"),
        ("Spare cells", lambda f: f"{f['counts']['spare']:,}"),
        ("Tie cells (of them in spare clusters)", lambda f: f"{f['counts']['tie']:,} ({f['spare_ties']:,})"),
        ("Fill cells", lambda f: f"{f['counts']['fill']:,}"),
        ("Tap cells", lambda f: f"{f['counts']['tap']:,}"),
        ("Antenna diodes", lambda f: f"{f['counts']['antenna']:,}"),
        ("Decap cells", lambda f: f"{f['counts']['decap']:,}"),
        ("Macros", lambda f: f"{f['counts']['macro']:,}"),
        ("Global route total wirelength (um)", lambda f: f"{f['grt_total']:,}"),
        ("Detailed route wire length (um)", lambda f: "not reported" if f["routed"] is None else f"{f['routed']:,}"),
        ("Clock-tree buffers and inverters, final",
         lambda f: f"{sum(f['tree'].values()):,} ({f['tree']['buffer']:,} buffers, {f['tree']['inverter']:,} inverters)"),
        ("Clock gates on clock nets", lambda f: f"{f['gates']:,}"),
        ("Busiest layer, global route", lambda f: "{} {:.2f}% ({:,} of {:,})".format(
            f["busiest"][0], f["busiest"][3], f["busiest"][2], f["busiest"][1])),
        ("Setup slack, slow, final (ns)", lambda f: "{:.3f} ({})".format(*f["setup"])),
        ("Hold slack, fast, final (ns)", lambda f: "{:.3f} ({})".format(*f["hold"])),
    ]
    width = max(len(label) for label, _ in rows)
    print(f"{'':{width}}  " + "  ".join(f"{level:<34}" for level in LEVELS))
    for label, show in rows:
        print(f"{label:{width}}  " + "  ".join(f"{show(results[level]):<34}" for level in LEVELS))
    for level in LEVELS:
        if results[level]["congestion_reports"] > 1:
            print(f"{level}: {results[level]['congestion_reports']} congestion reports, the last one read")


if __name__ == "__main__":
    main()
