# ==============================================================================
# eco_port_clock.tcl : a timing ECO round that gives late port registers an
#                      ungated branch beside their clock gate
# ==============================================================================

# The timing ECO (flow/tcl/eco.tcl) with its setup sizing replaced by one
# step. The port registers of each forwarded clock (the registers on the
# paths from and to its ports, grouped as in the top's SDC) should share one
# clock arrival within 0.3 ns midway between early and late (the top's own
# forwarded-clock check). Registers whose clock arrives more than
# ECO_PORT_LATE after the port registers' mean are moved to a branch of
# their own: a chain of ECO_PORT_CELL buffers that ends in one leaf buffer
# for each old leaf net of the moved registers, so that no leaf drives more
# clock pins than before (at most ECO_PORT_FANOUT). The chain starts on the
# clock net into the clock gate behind which most of the on-time port
# registers sit, so that it shares the gated registers' path up to the gate,
# and it takes as many buffers as bring the moved registers' mean nearest
# the mean of the on-time ones. Hold is repaired as in every round, and no
# useful skew is added.
#
# On the sixth pass's top the decoded port's 71 data registers sat behind
# their clock gate u_dec_port/_1395_, fed from engine 3's clock trunk, and
# reached 3.05 to 3.07 ns (midway, slow). Its 10 control registers
# (store_read_q, store_write_q, store_count_q and dec_valid) have no gate
# and hung on three leaves of the top's general tree at the hub's south
# end, which the tree reached through a 1.3 mm branch (clkbuf_7_0__f to
# wire15764 to the leaves): 3.42 to 3.45 ns, up to 0.348 ns after the 81
# registers' mean of 3.103 ns. A first form of this round hung all 10 on
# one buffer at the end of the chain, and the sign-off command's fanout
# check failed it (10 against at most 8).
#
# Arrivals here are late ones at slow, as get_property gives them with both
# corners loaded. The new nets have no extracted wires in this round, so the
# routed branch reaches its registers a little later than the round reads.

set forwarded_ports {
    llr_clk {llr_valid llr_last llr_data[*]} {llr_ready}
    dec_clk {dec_ready}                      {dec_valid dec_last dec_data[*] dec_iter[*] dec_pass}
}

# Clock pins of the registers on the paths from the inputs and to the outputs
# (as in eco_forward.tcl)
proc port_clock_registers {inputs outputs} {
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

proc port_clock_mean {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc port_clock_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

# The clock gate ahead of a register through buffers only, or NULL
proc port_clock_gate {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
        set driver [port_clock_driver $net]
        if {$driver eq "NULL"} {
            return NULL
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match $::env(CLOCK_GATE_CELLS) $master]} {
            return $cell
        }
        if {![string match *buf* $master]} {
            return NULL
        }
        set net [[$cell findITerm A] getNet]
    }
    return NULL
}

proc port_clock_inst {pin} {
    return [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}

proc port_clock_branch {} {
    global forwarded_ports
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::env(ECO_PORT_CELL)]
    if {$master eq "NULL"} {
        error "eco_port_clock.tcl: no cell $::env(ECO_PORT_CELL)"
    }
    foreach {port inputs outputs} $forwarded_ports {
        set registers [port_clock_registers [get_ports $inputs] [get_ports $outputs]]
        if {![llength $registers]} {
            error "eco_port_clock.tcl: no register on the paths of the $port ports"
        }
        set mean [port_clock_mean $registers]
        set late {}
        set timely {}
        foreach pin $registers {
            if {[get_property $pin arrival_max_rise] - $mean > $::env(ECO_PORT_LATE)} {
                lappend late $pin
            } else {
                lappend timely $pin
            }
        }
        puts [format "eco_port_clock.tcl: %s: %d port registers, mean %.3f ns, %d over %.2f ns after it" \
                  $port [llength $registers] $mean [llength $late] $::env(ECO_PORT_LATE)]
        if {![llength $late]} {
            continue
        }
        set target [port_clock_mean $timely]

        # The gate that most on-time registers sit behind, and its clock net
        set gates [dict create]
        foreach pin $timely {
            set gate [port_clock_gate [port_clock_inst $pin]]
            if {$gate ne "NULL"} {
                dict incr gates [$gate getName]
            }
        }
        if {![dict size $gates]} {
            error "eco_port_clock.tcl: no on-time port register of $port sits behind a clock gate"
        }
        set gate_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $gates] 0]
        set gate [$block findInst $gate_name]
        set tap [[$gate findITerm CLK] getNet]
        lassign [$gate getLocation] gate_x gate_y

        # The moved registers, grouped by their old leaf nets
        set groups [dict create]
        foreach pin $late {
            set inst [port_clock_inst $pin]
            dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
        }

        # One leaf buffer of ECO_PORT_CELL for each old leaf, at the centre of
        # its registers, so that no buffer drives more clock pins than the
        # old leaf did. The leaf buffers' inputs share one net, the head.
        set leaves {}
        set old_nets {}
        set sum_x 0.0
        set sum_y 0.0
        dict for {old_name insts} $groups {
            if {[llength $insts] > $::env(ECO_PORT_FANOUT)} {
                error "eco_port_clock.tcl: $old_name takes [llength $insts] moved registers, over $::env(ECO_PORT_FANOUT)"
            }
            lappend old_nets [$block findNet $old_name]
            set group_x 0.0
            set group_y 0.0
            foreach inst $insts {
                lassign [$inst getLocation] x y
                set group_x [expr {$group_x + $x}]
                set group_y [expr {$group_y + $y}]
            }
            set group_x [expr {round($group_x / [llength $insts])}]
            set group_y [expr {round($group_y / [llength $insts])}]
            set sum_x [expr {$sum_x + $group_x}]
            set sum_y [expr {$sum_y + $group_y}]
            set name eco_port_${port}_leaf_[llength $leaves]
            set leaf [odb::dbInst_create $block $master $name]
            set leaf_net [odb::dbNet_create $block ${name}_net]
            $leaf_net setSigType CLOCK
            $leaf setLocation $group_x $group_y
            $leaf setPlacementStatus PLACED
            [$leaf findITerm X] connect $leaf_net
            foreach inst $insts {
                set clock [$inst findITerm CLK]
                $clock disconnect
                $clock connect $leaf_net
            }
            lappend leaves $leaf
        }
        set centre_x [expr {round($sum_x / [dict size $groups])}]
        set centre_y [expr {round($sum_y / [dict size $groups])}]
        foreach leaf $leaves {
            [$leaf findITerm A] connect $tap
        }
        puts [format "eco_port_clock.tcl: %s: %d registers from %s moved to %d leaf buffers on a branch from the clock of %s (%.3f ns), on-time mean %.3f ns" \
                  $port [llength $late] [join [dict keys $groups] ", "] [llength $leaves] $gate_name \
                  [get_property [get_pins [string map {\\ {}} $gate_name]/CLK] arrival_max_rise] $target]

        # The chain between the tap and the leaf buffers grows by one buffer
        # at its end until the moved registers' mean passes the target, and
        # keeps the length that comes nearest it
        set chain {}
        set head $tap
        set reached [port_clock_mean $late]
        set best_error [expr {$reached - $target}]
        set best_length 0
        puts [format "eco_port_clock.tcl: %s: 0 chain buffers, moved registers' mean %.3f ns, %+.3f ns from the on-time mean" \
                  $port $reached $best_error]
        for {set length 1} {$length <= $::env(ECO_PORT_MAX) && $best_error < 0.0} {incr length} {
            set step [expr {double($length) / ($length + 1)}]
            set name eco_port_${port}_[expr {$length - 1}]
            set buffer [odb::dbInst_create $block $master $name]
            set output [odb::dbNet_create $block ${name}_net]
            $output setSigType CLOCK
            $buffer setLocation [expr {round($gate_x + ($centre_x - $gate_x) * $step)}] \
                [expr {round($gate_y + ($centre_y - $gate_y) * $step)}]
            $buffer setPlacementStatus PLACED
            [$buffer findITerm X] connect $output
            foreach leaf $leaves {
                set input [$leaf findITerm A]
                $input disconnect
                $input connect $output
            }
            [$buffer findITerm A] connect $head
            lappend chain $buffer
            set head $output
            set reached [port_clock_mean $late]
            set error [expr {$reached - $target}]
            puts [format "eco_port_clock.tcl: %s: %d chain buffers, moved registers' mean %.3f ns, %+.3f ns from the on-time mean" \
                      $port $length $reached $error]
            if {abs($error) < abs($best_error)} {
                set best_error $error
                set best_length $length
            }
            if {$error >= 0.0} {
                break
            }
        }
        # Buffers past the best length are taken out again
        while {[llength $chain] > $best_length} {
            set buffer [lindex $chain end]
            set chain [lrange $chain 0 end-1]
            set output [[$buffer findITerm X] getNet]
            set input  [[$buffer findITerm A] getNet]
            foreach leaf $leaves {
                set pin [$leaf findITerm A]
                $pin disconnect
                $pin connect $input
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
        }
        # The old leaf nets lose their wires, since these still reach the
        # moved registers' clock pins; eco.tcl routes again only the nets of
        # changed cells
        foreach net $old_nets {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        puts [format "eco_port_clock.tcl: %s: a branch of %d chain and %d leaf buffers (%s), the moved registers' mean %+.3f ns from the on-time mean (%.3f ns)" \
                  $port $best_length [llength $leaves] $::env(ECO_PORT_CELL) $best_error [port_clock_mean $late]]
    }
}

rename repair_timing ::eco_repair_timing
proc repair_timing {args} {
    if {"-setup" in $args} {
        puts "eco_port_clock.tcl: setup sizing left out; late port registers get a branch of their own"
        port_clock_branch
        return
    }
    ::eco_repair_timing {*}$args
}

source $::env(PROJECT_ROOT)/flow/tcl/eco.tcl
