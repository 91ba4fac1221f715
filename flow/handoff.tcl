# Hand-off views of one corner from the final database

set corner $::env(GUSSET_CORNER)
set mode [expr {[info exists ::env(GUSSET_MODE)] ? $::env(GUSSET_MODE) : "func"}]
set out $::env(GUSSET_OUT)
set spef [expr {[info exists ::env(GUSSET_SPEF)] ? $::env(GUSSET_SPEF) : ""}]

foreach lib $::env(GUSSET_LIBS) { read_liberty $lib }
read_db $::env(GUSSET_ODB)

# Parasitics, extracted or from placement
proc annotate_parasitics {spef} {
    if {$spef ne ""} {
        read_spef $spef
    } else {
        source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
        estimate_parasitics -placement
    }
}
annotate_parasitics $spef

# Before the tree a clock port drives register clock pins directly. With a built tree the port
# budgets count from the tree's mean arrival, so the constraints must see it as propagated.
set block [ord::get_db_block]
set port_nets [list [[$block findBTerm clk_core] getNet] [[$block findBTerm clk_ring] getNet]]
set tree_built 1
foreach pin [all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [$iterm getNet] in $port_nets} { set tree_built 0 }
}
if {$tree_built} {
    set ::clock_tree_built 1
} else {
    utl::warn FLW 950 "no clock tree in $::env(GUSSET_ODB): clocks are ideal"
}

read_sdc $::env(GUSSET_ROOT)/constraints/$mode.sdc

# The SDC sets its loads after the parasitics were read, and they count only once those are read again
annotate_parasitics $spef

# Constraints as read, with the port budgets as numbers
if {$corner eq "slow"} {
    write_sdc -no_timestamp $out/gusset_llr_$mode.sdc
}

if {$mode eq "func"} {
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    set_clock_latency -source 0 [all_clocks]

    # write_timing_model counts an input's driving cell into every arc from that input, so the
    # BUFx2 on a clock port would add its delay into the tree's load to every setup, hold and
    # clock-to-output arc. The integrator's own tree drives these pins, so they get no driving
    # cell. OpenSTA has no command that removes one, so the setter is given none.
    foreach port_name {clk_core clk_ring} {
        sta::set_drive_cell_cmd NULL NULL [get_ports $port_name] NULL 0 0 NULL rise_fall all
    }
    write_timing_model -library_name gusset_llr_$corner -cell_name gusset_llr $out/gusset_llr_$corner.lib
}

if {$mode eq "func" && $corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/gusset_llr.lef

    # Netlist without fill, taps and decaps
    set physical_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
            }
            set type [$master getType]
            if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [string match ENDCAP* $type] ||
                (!$signals && ![llength [get_lib_cells -quiet */[$master getName]]])} {
                lappend physical_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_only $out/gusset_llr.v

    if {$spef ne ""} {
        file copy -force $spef $out/gusset_llr.spef
    }
}
