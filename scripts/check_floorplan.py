#!/usr/bin/env python3
"""Hold a placed gusset_llr database and the flow settings to the floorplan and scan targets."""

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import tempfile

START_UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 2.0
PLACED_UTILIZATION_MAX = 66.0
CHANNEL_MIN_UM = 5.0
MAX_CHAIN = 800
CORE_CHAINS = 15
SIGNAL_LAYERS = ("M2", "M7")

EDGES = {
    "west": ("clk_core", "rx_"),
    "east": ("llr_", "dec_"),
    "south": ("desc_",),
    "north": ("clk_ring", "rst_", "ring_", "scan_"),
}
PIN_LAYER = {"west": "M4", "east": "M4", "north": "M5", "south": "M5"}


# Facts from the database. This part runs inside openroad -python; the tests give the facts
# as JSON instead.

def extract(odb_path, out_path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu]

    facts = {"odb": odb_path, "die": box(block.getDieArea()), "core": box(block.getCoreArea()),
             "macros": [], "cells": [], "pins": [], "nets": {}, "special_layers": {}}

    for inst in block.getInsts():
        master = inst.getMaster()
        entry = {"name": inst.getName(), "master": master.getName(), "box": box(inst.getBBox()),
                 "status": inst.getPlacementStatus(), "orient": inst.getOrient()}
        if master.isBlock():
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None:
                    facts.setdefault("unsupplied", []).append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
            facts["macros"].append(entry)
            continue
        entry["class"] = master.getType()
        entry["area"] = master.getWidth() * master.getHeight() / dbu / dbu
        entry["pins"] = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.getSigType() in ("POWER", "GROUND"):
                want = "VDD" if iterm.getSigType() == "POWER" else "VSS"
                if net is None or net.getName() != want:
                    facts.setdefault("unsupplied", []).append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
            elif net is not None:
                entry["pins"][iterm.getMTerm().getName()] = net.getName()
        facts["cells"].append(entry)

    facts["rows"] = [box(row.getBBox()) for row in block.getRows()]

    for bterm in block.getBTerms():
        boxes = [box(bpin.getBBox()) for bpin in bterm.getBPins()]
        layers = sorted({shape.getTechLayer().getName() for bpin in bterm.getBPins() for shape in bpin.getBoxes()})
        net = bterm.getNet()
        facts["pins"].append({"name": bterm.getName(), "io": bterm.getIoType(), "boxes": boxes, "layers": layers,
                              "net": net.getName() if net is not None else None,
                              "sig": bterm.getSigType()})

    for net in block.getNets():
        if net.isSpecial():
            layers = set()
            for swire in net.getSWires():
                for wire in swire.getWires():
                    layers.add(wire.getTechLayer().getName() if not wire.isVia() else "via")
            facts["special_layers"][net.getName()] = sorted(layers)

    pathlib.Path(out_path).write_text(json.dumps(facts))


def read_facts(odb_path):
    with tempfile.TemporaryDirectory() as folder:
        out = pathlib.Path(folder) / "facts.json"
        env = dict(os.environ, GUSSET_FACTS_ODB=str(pathlib.Path(odb_path).resolve()), GUSSET_FACTS_OUT=str(out))
        run = subprocess.run(["openroad", "-python", "-exit", "-no_init", str(pathlib.Path(__file__).resolve())],
                             env=env, capture_output=True, text=True)
        if run.returncode != 0 or not out.exists():
            sys.exit(f"reading {odb_path} failed:\n{run.stdout}\n{run.stderr}")
        return json.loads(out.read_text())


# Checks

def read_config(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def edge_of(pin_box, die, tolerance=0.25):
    x0, y0, x1, y1 = pin_box
    if x0 <= die[0] + tolerance:
        return "west"
    if x1 >= die[2] - tolerance:
        return "east"
    if y0 <= die[1] + tolerance:
        return "south"
    if y1 >= die[3] - tolerance:
        return "north"
    return "inside"


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def bit_index(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else None


class Report:
    def __init__(self):
        self.lines = []
        self.failures = 0

    def check(self, ok, what, detail=""):
        self.lines.append(f"{'PASS' if ok else 'FAIL'}  {what}" + (f": {detail}" if detail else ""))
        if not ok:
            self.failures += 1

    def note(self, text):
        self.lines.append(f"      {text}")


def check_settings(report, settings):
    low, high = SIGNAL_LAYERS
    report.check(settings.get("MIN_ROUTING_LAYER") == low, "signal routing starts at M2",
                 f"MIN_ROUTING_LAYER = {settings.get('MIN_ROUTING_LAYER')}")
    report.check(settings.get("MAX_ROUTING_LAYER") == high, "signal routing ends at M7",
                 f"MAX_ROUTING_LAYER = {settings.get('MAX_ROUTING_LAYER')}")
    halo = settings.get("MACRO_ROWS_HALO_X"), settings.get("MACRO_ROWS_HALO_Y")
    report.check(all(value not in (None, "") and float(value) >= 1.0 for value in halo),
                 "macro row halo of at least 1 um", f"{halo}")


def check_macros(report, facts, halo, legal=True):
    core = facts["core"]
    macros = facts["macros"]
    expected = {"fakeram_256x64": 1, "fakeregfile_64x64": 12, "fakeregfile_128x64": 4}
    counts = {master: sum(1 for macro in macros if macro["master"] == master) for master in expected}
    report.check(counts == expected and len(macros) == 17, "17 SRAM macros", f"{counts}")

    for macro in macros:
        name, x0, y0, x1, y1 = macro["name"], *macro["box"]
        report.check(macro["orient"] in ("R0", "MY"), f"{name} orientation R0 or MY", macro["orient"])
        report.check(macro["status"] in ("FIRM", "LOCKED", "COVER"), f"{name} fixed", macro["status"])
        inside = x0 >= core[0] - 1e-6 and y0 >= core[1] - 1e-6 and x1 <= core[2] + 1e-6 and y1 <= core[3] + 1e-6
        report.check(inside, f"{name} inside the core", f"{macro['box']}")
        on_track = abs(round(y0 * 1000) % 48) == 0
        report.check(on_track, f"{name} pins on M4 tracks", f"y = {y0}")

        # Pin channel: west for R0, east for MY, up to the next macro or the core edge
        if macro["orient"] == "MY":
            room = min([core[2] - x1] + [other["box"][0] - x1 for other in macros
                                          if other is not macro and other["box"][0] >= x1 and
                                          other["box"][1] < y1 and other["box"][3] > y0])
        else:
            room = min([x0 - core[0]] + [x0 - other["box"][2] for other in macros
                                          if other is not macro and other["box"][2] <= x0 and
                                          other["box"][1] < y1 and other["box"][3] > y0])
        width = CHANNEL_MIN_UM + halo
        channel = [x1, y0, x1 + width, y1] if macro["orient"] == "MY" else [x0 - width, y0, x0, y1]
        blocked = [other["name"] for other in macros if other is not macro and overlaps(channel, other["box"])]
        report.check(room >= width and not blocked, f"{name} pin channel of at least {width:g} um",
                     f"{room:.2f} um" + (f", blocked by {blocked}" if blocked else ""))

    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            if overlaps(first["box"], second["box"]):
                report.check(False, "macros overlap", f"{first['name']} and {second['name']}")

    # Keep-outs: no standard cell within a macro's halo. Global placement leaves cells off the
    # rows until legalization, so there the halo is judged by the rows that legalization may use.
    intruders = []
    for macro in macros:
        x0, y0, x1, y1 = macro["box"]
        keep_out = [x0 - halo + 1e-3, y0 - halo + 1e-3, x1 + halo - 1e-3, y1 + halo - 1e-3]
        if legal:
            intruders += [f"{cell['name']} in {macro['name']}" for cell in facts["cells"]
                          if overlaps(cell["box"], keep_out)]
        else:
            intruders += [f"row {row} in {macro['name']}" for row in facts.get("rows", [])
                          if overlaps(row, keep_out)]
    if legal:
        report.check(not intruders, f"no cell inside a {halo} um macro halo", "; ".join(intruders[:5]))
    else:
        report.check(bool(facts.get("rows")), "the database has rows", "")
        report.check(not intruders, f"no row inside a {halo} um macro halo", "; ".join(intruders[:5]))


def check_pins(report, facts):
    die = facts["die"]
    wrong = []
    by_edge = {edge: [] for edge in EDGES}
    for pin in facts["pins"]:
        if pin["sig"] in ("POWER", "GROUND"):
            continue
        name = pin["name"]
        want = next((edge for edge, prefixes in EDGES.items() if name.startswith(prefixes)), None)
        if not pin["boxes"]:
            wrong.append(f"{name} unplaced")
            continue
        edge = edge_of(pin["boxes"][0], die)
        if want is None or edge != want:
            wrong.append(f"{name} on {edge}, wanted {want}")
            continue
        if pin["layers"] != [PIN_LAYER[edge]]:
            wrong.append(f"{name} on {pin['layers']}")
        by_edge[edge].append(pin)
    report.check(not wrong, "every pin on its edge and layer", "; ".join(wrong[:8]))

    def centre_y(pin):
        box = pin["boxes"][0]
        return (box[1] + box[3]) / 2

    for bus, edge in (("rx_sample", "west"), ("llr_data", "east")):
        bits = sorted((bit_index(pin["name"]), centre_y(pin)) for pin in by_edge[edge] if pin["name"].startswith(bus + "["))
        ordered = all(first[1] < second[1] for first, second in zip(bits, bits[1:]))
        report.check(len(bits) == 72 and ordered, f"{bus} in lane order from the south", f"{len(bits)} bits")

    clock = [pin for pin in by_edge["west"] if pin["name"] == "clk_core"]
    middle = (facts["core"][1] + facts["core"][3]) / 2
    report.check(len(clock) == 1 and abs(centre_y(clock[0]) - middle) <= 1.0, "clk_core at mid-height of the west edge")


def check_utilization(report, facts, low, high, what):
    core = facts["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in facts["macros"])
    cell_area = sum(cell["area"] for cell in facts["cells"] if not cell["class"].startswith("CORE_SPACER"))
    utilization = 100.0 * (cell_area + macro_area) / core_area
    report.check(low <= utilization <= high, f"{what} utilization within {low:.0f} to {high:.0f}%",
                 f"{utilization:.1f}% (cells {cell_area:.0f} um2, macros {macro_area:.0f} um2, core {core_area:.0f} um2)")
    return utilization


def check_chains(report, facts):
    cells = {cell["name"]: cell for cell in facts["cells"]}
    flops = {name: cell for name, cell in cells.items() if cell["master"].startswith("SDFH")}
    others = [name for name, cell in cells.items()
              if re.match(r"(DFF|ASYNC|SDF|DHL|DLL)", cell["master"]) and name not in flops]
    report.check(not others, "every flop is a scan flop", ", ".join(others[:5]))

    loads = {}
    drivers = {}
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if pin in ("Y", "QN", "GCLK", "Q", "H", "L"):
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    ports = {pin["name"]: pin["net"] for pin in facts["pins"]}
    for pin in facts["pins"]:
        if pin["io"] == "INPUT" and pin["net"]:
            drivers[pin["net"]] = ("port", pin["name"])

    def through_buffers(net, limit=64):
        for _ in range(limit):
            driver = drivers.get(net)
            if driver is None or driver[0] == "port":
                return driver
            cell = cells[driver[0]]
            if re.match(r"(BUF|INV|HB|CKINV)", cell["master"]) or (cell["master"].startswith("ICG") and driver[1] == "GCLK"):
                net = cell["pins"].get("A", cell["pins"].get("CLK"))
            else:
                return driver
        return None

    # Clock of each flop, through buffers and clock gates
    clock_of = {}
    for name, cell in flops.items():
        source = through_buffers(cell["pins"].get("CLK"))
        clock_of[name] = source[1] if source and source[0] == "port" else None
    unclocked = [name for name, clock in clock_of.items() if clock not in ("clk_core", "clk_ring")]
    report.check(not unclocked, "every scan flop on clk_core or clk_ring", ", ".join(unclocked[:5]))

    bad_enable = [name for name, cell in flops.items()
                  if (through_buffers(cell["pins"].get("SE")) or ("", ""))[1] != "scan_en"]
    report.check(not bad_enable, "every SE pin on scan_en", f"{len(bad_enable)} not, e.g. {bad_enable[:3]}")

    # Walk each chain from scan_in to scan_out. Between two flops, or before the port, the
    # chain may pass through buffers that repair added; the search takes the nearest SI or port.
    def next_stop(net, out_net):
        frontier = [net]
        visited = set()
        for _ in range(16):
            following = []
            for current in frontier:
                if current in visited:
                    continue
                visited.add(current)
                if current == out_net:
                    return ("port", current)
                scan_loads = [load[0] for load in loads.get(current, []) if load[1] == "SI"]
                if scan_loads:
                    return ("flop", scan_loads[0])
                following += [cells[load[0]]["pins"].get("Y") for load in loads.get(current, [])
                              if load[1] == "A" and re.match(r"(BUF|HB)", cells[load[0]]["master"])]
            frontier = [item for item in following if item]
            if not frontier:
                break
        return (None, None)

    seen = set()
    for chain in range(CORE_CHAINS + 1):
        net = ports.get(f"scan_in[{chain}]")
        out_net = ports.get(f"scan_out[{chain}]")
        members = []
        problem = ""
        ends = False
        for _ in range(MAX_CHAIN * 4):
            kind, where = next_stop(net, out_net)
            if kind == "port":
                ends = True
                break
            if kind != "flop":
                break
            if where in seen:
                problem = f"{where} twice"
                break
            members.append(where)
            seen.add(where)
            net = flops[where]["pins"].get("QN")
        clocks = {clock_of.get(name) for name in members}
        want = "clk_core" if chain < CORE_CHAINS else "clk_ring"
        last = members[-1] if members else ""
        report.check(bool(members) and ends and not problem, f"chain {chain} runs from scan_in to scan_out",
                     f"{len(members)} flops" + (f", {problem}" if problem else "") + ("" if ends else ", open end"))
        report.check(clocks == {want}, f"chain {chain} holds only {want} flops", f"{sorted(map(str, clocks))}")
        report.check(len(members) <= MAX_CHAIN, f"chain {chain} at most {MAX_CHAIN} flops", f"{len(members)}")
        report.check(".stage1" not in last, f"chain {chain} does not end on a synchronizer first stage", last)
    missing = sorted(set(flops) - seen)
    report.check(not missing, "every scan flop on a chain", f"{len(missing)} left out, e.g. {missing[:3]}")


def check_supplies(report, facts):
    missing = facts.get("unsupplied", [])
    report.check(not missing, "every supply pin on VDD or VSS", f"{len(missing)} not, e.g. {missing[:3]}")


def check_supply_layers(report, facts):
    stray = [net for net, layers in facts["special_layers"].items()
             if net not in ("VDD", "VSS") and any(layer in ("M8", "M9") for layer in layers)]
    report.check(not stray, "M8 and M9 carry only VDD and VSS", ", ".join(stray))
    tops = {net: layers for net, layers in facts["special_layers"].items() if net in ("VDD", "VSS")}
    report.check(all({"M8", "M9"} <= set(layers) for layers in tops.values()) and len(tops) == 2,
                 "VDD and VSS meshes reach M8 and M9", f"{tops}")
    high = [pin["name"] for pin in facts["pins"] if pin["sig"] not in ("POWER", "GROUND")
            and any(layer in ("M8", "M9", "Pad") for layer in pin["layers"])]
    report.check(not high, "no signal pin above M7", ", ".join(high[:5]))


def main():
    if os.environ.get("GUSSET_FACTS_ODB"):
        extract(os.environ["GUSSET_FACTS_ODB"], os.environ["GUSSET_FACTS_OUT"])
        return 0

    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="placed database")
    source.add_argument("--facts", help="facts of a placed database as JSON")
    parser.add_argument("--start-odb", help="floorplan database, for the starting utilization")
    parser.add_argument("--start-facts", help="its facts as JSON")
    parser.add_argument("--config", required=True, help="flow/config.mk")
    parser.add_argument("--report", help="write the report here too")
    parser.add_argument("--global-placement", action="store_true",
                        help="the database is globally placed, not yet legalized")
    args = parser.parse_args()

    facts = read_facts(args.odb) if args.odb else json.loads(pathlib.Path(args.facts).read_text())
    start = None
    if args.start_odb:
        start = read_facts(args.start_odb)
    elif args.start_facts:
        start = json.loads(pathlib.Path(args.start_facts).read_text())
    settings = read_config(args.config)
    halo = float(settings.get("MACRO_ROWS_HALO_X") or 0)

    report = Report()
    check_settings(report, settings)
    check_macros(report, facts, halo, legal=not args.global_placement)
    check_pins(report, facts)
    if start is not None:
        check_utilization(report, start, START_UTILIZATION - UTILIZATION_TOLERANCE,
                          START_UTILIZATION + UTILIZATION_TOLERANCE, "starting")
    else:
        report.check(False, "starting utilization", "no floorplan database given")
    check_utilization(report, facts, 0.0, PLACED_UTILIZATION_MAX, "placed")
    check_chains(report, facts)
    check_supplies(report, facts)
    check_supply_layers(report, facts)

    text = "\n".join(report.lines) + f"\n{report.failures} failed\n"
    print(text, end="")
    if args.report:
        pathlib.Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.report).write_text(text)
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
