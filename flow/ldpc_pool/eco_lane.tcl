# ==============================================================================
# eco_lane.tcl : functional ECO 1, u_lane0's middle stage removed
# ==============================================================================

# The first round of ECO 1 on release 1.0's final top. In place of the setup
# sizing of a timing round (eco.tcl), the middle stage of u_lane0 is taken
# out: its registers and the two clock gates of its word registers go, each
# register's output net is joined to its data input's net, and each
# register's place in its scan chain is closed. dec_clk's port buffer is hung
# higher on its clock tree. Hold is then repaired, the new cells are
# legalized with every other cell locked, and the touched nets are routed
# again, as in every timing round.

# Middle stage of u_lane0
set lane_registers {
    {u_lane0/forward_word\\\[(\d+)\\\]\$_DFFE_PP_}     140 209
    {u_lane0/backward_word\\\[(\d+)\\\]\$_DFFE_PP_}    150 224
    {u_lane0/forward_valid\\\[(2)\\\]\$_DFF_PN0_}      2   2
    {u_lane0/forward_grant\\\[(2)\\\]\$_DFF_PN0_}      2   2
    {u_lane0/backward_valid\\\[(2)\\\]\$_DFF_PN0_}     2   2
    {u_lane0/backward_credit\\\[(2)\\\]\$_DFF_PN0_}    2   2
    {u_lane0/backward_req\\\[(2)\\\]\$_DFF_PN0_}       2   2
}
set lane_gate_enables {{u_lane0/forward_valid\[1\]} {u_lane0/backward_valid\[1\]}}
set lane_register_count 150

# A cell that only passes its input on
proc eco_lane_repeater {inst} {
    set master [[$inst getMaster] getName]
    return [regexp {^sg13g2_(buf|inv|dlygate|clkbuf)} $master]
}

proc eco_lane_output {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

proc eco_lane_input {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
            return $term
        }
    }
    return NULL
}

# A load that leads only to scan inputs or scan_out ports: the scan input
# itself, or repeaters whose loads are all of that kind
proc eco_lane_scan_load {term} {
    set inst [$term getInst]
    if {[[$term getMTerm] getName] eq "SCD"} {
        return 1
    }
    if {![eco_lane_repeater $inst]} {
        return 0
    }
    set net [[eco_lane_output $inst] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {![string match scan_out* [$bterm getName]]} {
            return 0
        }
    }
    foreach load [$net getITerms] {
        if {[$load isInputSignal] && ![eco_lane_scan_load $load]} {
            return 0
        }
    }
    return 1
}

# Scan inputs in a load's cone, through repeaters
proc eco_lane_scan_pins {term} {
    if {[[$term getMTerm] getName] eq "SCD"} {
        return [list $term]
    }
    set inst [$term getInst]
    if {![eco_lane_repeater $inst]} {
        return {}
    }
    set net [[eco_lane_output $inst] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    if {[$net getBTermCount]} {
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                error "eco_lane.tcl: [$bterm getName] hangs on a repeater shared with logic"
            }
        }
    }
    set pins {}
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            lappend pins {*}[eco_lane_scan_pins $load]
        }
    }
    return $pins
}

proc eco_lane_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return NULL
}

proc eco_lane_distance {inst x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] inst_x inst_y
    return [expr {(abs($inst_x - $x) + abs($inst_y - $y)) / double($dbu)}]
}

# Nets that lose or gain pins have their wires destroyed, so that the router
# routes them again
proc eco_lane_touch {net} {
    global eco_lane_nets
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set eco_lane_nets [$net getName] $net
    }
}

proc eco_lane_remove {inst} {
    global eco_lane_removed
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL"} {
            eco_lane_touch $net
            $term disconnect
        }
    }
    lappend eco_lane_removed [$inst getName]
    odb::dbInst_destroy $inst
}

# ------------------------------------------------------------------------------
# Middle stage
# ------------------------------------------------------------------------------

proc eco_lane_edit {} {
    global lane_registers lane_gate_enables lane_register_count eco_lane_nets eco_lane_removed
    set block [ord::get_db_block]
    set eco_lane_nets [dict create]
    set eco_lane_removed {}

    # Registers of the middle stage
    set registers {}
    foreach inst [$block getInsts] {
        foreach {pattern first last} $lane_registers {
            if {[regexp "^$pattern\$" [$inst getName] -> index]} {
                if {$index >= $first && $index <= $last} {
                    lappend registers $inst
                }
            }
        }
    }
    if {[llength $registers] != $lane_register_count} {
        error "eco_lane.tcl: found [llength $registers] middle-stage registers, not $lane_register_count"
    }

    # Word clock gates of the middle stage, by their enables, and the clock
    # cells below them
    set gates {}
    foreach inst [$block getInsts] {
        if {![string match $::env(CLOCK_GATE_CELLS) [[$inst getMaster] getName]]} {
            continue
        }
        set enable [[$inst findITerm GATE] getNet]
        if {$enable ne "NULL" && [lsearch -exact $lane_gate_enables [$enable getName]] >= 0} {
            lappend gates $inst
        }
    }
    if {[llength $gates] != [llength $lane_gate_enables]} {
        error "eco_lane.tcl: found [llength $gates] middle-stage clock gates"
    }
    set register_names [lmap inst $registers {$inst getName}]
    set clock_cells {}
    set pending [lmap gate $gates {[$gate findITerm GCLK] getNet}]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} {
                continue
            }
            set inst [$term getInst]
            if {[lsearch -exact $register_names [$inst getName]] >= 0} {
                continue
            }
            if {![eco_lane_repeater $inst]} {
                error "eco_lane.tcl: [$inst getName] below a middle-stage gate is no register of the stage"
            }
            lappend clock_cells $inst
            set below [eco_lane_output $inst]
            if {$below ne "NULL" && [$below getNet] ne "NULL"} {
                lappend pending [$below getNet]
            }
        }
    }
    puts "eco_lane.tcl: [llength $registers] registers, [llength $gates] clock gates and [llength $clock_cells] clock buffers of the middle stage"

    # Join each register's output net to its data input's net: scan loads go
    # to the net on its scan input, the rest to the net on its data input
    set joined 0
    set stitched 0
    foreach inst $registers {
        set data   [[$inst findITerm D] getNet]
        set scan   [[$inst findITerm SCD] getNet]
        set output [[$inst findITerm Q] getNet]
        if {$data eq "NULL" || $scan eq "NULL" || $output eq "NULL"} {
            error "eco_lane.tcl: [$inst getName] has an open D, SCD or Q"
        }
        foreach term [$output getITerms] {
            if {[$term getInst] eq $inst || ![$term isInputSignal]} {
                continue
            }
            set target [expr {[eco_lane_scan_load $term] ? $scan : $data}]

            # A repeater shared by logic and the next scan input stays with
            # the logic, and the scan input moves to the scan net, unless
            # the scan input's register drives the data input too, whose
            # delay cells then keep serving the scan hop
            if {$target eq $data && $scan ne $data} {
                foreach pin [eco_lane_scan_pins $term] {
                    eco_lane_touch [$pin getNet]
                    $pin disconnect
                    $pin connect $scan
                    eco_lane_touch $scan
                    incr stitched
                }
            }
            $term disconnect
            $term connect $target
            eco_lane_touch $target
            if {$target eq $scan} {
                incr stitched
            } else {
                incr joined
            }
        }
        foreach bterm [$output getBTerms] {
            if {![string match scan_out* [$bterm getName]]} {
                error "eco_lane.tcl: [$inst getName] drives the port [$bterm getName]"
            }
            $bterm disconnect
            $bterm connect $scan
            eco_lane_touch $scan
            incr stitched
        }
    }
    puts "eco_lane.tcl: $joined functional loads joined to the data nets, $stitched scan loads to the scan nets"

    foreach inst [concat $registers $gates $clock_cells] {
        eco_lane_remove $inst
    }

    # Repeaters and tie cells left with no load
    set swept 0
    set again 1
    while {$again} {
        set again 0
        dict for {name net} $eco_lane_nets {
            if {[$block findNet $name] eq "NULL"} {
                dict unset eco_lane_nets $name
                continue
            }
            set loads 0
            set driver NULL
            foreach term [$net getITerms] {
                if {[$term isOutputSignal]} {
                    set driver $term
                } else {
                    incr loads
                }
            }
            if {$loads || [$net getBTermCount]} {
                continue
            }
            if {$driver ne "NULL"} {
                set inst [$driver getInst]
                if {![eco_lane_repeater $inst] && ![string match sg13g2_tie* [[$inst getMaster] getName]]} {
                    continue
                }
                eco_lane_remove $inst
                incr swept
            }
            dict unset eco_lane_nets $name
            odb::dbNet_destroy $net
            set again 1
            break
        }
    }
    puts "eco_lane.tcl: $swept cells left with no load removed"

    foreach net [dict values $eco_lane_nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco_lane.tcl: [dict size $eco_lane_nets] nets that lost or gained pins to route again"

    set list_file [file rootname $::env(STAGE_OUTPUT)]_removed.txt
    set stream [open $list_file w]
    puts $stream [join [lsort $eco_lane_removed] \n]
    close $stream
    puts "eco_lane.tcl: [llength $eco_lane_removed] cells removed, listed in $list_file"
}

# ------------------------------------------------------------------------------
# dec_clk
# ------------------------------------------------------------------------------

# Release 1.0 hung dec_clk's port buffer on a tree leaf 1.3 mm from its pin,
# which the tree builder balanced like a register, so the pin saw the clock
# 0.27 ns after its port registers' mean. The buffer's input moves to the net
# on its leaf's path from the root that brings the pin nearest that mean. The
# pin's arrival from each net is its driver's output arrival plus the wire
# and the port buffer, taken from the present connection and scaled for the
# wire's length from that driver to the buffer.
proc eco_lane_dec_clk {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set registers [forward_port_registers [get_ports dec_ready] \
                       [get_ports {dec_valid dec_last dec_data[*] dec_iter[*] dec_pass}]]
    set sum 0.0
    foreach pin $registers {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    set mean [expr {$sum / [llength $registers]}]

    set buffer [[eco_lane_output_of_port dec_clk] getInst]
    set name [$buffer getName]
    set input [$buffer findITerm A]
    set leaf [$input getNet]
    set leaf_driver [eco_lane_driver $leaf]
    set at_input [get_property [get_pins $name/A] arrival_max_rise]
    set at_output [get_property [get_pins $name/X] arrival_max_rise]
    set leaf_arrival [get_property [get_pins [$leaf_driver getName]/X] arrival_max_rise]
    lassign [$buffer getLocation] buffer_x buffer_y
    set wire_per_um [expr {($at_input - $leaf_arrival) / [eco_lane_distance $leaf_driver $buffer_x $buffer_y]}]
    set cell_delay [expr {$at_output - $at_input}]
    puts [format "eco_lane.tcl: dec_clk at %.3f ns, %.3f after its %d port registers' mean (%.3f)" \
              $at_output [expr {$at_output - $mean}] [llength $registers] $mean]

    set best $leaf
    set best_skew [expr {$at_output - $mean}]
    set net $leaf
    for {set level 1} {$level <= 4} {incr level} {
        set driver [eco_lane_driver $net]
        if {$driver eq "NULL" || ![eco_lane_repeater $driver]} {
            break
        }
        set net [[eco_lane_input $driver] getNet]
        set upper [eco_lane_driver $net]
        if {$upper eq "NULL" || ![eco_lane_repeater $upper]} {
            break
        }
        set distance [eco_lane_distance $upper $buffer_x $buffer_y]
        set arrival [get_property [get_pins [$upper getName]/X] arrival_max_rise]
        set skew [expr {$arrival + $wire_per_um * $distance + $cell_delay - $mean}]
        puts [format "eco_lane.tcl: dec_clk from %s (driver %s, %.0f um): %.3f ns after the mean" \
                  [$net getName] [$upper getName] $distance $skew]
        if {abs($skew) < abs($best_skew)} {
            set best $net
            set best_skew $skew
        }
    }
    if {$best ne $leaf} {
        $input disconnect
        $input connect $best
        eco_lane_touch $best
        eco_lane_touch $leaf
        if {[$best getWire] ne "NULL"} {
            odb::dbWire_destroy [$best getWire]
        }
        if {[$leaf getWire] ne "NULL"} {
            odb::dbWire_destroy [$leaf getWire]
        }
    }
    puts [format "eco_lane.tcl: dec_clk's buffer %s hangs on %s, %.3f ns after the mean as estimated" \
              $name [$best getName] $best_skew]
}

# Clock pins of the registers on the paths from the inputs and to the outputs
proc forward_port_registers {inputs outputs} {
    set clocks [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set clocks [get_full_name [$pin instance]] $pin
    }
    set found {}
    foreach pin [sta::get_fanout -from $inputs -flat -endpoints_only] {
        set instance [get_full_name [$pin instance]]
        if {[dict exists $clocks $instance]} {
            lappend found [dict get $clocks $instance]
        }
    }
    foreach pin [sta::get_fanin -to $outputs -flat -startpoints_only] {
        set instance [get_full_name [$pin instance]]
        if {[dict exists $clocks $instance]} {
            lappend found [dict get $clocks $instance]
        }
    }
    return [lsort -unique $found]
}

proc eco_lane_output_of_port {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    foreach term [[$bterm getNet] getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    error "eco_lane.tcl: no cell drives $port"
}

# ------------------------------------------------------------------------------
# Round
# ------------------------------------------------------------------------------

# The edit takes the place of setup sizing, and dec_clk is measured before
# the stage goes, on release 1.0's extracted parasitics
rename repair_timing ::eco_repair_timing
proc repair_timing {args} {
    if {"-setup" in $args} {
        puts "eco_lane.tcl: setup sizing left out; u_lane0's middle stage is removed"
        eco_lane_dec_clk
        eco_lane_edit
        return
    }
    ::eco_repair_timing {*}$args
}

source $::env(PROJECT_ROOT)/flow/tcl/eco.tcl
