# ==============================================================================
# forward_tap.tcl : forwarded clock port buffer hung on its own tap
# ==============================================================================

# A forwarded clock leaves the tree through the buffer that port buffering
# puts beside its pin, on whatever leaf the tree builder gave it. For
# dec_clk that leaf lies 1.75 mm from the pin, and in release 1.0 the pin saw
# the edge 0.267 ns after the mean of its port registers at slow (300 ps
# allowed). Release 1.1's ECO moved the buffer beside a tap one level higher,
# which brought it to 0.101 ns. Here the buffer is tried on every net from its
# leaf up to the root's first branch, beside that net's driver and in the two
# largest sizes, and kept where the buffer's output comes nearest the mean
# arrival of the port registers. The buffer then drives the long wire to the
# pin, and the tapped net keeps a short branch. Smaller sizes are left out:
# on the first top of release 2.0 a sg13g2_buf_1 beside the tree's first
# branch matched the mean as closely as a sg13g2_buf_4 lower down, but it
# drives 2 mm of wire with a slow edge that moves with the corner.

set forward_masters {sg13g2_buf_8 sg13g2_buf_16}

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

proc hang_forwarded_clock {port inputs outputs} {
    global forward_masters
    set block [ord::get_db_block]

    set registers [forward_port_registers [get_ports $inputs] [get_ports $outputs]]
    if {![llength $registers]} {
        error "forward_tap.tcl: no register on the paths of the $port ports"
    }
    set sum 0.0
    foreach pin $registers {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    set mean [expr {$sum / [llength $registers]}]

    # Port buffer and the tree nets above it
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "forward_tap.tcl: no net on the port $port"
    }
    set driver [tree_driver [$bterm getNet]]
    if {$driver eq "NULL"} {
        error "forward_tap.tcl: no cell drives the port $port"
    }
    set buffer [$driver getInst]
    set name   [$buffer getName]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
        error "forward_tap.tcl: $port is driven by $name, a [[$buffer getMaster] getName], not a buffer"
    }
    set input  [$buffer findITerm A]
    set chain  [tree_ancestors [$input getNet]]
    set output [get_pins $name/X]

    # The root net feeds the whole tree and the engines' trunk, so it takes
    # no extra load
    set best ""
    foreach net [lrange $chain 0 end-1] {
        set tap [tree_driver $net]
        if {$tap eq "NULL"} {
            continue
        }
        set tap_inst [$tap getInst]
        lassign [$tap_inst getLocation] x y
        $input disconnect
        $input connect $net
        $buffer setLocation [expr {$x + [[$tap_inst getMaster] getWidth]}] $y
        foreach master $forward_masters {
            replace_cell [get_cells $name] $master
            estimate_parasitics -placement
            set skew [expr {[get_property $output arrival_max_rise] - $mean}]
            puts [format "forward_tap.tcl: %s on %s as %s: %.3f ns after the mean of %d port registers (%.3f ns)" \
                      $port [$net getName] $master $skew [llength $registers] $mean]
            if {$best eq "" || abs($skew) < abs([lindex $best 2])} {
                set best [list $net $master $skew $x $y [[$tap_inst getMaster] getWidth]]
            }
        }
    }
    if {$best eq ""} {
        error "forward_tap.tcl: no tree net above the $port buffer"
    }

    lassign $best net master skew x y width
    $input disconnect
    $input connect $net
    $buffer setLocation [expr {$x + $width}] $y
    replace_cell [get_cells $name] $master
    estimate_parasitics -placement
    puts [format "forward_tap.tcl: %s: %s (%s) hung on %s, %.3f ns after its port registers' mean" \
              $port $name $master [$net getName] $skew]
}
