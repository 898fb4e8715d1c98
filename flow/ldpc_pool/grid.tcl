# ==============================================================================
# grid.tcl : top power grid on TopMetal2, engines joined from above
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

foreach {net_name type} {VDDPLL POWER VSSPLL GROUND} {
    set net [odb::dbNet_create $block $net_name]
    $net setSpecial
    $net setSigType $type
}

add_global_connection -net VDD    -pin_pattern {^VDD$}       -power
add_global_connection -net VSS    -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD    -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD    -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS    -pin_pattern {^VSS!$}      -ground
add_global_connection -net VDDPLL -pin_pattern {^VDDPLL$}    -power
add_global_connection -net VSSPLL -pin_pattern {^VSSPLL$}    -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Top grid
# ------------------------------------------------------------------------------

# Metal4 straps carry the top's own rails up to TopMetal2. Their pitch puts
# one pair at the west side of the upper lane and leaves its other Metal4
# tracks to the engine buses.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1    -width 0.44 -pitch 7.56  -offset 0 -followpins
add_pdn_stripe -grid top -layer Metal4    -width 1.84 -pitch 80.0  -offset 3.0
add_pdn_stripe -grid top -layer TopMetal2 -width 4.00 -pitch 30.0  -offset 10.0
add_pdn_connect -grid top -layers {Metal1 Metal4}
add_pdn_connect -grid top -layers {Metal4 TopMetal2}

# ------------------------------------------------------------------------------
# Engines and SRAM
# ------------------------------------------------------------------------------

# Each engine brings its supply pins on TopMetal1, which the top's TopMetal2
# straps cross.
define_pdn_grid -name engines -macro -cells ldpc_engine -voltage_domains CORE
add_pdn_connect -grid engines -layers {TopMetal1 TopMetal2}

# The reorder SRAM's supply pins run upright on Metal4, which Metal5 stripes
# cross. Metal5 and TopMetal2 both run across, so no via joined them, and the
# first routed top had the SRAM cut off from the grid: TopMetal1 stripes run
# upright between the two.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5    -width 2.00 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid sram -layer TopMetal1 -width 2.20 -pitch 40.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
add_pdn_connect -grid sram -layers {TopMetal1 TopMetal2}

pdngen

# ------------------------------------------------------------------------------
# Strap pieces over no row
# ------------------------------------------------------------------------------

# The top's Metal4 straps also run where the top has no rows: over the
# engines, between their own shapes, and in the 30 um channel between
# u_engine1 and u_engine0. Those pieces feed no cell, and the one in the
# channel overlaps a TopMetal2 strap by 0.43 um, too little for a via
# (PDN-0110). They are removed with the vias from them up to TopMetal1.
set row_boxes [lmap row [$block getRows] {$row getBBox}]
proc over_rows {box row_boxes} {
    foreach row $row_boxes {
        if {[$box xMin] < [$row xMax] && [$box xMax] > [$row xMin]
            && [$box yMin] < [$row yMax] && [$box yMax] > [$row yMin]} {
            return 1
        }
    }
    return 0
}
proc via_bottom {box} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [[$via getBottomLayer] getName]
}
set stray_pieces 0
set stray_vias   0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        set pieces {}
        set doomed {}
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal4" && ![over_rows $box $row_boxes]} {
                lappend pieces [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                lappend doomed $box
            }
        }
        foreach box [$swire getWires] {
            if {![$box isVia] || [via_bottom $box] ni {Metal4 Metal5}} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach piece $pieces {
                lassign $piece x1 y1 x2 y2
                if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                    lappend doomed $box
                    incr stray_vias
                    break
                }
            }
        }
        incr stray_pieces [llength $pieces]
        foreach box $doomed {
            odb::dbSBox_destroy $box
        }
    }
}
puts "grid.tcl: $stray_pieces Metal4 strap pieces over no row removed, with $stray_vias vias"

# ------------------------------------------------------------------------------
# PLL supply
# ------------------------------------------------------------------------------

# VDDPLL and VSSPLL run as their own TopMetal1 straps from the west edge onto
# the PLL's supply pins, which face west. Each is 10 um wide, far above the
# 4 mA that the PLL draws.
set pll [$block findInst u_pll]
foreach net_name {VDDPLL VSSPLL} {
    set net [$block findNet $net_name]
    set box [[$pll findITerm $net_name] getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set half   [expr {5 * $dbu}]
    set strap  [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $strap [$tech findLayer TopMetal1] \
        0 [expr {$middle - $half}] [$box xMax] [expr {$middle + $half}] STRIPE

    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [expr {$net_name eq "VDDPLL" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer TopMetal1] \
        0 [expr {$middle - $half}] [expr {2 * $dbu}] [expr {$middle + $half}]
    $bpin setPlacementStatus FIRM
}

write_db $::env(STAGE_OUTPUT)
