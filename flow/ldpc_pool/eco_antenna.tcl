# ==============================================================================
# eco_antenna.tcl : gates of antenna misses sized up, on the routed top
# ==============================================================================

# The timing ECO (flow/tcl/eco.tcl) with no setup sizing, no hold repair and
# no useful skew. In their place the round sizes up the gate of every pin
# that the routed database breaks an antenna rule at, to the smallest cell
# of the same function whose input gate area brings the pin's worst ratio
# to at most ECO_ANTENNA_FILL of its limit. The metal layers' cumulative
# area rule of the kit has no diode term, so a diode cannot repair a metal
# miss, and the rounds' own diode repair left one: on the fifth top of
# release 2.0, from the fourth round on, net16376 (a scan enable net that
# every round routes again, since it reaches u_engine0/scan_en) read 408.2
# against 200 on Metal2 at place16377/A, an sg13g2_buf_2 at the end of a
# 500 um Metal2 run, beside six diodes that the rounds had added.
#
# The round fails if the database it writes still breaks an antenna rule.

set ::eco_antenna_fill $::env(ECO_ANTENNA_FILL)

# Input gate area of each pin of each cell in the cell LEF, in um2
proc eco_gate_areas {lef} {
    set areas [dict create]
    set file [open $lef]
    set macro ""
    set pin ""
    while {[gets $file line] >= 0} {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            MACRO { set macro [lindex $words 1] }
            PIN   { set pin [lindex $words 1] }
            ANTENNAGATEAREA {
                if {$macro ne "" && $pin ne ""} {
                    dict set areas $macro $pin [expr {max([lindex $words 1], [eco_area_of $areas $macro $pin])}]
                }
            }
        }
    }
    close $file
    return $areas
}

proc eco_area_of {areas macro pin} {
    if {[dict exists $areas $macro $pin]} {
        return [dict get $areas $macro $pin]
    }
    return 0.0
}

# Each pin that breaks a rule, with the largest share of its limit that any
# of its layers reaches, from a check_antennas report
proc eco_antenna_misses {report} {
    set misses [dict create]
    set file [open $report]
    set pin ""
    set ratio ""
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*Pin:\s+(\S+)\s+\(} $line -> name]} {
            set pin $name
        } elseif {[regexp {area ratio:\s+([0-9.eE+-]+)} $line -> value]} {
            set ratio $value
        } elseif {[regexp {Required ratio:\s+([0-9.eE+-]+).*\(VIOLATED\)} $line -> limit]} {
            if {$pin eq "" || $ratio eq "" || $limit <= 0} {
                error "eco_antenna.tcl: unread line in $report: $line"
            }
            set share [expr {$ratio / $limit}]
            if {![dict exists $misses $pin] || [dict get $misses $pin] < $share} {
                dict set misses $pin $share
            }
        }
    }
    close $file
    return $misses
}

proc eco_antenna_upsize {} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set report [file dirname $::env(STAGE_OUTPUT)]/[file rootname [file tail $::env(STAGE_OUTPUT)]]_antenna_before.rpt
    set count [check_antennas -report_file $report]
    set misses [eco_antenna_misses $report]
    puts "eco_antenna.tcl: $count nets break an antenna rule at [dict size $misses] pins"
    if {$count && ![dict size $misses]} {
        error "eco_antenna.tcl: $count nets break a rule, and no pin is read from $report"
    }
    set areas [eco_gate_areas $::env(SC_LEF)]
    set dont_use [regexp -all -inline {\S+} $::env(DONT_USE_CELLS)]
    dict for {pin_name share} $misses {
        set at    [string last / $pin_name]
        set inst_name [string range $pin_name 0 [expr {$at - 1}]]
        set term  [string range $pin_name [expr {$at + 1}] end]
        set inst  [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            error "eco_antenna.tcl: no instance $inst_name"
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_)(\d+)$} $master -> family drive]} {
            error "eco_antenna.tcl: $master has no drive strength to size ($pin_name)"
        }
        set area [eco_area_of $areas $master $term]
        if {$area <= 0} {
            error "eco_antenna.tcl: $master/$term has no gate area in $::env(SC_LEF)"
        }
        set needed [expr {$area * $share / $::eco_antenna_fill}]
        set best ""
        dict for {candidate pins} $areas {
            if {![string match ${family}* $candidate] || ![regexp {^(.*_)(\d+)$} $candidate -> other size]
                || $other ne $family || [lsearch -exact $dont_use $candidate] >= 0} {
                continue
            }
            set gate [eco_area_of $areas $candidate $term]
            if {$gate >= $needed && ($best eq "" || $gate < [eco_area_of $areas $best $term])} {
                set best $candidate
            }
        }
        if {$best eq ""} {
            error "eco_antenna.tcl: no cell of ${family}* has $needed um2 of gate at $term ($pin_name, [format %.2f $share] of its limit)"
        }
        set new [$db findMaster $best]
        if {$new eq "NULL"} {
            error "eco_antenna.tcl: $best is not loaded"
        }
        $inst swapMaster $new
        puts [format "eco_antenna.tcl: %s at %.2f of its limit: %s from %s to %s, gate %.4f to %.4f um2, ratio share %.2f" \
                  $pin_name $share $inst_name $master $best $area [eco_area_of $areas $best $term] \
                  [expr {$share * $area / [eco_area_of $areas $best $term]}]]
    }
}

# The gates are sized before the round's incremental global route starts:
# once it has, check_antennas reads the global router's routes and found no
# miss on the fifth top. The cells' states are recorded before, so the
# round sees the sized cells as changed, places them and routes their nets.
rename global_route ::eco_global_route
proc global_route {args} {
    if {"-start_incremental" in $args} {
        eco_antenna_upsize
    }
    ::eco_global_route {*}$args
}

rename repair_timing ::eco_repair_timing
proc repair_timing {args} {
    if {"-setup" in $args} {
        puts "eco_antenna.tcl: setup sizing left out"
    } else {
        puts "eco_antenna.tcl: hold repair left out"
    }
}

rename write_db ::eco_write_db
proc write_db {args} {
    set count [check_antennas]
    if {$count} {
        error "eco_antenna.tcl: $count nets still break an antenna rule"
    }
    puts "eco_antenna.tcl: no net breaks an antenna rule"
    ::eco_write_db {*}$args
}

source $::env(PROJECT_ROOT)/flow/tcl/eco.tcl
