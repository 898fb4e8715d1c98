# ==============================================================================
# eco_forward.tcl : a timing ECO round that sizes the forwarded clocks' buffers
# ==============================================================================

# The timing ECO (flow/tcl/eco.tcl) with its setup sizing replaced by one
# step: the buffer that drives each forwarded clock's port is sized so that
# the clock reaches its pin as near as it can to the mean arrival of the
# registers of that clock's ports (grouped as in the top's SDC). Hold is
# repaired as in every round, and ECO_SKEW_CELL is left empty, so the round
# adds no useful skew.
#
# On the sixth pass's top both forwarded clocks left the tree through the
# port buffer that port buffering put at each pin, a sg13g2_buf_1, which took
# 0.27 ns at slow to drive the pin's 25 fF after a tree leaf that takes 0.1
# to 0.15 ns: dec_clk reached its pin 0.335 ns after the mean of its 81 port
# registers (against 300 ps, midway between early and late at slow), and
# llr_clk 0.182 ns after its own. Arrivals here are late ones at slow, as
# get_property gives them with both corners loaded; the midway figure that
# the integration notes hold is about 0.95 times the late one, and is
# measured by the project's forwarded-clock check after the final stage.

set forwarded_ports {
    llr_clk {llr_valid llr_last llr_data[*]} {llr_ready}
    dec_clk {dec_ready}                      {dec_valid dec_last dec_data[*] dec_iter[*] dec_pass}
}
# The two largest sizes only, as at the clock tree stage (forward_tap.tcl): on
# the first top of release 2.0 this round sized llr_clk's buffer down to a
# sg13g2_buf_1, which matched the mean to 0.029 ns but drives the pin with a
# slow edge that moves with the corner.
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

proc forward_balance {} {
    global forwarded_ports forward_masters
    set block [ord::get_db_block]
    foreach {port inputs outputs} $forwarded_ports {
        set registers [forward_port_registers [get_ports $inputs] [get_ports $outputs]]
        if {![llength $registers]} {
            error "eco_forward.tcl: no register on the paths of the $port ports"
        }
        set sum 0.0
        foreach pin $registers {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        }
        set mean [expr {$sum / [llength $registers]}]

        set bterm [$block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "eco_forward.tcl: no net on the port $port"
        }
        set driver NULL
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            error "eco_forward.tcl: no cell drives the port $port"
        }
        set inst [$driver getInst]
        set name [$inst getName]
        set start [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $start]} {
            error "eco_forward.tcl: $port is driven by $name, a $start, not a buffer"
        }
        set output [get_pins $name/[[$driver getMTerm] getName]]
        set best $start
        set best_skew ""
        foreach master $forward_masters {
            replace_cell [get_cells $name] $master
            set skew [expr {[get_property $output arrival_max_rise] - $mean}]
            puts [format "eco_forward.tcl: %s through %s (%s): %.3f ns after the mean of %d port registers (%.3f ns)" \
                      $port $name $master $skew [llength $registers] $mean]
            if {$best_skew eq "" || abs($skew) < abs($best_skew)} {
                set best $master
                set best_skew $skew
            }
        }
        replace_cell [get_cells $name] $best
        puts [format "eco_forward.tcl: %s: %s sized from %s to %s, %.3f ns after its port registers' mean" \
                  $port $name $start $best $best_skew]
    }
}

rename repair_timing ::eco_repair_timing
proc repair_timing {args} {
    if {"-setup" in $args} {
        puts "eco_forward.tcl: setup sizing left out; the forwarded clocks' buffers are sized"
        forward_balance
        return
    }
    ::eco_repair_timing {*}$args
}

source $::env(PROJECT_ROOT)/flow/tcl/eco.tcl
