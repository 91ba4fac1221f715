#!/usr/bin/env python3
"""Clock path of chosen sinks, stage by stage, and the clock wiring by layer."""

import argparse
import difflib
import json
import os
import pathlib
import re
import subprocess
import sys
import tempfile

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import check_layout  # noqa: E402
from check_layout import MeasureError  # noqa: E402

ROOT = check_layout.ROOT

LEVELS_TCL = r"""
proc fail {message} { error "CLOCK_LEVELS: $message" }

foreach lib $::env(GUSSET_LIBS) { read_liberty $lib }
read_db $::env(GUSSET_ODB)
read_sdc $::env(GUSSET_SDC)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Parasitics
if {$::env(GUSSET_SPEF) ne ""} {
    read_spef $::env(GUSSET_SPEF)
} else {
    source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
    set layers $::env(GUSSET_CLOCK_LAYERS)
    foreach layer $layers {
        if {[$tech findLayer $layer] eq "NULL"} { fail "no layer $layer in the technology" }
    }
    if {[llength $layers] == 1} {
        set_wire_rc -clock -layer $layers
    } elseif {[llength $layers] > 1} {
        set_wire_rc -clock -layers $layers
    }
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# The tree itself is measured, as the layout check does, so the SDC's OCV derates come off
unset_timing_derate

set out [open $::env(GUSSET_OUT) w]
proc emit {args} { puts $::out [join $args "\t"] }

emit DBU $dbu
emit PS_PER_UNIT [expr {1.0 / [sta::time_sta_ui 1e-12]}]
set scene [sta::cmd_scene]

set clock [get_clocks -quiet $::env(GUSSET_CLOCK)]
if {$clock eq ""} { fail "no clock $::env(GUSSET_CLOCK) in $::env(GUSSET_SDC)" }
set port_name [get_full_name [get_property $clock sources]]
set port [$block findBTerm $port_name]
if {$port eq "NULL"} { fail "clock $::env(GUSSET_CLOCK) has no port source ($port_name)" }
set port_net [$port getNet]
if {$port_net eq "NULL"} { fail "port $port_name is open" }

proc is_macro {master} { return [[[ord::get_db] findMaster $master] isBlock] }

proc sta_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { fail "timer has no pin $name" }
    return $pin
}

proc arrival {pin edge} { return [get_property $pin arrival_max_$edge] }
proc slew {pin edge} { return [get_property $pin slew_max_$edge] }

proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Clock cells that a tree path passes: input and output pin, and whether the cell inverts
proc tree_cell {inst} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        return [list [$inst findITerm CLK] [$inst findITerm GCLK] 0]
    }
    if {[string match BUF* $master] || [string match INV* $master]} {
        return [list [$inst findITerm A] [$inst findITerm Y] [string match INV* $master]]
    }
    return ""
}

# Wire length of a net per layer from its routed wire. Each path restarts the running point;
# a junction path begins with the junction's own point, and a via keeps the point. One decoder
# serves every net, because a decoder deleted from Tcl leaves its command behind, and a new
# one at the same address then frees the live object (heap corruption in openroad).
set ::decoder [odb::dbWireDecoder]
proc wire_lengths {wire} {
    set lengths [dict create]
    set vias 0
    set decoder $::decoder
    $decoder begin $wire
    set layer ""
    set last ""
    while {1} {
        set code [$decoder next]
        if {$code == $odb::dbWireDecoder_END_DECODE} break
        if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$last ne ""} {
                dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        } elseif {$code in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            incr vias
            set layer [[$decoder getLayer] getName]
        }
    }
    return [list $lengths $vias]
}

# Wire length of a net per layer from its global-route guides. A guide covers whole gcells and
# the wire runs between the centres of its end gcells, so one pitch comes off its long side.
proc guide_lengths {net} {
    set lengths [dict create]
    foreach guide [$net getGuides] {
        if {[$guide isJumper]} continue
        set box [$guide getBox]
        set span [expr {max([$box xMax] - [$box xMin] - $::gcell_x, [$box yMax] - [$box yMin] - $::gcell_y, 0)}]
        dict incr lengths [[$guide getLayer] getName] $span
    }
    return $lengths
}

proc half_perimeter {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getBBox]] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            lassign [centre [$bpin getBBox]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} { return 0.0 }
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Length of a net in um: routed if it has a wire, else half-perimeter
proc net_length {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set total 0
        dict for {layer length} [lindex [wire_lengths $wire] 0] { incr total $length }
        return [list [expr {$total / double($::dbu)}] routed]
    }
    return [list [half_perimeter $net] hpwl]
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr count } }
    return $count
}

set grid [$block getGCellGrid]
set ::gcell_x 0
set ::gcell_y 0
if {$grid ne "NULL"} {
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    if {[llength $xs] > 1} { set ::gcell_x [expr {[lindex $xs 1] - [lindex $xs 0]}] }
    if {[llength $ys] > 1} { set ::gcell_y [expr {[lindex $ys 1] - [lindex $ys 0]}] }
}
emit GCELL $::gcell_x $::gcell_y

# Arrivals at every register clock pin of the clock. The SRAMs are taken from the database,
# because the register search gives only one clock pin of each dual-port macro.
proc emit_arrival {pin master macro} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    emit REGISTER [get_full_name $pin] $master $macro $early $late
    if {![string is double -strict $late] || abs($late) > 1e6} return
    if {$macro} {
        dict lappend ::srams $master [list [get_full_name $pin] $late]
    } else {
        lappend ::flops [list [get_full_name $pin] $late]
    }
}

set flops {}
set srams [dict create]
foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![is_macro $master]} { emit_arrival $pin $master 0 }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {![string match -nocase *clk [[$iterm getMTerm] getName]]} continue
        set pin [sta_pin $iterm]
        foreach pin_clock [get_property $pin clocks] {
            if {[get_name $pin_clock] eq [get_name $clock]} { emit_arrival $pin [[$inst getMaster] getName] 1 }
        }
    }
}

# Sinks: named pins or instances, or the earliest and latest registers and the latest clock
# pin of each SRAM kind
set sinks {}
set pick $::env(GUSSET_PICK)
if {$pick > 0} {
    if {![llength $flops]} { fail "no register of $::env(GUSSET_CLOCK) has an arrival" }
    set sorted [lsort -real -index 1 $flops]
    set count [llength $sorted]
    set chosen [lrange $sorted 0 [expr {min($pick, $count) - 1}]]
    foreach entry [lrange $sorted [expr {max($pick, $count - $pick)}] end] { lappend chosen $entry }
    foreach entry $chosen { lappend sinks [lindex $entry 0] }
    foreach master [lsort [dict keys $srams]] {
        lappend sinks [lindex [lsort -real -decreasing -index 1 [dict get $srams $master]] 0 0]
    }
}
foreach name $::env(GUSSET_SINKS) { lappend sinks $name }
if {![llength $sinks]} { fail "no sink given" }

# Sinks are looked up through the timer, which takes names with or without the database's
# escapes before brackets
proc sink_iterm {name} {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL"} {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && $iterm ne ""} { return $iterm }
    }
    set found_inst [sta::find_instance $name]
    if {$found_inst eq "NULL"} { fail "sink $name not found" }
    set inst [sta::sta_to_db_inst $found_inst]
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [string match -nocase *clk [[$iterm getMTerm] getName]]} { lappend found $iterm }
    }
    if {[llength $found] != 1} { fail "instance $name has [llength $found] clock pins, name the pin" }
    return [lindex $found 0]
}

proc instance_name {pin} {
    set name [get_full_name $pin]
    return [string range $name 0 [expr {[string last / $name] - 1}]]
}

proc net_name {net} { return [get_full_name [sta::find_net [$net getName]]] }

# Each sink's path, traced back from its pin to the port
set index 0
foreach name $sinks {
    set sink [sink_iterm $name]
    set sink_name [get_full_name [sta_pin $sink]]
    set stages {}
    set pin_iterm $sink
    set edge rise
    while {1} {
        set net [$pin_iterm getNet]
        if {$net eq "NULL"} { fail "[[$pin_iterm getInst] getName]/[[$pin_iterm getMTerm] getName] is open" }
        set drivers {}
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { lappend drivers $iterm } }
        if {![llength $drivers]} {
            if {$net ne $port_net} { fail "net [net_name $net] on the path of $sink_name has no driver" }
            set stages [linsert $stages 0 [list port $net $edge]]
            break
        }
        if {[llength $drivers] > 1} { fail "net [net_name $net] has [llength $drivers] drivers" }
        set inst [[lindex $drivers 0] getInst]
        set cell [tree_cell $inst]
        if {$cell eq ""} {
            fail "the clock path of $sink_name passes [$inst getName] ([[$inst getMaster] getName]), not a buffer, inverter or clock gate"
        }
        lassign $cell input output inverts
        set input_edge [expr {$inverts ? ($edge eq "rise" ? "fall" : "rise") : $edge}]
        set stages [linsert $stages 0 [list $inst $net $edge $input $output $input_edge]]
        set pin_iterm $input
        set edge $input_edge
        if {[llength $stages] > 64} { fail "the clock path of $sink_name does not reach the port" }
    }

    set sink_pin [sta_pin $sink]
    emit SINK $index $sink_name [[[$sink getInst] getMaster] getName] [is_macro [[[$sink getInst] getMaster] getName]] \
        [arrival $sink_pin rise] [slew $sink_pin rise]
    set level 0
    foreach stage $stages {
        if {[lindex $stage 0] eq "port"} {
            lassign $stage kind net out_edge
            set out_pin [sta::find_pin $port_name]
            lassign [centre [[lindex [$port getBPins] 0] getBBox]] x y
            set head [list $port_name port $x $y - - 0 0 $port_name]
        } else {
            lassign $stage inst net out_edge input output input_edge
            set in_pin [sta_pin $input]
            set out_pin [sta_pin $output]
            lassign [centre [$inst getBBox]] x y
            set head [list [instance_name $out_pin] [[$inst getMaster] getName] $x $y [get_full_name $in_pin] $input_edge \
                [arrival $in_pin $input_edge] [slew $in_pin $input_edge] [get_full_name $out_pin]]
        }
        lassign [net_length $net] length length_kind
        emit STAGE $index $level {*}$head $out_edge [arrival $out_pin $out_edge] [slew $out_pin $out_edge] [net_name $net] \
            [load_count $net] $length $length_kind [sta::Net_capacitance [sta::find_net [$net getName]] $::scene max] \
            [sta::Net_wire_capacitance [sta::find_net [$net getName]] $::scene max]
        incr level
    }
    incr index
}

# Clock nets, from the port through buffers, inverters and clock gates. A buffer that drives
# nothing is one of the tree builder's dummy loads and is counted apart.
set queue [list $port_net]
set seen [dict create [$port_net getName] 1]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set tree 0
    set sink_loads 0
    set dummies 0
    set other 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [tree_cell $inst]
        if {$cell ne "" && [lindex $cell 0] eq $iterm} {
            set next [[lindex $cell 1] getNet]
            if {$next eq "NULL" || ![load_count $next]} {
                incr dummies
                continue
            }
            incr tree
            if {![dict exists $seen [$next getName]]} {
                dict set seen [$next getName] 1
                lappend queue $next
            }
        } elseif {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getSigType] eq "CLOCK"
                  || [string match -nocase *clk [[$iterm getMTerm] getName]]} {
            incr sink_loads
        } else {
            incr other
        }
    }
    set wire [$net getWire]
    set layers {}
    set vias 0
    set guides [llength [$net getGuides]]
    if {$wire ne "NULL"} {
        lassign [wire_lengths $wire] lengths vias
        set source wire
    } elseif {$guides} {
        set lengths [guide_lengths $net]
        set source guide
    } else {
        set lengths {}
        set source none
    }
    dict for {layer length} $lengths { lappend layers "$layer=$length" }
    emit NET [net_name $net] $tree $sink_loads $dummies $other [half_perimeter $net] $source [join $layers ,] $vias $guides
}

emit END
close $out
"""

LAYER_ORDER = [f"M{number}" for number in range(1, 10)]


# Measurement

def clock_layers(text):
    if text == "platform":
        return []
    layers = [layer for layer in re.split(r"[,\s]+", text) if layer]
    bad = [layer for layer in layers if not re.fullmatch(r"M\d", layer)]
    if not layers or bad:
        raise MeasureError(f"--clock-rc takes 'platform' or routing layers such as M5 or M5,M6, not {text!r}")
    return layers


def sdc_beside(odb):
    sdc = pathlib.Path(odb).with_suffix(".sdc")
    if not sdc.is_file():
        raise MeasureError(f"no SDC beside {odb} ({sdc}); give --sdc")
    return sdc


def need_file(path, what):
    if not pathlib.Path(path).is_file():
        raise MeasureError(f"{what} not found: {path}")


def run_openroad(setup, sinks, pick, clock, threads, log):
    for key in ("odb", "sdc", "spef"):
        if setup[key]:
            need_file(setup[key], {"odb": "database", "sdc": "SDC", "spef": "SPEF"}[key])
    libs = check_layout.present_library_files()
    with tempfile.TemporaryDirectory() as folder:
        script = pathlib.Path(folder) / "levels.tcl"
        script.write_text(LEVELS_TCL)
        out = pathlib.Path(folder) / "levels.txt"
        env = dict(os.environ, GUSSET_LIBS=" ".join(libs), GUSSET_ODB=str(pathlib.Path(setup["odb"]).resolve()),
                   GUSSET_SDC=str(pathlib.Path(setup["sdc"]).resolve()),
                   GUSSET_SPEF=str(pathlib.Path(setup["spef"]).resolve()) if setup["spef"] else "",
                   GUSSET_CLOCK_LAYERS=" ".join(setup["clock_layers"] or []), GUSSET_CLOCK=clock,
                   GUSSET_SINKS=" ".join("{" + sink + "}" for sink in sinks), GUSSET_PICK=str(pick),
                   GUSSET_OUT=str(out), FLOW_HOME=str(check_layout.FLOW_HOME))
        run = subprocess.run(["openroad", "-threads", str(threads), "-no_splash", "-no_init", "-exit", str(script)],
                             env=env, capture_output=True, text=True, cwd=ROOT)
        output = run.stdout + run.stderr
        if log:
            pathlib.Path(log).parent.mkdir(parents=True, exist_ok=True)
            pathlib.Path(log).write_text(output)
        own = re.findall(r"CLOCK_LEVELS: (.*)", output)
        if own:
            raise MeasureError(f"{setup['odb']}: {own[0]}")
        if run.returncode != 0 or not out.exists():
            lines = [line for line in output.splitlines() if not line.startswith("[WARNING")]
            tail = "\n".join(lines[-20:])
            raise MeasureError(f"openroad failed on {setup['odb']} (exit {run.returncode}):\n{tail}")
        errors = [line for line in output.splitlines() if re.match(r"\[ERROR|Error:", line)]
        if errors:
            raise MeasureError(f"openroad reported errors on {setup['odb']}:\n" + "\n".join(errors[:10]))
        return out.read_text()


def timing(value, scale, what):
    number = float(value) * scale
    if abs(number) > 1e6:
        raise MeasureError(f"no arrival or slew at {what}")
    return number


def parse_levels(text):
    found = {"registers": [], "sinks": [], "nets": [], "gcell_um": None}
    scale = dbu = None
    ended = False
    for number, line in enumerate(text.splitlines(), 1):
        if not line.strip():
            continue
        kind, *fields = line.split("\t")
        try:
            if kind == "DBU":
                (dbu,) = map(int, fields)
            elif kind == "PS_PER_UNIT":
                (scale,) = map(float, fields)
            elif kind == "GCELL":
                pitch = [int(value) / dbu for value in fields]
                found["gcell_um"] = pitch if all(pitch) and len(pitch) == 2 else None
            elif kind == "REGISTER":
                pin, master, macro, early, late = fields
                try:
                    early, late = float(early) * scale, float(late) * scale
                except ValueError:
                    early = late = None
                if early is not None and max(abs(early), abs(late)) > 1e6:
                    early = late = None
                found["registers"].append({"pin": pin, "master": master, "macro": macro == "1",
                                           "early_ps": early, "late_ps": late})
            elif kind == "SINK":
                index, pin, master, macro, arrival, slew = fields
                if int(index) != len(found["sinks"]):
                    raise ValueError("sink out of order")
                found["sinks"].append({"pin": pin, "master": master, "macro": macro == "1",
                                       "arrival_ps": timing(arrival, scale, pin), "slew_ps": timing(slew, scale, pin),
                                       "stages": []})
            elif kind == "STAGE":
                (index, level, name, master, x, y, in_pin, in_edge, in_arrival, in_slew, out_pin, out_edge, out_arrival,
                 out_slew, net, loads, length, length_kind, cap, wire_cap) = fields
                stages = found["sinks"][int(index)]["stages"]
                if int(level) != len(stages):
                    raise ValueError("stage out of order")
                port = master == "port"
                stages.append({"instance": name, "master": master, "x_um": float(x), "y_um": float(y),
                               "in_pin": None if port else in_pin, "in_edge": None if port else in_edge,
                               "in_ps": None if port else timing(in_arrival, scale, in_pin),
                               "in_slew_ps": None if port else timing(in_slew, scale, in_pin),
                               "out_pin": out_pin, "out_edge": out_edge, "out_ps": timing(out_arrival, scale, out_pin),
                               "out_slew_ps": timing(out_slew, scale, out_pin), "net": net, "loads": int(loads),
                               "net_um": float(length), "net_length": length_kind, "load_ff": float(cap) * 1e15,
                               "wire_ff": float(wire_cap) * 1e15})
            elif kind == "NET":
                name, tree, sinks, dummies, other, hpwl, source, layers, vias, guides = fields
                lengths = {}
                for item in filter(None, layers.split(",")):
                    layer, value = item.split("=")
                    lengths[layer] = int(value) / dbu
                found["nets"].append({"net": name, "tree_loads": int(tree), "sink_loads": int(sinks),
                                      "dummy_loads": int(dummies), "other_loads": int(other), "hpwl_um": float(hpwl),
                                      "source": source, "layers_um": lengths, "vias": int(vias), "guides": int(guides)})
            elif kind == "END":
                ended = True
            else:
                raise ValueError("unknown record")
        except (ValueError, IndexError, TypeError) as error:
            raise MeasureError(f"unparsed line {number} ({error}): {line[:200]}") from None
    if not ended:
        raise MeasureError("the measurement ends early (no END record)")
    if not found["sinks"]:
        raise MeasureError("no sink traced")

    for sink in found["sinks"]:
        stages = sink["stages"]
        if not stages or stages[0]["master"] != "port":
            raise MeasureError(f"the path of {sink['pin']} does not start at the port")
        for stage, following in zip(stages, stages[1:] + [None]):
            stage["cell_ps"] = None if stage["in_ps"] is None else stage["out_ps"] - stage["in_ps"]
            reached = sink["arrival_ps"] if following is None else following["in_ps"]
            stage["wire_ps"] = reached - stage["out_ps"]
    return found


def measure(setup, sinks, pick, clock, threads, log):
    found = parse_levels(run_openroad(setup, sinks, pick, clock, threads, log))
    found |= {key: str(value) if isinstance(value, pathlib.Path) else value for key, value in setup.items()}
    found["clock"] = clock
    return found


# Figures

def register_summary(found):
    flops = [entry for entry in found["registers"] if not entry["macro"]]
    timed = [entry for entry in flops if entry["late_ps"] is not None]
    srams = [entry["late_ps"] for entry in found["registers"] if entry["macro"] and entry["late_ps"] is not None]
    summary = {"registers": len(flops), "untimed": len(flops) - len(timed),
               "srams": sum(entry["macro"] for entry in found["registers"]),
               "sram_range_ps": [min(srams), max(srams)] if srams else None}
    if timed:
        earliest = min(timed, key=lambda entry: entry["early_ps"])
        latest = max(timed, key=lambda entry: entry["late_ps"])
        summary |= {"earliest": earliest["pin"], "earliest_ps": earliest["early_ps"], "latest": latest["pin"],
                    "insertion_ps": latest["late_ps"], "skew_ps": latest["late_ps"] - earliest["early_ps"],
                    "mean_ps": sum(entry["late_ps"] for entry in timed) / len(timed)}
    return summary


def sink_roles(found):
    timed = sorted((entry for entry in found["registers"] if not entry["macro"] and entry["late_ps"] is not None),
                   key=lambda entry: entry["late_ps"])
    rank = {entry["pin"]: index for index, entry in enumerate(timed)}
    roles = {}
    for sink in found["sinks"]:
        if sink["macro"]:
            roles[sink["pin"]] = "SRAM"
        elif sink["pin"] in rank:
            index = rank[sink["pin"]]
            roles[sink["pin"]] = (f"register {index + 1} of {len(timed)} by late arrival" if index < len(timed) / 2
                                  else f"register {len(timed) - index} from the latest")
        else:
            roles[sink["pin"]] = "not a register of the clock"
    return roles


def net_class(net):
    if net["tree_loads"] and not net["sink_loads"]:
        return "upper"
    if net["sink_loads"] and not net["tree_loads"]:
        return "leaf"
    if net["sink_loads"]:
        return "mixed"
    return "other"


def wiring(found):
    """Clock wire length by layer and class, from routed wires or else from guides."""
    nets = found["nets"]
    with_wire = [net for net in nets if net["source"] == "wire"]
    with_guides = [net for net in nets if net["guides"]]
    source = "wire" if with_wire else "guide" if with_guides else None
    table = {"source": source, "nets": len(nets), "classes": {}, "missing": []}
    for net in nets:
        entry = table["classes"].setdefault(net_class(net), {"nets": 0, "layers_um": {}, "hpwl_um": 0.0, "vias": 0})
        entry["nets"] += 1
        entry["hpwl_um"] += net["hpwl_um"]
        if source is None:
            continue
        if (source == "wire" and net["source"] != "wire") or (source == "guide" and not net["guides"]):
            table["missing"].append(net["net"])
            continue
        entry["vias"] += net["vias"]
        for layer, length in net["layers_um"].items():
            entry["layers_um"][layer] = entry["layers_um"].get(layer, 0.0) + length
    every = {"nets": len(nets), "layers_um": {}, "hpwl_um": 0.0, "vias": 0}
    for entry in table["classes"].values():
        every["hpwl_um"] += entry["hpwl_um"]
        every["vias"] += entry["vias"]
        for layer, length in entry["layers_um"].items():
            every["layers_um"][layer] = every["layers_um"].get(layer, 0.0) + length
    table["classes"]["all"] = every
    return table


# Text

def columns(rows, right=()):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    lines = []
    for row in rows:
        cells = [str(cell).rjust(width) if column in right else str(cell).ljust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
    return lines


def ps(value):
    return "" if value is None else f"{value:.1f}"


def signed(value):
    return "" if value is None else f"{value:+.1f}"


def describe(found):
    if found.get("spef"):
        return f"SPEF {found['spef']}"
    layers = found.get("clock_layers")
    rc = "setRC.tcl clock wires (platform)" if not layers else f"setRC.tcl, clock wires as {' '.join(layers)}"
    return f"placement estimates, {rc}"


def stage_rows(sink):
    rows = [["lvl", "instance", "master", "x um", "y um", "in ps", "out ps", "cell ps", "wire ps", "net um", "loads",
             "load fF", "wire fF", "out slew"]]
    for level, stage in enumerate(sink["stages"]):
        rows.append([level, stage["instance"], stage["master"], f"{stage['x_um']:.1f}", f"{stage['y_um']:.1f}",
                     ps(stage["in_ps"]), ps(stage["out_ps"]), ps(stage["cell_ps"]), ps(stage["wire_ps"]),
                     f"{stage['net_um']:.1f}{'' if stage['net_length'] == 'routed' else ' h'}", stage["loads"],
                     f"{stage['load_ff']:.1f}", f"{stage['wire_ff']:.1f}", ps(stage["out_slew_ps"])])
    rows.append(["", sink["pin"], sink["master"], "", "", ps(sink["arrival_ps"]), "", "", "", "", "", "", "", ps(sink["slew_ps"])])
    return rows


def totals(sink):
    cells = sum(stage["cell_ps"] or 0.0 for stage in sink["stages"])
    wires = sum(stage["wire_ps"] for stage in sink["stages"])
    return cells, wires


def wiring_lines(found):
    table = wiring(found)
    lines = []
    if table["source"] is None:
        lines.append("Clock wire length by layer: not available, the database holds neither routed wires nor "
                     "global-route guides on its clock nets.")
    else:
        what = "routed wires (dbWire)" if table["source"] == "wire" else "global-route guides (dbGuide, one gcell off each guide's long side)"
        lines.append(f"Clock wire length by layer (um), from {what}:")
        layers = sorted({layer for entry in table["classes"].values() for layer in entry["layers_um"]},
                        key=lambda layer: (LAYER_ORDER.index(layer) if layer in LAYER_ORDER else 99, layer))
        order = [name for name in ("all", "upper", "mixed", "leaf", "other") if name in table["classes"]]
        rows = [["layer", *order]]
        for layer in layers:
            rows.append([layer, *(f"{table['classes'][name]['layers_um'].get(layer, 0.0):.1f}" for name in order)])
        rows.append(["total", *(f"{sum(table['classes'][name]['layers_um'].values()):.1f}" for name in order)])
        if table["source"] == "wire":
            rows.append(["vias", *(table["classes"][name]["vias"] for name in order)])
        rows.append(["half-perimeter", *(f"{table['classes'][name]['hpwl_um']:.1f}" for name in order)])
        rows.append(["nets", *(table["classes"][name]["nets"] for name in order)])
        lines += columns(rows, right=set(range(1, len(order) + 1)))
        if table["missing"]:
            lines.append(f"{len(table['missing'])} clock nets have no {table['source']} and are left out of the lengths: "
                         + ", ".join(table["missing"][:5]))
    if table["source"] is None:
        classes = table["classes"]
        lines.append("Half-perimeter of the clock nets (um): " + ", ".join(
            f"{name} {classes[name]['hpwl_um']:.1f} ({classes[name]['nets']} nets)"
            for name in ("all", "upper", "mixed", "leaf", "other") if name in classes))
    lines.append("Classes: upper nets drive tree buffers or clock gates only, leaf nets registers or SRAM clock pins "
                 "only, mixed nets both; dummy loads of the tree builder are not counted as tree buffers.")
    return lines


def result_text(found):
    summary = register_summary(found)
    lines = [f"{found['clock']} clock levels: {found['label']}", f"database   {found['odb']}", f"SDC        {found['sdc']}",
             f"parasitics {describe(found)}", "slow corner libraries, derates off, clocks propagated, late rise arrivals",
             "The port's wire delay includes the driving cell that the SDC sets on it. Net lengths marked h are "
             "half-perimeters, the others routed.", ""]
    if "insertion_ps" in summary:
        lines.append(f"{summary['registers']} registers: insertion {summary['insertion_ps']:.1f} ps at {summary['latest']}, "
                     f"skew {summary['skew_ps']:.1f} ps (earliest {summary['earliest_ps']:.1f} ps at {summary['earliest']}), "
                     f"mean {summary['mean_ps']:.1f} ps")
    if summary["sram_range_ps"]:
        lines.append(f"{summary['srams']} SRAM clock pins: late arrival {summary['sram_range_ps'][0]:.1f} to "
                     f"{summary['sram_range_ps'][1]:.1f} ps")
    if summary["untimed"]:
        lines.append(f"{summary['untimed']} of {summary['registers']} register clock pins have no arrival")
    roles = sink_roles(found)
    for index, sink in enumerate(found["sinks"]):
        cells, wires = totals(sink)
        lines += ["", f"Sink {index + 1}: {sink['pin']} ({sink['master']}, {roles[sink['pin']]})"]
        lines += columns(stage_rows(sink), right={0, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13})
        lines.append(f"cells {cells:.1f} ps, wires {wires:.1f} ps, arrival {sink['arrival_ps']:.1f} ps, "
                     f"{len(sink['stages']) - 1} cells from the port")
    lines += ["", *wiring_lines(found)]
    return "\n".join(lines) + "\n"


def pair_stages(left, right):
    names_left = [stage["instance"] for stage in left]
    names_right = [stage["instance"] for stage in right]
    pairs = []
    matcher = difflib.SequenceMatcher(a=names_left, b=names_right, autojunk=False)
    for tag, left_start, left_end, right_start, right_end in matcher.get_opcodes():
        if tag == "equal":
            pairs += list(zip(left[left_start:left_end], right[right_start:right_end]))
        else:
            pairs += [(stage, None) for stage in left[left_start:left_end]]
            pairs += [(None, stage) for stage in right[right_start:right_end]]
    return pairs


def difference(left, right, key):
    if left is None or right is None or left[key] is None or right[key] is None:
        return None
    return right[key] - left[key]


def comparison_text(left, right):
    lines = [f"{left['clock']} clock levels compared: {left['label']} (L) against {right['label']} (R), R - L", ""]
    rows = [["", "registers", "insertion ps", "skew ps", "mean ps"]]
    for tag, found in (("L", left), ("R", right)):
        summary = register_summary(found)
        rows.append([tag, summary["registers"], ps(summary.get("insertion_ps")), ps(summary.get("skew_ps")),
                     ps(summary.get("mean_ps"))])
    lines += columns(rows, right={1, 2, 3, 4})

    by_pin = {sink["pin"]: sink for sink in left["sinks"]}
    summary_rows = [["sink", "L ps", "R ps", "diff", "cells L", "cells R", "diff", "wires L", "wires R", "diff"]]
    for index, sink in enumerate(right["sinks"]):
        other = by_pin.get(sink["pin"])
        if other is None:
            raise MeasureError(f"sink {sink['pin']} was not traced in {left['label']}")
        lines += ["", f"Sink {index + 1}: {sink['pin']} ({sink['master']})"]
        rows = [["lvl", "instance", "master", "out L", "out R", "cell L", "cell R", "diff", "wire L", "wire R", "diff",
                 "um L", "um R", "fF L", "fF R", "wire fF L", "wire fF R", "slew L", "slew R"]]
        level = 0
        for one, two in pair_stages(other["stages"], sink["stages"]):
            stage = two or one
            master = stage["master"] if not (one and two) or one["master"] == two["master"] else f"{one['master']} > {two['master']}"
            rows.append([level, stage["instance"] + ("" if one and two else " (L only)" if one else " (R only)"), master,
                         ps(one and one["out_ps"]), ps(two and two["out_ps"]),
                         ps(one and one["cell_ps"]), ps(two and two["cell_ps"]), signed(difference(one, two, "cell_ps")),
                         ps(one and one["wire_ps"]), ps(two and two["wire_ps"]), signed(difference(one, two, "wire_ps")),
                         "" if one is None else f"{one['net_um']:.1f}{'' if one['net_length'] == 'routed' else ' h'}",
                         "" if two is None else f"{two['net_um']:.1f}{'' if two['net_length'] == 'routed' else ' h'}",
                         "" if one is None else f"{one['load_ff']:.1f}", "" if two is None else f"{two['load_ff']:.1f}",
                         "" if one is None else f"{one['wire_ff']:.1f}", "" if two is None else f"{two['wire_ff']:.1f}",
                         ps(one and one["out_slew_ps"]), ps(two and two["out_slew_ps"])])
            level += 1
        rows.append(["", "sink arrival", "", ps(other["arrival_ps"]), ps(sink["arrival_ps"]), "", "", "", "", "", "",
                     "", "", "", "", "", "", ps(other["slew_ps"]), ps(sink["slew_ps"])])
        lines += columns(rows, right=set(range(3, 19)) | {0})
        cells_left, wires_left = totals(other)
        cells_right, wires_right = totals(sink)
        summary_rows.append([sink["pin"], ps(other["arrival_ps"]), ps(sink["arrival_ps"]),
                             signed(sink["arrival_ps"] - other["arrival_ps"]), ps(cells_left), ps(cells_right),
                             signed(cells_right - cells_left), ps(wires_left), ps(wires_right), signed(wires_right - wires_left)])
    lines += ["", "Per sink (ps):", *columns(summary_rows, right=set(range(1, 10)))]

    tables = {"L": wiring(left), "R": wiring(right)}
    if any(table["source"] for table in tables.values()):
        layers = sorted({layer for table in tables.values() for layer in table["classes"]["all"]["layers_um"]},
                        key=lambda layer: (LAYER_ORDER.index(layer) if layer in LAYER_ORDER else 99, layer))
        rows = [["layer", "all L", "all R", "upper L", "upper R"]]

        def length(tag, name, layer):
            table = tables[tag]
            if table["source"] is None:
                return "none"
            return f"{table['classes'].get(name, {}).get('layers_um', {}).get(layer, 0.0):.1f}"

        for layer in layers:
            rows.append([layer, length("L", "all", layer), length("R", "all", layer), length("L", "upper", layer),
                         length("R", "upper", layer)])
        rows.append(["half-perimeter", *(f"{tables[tag]['classes'].get(name, {}).get('hpwl_um', 0.0):.1f}"
                                         for name in ("all", "upper") for tag in ("L", "R"))])
        lines += ["", f"Clock wire length by layer (um), L from {tables['L']['source'] or 'nothing'}, "
                      f"R from {tables['R']['source'] or 'nothing'} ('none': neither wires nor guides):",
                  *columns(rows, right={1, 2, 3, 4})]
    return "\n".join(lines) + "\n"


# Command line

def setup_of(odb, sdc, spef, clock_rc, label):
    if bool(spef) == bool(clock_rc):
        raise MeasureError(f"{odb}: give exactly one of a SPEF or a clock wire RC (platform, or layers such as M5)")
    setup = {"odb": str(odb), "sdc": str(sdc or sdc_beside(odb)), "spef": str(spef) if spef else None,
             "clock_layers": clock_layers(clock_rc) if clock_rc else None}
    setup["label"] = label or f"{pathlib.Path(odb).name}, " + (
        "SPEF" if spef else f"clock RC {clock_rc}")
    return setup


def load_result(path):
    need_file(path, "result")
    try:
        found = json.loads(pathlib.Path(path).read_text())
    except ValueError as error:
        raise MeasureError(f"{path} is not a result of this script: {error}") from None
    if not isinstance(found, dict) or "sinks" not in found or "nets" not in found:
        raise MeasureError(f"{path} is not a result of this script")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database with a clock tree")
    source.add_argument("--result", help="print a result saved by --json instead of measuring")
    parser.add_argument("--sdc", help="constraints; by default the SDC beside the database")
    parser.add_argument("--spef", help="parasitics of the database")
    parser.add_argument("--clock-rc", help="placement estimates with clock wires as 'platform' (setRC.tcl) or as "
                                           "routing layers after it, e.g. M5 or M5,M6")
    parser.add_argument("--label", help="name of this result in the tables")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--sink", action="append", default=[], help="register or SRAM clock pin, or its instance")
    parser.add_argument("--pick", type=int, default=0,
                        help="trace the N earliest and N latest registers and the latest clock pin of each SRAM kind")
    parser.add_argument("--compare", help="result saved by --json to set beside this one, with its sinks")
    parser.add_argument("--against", help="second database to measure with the same sinks and set beside this one")
    parser.add_argument("--against-sdc")
    parser.add_argument("--against-spef")
    parser.add_argument("--against-clock-rc")
    parser.add_argument("--against-label")
    parser.add_argument("--build", help="build folder whose SRAM views are read (default $GUSSET_BUILD or build/flow)")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--log", help="keep the openroad log here (the second database's beside it)")
    parser.add_argument("--json", help="write the result, with the compared one, as JSON")
    parser.add_argument("--report", help="write the text here too")
    args = parser.parse_args()

    try:
        if args.build:
            os.environ["GUSSET_BUILD"] = str(pathlib.Path(args.build).resolve())
        if args.compare and args.against:
            raise MeasureError("give --compare or --against, not both")
        if args.pick < 0:
            raise MeasureError("--pick takes a count")
        other = load_result(args.compare) if args.compare else None
        sinks = list(args.sink)
        if other is not None and not sinks and not args.pick:
            sinks = [sink["pin"] for sink in other["sinks"]]
        if args.result:
            found = load_result(args.result)
        else:
            if not sinks and not args.pick:
                raise MeasureError("no sinks: give --sink, --pick or --compare")
            setup = setup_of(args.odb, args.sdc, args.spef, args.clock_rc, args.label)
            found = measure(setup, sinks, args.pick, args.clock, args.threads, args.log)
        if args.against:
            setup = setup_of(args.against, args.against_sdc, args.against_spef, args.against_clock_rc, args.against_label)
            log = pathlib.Path(args.log).with_suffix(".against.log") if args.log else None
            other = measure(setup, [sink["pin"] for sink in found["sinks"]], 0, found["clock"], args.threads, log)

        text = result_text(found)
        if other is not None:
            text = result_text(other) + "\n" + text + "\n" + comparison_text(other, found)
    except MeasureError as error:
        print(f"clock_levels: {error}", file=sys.stderr)
        return 2

    print(text, end="")
    if args.report:
        pathlib.Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.report).write_text(text)
    if args.json:
        saved = dict(found, compared=other) if other is not None else found
        pathlib.Path(args.json).parent.mkdir(parents=True, exist_ok=True)
        pathlib.Path(args.json).write_text(json.dumps(saved, indent=1) + "\n")
    untimed = register_summary(found)["untimed"] + (register_summary(other)["untimed"] if other else 0)
    if untimed:
        print(f"clock_levels: {untimed} register clock pins have no arrival, so the summary is incomplete", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
