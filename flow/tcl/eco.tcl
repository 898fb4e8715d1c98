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

# The port budgets' reference register is the one nearest the mean clock
# arrival when the SDC is read (at_mean_arrival). Read at load, before the
# parasitics, it was chosen on arrivals without wires (on the sixth pass's top
# a lane register 0.64 ns after the mean at global route), so the SDC is read
# again here on the extracted parasitics, as sign-off reads it.
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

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

# Useful skew: an endpoint that sizing leaves under the setup margin gets its
# clock delayed by a buffer (ECO_SKEW_CELL) in front of a clock pin, its clock
# gate's where its register sits behind one, or else its register's own, up
# to ECO_SKEW_MAX buffers a pin, while the registers behind that pin keep the
# setup margin on the paths they launch and positive hold slack on the paths
# they capture, and their mean clock arrival stays within ECO_SKEW_LEAD after
# the mean over the registers that the tree root above the pin reaches
# through buffers alone. A buffer that breaks one of these, or gains less
# than 0.02 ns on the paths into the pin's registers, is taken out again.
# The fifth pass's last setup miss (-0.036 ns, into u_intake/first_pair_q[56])
# was captured 0.21 ns before its launch, behind a gate whose registers launch
# with 2.2 ns to spare; sizing had taken it to +0.10 ns on the round's
# parasitics, and the reroute of the sized nets gave it back. On that round's
# database one buf_2 took it from -0.040 to +0.054 ns, and a second one was
# taken out again for a hold miss (-0.028 ns). Hold repair follows, so a hold
# path that the delay shortens is mended there.
proc eco_tree_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

proc eco_tree_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match *buf* $master] || [string match *inv* $master]}]
}

# The clock gate ahead of a register's clock pin through tree buffers only
proc eco_clock_gate {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        return NULL
    }
    set net [$clock getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
        set driver [eco_tree_driver $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set cell [$driver getInst]
        if {[string match $::env(CLOCK_GATE_CELLS) [[$cell getMaster] getName]]} {
            return $cell
        }
        if {![eco_tree_buffer $cell]} {
            return NULL
        }
        set input NULL
        foreach term [$cell getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                set input $term
            }
        }
        if {$input eq "NULL"} {
            return NULL
        }
        set net [$input getNet]
    }
    return NULL
}

# Register clock pins behind a net through tree buffers
proc eco_tree_sinks {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set current [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach term [$current getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {[eco_tree_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                lappend sinks [eco_pin_name $inst [[$term getMTerm] getName]]
            }
        }
    }
    return $sinks
}

proc eco_worst {side args} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 {*}$args] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc eco_mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# A register's clock pin by the timer's name (the database escapes brackets)
proc eco_pin_name {inst pin} {
    return [string map {\\ {}} "[$inst getName]/$pin"]
}

# The net at the root of the tree above a clock pin, through buffers only
proc eco_tree_root {term} {
    set root [$term getNet]
    while {1} {
        set driver [eco_tree_driver $root]
        if {$driver eq "NULL" || ![eco_tree_buffer [$driver getInst]]} {
            return $root
        }
        set input NULL
        foreach pin [[$driver getInst] getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                set input $pin
            }
        }
        if {$input eq "NULL"} {
            return $root
        }
        set root [$input getNet]
    }
}

proc eco_useful_skew {block} {
    set cell_name $::env(ECO_SKEW_CELL)
    if {$cell_name eq ""} {
        return
    }
    set margin $::env(ECO_SETUP_MARGIN)
    # Each group is delayed at one clock pin: a clock gate's, for a register
    # behind a gate, or else the register's own
    set groups [dict create]
    foreach path [find_timing_paths -path_delay max -slack_max $margin -sort_by_slack \
                      -group_path_count 200 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[$pin is_top_level_port]} {
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || $inst eq ""} {
            continue
        }
        set master [$inst getMaster]
        if {[$master isBlock] || [string match $::env(CLOCK_GATE_CELLS) [$master getName]]
            || [$inst findITerm CLK] eq "NULL"} {
            continue
        }
        set gate [eco_clock_gate $inst]
        if {$gate ne "NULL"} {
            dict set groups [$gate getName] $gate
        } else {
            dict set groups [$inst getName] $inst
        }
    }
    set added 0
    set free_means [dict create]
    dict for {name target} $groups {
        set is_gate [string match $::env(CLOCK_GATE_CELLS) [[$target getMaster] getName]]
        # Mean arrival of the registers that the target's tree root reaches
        # through buffers alone
        set root [eco_tree_root [$target findITerm CLK]]
        if {![dict exists $free_means [$root getName]]} {
            set free {}
            foreach pin [eco_tree_sinks $root] {
                set master [[sta::sta_to_db_inst [[lindex [get_pins $pin] 0] instance]] getMaster]
                if {![$master isBlock] && ![string match $::env(CLOCK_GATE_CELLS) [$master getName]]} {
                    lappend free $pin
                }
            }
            dict set free_means [$root getName] [expr {[llength $free] ? [eco_mean_arrival $free] : ""}]
        }
        set free_mean [dict get $free_means [$root getName]]
        if {$free_mean eq ""} {
            continue
        }
        if {$is_gate} {
            set sinks [eco_tree_sinks [[$target findITerm GCLK] getNet]]
        } else {
            set sinks [list [eco_pin_name $target CLK]]
        }
        if {![llength $sinks]} {
            continue
        }
        set sink_pins [get_pins $sinks]
        set cells [get_cells -of_objects $sink_pins]
        for {set step 0} {$step < $::env(ECO_SKEW_MAX)} {incr step} {
            set into   [eco_worst max -to $cells]
            set out    [eco_worst max -from $sink_pins]
            set hold   [eco_worst min -to $cells]
            set behind [eco_mean_arrival $sinks]
            puts [format "eco.tcl: skew %s step %d: setup into %.3f, out %.3f, hold into %.3f, mean %.3f (free %.3f)" \
                      $name $step $into $out $hold $behind $free_mean]
            if {$into >= $margin} {
                break
            }
            lassign [$target getLocation] x y
            set dbu [$block getDbUnitsPerMicron]
            set buffer_name eco_skew_${name}_$step
            regsub -all {[^A-Za-z0-9_]} $buffer_name _ buffer_name
            insert_buffer -buffer_cell $cell_name -load_pins [list [eco_pin_name $target CLK]] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name $buffer_name -net_name ${buffer_name}_net
            set into_after [eco_worst max -to $cells]
            set out_after  [eco_worst max -from $sink_pins]
            set hold_after [eco_worst min -to $cells]
            set mean_after [eco_mean_arrival $sinks]
            if {$into_after < $into + 0.02 || $out_after < $margin || $hold_after < 0.0
                || $mean_after - $free_mean > $::env(ECO_SKEW_LEAD)} {
                # Undone: the pin goes back to its net and the buffer away.
                # The buffer's name carries a number that the command adds.
                set clock    [$target findITerm CLK]
                set buffer   [[eco_tree_driver [$clock getNet]] getInst]
                set source   [[$buffer findITerm A] getNet]
                set inserted [[$buffer findITerm X] getNet]
                $clock disconnect
                $clock connect $source
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $inserted
                puts [format "eco.tcl: skew %s step %d undone: into %.3f, out %.3f, hold into %.3f, mean %.3f" \
                          $name $step $into_after $out_after $hold_after $mean_after]
                break
            }
            incr added
        }
    }
    puts "eco.tcl: $added skew buffers at [dict size $groups] clock pins"
}
eco_useful_skew $block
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
# again as well: nets at the top's pins and at the pins of the masters that
# ECO_REROUTE_MASTERS names. The SRAMs and the PLL are left out. In the fifth
# pass this rule took every macro, and the reorder SRAM's nets, tied BIST pins
# included, came back with one wire touching the SRAM's inner Metal1 (LVS)
# and one TopMetal1 spacing miss beside its grid (TM1.b), where the route
# before the ECO had been clean.
set reroute_masters $::env(ECO_REROUTE_MASTERS)
set boundary 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    set edge [expr {[$net getBTermCount] > 0}]
    if {!$edge} {
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] && [lsearch -exact $reroute_masters [$master getName]] >= 0} {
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

# The incremental global route may leave overflow on a few edges, since the
# detailed-routed wires around the rerouted nets keep their tracks. The
# second round of release 2.0's third top stopped on GRT-0116 for one
# overflowing Metal3 edge after rerouting 7 nets. The overflow is reported
# and left to the detailed router, and the round fails below if any routing
# violation is left.
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/${stem}_congestion.rpt

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

filler_placement $::env(FILLER_CELLS)
check_placement -verbose
global_connect

# repair_antennas reroutes the diodes' nets in the global router, which marks
# their new guides congested while any edge overflows, and the detailed
# router then stops at once (DRT-0352). The marks are cleared, as the global
# route above leaves them with -allow_congestion, and the violations check
# below judges the result.
proc clear_guide_congestion {} {
    set nets 0
    foreach net [[ord::get_db_block] getNets] {
        set guides [$net getGuides]
        set congested 0
        foreach guide $guides {
            if {[$guide isCongested]} {
                set congested 1
                break
            }
        }
        if {!$congested} {
            continue
        }
        set saved {}
        foreach guide $guides {
            lappend saved [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
                               [$guide isConnectedToTerm] [$guide isJumper]]
        }
        foreach guide $guides {
            odb::dbGuide_destroy $guide
        }
        foreach entry $saved {
            lassign $entry layer via_layer box term jumper
            set guide [odb::dbGuide_create $net $layer $via_layer $box 0]
            $guide setIsConnectedToTerm $term
            $guide setIsJumper $jumper
        }
        incr nets
    }
    puts "eco.tcl: congestion marks cleared on the guides of $nets nets"
}

set route_args [list -output_drc $report_dir/${stem}_drc.rpt \
                    -output_maze $report_dir/${stem}_maze.log \
                    -drc_report_iter_step 5 -verbose 1]
detailed_route {*}$route_args
for {set round 1} {$round <= 2 && [check_antennas]} {incr round} {
    puts "eco.tcl: antenna round $round"
    remove_fillers
    repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin 10
    clear_guide_congestion
    filler_placement $::env(FILLER_CELLS)
    check_placement -verbose
    global_connect
    detailed_route {*}$route_args
}
check_antennas -report_file $report_dir/${stem}_antennas.rpt

if {![design_is_routed]} {
    error "eco.tcl: design has unrouted nets"
}
set drc_file [open $report_dir/${stem}_drc.rpt]
set drc_left [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
puts "eco.tcl: $drc_left routing violations after detailed routing"
if {$drc_left} {
    error "eco.tcl: $drc_left routing violations left ($report_dir/${stem}_drc.rpt)"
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
