# ==============================================================================
# gate_balance.tcl : clock gates hung higher in the built tree
# ==============================================================================

# The tree builder takes a clock gate's CLK pin for a sink like any register,
# so everything behind a gate sees the clock later by the gate and its own
# subtree, 0.74 to 0.77 ns on the top (the lanes' data registers, the decoded
# port FIFO and the intake's sorted beat). Each gate is therefore moved up its
# branch to the net whose arrival, plus one buffer, comes closest to the
# mean arrival of the free registers less that delay, counting the buffered
# run from that net's driver to the gate: one small buffer at the driver,
# which keeps the run's wire off the tapped net, then one about every STEP um
# (trunk_chain, engine_clock.tcl).
# The nets of the engines' trunk (engine_clock.tcl) are candidates as well,
# for the gates on the same root.
# A gate moves no earlier than its enable's setup slack allows, less
# ENABLE_MARGIN: hung 0.75 ns higher, the decoded port's gates, whose enable
# comes from dec_ready, missed setup by 0.30 ns before repair. A negative
# margin lets a gate move that much past its enable's slack, which the timing
# repair after balancing then makes up by sizing the enable's path.
# Gates that shared a net and move to the same one share the run. The root
# net, which the multiplexer drives, takes no run, because every load there
# delays the whole tree and the engines' trunk.
# Each run is one more load on the net that it taps, so a net is a candidate
# only while its loads, with the runs already planned on it, stay within
# MAX_FANOUT (the cells' fanout limit of 8): on the first top of release 2.0
# the engines' trunk net clktrunk_u_engine0_net1 took eight runs beside the
# trunk's next buffer and drove 9 loads.

proc tree_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

proc is_tree_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match *buf* $master] || [string match *inv* $master]}]
}

proc pin_arrival {inst_name pin_name} {
    set value [get_property [get_pins $inst_name/$pin_name] arrival_max_rise]
    if {$value eq "" || $value > 1e9} {
        error "gate_balance.tcl: no arrival at $inst_name/$pin_name"
    }
    return $value
}

# Register clock pins reached from a net through tree buffers only
proc tree_sinks {net} {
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
            if {[is_tree_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } else {
                lappend sinks $term
            }
        }
    }
    return $sinks
}

# Nets from a gate's CLK net up to the tree root, nearest first
proc tree_ancestors {net} {
    set chain [list $net]
    while {1} {
        set driver [tree_driver $net]
        if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
            break
        }
        set input NULL
        foreach term [[$driver getInst] getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                set input $term
            }
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
        lappend chain $net
    }
    return $chain
}

# Loads on a net: input pins and output ports
proc net_loads {net} {
    set count 0
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr count
        }
    }
    return $count
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc balance_clock_gates {gate_pattern tap_cell cell step stage_delay enable_margin {max_fanout 8}} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    estimate_parasitics -placement
    report_worst_slack -max

    set gates {}
    foreach inst [$block getInsts] {
        if {[string match $gate_pattern [[$inst getMaster] getName]]} {
            lappend gates $inst
        }
    }

    # Free registers' mean arrival for each tree root
    set free_mean [dict create]
    foreach gate $gates {
        set root [lindex [tree_ancestors [[$gate findITerm CLK] getNet]] end]
        if {[dict exists $free_mean [$root getName]]} {
            continue
        }
        set arrivals {}
        foreach term [tree_sinks $root] {
            set inst [$term getInst]
            if {[string match $gate_pattern [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
                continue
            }
            lappend arrivals [pin_arrival [$inst getName] [[$term getMTerm] getName]]
        }
        if {[llength $arrivals]} {
            dict set free_mean [$root getName] [mean $arrivals]
        }
    }

    # The engines' trunk runs past the lanes' gates at an earlier arrival
    # than the tree's own nets out there, so its nets are candidates too.
    set trunk_nets [dict create]
    foreach net [$block getNets] {
        if {[string match clktrunk_*net* [$net getName]] && [tree_driver $net] ne "NULL"} {
            dict lappend trunk_nets [[lindex [tree_ancestors $net] end] getName] $net
        }
    }

    # Chosen net for each gate, and the loads on each candidate net with the
    # runs planned on it
    set moves [dict create]
    set planned_loads [dict create]
    foreach gate $gates {
        set name   [$gate getName]
        set chain  [tree_ancestors [[$gate findITerm CLK] getNet]]
        set root   [lindex $chain end]
        if {![dict exists $free_mean [$root getName]]} {
            continue
        }
        set behind {}
        foreach term [tree_sinks [[$gate findITerm GCLK] getNet]] {
            lappend behind [pin_arrival [[$term getInst] getName] [[$term getMTerm] getName]]
        }
        if {![llength $behind]} {
            continue
        }
        set gate_in [pin_arrival $name CLK]
        set through [expr {[mean $behind] - $gate_in}]
        set target  [expr {[dict get $free_mean [$root getName]] - $through}]
        # A gate that moves earlier by T loses T of its enable's setup slack
        set enable_slack [get_property [get_pins $name/GATE] slack_max]
        if {$enable_slack eq "" || $enable_slack > 1e9} {
            set enable_slack 1e9
        }
        set lead_limit [expr {$enable_slack - $enable_margin}]

        lassign [$gate getLocation] gate_x gate_y
        set best     [lindex $chain 0]
        set best_gap [expr {abs($gate_in - $target)}]
        set own_trunk {}
        if {[dict exists $trunk_nets [$root getName]]} {
            set own_trunk [dict get $trunk_nets [$root getName]]
        }
        foreach net [concat [lrange $chain 1 end-1] $own_trunk] {
            set driver [tree_driver $net]
            if {$driver eq "NULL"} {
                continue
            }
            set net_name [$net getName]
            if {![dict exists $moves "$net_name [[lindex $chain 0] getName]"]} {
                if {![dict exists $planned_loads $net_name]} {
                    dict set planned_loads $net_name [net_loads $net]
                }
                if {[dict get $planned_loads $net_name] + 1 > $max_fanout} {
                    continue
                }
            }
            set arrival [pin_arrival [[$driver getInst] getName] [[$driver getMTerm] getName]]
            lassign [[$driver getInst] getLocation] x y
            set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
            set feed [expr {$stage_delay * (1 + ($distance > $step / 4.0 ? ceil($distance / $step) : 0))}]
            set gap [expr {abs($arrival + $feed - $target)}]
            if {$gap < $best_gap && $gate_in - ($arrival + $feed) <= $lead_limit} {
                set best $net
                set best_gap $gap
            }
        }
        puts [format "gate_balance.tcl: %s CLK %.3f, behind it %.3f, target %.3f, enable slack %.3f, %s" \
                  $name $gate_in $through $target $enable_slack [$best getName]]
        if {$best ne [lindex $chain 0]} {
            set key "[$best getName] [[lindex $chain 0] getName]"
            if {![dict exists $moves $key]} {
                dict incr planned_loads [$best getName]
            }
            dict lappend moves $key $gate
        }
    }

    # One buffered run for each group, to the centre of its gates
    if {![info exists ::gate_feed_runs]} {
        set ::gate_feed_runs 0
    }
    set groups 0
    dict for {key movers} $moves {
        set net    [$block findNet [lindex $key 0]]
        set driver [tree_driver $net]
        lassign [[$driver getInst] getLocation] start_x start_y
        set sum_x 0
        set sum_y 0
        foreach gate $movers {
            lassign [$gate getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set end_x [expr {$sum_x / double([llength $movers]) / $dbu}]
        set end_y [expr {$sum_y / double([llength $movers]) / $dbu}]
        set start_x [expr {$start_x / double($dbu)}]
        set start_y [expr {$start_y / double($dbu)}]
        set prefix clkgate_feed_$::gate_feed_runs
        set first  [odb::dbInst_create $block [[ord::get_db] findMaster $tap_cell] ${prefix}_0]
        $first setLocation [expr {int($start_x * $dbu)}] [expr {int($start_y * $dbu)}]
        $first setPlacementStatus PLACED
        set feed_net [odb::dbNet_create $block ${prefix}_net0]
        $feed_net setSigType CLOCK
        [$first findITerm A] connect $net
        [$first findITerm X] connect $feed_net
        set distance [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
        if {$distance > $step / 4.0} {
            set feed_net [trunk_chain $feed_net [list $start_x $start_y $end_x $start_y $end_x $end_y] \
                              $step $prefix $cell]
        }
        foreach gate $movers {
            set term [$gate findITerm CLK]
            $term disconnect
            $term connect $feed_net
        }
        incr ::gate_feed_runs
        incr groups
    }
    puts "gate_balance.tcl: [llength $gates] clock gates, [tcl::mathop::+ 0 {*}[lmap {key value} $moves {llength $value}]] moved up in $groups groups"
}
