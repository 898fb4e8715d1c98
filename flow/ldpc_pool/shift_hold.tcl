# ==============================================================================
# shift_hold.tcl : ring tree delay and hold repair in the shift mode
# ==============================================================================

# The flow times func, where the ring and the core are asynchronous and their
# crossings have no hold check. In shift both trees hang on scan_clk, and the
# final top's sign-off run read the ring's registers 1.2 ns before the core's
# mean (port skew 1.235 ns against 1.2), hold -0.916 ns from u_ring/cap_ack_q
# into the core's cap acknowledge synchronizer and output hold -0.311 ns at
# ring_sdo. This stage loads the SDC in its shift mode, delays the ring tree
# at its root toward the core's mean, and repairs hold there. The global
# route stage then repairs setup and hold in func again.

set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
source $::env(PROJECT_ROOT)/flow/tcl/load.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Ring tree registers
# ------------------------------------------------------------------------------

# The registers below the ring clock multiplexer's output, through the tree's
# buffers, inverters and clock gates
proc ring_registers {root_net} {
    set found {}
    set nets [list $root_net]
    set seen [dict create [$root_net getName] 1]
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set inst   [$iterm getInst]
            set master [$inst getMaster]
            if {![regexp {^sg13g2_(buf|inv|lgcp|slgcp)_} [$master getName]]} {
                if {[$master isSequential]} {
                    dict set found [$inst getName] 1
                }
                continue
            }
            foreach out [$inst getITerms] {
                if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
                    set next [$out getNet]
                    if {![dict exists $seen [$next getName]]} {
                        dict set seen [$next getName] 1
                        lappend nets $next
                    }
                }
            }
        }
    }
    return $found
}

# Mean slow-corner latency of the ring's registers and of the others
proc tree_means {ring} {
    set sums {ring 0.0 core 0.0}
    set counts {ring 0 core 0}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            set corner [lsearch -inline -glob [dict keys $corners] *slow*]
            if {$corner eq ""} {
                set corner [lindex [dict keys $corners] 0]
            }
            set name [[sta::sta_to_db_inst [$pin instance]] getName]
            set side [expr {[dict exists $ring $name] ? "ring" : "core"}]
            dict set sums $side [expr {[dict get $sums $side] + [dict get $corners $corner]}]
            dict incr counts $side
        }
    }
    if {[dict get $counts ring] == 0 || [dict get $counts core] == 0} {
        error "shift_hold.tcl: no ring or no core registers in the tree ($counts)"
    }
    return [list [expr {[dict get $sums ring] / [dict get $counts ring]}] \
                 [expr {[dict get $sums core] / [dict get $counts core]}] \
                 [dict get $counts ring] [dict get $counts core]]
}

set ring_root [$block findNet $::env(RING_CLOCK_NET)]
if {$ring_root eq "NULL"} {
    error "shift_hold.tcl: no ring clock net $::env(RING_CLOCK_NET)"
}
set driver_out [$ring_root getFirstOutput]
if {$driver_out eq "NULL"} {
    error "shift_hold.tcl: $::env(RING_CLOCK_NET) has no driver"
}
set driver [$driver_out getInst]
set driver_pin [[$driver_out getMTerm] getName]
puts "shift_hold.tcl: ring clock driven by [$driver getName]/$driver_pin"
set ring [ring_registers $ring_root]
puts "shift_hold.tcl: [dict size $ring] registers below [$ring_root getName]"

# ------------------------------------------------------------------------------
# Ring tree delay
# ------------------------------------------------------------------------------

# Buffers go between the multiplexer and the ring tree, one at a time, until
# the ring's mean lies within RING_DELAY_LAG of the core's. The ring keeps
# that lag so that hold from the core into the ring's synchronizers keeps a
# margin; the repair below covers what remains in either direction.
set buffer_master [[ord::get_db] findMaster $::env(RING_DELAY_CELL)]
set lag [expr {$::env(RING_DELAY_LAG) * 1e-9}]
lassign [$driver getLocation] x y
set added 0
while 1 {
    lassign [tree_means $ring] ring_mean core_mean ring_count core_count
    puts [format "shift_hold.tcl: %d ring buffers: ring %.3f ns (%d), core %.3f ns (%d)" \
              $added [expr {$ring_mean * 1e9}] $ring_count [expr {$core_mean * 1e9}] $core_count]
    if {$ring_mean >= $core_mean - $lag || $added >= $::env(RING_DELAY_MAX)} {
        break
    }
    incr added
    set inst [odb::dbInst_create $block $buffer_master ring_clock_delay_$added]
    set net  [odb::dbNet_create $block ring_clock_delay_net_$added]
    $net setSigType CLOCK
    set tail [$driver_out getNet]
    $driver_out disconnect
    $driver_out connect $net
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $tail
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set driver_out [$driver findITerm $driver_pin]
    estimate_parasitics -placement
}
global_connect
detailed_placement
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Hold in shift
# ------------------------------------------------------------------------------

puts "shift_hold.tcl: before repair"
report_worst_slack -min

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 10
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

puts "shift_hold.tcl: after repair"
report_worst_slack -min
report_worst_slack -max
report_check_types -max_slew -max_capacitance -violators

write_db $::env(STAGE_OUTPUT)
