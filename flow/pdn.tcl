# Power grid of gusset_llr: M1/M2 rails, M5/M6/M7 straps, M8/M9 mesh under the bumps

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]
lassign $::env(GUSSET_BUMP_VDD) bump_vdd_x bump_vdd_y

# Offset of a VDD/VSS strap pair so that each net's straps sit symmetrically under that net's
# bump pads: VDD half a pitch before the VDD bump, VSS half a pitch later. pdngen measures the
# offset to the first strap's centre.
proc pair_offset {bump start pitch} {
    set first [expr {$bump - $pitch / 2.0 - $start}]
    return [expr {$first - $pitch * floor($first / $pitch)}]
}

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 and M6 at twice the platform's density: the drop sits in the via stacks under M7, not in
# the top mesh (IR run of place-1 in the run records)
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing [expr {2.7 - 0.544}] -pitch 5.4 -offset 1.0

# Top mesh. M9 carries the bumps, so its pitch divides their 40 um grid, and each pad covers
# four straps of its net. M8 at the same pitch spreads the current along the SRAM rows.
set m9_pitch $::env(GUSSET_M9_PITCH)
set m8_pitch $::env(GUSSET_M8_PITCH)
set top_width $::env(GUSSET_TOP_WIDTH)
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing [expr {$m8_pitch / 2.0 - $top_width}] \
    -pitch $m8_pitch -offset [pair_offset $bump_vdd_y $core_y $m8_pitch]
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing [expr {$m9_pitch / 2.0 - $top_width}] \
    -pitch $m9_pitch -offset [pair_offset $bump_vdd_x $core_x $m9_pitch]

# Vias. V6 and V8 arrays need a wider cut pitch than pdngen's default to meet the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: the core grid stops at their halo, so each gets its own M5 straps across its M4
# rails, tied up to the core M6 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY} -halo {1.5 1.5 1.5 1.5} \
    -cells {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
