# ==============================================================================
# anchor.tcl : clock muxes held beside the PLL output, fences freed
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl

# Global placement pulls the core clock mux's output gate to the middle of its
# 7,000 sinks, 2.3 mm from the PLL, which added 1.6 ns of insertion ahead of
# the tree. The muxes are set in a row just outside the keep-out, level with
# CLK_OUT, and fixed there before legalization.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set pll    [$block findInst u_pll]
set pin    [[$pll findITerm CLK_OUT] getBBox]
set keepout [lindex [split $::env(KEEPOUT) :] 1]
set x      [expr {[[$pll getBBox] xMax] + int(($keepout + 2) * $dbu)}]
set y      [expr {([$pin yMin] + [$pin yMax]) / 2}]
set moved  {}

foreach inst [$block getInsts] {
    if {![string match $::env(CLOCK_ROOT_CELLS) [$inst getName]]} {
        continue
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    lappend moved $inst
}
puts "anchor.tcl: [llength $moved] clock mux cells beside u_pll/CLK_OUT"
if {![llength $moved]} {
    error "anchor.tcl: no cell matches $::env(CLOCK_ROOT_CELLS)"
}

# The fences' cells, held fixed through global placement (pins.tcl), are
# freed for legalization and repair
set freed 0
foreach entry [split [string trim $::env(FENCES)]] {
    set pattern [lindex [split $entry :] 0]
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
            $inst setPlacementStatus PLACED
            incr freed
        }
    }
}
puts "anchor.tcl: $freed fenced cells freed"
if {!$freed} {
    error "anchor.tcl: no fenced cell was held"
}

detailed_placement
foreach inst $moved {
    $inst setPlacementStatus FIRM
}
check_placement -verbose

write_db $::env(STAGE_OUTPUT)
