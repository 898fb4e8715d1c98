# ==============================================================================
# floorplan.tcl : top outline, notch and the top's own rows
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

initialize_floorplan \
    -die_area  $::env(DIE_AREA) \
    -core_area $::env(CORE_AREA) \
    -site      $::env(PLACE_SITE)
source $::env(PROJECT_ROOT)/flow/tcl/tracks.tcl

# ------------------------------------------------------------------------------
# Rows
# ------------------------------------------------------------------------------

# Rows exist only in the west band, the lane and the hub. The engines fill the
# rest of the core, and the slivers beside them would only collect stray cells.
set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core       [$block getCoreArea]
foreach row [$block getRows] {
    odb::dbRow_destroy $row
}

set index 0
foreach {x1 y1 x2 y2} $::env(ROW_REGIONS) {
    set left   [expr {int(round($x1 * $dbu))}]
    set right  [expr {int(round($x2 * $dbu))}]
    set bottom [expr {int(round($y1 * $dbu))}]
    set top    [expr {int(round($y2 * $dbu))}]
    set left   [expr {[$core xMin] + (($left - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]
    set sites  [expr {($right - $left) / $site_width}]
    set first  [expr {($bottom - [$core yMin] + $row_height - 1) / $row_height}]
    set last   [expr {($top - [$core yMin]) / $row_height}]
    for {set number $first} {$number < $last} {incr number} {
        set y [expr {[$core yMin] + $number * $row_height}]
        set orient [expr {$number % 2 ? "MX" : "R0"}]
        odb::dbRow_create $block ROW_$index $site $left $y $orient HORIZONTAL $sites $site_width
        incr index
    }
}
puts "floorplan.tcl: $index rows in the west band, lane and hub"

# ------------------------------------------------------------------------------
# Notch
# ------------------------------------------------------------------------------

# The demodulator owns the notch, so it is a hard placement and routing
# blockage on every layer.
lassign $::env(NOTCH) x1 y1 x2 y2
set notch [lmap value [list $x1 $y1 $x2 $y2] {expr {int(round($value * $dbu))}}]
odb::dbBlockage_create $block {*}$notch
foreach layer $::env(BLOCKED_LAYERS) {
    odb::dbObstruction_create $block [$tech findLayer $layer] {*}$notch
}

# ------------------------------------------------------------------------------
# Netlist clean-up
# ------------------------------------------------------------------------------

source $::env(PROJECT_ROOT)/flow/tcl/ties.tcl

remove_buffers
report_design_area

write_db $::env(STAGE_OUTPUT)
