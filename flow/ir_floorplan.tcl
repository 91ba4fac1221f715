# Static IR drop of the placed floorplan at SS, fed at the bump pads (scripts/power_sources.py).
# The cells draw OpenSTA's power; GUSSET_IR_LOAD "full" adds each SRAM at 4 mW, "logic" leaves
# the SRAMs at their Liberty power, so the two solutions differ by the SRAMs' share.

read_db $::env(GUSSET_ODB)

# A grid with other top strap pitches, for comparison, replaces the flow's own; its feed
# points follow its M9 straps
if {[info exists ::env(GUSSET_IR_REBUILD)] && $::env(GUSSET_IR_REBUILD)} {
    pdngen -ripup
    pdngen -reset
    source $::env(GUSSET_ROOT)/flow/pdn.tcl
    pdngen
    write_db $::env(GUSSET_IR_DIR)/grid.odb
    set bumps [expr {[info exists ::env(GUSSET_IR_CONFIG)] ? $::env(GUSSET_IR_CONFIG) : "$::env(GUSSET_ROOT)/flow/config.mk"}]
    exec python3 $::env(GUSSET_ROOT)/scripts/power_sources.py --odb $::env(GUSSET_IR_DIR)/grid.odb \
        --config $bumps --format vsrc --out $::env(GUSSET_IR_DIR)
}

foreach lib $::env(GUSSET_LIBS) { read_liberty $lib }
global_connect
read_sdc $::env(GUSSET_ROOT)/constraints/func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The platform gives M8 and M9 no resistance; these are the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

set_pdnsim_net_voltage -net VDD -voltage 0.63
set_pdnsim_net_voltage -net VSS -voltage 0.0
# SRAM power by master in W. The default is the workload's figure of each SRAM view at SS in
# route-1's sign-off power check (typical-only views), in place of the plan's 4 mW.
set sram_power {fakeregfile_64x64 0.00571 fakeregfile_128x64 0.00571 fakeram_256x64 0.00292}
if {[info exists ::env(GUSSET_IR_SRAM_POWER)]} { set sram_power $::env(GUSSET_IR_SRAM_POWER) }
if {$::env(GUSSET_IR_LOAD) eq "full"} {
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            set_pdnsim_inst_power -inst [$inst getName] -power [dict get $sram_power $master]
        }
    }
}

report_power
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $::env(GUSSET_IR_DIR)/$net.vsrc \
        -voltage_file $::env(GUSSET_IR_DIR)/$net.$::env(GUSSET_IR_LOAD).csv \
        -error_file $::env(GUSSET_IR_DIR)/$net.$::env(GUSSET_IR_LOAD).errors.txt
}
