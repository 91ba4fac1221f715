#!/usr/bin/env python3
"""Hold a finished gusset_llr layout to the Vt mix, clock tree, output driver and supply feed goals."""

import argparse
import hashlib
import json
import os
import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[1]
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
SUFFIX_VT = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
RAILS = ("VDD", "VSS")

MEASURE_TCL = r"""
foreach lib $::env(GUSSET_LIBS) { read_liberty $lib }
read_db $::env(GUSSET_ODB)
read_sdc $::env(GUSSET_SDC)
if {$::env(GUSSET_SPEF) ne ""} {
    read_spef $::env(GUSSET_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# The goals are for the tree itself, so the SDC's OCV derates come off before arrivals are read
unset_timing_derate

set out [open $::env(GUSSET_OUT) w]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts $out "DBU $dbu"
puts $out "PS_PER_UNIT [expr {1.0 / [sta::time_sta_ui 1e-12]}]"
puts $out "CORE [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]"

# Masters with their use count
set uses [dict create]
foreach inst [$block getInsts] { dict incr uses [[$inst getMaster] getName] }
foreach master_name [dict keys $uses] {
    set master [[ord::get_db] findMaster $master_name]
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    puts $out [format "MASTER %s %s %d %d %.6f %.6f %d" $master_name [$master getType] [$master isBlock] $signals \
        [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] [dict get $uses $master_name]]
}

# Clock arrivals at register and macro clock pins
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        puts $out [format "FLOP %s %s %s %s" $name [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
}
set clocked [dict create]
foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -edge_triggered] { dict set clocked [get_full_name $cell] 1 }
}
foreach cell [all_registers -edge_triggered] {
    if {![dict exists $clocked [get_full_name $cell]]} { puts $out "UNCLOCKED [get_full_name $cell]" }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        foreach clock [get_property $pin clocks] {
            puts $out [format "MACRO %s %s %s %s" [get_name $clock] [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
        }
    }
}
close $out
"""

# Run by openroad -python, because a wire's length comes back from Tcl as a pointer string
PORTS_PY = r"""
import os
import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["GUSSET_ODB"])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def driver_of(net):
    found = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()] if net else []
    return found[0] if len(found) == 1 else None


with open(os.environ["GUSSET_OUT"], "w") as out:
    for bterm in block.getBTerms():
        if bterm.getIoType() != "OUTPUT":
            continue
        net = bterm.getNet()
        iterms = list(net.getITerms()) if net else []
        buffer = iterms[0].getInst() if len(iterms) == 1 and iterms[0].isOutputSignal() else None
        if buffer and not buffer.getMaster().getName().startswith("BUF"):
            buffer = None
        if buffer is None:
            print("PORT", bterm.getName(), "-", "-", "-", "-", "-", "-", file=out)
            continue
        input_net = buffer.findITerm("A").getNet()
        driver = driver_of(input_net)
        if driver is None:
            print("PORT", bterm.getName(), buffer.getName(), buffer.getMaster().getName(), "-", "-", "-", "-", file=out)
            continue
        (x0, y0), (x1, y1) = centre(driver), centre(buffer)
        wire = input_net.getWire()
        length = f"{wire.getLength() / dbu:.3f}" if wire else "-"
        print("PORT", bterm.getName(), buffer.getName(), buffer.getMaster().getName(), driver.getName(),
              driver.getMaster().getName(), f"{(abs(x0 - x1) + abs(y0 - y1)) / dbu:.3f}", length, file=out)
"""


# Measurement

def library_files():
    if os.environ.get("GUSSET_LIBS"):
        return os.environ["GUSSET_LIBS"].split()
    build = pathlib.Path(os.environ.get("GUSSET_BUILD", ROOT / "build" / "flow")).resolve()
    run = subprocess.run(["make", "--no-print-directory", "-C", str(FLOW_HOME), f"DESIGN_CONFIG={ROOT / 'flow' / 'config.mk'}",
                          f"WORK_HOME={build}", f"GUSSET_BUILD={build}", "print-LIB_FILES"],
                         capture_output=True, text=True)
    found = re.search(r"^LIB_FILES: (.*)$", run.stdout, re.M)
    if run.returncode != 0 or not found:
        raise MeasureError(f"the flow's LIB_FILES could not be read:\n{run.stdout}\n{run.stderr}")
    return found.group(1).split()


class MeasureError(Exception):
    pass


def present_library_files():
    libs = library_files()
    missing = [lib for lib in libs if not pathlib.Path(lib).is_file()]
    if missing:
        raise MeasureError(f"missing Liberty: {', '.join(missing)}")
    return libs


def run_openroad(odb, sdc, spef, threads, log):
    libs = present_library_files()
    with tempfile.TemporaryDirectory() as folder:
        script = pathlib.Path(folder) / "measure.tcl"
        script.write_text(MEASURE_TCL)
        out = pathlib.Path(folder) / "measured.txt"
        env = dict(os.environ, GUSSET_LIBS=" ".join(libs), GUSSET_ODB=str(pathlib.Path(odb).resolve()),
                   GUSSET_SDC=str(pathlib.Path(sdc).resolve()), GUSSET_SPEF=str(pathlib.Path(spef).resolve()) if spef else "",
                   GUSSET_OUT=str(out), FLOW_HOME=str(FLOW_HOME))
        run = subprocess.run(["openroad", "-threads", str(threads), "-no_splash", "-no_init", "-exit", str(script)],
                             env=env, capture_output=True, text=True, cwd=ROOT)
        if log:
            pathlib.Path(log).write_text(run.stdout + run.stderr)
        if run.returncode != 0 or not out.exists():
            tail = "\n".join((run.stdout + run.stderr).splitlines()[-20:])
            raise MeasureError(f"openroad failed on {odb}:\n{tail}")
        return out.read_text()


def run_ports(odb, log):
    with tempfile.TemporaryDirectory() as folder:
        script = pathlib.Path(folder) / "ports.py"
        script.write_text(PORTS_PY)
        out = pathlib.Path(folder) / "ports.txt"
        env = dict(os.environ, GUSSET_ODB=str(pathlib.Path(odb).resolve()), GUSSET_OUT=str(out))
        run = subprocess.run(["openroad", "-python", "-no_splash", "-exit", str(script)],
                             env=env, capture_output=True, text=True, cwd=ROOT)
        if log:
            pathlib.Path(log).with_suffix(".ports.log").write_text(run.stdout + run.stderr)
        if run.returncode != 0 or not out.exists():
            tail = "\n".join((run.stdout + run.stderr).splitlines()[-20:])
            raise MeasureError(f"openroad -python failed on {odb}:\n{tail}")
        return out.read_text()


def parse_ports(text):
    ports = {}
    for line in text.splitlines():
        fields = line.split()
        if len(fields) != 8 or fields[0] != "PORT":
            raise MeasureError(f"unparsed line: {line}")
        name, buffer, buffer_master, driver, master, distance, wire = (None if value == "-" else value for value in fields[1:])
        ports[name] = {"buffer": buffer, "buffer_master": buffer_master, "driver": driver, "master": master,
                       "distance_um": float(distance) if distance else None, "wire_um": float(wire) if wire else None}
    if not ports:
        raise MeasureError("no output ports in the database")
    return ports


def vt_of(master):
    found = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
    return SUFFIX_VT[found.group(1)] if found else None


def parse_measured(text):
    figures = {"cells": {"SLVT": 0, "LVT": 0, "RVT": 0, "unknown": {}}, "clocks": {}, "macros": {}, "unclocked": [], "masters": {}}
    flops = {}
    scale = None
    cell_area = macro_area = 0.0
    core = None
    for line in text.splitlines():
        if not line.strip():
            continue
        kind, *fields = line.split()
        if kind == "DBU":
            figures["dbu"] = int(fields[0])
        elif kind == "PS_PER_UNIT":
            scale = float(fields[0])
        elif kind == "CORE":
            core = [float(value) for value in fields]
        elif kind == "MASTER":
            name, use, is_block, signals, width, height, count = fields
            figures["masters"][name] = int(count)
            area = float(width) * float(height) * int(count)
            if is_block == "1":
                macro_area += area
                continue
            # Fill is left out of the area, as at placement
            if not use.startswith("CORE_SPACER"):
                cell_area += area
            if int(signals) == 0:
                continue
            vt = vt_of(name)
            if vt:
                figures["cells"][vt] += int(count)
            else:
                figures["cells"]["unknown"][name] = int(count)
        elif kind in ("FLOP", "MACRO"):
            clock, pin, *arrivals = fields
            if scale is None:
                raise MeasureError("no time unit before the arrivals")
            try:
                early, late = (float(value) * scale for value in arrivals)
            except ValueError:
                early = late = None
            # An unreached pin can read as an infinite arrival
            if early is not None and max(abs(early), abs(late)) > 1e6:
                early = late = None
            if kind == "FLOP":
                flops.setdefault(clock, {})[pin] = (early, late)
            else:
                figures["macros"][pin] = {"clock": clock, "arrival_ps": late}
        elif kind == "UNCLOCKED":
            figures["unclocked"].append(fields[0])
        else:
            raise MeasureError(f"unparsed line: {line}")

    if core is None:
        raise MeasureError("no core area in the database")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    figures["utilization_pct"] = 100.0 * (cell_area + macro_area) / core_area

    # Macros have timing checks on their clocks, so all_registers lists them too
    for clock, pins in flops.items():
        pins = {pin: value for pin, value in pins.items() if pin not in figures["macros"]}
        timed = {pin: value for pin, value in pins.items() if value[0] is not None}
        untimed = sorted(set(pins) - set(timed))
        entry = {"registers": len(pins), "untimed": untimed[:10], "untimed_count": len(untimed)}
        if timed:
            earliest = min(timed, key=lambda pin: timed[pin][0])
            latest = max(timed, key=lambda pin: timed[pin][1])
            entry |= {"min_ps": timed[earliest][0], "max_ps": timed[latest][1],
                      "mean_ps": sum(value[1] for value in timed.values()) / len(timed),
                      "skew_ps": timed[latest][1] - timed[earliest][0], "insertion_ps": timed[latest][1],
                      "earliest": earliest, "latest": latest}
        figures["clocks"][clock] = entry
    for macro in figures["macros"].values():
        mean = figures["clocks"].get(macro["clock"], {}).get("mean_ps")
        macro["offset_ps"] = macro["arrival_ps"] - mean if mean is not None and macro["arrival_ps"] is not None else None
    return figures


def feed_points(odb, config):
    run = subprocess.run([sys.executable, str(ROOT / "scripts" / "power_sources.py"), "--odb", str(odb),
                          "--config", str(config), "--format", "toml"], capture_output=True, text=True)
    if run.returncode != 0:
        raise MeasureError(f"power_sources.py failed:\n{run.stdout}\n{run.stderr}")
    points = {}
    for line in run.stdout.splitlines():
        found = re.match(r"sources\.(\w+) = \[(.*)\]$", line)
        if found:
            points[found.group(1)] = [[layer, float(x), float(y)]
                                      for layer, x, y in re.findall(r'\["(\w+)", ([-\d.]+), ([-\d.]+)\]', found.group(2))]
    return points


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_signoff_ir(report_path):
    """Drop per rail, the database and the supply sources of one sign-off run."""
    report_path = pathlib.Path(report_path)
    report = json.loads(report_path.read_text())
    found = {"report": str(report_path), "verdict": report.get("verdict"), "drop_pct": {}, "sources": {}, "notes": [],
             "databases": {path: digest for path, digest in report.get("inputs", {}).items() if path.endswith((".odb", ".def"))}}
    check = report.get("checks", {}).get("ir")
    if check is None:
        found["error"] = "the report has no ir check"
        return found
    found["status"] = check.get("status")
    found["notes"] = check.get("notes", [])
    for item in check.get("items", []):
        net = item.get("name", "").removeprefix("drop/")
        value = re.match(r"([-+\d.eE]+) %", item.get("text", ""))
        if item.get("name", "").startswith("drop/") and value:
            found["drop_pct"][net] = float(value.group(1))

    # Each rail's sources as the run gave them to the solver, in database units
    for net in RAILS:
        script = report_path.parent / "ir" / f"{net}.tcl"
        if not script.is_file():
            continue
        line = re.search(r"^set ::so::sources (.*)$", script.read_text(), re.M)
        if line:
            found["sources"][net] = [[layer, *map(int, box)] for layer, *box in
                                     re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line.group(1))]
    return found


def measure(args):
    figures = {"odb": str(args.odb), "sdc": str(args.sdc), "spef": str(args.spef) if args.spef else None, "errors": []}
    try:
        figures |= parse_measured(run_openroad(args.odb, args.sdc, args.spef, args.threads, args.log))
    except MeasureError as error:
        figures["errors"].append(str(error))
    try:
        figures["ports"] = parse_ports(run_ports(args.odb, args.log))
    except MeasureError as error:
        figures["errors"].append(str(error))
    if args.signoff_report:
        try:
            figures["feed_points"] = feed_points(args.odb, args.config)
        except MeasureError as error:
            figures["errors"].append(str(error))
        figures["odb_sha256"] = sha256(args.odb)
    return figures


# Judgement

class Table:
    def __init__(self):
        self.rows = []
        self.failures = 0

    def row(self, status, what, value, goal, detail=""):
        self.rows.append((status, what, value, goal, detail))
        if status == "FAIL":
            self.failures += 1

    def judge(self, ok, what, value, goal, detail=""):
        self.row("PASS" if ok else "FAIL", what, value, goal, detail)

    def missing(self, what, why):
        self.row("FAIL", what, "not measured", "", why)

    def text(self):
        widths = [max(len(str(row[column])) for row in self.rows) for column in range(4)]
        lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row[:4], widths)).rstrip()
                 + (f"  {row[4]}" if row[4] else "") for row in self.rows]
        return "\n".join(lines) + f"\n{self.failures} failed\n"


def number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool)


def judge_cells(table, figures, goals):
    cells = figures.get("cells")
    if not cells:
        table.missing("SLVT share", "no cell counts")
        return
    total = sum(cells.get(vt, 0) for vt in SUFFIX_VT.values()) + sum(cells.get("unknown", {}).values())
    if cells.get("unknown"):
        table.missing("SLVT share", f"cells of no known Vt: {sorted(cells['unknown'])[:5]}")
        return
    if not total:
        table.missing("SLVT share", "no standard cells")
        return
    share = 100.0 * cells["SLVT"] / total
    limit = goals["slvt_share_pct_max"]
    table.judge(share <= limit, "SLVT share", f"{share:.1f}%", f"<= {limit:g}%",
                f"SLVT {cells['SLVT']}, LVT {cells['LVT']}, RVT {cells['RVT']} of {total} cells")


def judge_utilization(table, figures, goals):
    value = figures.get("utilization_pct")
    if not number(value):
        table.missing("final utilization", "no area figures")
        return
    # The starting utilization is checked on the floorplan database at placement, so only the final figure is shown
    table.row("INFO", "final utilization", f"{value:.1f}%", f"start {goals['start_utilization_pct']:g}%",
              "cells, taps and macros over the core, fill left out")


def judge_clocks(table, figures, goals):
    clocks = figures.get("clocks") or {}
    for clock in goals["clocks"]:
        entry = clocks.get(clock)
        if not entry or not entry.get("registers"):
            table.missing(f"{clock} skew", "no register clock pins on this clock")
            table.missing(f"{clock} insertion", "no register clock pins on this clock")
            continue
        if entry.get("untimed_count") or not number(entry.get("skew_ps")) or not number(entry.get("insertion_ps")):
            why = f"{entry.get('untimed_count', 0)} of {entry['registers']} clock pins have no arrival, e.g. {entry.get('untimed', [])[:3]}"
            table.missing(f"{clock} skew", why)
            table.missing(f"{clock} insertion", why)
            continue
        skew, insertion = entry["skew_ps"], entry["insertion_ps"]
        table.judge(skew <= goals["clock_skew_ps_max"], f"{clock} skew", f"{skew:.1f} ps", f"<= {goals['clock_skew_ps_max']:g} ps",
                    f"{entry['registers']} registers, earliest {entry['min_ps']:.1f} ps, latest {entry['max_ps']:.1f} ps")
        table.judge(insertion <= goals["clock_insertion_ps_max"], f"{clock} insertion", f"{insertion:.1f} ps",
                    f"<= {goals['clock_insertion_ps_max']:g} ps", f"latest at {entry.get('latest', '?')}")

    unclocked = figures.get("unclocked")
    if unclocked is None:
        table.missing("registers on a clock", "no register list")
    else:
        table.judge(not unclocked, "registers on a clock", f"{len(unclocked)} without", "0 without", ", ".join(unclocked[:3]))

    # Macro clock pins should lead the mean flop arrival by about 40 ps. That figure has no bound,
    # so the offsets are shown and not judged. Hold at the macro inputs is timed at FF.
    macros = figures.get("macros")
    if macros is None:
        table.missing("SRAM clock offsets", "no macro clock pins read")
        return
    lead = goals["macro_clock_lead_ps"]
    for pin, macro in sorted(macros.items()):
        if not number(macro.get("offset_ps")):
            table.missing(f"{pin} offset", f"no arrival on {macro.get('clock')}")
            continue
        table.row("INFO", f"{pin} offset", f"{macro['offset_ps']:+.1f} ps", f"about -{lead:g} ps",
                  f"{macro['clock']}, arrival {macro['arrival_ps']:.1f} ps")


def strength_of(master):
    """Drive strength from an ASAP7 name: NOR2x1 1, NAND2xp5 0.5, BUFx12f 12; 0 when it has none."""
    found = re.search(r"x(\d*)(?:p(\d+))?f?_", master)
    if not found or not (found.group(1) or found.group(2)):
        return 0.0
    return float(found.group(1) or 0) + (float(f"0.{found.group(2)}") if found.group(2) else 0.0)


def judge_ports(table, figures, goals):
    ports = figures.get("ports")
    if not ports:
        table.missing("output port drivers", "no output ports read")
        return
    strong = goals["port_driver_strength_min"]
    reach = goals["port_driver_wire_um_max"]
    goal = f"x{strong:g} or <= {reach:g} um"
    for name, port in sorted(ports.items()):
        what = f"{name} last driver"
        if not port.get("buffer"):
            table.row("FAIL", what, "no port buffer", goal, "no single BUF drives the port net")
            continue
        if not port.get("driver") or not number(port.get("distance_um")):
            table.row("FAIL", what, "no driver", goal, f"nothing drives the input of {port['buffer']}")
            continue

        # The routed wire where there is one, else the distance between the two cells
        routed = number(port.get("wire_um"))
        length = port["wire_um"] if routed else port["distance_um"]
        detail = f"{port['driver']} to {port['buffer']}, {port['distance_um']:.1f} um apart"
        detail += f", {port['wire_um']:.1f} um routed" if routed else ", not routed"
        ok = strength_of(port["master"]) >= strong or length <= reach
        table.judge(ok, what, f"{port['master']} {length:.1f} um", goal, detail)


def box_holds(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def judge_ir(table, figures, goals, run):
    if run is None:
        table.missing("IR drop read-back", "no sign-off report given")
        return
    if run.get("error"):
        table.missing("IR drop read-back", f"{run['report']}: {run['error']}")
        return

    # The run must be on this database
    digest = figures.get("odb_sha256")
    ours = [path for path, value in run["databases"].items() if value == digest]
    table.judge(bool(digest) and bool(ours), "sign-off run on this database", "yes" if ours else "no", "same sha256",
                f"report inputs {sorted(run['databases'])}")

    points = figures.get("feed_points") or {}
    dbu = figures.get("dbu")
    for net in RAILS:
        expected = points.get(net)
        given = run["sources"].get(net)
        if not expected or not number(dbu):
            table.missing(f"{net} sources are the bump points", "no feed points of the database")
        elif not given:
            table.missing(f"{net} sources are the bump points", "the run gave the solver no power.sources (fed at pins?)")
        else:
            # The solver may stretch a source along its strap, so each point must lie in exactly one
            # source box of its layer and each box must hold exactly one point.
            holders = [[index for index, (layer, *box) in enumerate(given)
                        if layer == point[0] and box_holds(box, round(point[1] * dbu), round(point[2] * dbu))]
                       for point in expected]
            unmatched = [point for point, found in zip(expected, holders) if len(found) != 1]
            used = sorted(index for found in holders if len(found) == 1 for index in found)
            spare = len(given) - len(set(used))
            ok = not unmatched and spare == 0 and len(used) == len(set(used))
            table.judge(ok, f"{net} sources are the bump points", f"{len(given)} sources", f"{len(expected)} points",
                        f"{len(unmatched)} points unmatched {unmatched[:3]}, {spare} sources on no point" if not ok else "")

        drop = run["drop_pct"].get(net)
        if not number(drop):
            table.missing(f"{net} IR drop", f"no drop/{net} item in the ir check")
        else:
            # Sign-off's ir check judges the drop against the specification's limit; here it is only read back
            table.row("INFO", f"{net} IR drop", f"{drop:.2f}%", "sign-off ir", f"ir check {run.get('status')}")


def judge(figures, goals, run):
    table = Table()
    for error in figures.get("errors", []):
        table.row("FAIL", "measurement", "error", "", error.replace("\n", " | ")[:400])
    judge_cells(table, figures, goals)
    judge_utilization(table, figures, goals)
    judge_clocks(table, figures, goals)
    judge_ports(table, figures, goals)
    judge_ir(table, figures, goals, run)
    return table


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database with a clock tree")
    source.add_argument("--figures", help="recorded figures as JSON, in place of a measurement")
    parser.add_argument("--spef", help="parasitics of the database; without it, placement estimates")
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "func.sdc"))
    parser.add_argument("--config", default=str(ROOT / "flow" / "config.mk"), help="bump settings")
    parser.add_argument("--signoff-report", help="report.json of a full sign-off run")
    parser.add_argument("--goals", default=str(ROOT / "scripts" / "layout_goals.json"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--log", help="keep the openroad log here")
    parser.add_argument("--save-figures", help="write the measured figures as JSON")
    parser.add_argument("--report", help="write the table here too")
    args = parser.parse_args()

    goals = json.loads(pathlib.Path(args.goals).read_text())
    if args.figures:
        figures = json.loads(pathlib.Path(args.figures).read_text())
    else:
        figures = measure(args)
    if args.save_figures:
        pathlib.Path(args.save_figures).write_text(json.dumps(figures, indent=1) + "\n")

    run = None
    if args.signoff_report:
        try:
            run = read_signoff_ir(args.signoff_report)
        except (OSError, ValueError) as error:
            run = {"report": args.signoff_report, "error": str(error)}
    elif "signoff_ir" in figures:
        run = figures["signoff_ir"]

    table = judge(figures, goals, run)
    text = table.text()
    print(text, end="")
    if args.report:
        pathlib.Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.report).write_text(text)
    return 1 if table.failures else 0


if __name__ == "__main__":
    sys.exit(main())
