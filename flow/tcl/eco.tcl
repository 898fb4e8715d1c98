# ==============================================================================
# eco.tcl : timing ECO on the routed database
# ==============================================================================

# The last misses after detailed routing are mended on the routed database:
# with the parasitics that the stage before extracted from it, one file a
# corner (eco_parasitics.tcl), repair_timing sizes cells and swaps pins for
# setup and adds delay buffers for hold, the new and resized cells are
# legalized with every other cell locked, and the nets on every changed cell
# and at the engines' and the top's pins are routed again. The flow SDC is
# read in its func form, where the scan controls are free, so shift paths
# are covered as well; the shift mode's own ring-core paths were repaired
# before routing (shift_hold.tcl).

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/tcl/load.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set block      [ord::get_db_block]
set report_dir [file dirname $::env(STAGE_OUTPUT)]
set stem       [file rootname [file tail $::env(STAGE_OUTPUT)]]

if {![design_is_routed]} {
    error "eco.tcl: the input is not routed"
}

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

# Extraction drops the router's patches from the database, and a detailed
# route after it met 436,641 violations in its first iteration on the final
# top of the third pass. So the parasitics come from the stage before
# (eco_parasitics.tcl), one file a corner, and this database is never
# extracted.
# Round eco reads eco_parasitics, round eco2 eco_parasitics2
set parasitics [string map {eco eco_parasitics} $stem]
foreach {corner factor} $::env(ECO_CAP_FACTORS) {
    read_spef -corner $corner $report_dir/${parasitics}_$corner.spef
}

puts "eco.tcl: before repair"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

remove_fillers

# Each cell's master, place and the net on each of its pins
proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] $nets]
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

global_route -start_incremental

# Slew and capacitance are repaired first, against the libraries' limits with
# a small margin: the flow's repair before routing works on global-route
# parasitics, and left one reorder SRAM input of the fourth pass at 0.609 ns
# against the SRAM's 0.595 ns at sign-off.
report_check_types -max_slew -max_capacitance -violators
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)

# Setup is repaired by sizing and pin swaps: rebuffering on the routed top
# stopped with RSZ-0074 (no tree from the global routes of a net it had
# split). Sizing alone took the final top of the third pass from -0.278 to
# -0.175 ns, and the pin swaps after it to -0.022 ns. Gate clones and buffer
# removal are left out, so that the routed wires change as little as
# possible. Hold repair adds delay buffers.
set moves [list -skip_gate_cloning -skip_buffer_removal]
repair_timing -setup -repair_tns 100 -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup {*}$moves
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$moves \
    -max_buffer_percent $::env(ECO_MAX_BUFFER_PERCENT)

# Only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets on every cell that is new, resized or moved, or whose pins changed
# nets, lose their wires. A removed cell's nets are either gone or joined to
# another, whose cells then show a changed net.
set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set removed 0
foreach inst_name [dict keys $before] {
    if {[$block findInst $inst_name] eq "NULL"} {
        incr removed
    }
}
# The router's own wires to the engines' pins and to the top's pins hold
# short diagonal jogs, which the router stops on when it reads them back
# (DRT-1010, at the engines' edges and the die's), so those nets are routed
# again as well.
set boundary 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    set edge [expr {[$net getBTermCount] > 0}]
    if {!$edge} {
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} {
                set edge 1
                break
            }
        }
    }
    if {$edge} {
        dict set touched [$net getName] $net
        incr boundary
    }
}
puts "eco.tcl: $boundary nets at the engines' and the top's pins routed again"
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "eco.tcl: $changed cells new, resized or moved, $removed removed, [dict size $touched] nets to route again"

global_route -end_incremental -congestion_report_file $report_dir/${stem}_congestion.rpt

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

filler_placement $::env(FILLER_CELLS)
check_placement -verbose
global_connect

set route_args [list -output_drc $report_dir/${stem}_drc.rpt \
                    -output_maze $report_dir/${stem}_maze.log \
                    -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= 2 && [check_antennas]} {incr round} {
    puts "eco.tcl: antenna round $round"
    remove_fillers
    repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin 10
    filler_placement $::env(FILLER_CELLS)
    check_placement -verbose
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/${stem}_antennas.rpt

if {![design_is_routed]} {
    error "eco.tcl: design has unrouted nets"
}

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------

# The final stage extracts the result; these figures are on the parasitics
# from before the repair, with the changed nets estimated.
puts "eco.tcl: after repair"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -violators

write_db $::env(STAGE_OUTPUT)
