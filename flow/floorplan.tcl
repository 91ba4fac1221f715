# Macros and pins of gusset_llr, placed from the data flow (sourced by the floorplan step)
# ORFS sources hooks inside a procedure, so the shared values live in a namespace

namespace eval ::floorplan {

    variable block [ord::get_db_block]
    variable tech [ord::get_db_tech]
    variable dbu [$tech getDbUnitsPerMicron]
    variable core [$block getCoreArea]
    variable core_x [expr {[$core xMin] / double($dbu)}]
    variable core_y [expr {[$core yMin] / double($dbu)}]
    variable core_w [expr {[$core dx] / double($dbu)}]
    variable core_h [expr {[$core dy] / double($dbu)}]
    variable halo $::env(MACRO_ROWS_HALO_X)

    # Regions, west to east: equalizer, histogram rows and estimator, symbol buffer and mapper
    set west_width $::env(GUSSET_WEST_WIDTH)
    set middle_width $::env(GUSSET_MIDDLE_WIDTH)
    set middle_x [expr {$core_x + $west_width}]
    set east_x [expr {$middle_x + $middle_width}]
    set east_width [expr {$core_x + $core_w - $east_x}]

    # Find macros by master and instance path
    proc macro_index {inst pattern} {
        if {![regexp $pattern [$inst getName] -> index]} {
            utl::error FLW 901 "macro [$inst getName] does not match $pattern"
        }
        return $index
    }

    set coef_store {}
    set histograms [dict create]
    set buffers [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        switch $master {
            fakeram_256x64 {
                if {![string match *u_coef_mem* [$inst getName]]} { utl::error FLW 902 "unexpected [$inst getName]" }
                lappend coef_store $inst
            }
            fakeregfile_64x64 {
                dict set histograms [macro_index $inst {u_hist.*g_lane\\?\[(\d+)\\?\]}] $inst
            }
            fakeregfile_128x64 {
                dict set buffers [macro_index $inst {u_symbuf.*g_bank\\?\[(\d+)\\?\]}] $inst
            }
        }
    }
    if {[llength $coef_store] != 1 || [dict size $histograms] != 12 || [dict size $buffers] != 4} {
        utl::error FLW 903 "expected 1 coefficient store, 12 histograms and 4 buffer banks, found\
            [llength $coef_store], [dict size $histograms] and [dict size $buffers]"
    }

    # Place a macro with its lower-left corner at (x, y) um. Its M4 pins land on tracks when y is
    # a multiple of the 48 nm M4 pitch, taken here on the core's side of the requested place.
    proc put_macro {inst x y orient} {
        variable core_y
        variable core_h
        set height [lindex [macro_size $inst] 1]
        set y [expr {0.048 * round($y / 0.048)}]
        if {$y + $height > $core_y + $core_h} { set y [expr {$y - 0.048}] }
        if {$y < $core_y} { set y [expr {$y + 0.048}] }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        $inst setPlacementStatus FIRM
    }

    proc macro_size {inst} {
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        set master [$inst getMaster]
        return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
    }

    # Coefficient store: north edge of the equalizer region, pins west towards the lanes
    lassign [macro_size $coef_store] width height
    put_macro $coef_store [expr {$middle_x - $halo - $width}] [expr {$core_y + $core_h - $height}] R0

    # Histograms: each row takes the lanes of its half of the equalizer, since the lane strips
    # run from lane 0 at the south edge to lane 11 at the north edge. H0 to H5 go west to east
    # along the south edge and H11 to H6 west to east along the north edge, so the strips nearest
    # an edge feed the slots nearest the equalizer. Each slot holds the pin channel, the macro
    # and its east halo.
    set slot [expr {$middle_width / 6.0}]
    dict for {lane inst} $histograms {
        lassign [macro_size $inst] width height
        set column [expr {$lane < 6 ? $lane : 11 - $lane}]
        set x [expr {$middle_x + ($column + 1) * $slot - $halo - $width}]
        set y [expr {$lane < 6 ? $core_y : $core_y + $core_h - $height}]
        put_macro $inst $x $y R0
    }

    # Symbol buffer: banks 0 and 1 along the north edge, 2 and 3 along the south edge; the
    # eastern bank sits on the core edge
    set slot [expr {$east_width / 2.0}]
    dict for {bank inst} $buffers {
        lassign [macro_size $inst] width height
        set column [expr {$bank % 2}]
        set x [expr {$column == 1 ? $core_x + $core_w - $width : $east_x + $slot - $halo - $width}]
        set y [expr {$bank < 2 ? $core_y + $core_h - $height : $core_y}]
        put_macro $inst $x $y R0
    }

    # Pins. Each edge gets an ordered list spread evenly over its free stretches, which
    # leave out every macro's span plus its halo.
    variable die [$block getDieArea]
    variable die_x0 [expr {[$die xMin] / double($dbu)}]
    variable die_y0 [expr {[$die yMin] / double($dbu)}]
    variable die_x1 [expr {[$die xMax] / double($dbu)}]
    variable die_y1 [expr {[$die yMax] / double($dbu)}]

    proc free_stretches {edge from to} {
        variable block
        variable dbu
        variable halo
        variable core_x
        variable core_y
        variable core_w
        variable core_h
        set stretches [list [list $from $to]]
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            set x0 [expr {[$box xMin] / double($dbu) - $halo}]
            set x1 [expr {[$box xMax] / double($dbu) + $halo}]
            set y0 [expr {[$box yMin] / double($dbu) - $halo}]
            set y1 [expr {[$box yMax] / double($dbu) + $halo}]
            switch $edge {
                north { if {$y1 < $core_y + $core_h} continue; set low $x0; set high $x1 }
                south { if {$y0 > $core_y} continue; set low $x0; set high $x1 }
                east { if {$x1 < $core_x + $core_w} continue; set low $y0; set high $y1 }
                west { if {$x0 > $core_x} continue; set low $y0; set high $y1 }
            }
            set cut {}
            foreach stretch $stretches {
                lassign $stretch start end
                if {$high <= $start || $low >= $end} { lappend cut $stretch; continue }
                if {$low > $start} { lappend cut [list $start $low] }
                if {$high < $end} { lappend cut [list $high $end] }
            }
            set stretches $cut
        }
        return $stretches
    }

    # Spread names at an even pitch along the stretches taken end to end, in order of increasing coordinate
    proc spread_pins {edge names stretches} {
        set total 0.0
        foreach stretch $stretches { set total [expr {$total + [lindex $stretch 1] - [lindex $stretch 0]}] }
        set pitch [expr {$total / [llength $names]}]
        for {set index 0} {$index < [llength $names]} {incr index} {
            set along [expr {($index + 0.5) * $pitch}]
            foreach stretch $stretches {
                lassign $stretch start end
                if {$along <= $end - $start} break
                set along [expr {$along - ($end - $start)}]
            }
            place_edge_pin [lindex $names $index] $edge [expr {$start + $along}]
        }
    }

    # Horizontal pins (west, east) sit on M4 tracks, vertical ones (north, south) on M5 tracks
    proc place_edge_pin {name edge position} {
        variable die_x0
        variable die_y0
        variable die_x1
        variable die_y1
        if {$edge in {west east}} {
            set track [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]
            set x [expr {$edge eq "west" ? $die_x0 : $die_x1}]
            place_pin -pin_name $name -layer M4 -location [list $x $track] -pin_size {0.192 0.024} \
                -force_to_die_boundary
        } else {
            set track [expr {0.012 + 0.048 * round(($position - 0.012) / 0.048)}]
            set y [expr {$edge eq "south" ? $die_y0 : $die_y1}]
            place_pin -pin_name $name -layer M5 -location [list $track $y] -pin_size {0.024 0.192} \
                -force_to_die_boundary
        }
    }

    proc bus {name high low} {
        set bits {}
        for {set bit $low} {$bit <= $high} {incr bit} { lappend bits "$name\[$bit\]" }
        return $bits
    }

    # West: samples in lane order from the south, clk_core at mid-height between lanes 5 and 6, rx_start above it
    set middle_y [expr {$core_y + $core_h / 2.0}]
    spread_pins west [bus rx_sample 35 0] [list [list $core_y [expr {$middle_y - 1.0}]]]
    place_edge_pin clk_core west $middle_y
    place_edge_pin rx_start west [expr {$middle_y + 1.0}]
    spread_pins west [bus rx_sample 71 36] [list [list [expr {$middle_y + 2.0}] [expr {$core_y + $core_h}]]]

    # East: decoder interface in the middle band between the buffer banks, LLRs in lane order from the south
    set east_pins [concat [bus llr_data 71 0] llr_valid llr_first_burst llr_first_cw [bus llr_onu_id 7 0] dec_cw_strobe]
    spread_pins east $east_pins [free_stretches east $core_y [expr {$core_y + $core_h}]]

    # South: descriptor beside the burst sequencer, in the equalizer region
    set south_pins [concat desc_valid [bus desc_data 31 0] desc_ready]
    spread_pins south $south_pins [list [list [expr {$core_x + 8.0}] [expr {$middle_x - 8.0}]]]

    # North: ring and test pins over the middle region, around the ring node and the BIST controller
    set north_pins [concat [bus scan_in 15 0] scan_en rst_core_n ring_in_valid [bus ring_in_data 15 0] \
        clk_ring rst_ring_n [bus ring_out_data 15 0] ring_out_valid [bus scan_out 15 0]]
    spread_pins north $north_pins [free_stretches north $middle_x $east_x]

    # Every port must have been placed above
    foreach bterm [$block getBTerms] {
        if {![llength [$bterm getBPins]]} {
            utl::error FLW 905 "port [$bterm getName] has no place"
        }
    }
}
