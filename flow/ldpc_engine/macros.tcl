# ==============================================================================
# macros.tcl : engine SRAM strips along the north and south edges
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl

set block [ord::get_db_block]
set core  [$block getCoreArea]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Strips
# ------------------------------------------------------------------------------

# The intrinsic store is written from the port side and read by the variable
# node, the message store is read and written by every check. Each strip holds
# one store, and its pins face the logic band between the strips.
set strips {
    north RM_IHPSG13_1P_256x64_c2_bm_bist R0
    south RM_IHPSG13_2P_512x32_c2_bm_bist MX
}

set strip_gap_limit [expr {60 * $dbu}]

foreach {edge master orientation} $strips {
    set names {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    set names [lsort -dictionary $names]
    if {[llength $names] != 2} {
        error "macros.tcl: expected 2 $master in the $edge strip, found [llength $names]"
    }

    # West macro flush with the west core edge, east macro with the east edge
    set west [$block findInst [lindex $names 0]]
    set east [$block findInst [lindex $names 1]]
    set width  [[$west getMaster] getWidth]
    set height [[$west getMaster] getHeight]
    if {$edge eq "north"} {
        set y [expr {[$core yMax] - $height}]
    } else {
        set y [$core yMin]
    }
    set west_x [$core xMin]
    set east_x [expr {[$core xMax] - $width}]

    place_macro -macro_name [$west getName] -orientation $orientation -exact \
        -location [list [expr {double($west_x) / $dbu}] [expr {double($y) / $dbu}]]
    place_macro -macro_name [$east getName] -orientation $orientation -exact \
        -location [list [expr {double($east_x) / $dbu}] [expr {double($y) / $dbu}]]

    # A narrow gap between the two macros of a strip is blocked, because
    # cells in it would choke the pin escape of both.
    set gap [expr {$east_x - $west_x - $width}]
    if {$gap < $strip_gap_limit} {
        set blockage [odb::dbBlockage_create $block \
            [expr {$west_x + $width}] $y $east_x [expr {$y + $height}]]
        puts "macros.tcl: $edge strip gap of [expr {double($gap) / $dbu}] um blocked"
    }

    foreach inst [list $west $east] {
        $inst setPlacementStatus LOCKED
    }
}

# ------------------------------------------------------------------------------
# Rows and halos
# ------------------------------------------------------------------------------

cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
report_design_area

write_db $::env(STAGE_OUTPUT)
