# ==============================================================================
# macros.tcl : engines, reorder buffer SRAM and PLL at their planned places
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Places
# ------------------------------------------------------------------------------

# Engines 0 to 2 face the lane with their east edge, engine 3 is mirrored to
# face it with its west edge. The SRAM in the hub faces its pins north to the
# reorder logic, and the PLL faces its signal pins east into the west band.
foreach entry $::env(MACRO_PLAN) {
    lassign [split $entry :] pattern orientation place
    lassign [split $place ,] x y
    set found 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        if {![string match $pattern [$inst getName]] && ![string match $pattern [[$inst getMaster] getName]]} {
            continue
        }
        place_macro -macro_name [$inst getName] -orientation $orientation -location [list $x $y] -exact
        $inst setPlacementStatus LOCKED
        incr found
    }
    if {$found != 1} {
        error "macros.tcl: $pattern matches $found macros"
    }
}

# ------------------------------------------------------------------------------
# Keep-out and halos
# ------------------------------------------------------------------------------

set pll [$block findInst u_pll]
set box [$pll getBBox]
set keepout [expr {int(15 * $dbu)}]
set zone [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
               [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
odb::dbBlockage_create $block {*}$zone

# Rows in the keep-out are trimmed to its east side, so that the grid sees no
# channel under the PLL.
lassign $zone zone_left zone_bottom zone_right zone_top
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $zone_bottom || [$row_box yMin] >= $zone_top || [$row_box xMin] >= $zone_right} {
        continue
    }
    set site  [$row getSite]
    set width [$site getWidth]
    set left  [expr {[$row_box xMin] + (($zone_right - [$row_box xMin] + $width - 1) / $width) * $width}]
    set sites [expr {([$row_box xMax] - $left) / $width}]
    set name   [$row getName]
    set y      [$row_box yMin]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $left $y $orient HORIZONTAL $sites $width
}

# The PLL's abstract leaves TopMetal1 open outside its supply pins, so a
# routing blockage keeps signal wires off it.
set supply_strip [expr {int(20 * $dbu)}]
odb::dbObstruction_create $block [$tech findLayer TopMetal1] \
    [expr {[$box xMin] + $supply_strip}] [$box yMin] [$box xMax] [$box yMax]

# No-route zone: the keep-out ring is closed to signal wires on every routing
# layer, except a corridor on Metal2 to Metal4 in front of the PLL's east pins
# (on Metal3). The fifth pass left the corridor open up to the keep-out's
# edge, and a ring net ran upright along that edge on Metal2, 0.7 um inside
# (the partition check's foreign wire). So the corridor's east 3.6 um are a
# fence, closed on Metal2 to Metal4 except a band reaching 0.5 um beyond each
# pin on either side, where the pin's own net leaves. Closed between the bands
# across the corridor's whole width, the global router found no upright
# capacity in the corridor for two pin nets (GRT-0116, pll_clk and the
# reference clock). The west strip stays open on TopMetal1, where the PLL's
# own supply straps enter from the die edge.
set pll_box   [$pll getBBox]
set pin_low   [expr {[$pll_box yMax]}]
set pin_high  [expr {[$pll_box yMin]}]
set bands {}
set band_margin [expr {int(0.5 * $dbu)}]
set fence [expr {int(3.6 * $dbu)}]
foreach term [$pll getITerms] {
    if {[[$term getMTerm] getSigType] ne "SIGNAL"} {
        continue
    }
    set pin_box [$term getBBox]
    set pin_low  [expr {min($pin_low, [$pin_box yMin])}]
    set pin_high [expr {max($pin_high, [$pin_box yMax])}]
    lappend bands [list [expr {[$pin_box yMin] - $band_margin}] [expr {[$pin_box yMax] + $band_margin}]]
}
set bands [lsort -integer -index 0 $bands]
set margin   [expr {int(3 * $dbu)}]
set corridor [list [expr {$pin_low - $margin}] [expr {$pin_high + $margin}]]
set strips [list \
    south [list $zone_left $zone_bottom $zone_right [$pll_box yMin]] \
    north [list $zone_left [$pll_box yMax] $zone_right $zone_top] \
    west  [list $zone_left [$pll_box yMin] [$pll_box xMin] [$pll_box yMax]] \
    east_low  [list [$pll_box xMax] [$pll_box yMin] $zone_right [lindex $corridor 0]] \
    east_high [list [$pll_box xMax] [lindex $corridor 1] $zone_right [$pll_box yMax]] \
    corridor  [list [$pll_box xMax] [lindex $corridor 0] $zone_right [lindex $corridor 1]]]
foreach {name strip} $strips {
    lassign $strip x1 y1 x2 y2
    if {$name eq "corridor"} {
        set layers {Metal1 Metal5 TopMetal1}
        set gaps {}
        set from $y1
        foreach band $bands {
            lassign $band low high
            if {$low > $from} {
                lappend gaps [list $from $low]
            }
            set from [expr {max($from, $high)}]
        }
        if {$y2 > $from} {
            lappend gaps [list $from $y2]
        }
        set fence_x [expr {$x2 - $fence}]
        foreach gap $gaps {
            foreach layer {Metal2 Metal3 Metal4} {
                odb::dbObstruction_create $block [$tech findLayer $layer] $fence_x [lindex $gap 0] $x2 [lindex $gap 1]
            }
        }
    } elseif {$name eq "west"} {
        set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
    } else {
        set layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
    }
    foreach layer $layers {
        odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
    }
}

set halo [expr {int($::env(MACRO_HALO) * $dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match RM_* [$master getName]]} {
        set box [$inst getBBox]
        odb::dbBlockage_create $block \
            [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    }
}

# Rows end 1 um short of a macro at either side. Cut at the reorder SRAM's
# edge, the rails of the final top of the third pass ended 0.08 um from the
# SRAM's own Metal1 (M1.b, 0.18 um, at seven places). Rows are also cut where
# they start or end within 0.5 um above or below a macro: on the fifth pass's
# top a row began 0.04 um above the reorder SRAM, and its 0.44 um Metal1 rail
# ran 0.18 um into the SRAM across its whole width, touching the SRAM's own
# Metal1 at its edge (the LVS fault at 2,542.24, 1,814.27 um, which the ECO
# rounds had been blamed for; a trial ECO that routed no SRAM net again kept
# it). The nearest other row edge to a macro lies 0.6 um from one (below
# u_engine2).
cut_rows -halo_width_x 1 -halo_width_y 0.5
report_design_area

write_db $::env(STAGE_OUTPUT)
