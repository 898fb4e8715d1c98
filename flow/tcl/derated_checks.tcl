# ==============================================================================
# derated_checks.tcl : a timing view's setup and hold arcs with the SDC's derates
# ==============================================================================

# write_timing_model leaves set_timing_derate out: on release 2.0's first
# engine it wrote the same arcs with the SDC's derates (0.95 early, 1.05 late)
# loaded as with none. The clock-to-output arcs are delays, which the top
# derates again like any cell's, but the setup and hold arcs are checks,
# which it does not: in_data[0]'s setup arc read -0.814 ns, where the
# engine's own derated paths give -0.679 ns (its 0.80 ns from the pin to the
# port register late, its 1.85 ns of clock tree early), and its hold arc
# 0.891 ns against 1.026 ns. That is why the top read the engine's pins
# better through the views than flat timing did.
#
# write_derated_checks replaces each setup_rising and hold_rising value of a
# written view by the derated figure of the same session: the port is given
# an input delay of 0 on the clock of the arc's related pin, and the worst
# path from its rising or falling edge gives
#   setup = data arrival (late) + setup time - capture clock latency (early)
#   hold  = capture clock latency (late) + hold time - data arrival (early)
# An arc whose worst path is no register or clock-gate check (the reset's
# bound by set_max_delay) keeps the model's value and is reported. Each arc
# that the model wrote must be replaced or reported, or the view fails.
# Call it last in a session, since it moves the input delays.

proc derated_clock_of {pin_name} {
    set found {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            if {[get_full_name $source] eq $pin_name} {
                lappend found $clock
            }
        }
    }
    if {[llength $found] != 1} {
        error "derated_checks.tcl: [llength $found] clocks on the related pin $pin_name"
    }
    return [lindex $found 0]
}

# Derated constraint, in ns, of one edge at a port: {value kind} with kind
# "check" or the path end's kind
proc derated_constraint {port edge role} {
    set delay [expr {$role eq "setup" ? "max" : "min"}]
    set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return [list "" none]
    }
    set end [lindex $ends 0]
    if {![$end is_check] && ![$end is_gated_clock]} {
        return [list "" [expr {[$end is_path_delay] ? "path delay" : "unchecked"}]]
    }
    set arrival [$end data_arrival_time]
    set margin  [$end margin]
    set clock   [$end target_clk_delay]
    if {$role eq "setup"} {
        set value [expr {($arrival + $margin - $clock) * 1e9}]
    } else {
        set value [expr {($clock + $margin - $arrival) * 1e9}]
    }
    return [list [format %.5f $value] check]
}

proc write_derated_checks {lib_file} {
    set in [open $lib_file]
    set lines [split [read $in] "\n"]
    close $in

    # First pass: the arcs that the model wrote
    set pin ""
    set related ""
    set arc ""
    set arcs {}
    set index 0
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set pin $name
            set arc ""
        } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> name]} {
            set related $name
        } elseif {[regexp {timing_type\s*:\s*(setup|hold)_rising} $line -> role]} {
            set arc $role
        } elseif {[regexp {timing_type\s*:} $line]} {
            set arc ""
        } elseif {$arc ne "" && [regexp {^\s*(rise|fall)_constraint} $line -> edge]} {
            set current [list $pin $related $arc $edge]
        } elseif {$arc ne "" && [regexp {^\s*values\("([^"]+)"\)} $line -> value]} {
            lappend arcs [concat $current $index $value]
        }
        incr index
    }
    if {![llength $arcs]} {
        error "derated_checks.tcl: $lib_file holds no setup or hold arc"
    }

    # Input delays of 0 on the arcs' clocks, without reference pins
    # (a port whose arcs name two related pins, as the top's ring_rst_n does
    # with ref_clk and ring_clk, may only keep its values)
    set ports [lsort -unique [lmap arc $arcs {lindex $arc 0}]]
    set shared {}
    foreach port $ports {
        set related [lsort -unique [lmap arc [lsearch -exact -all -inline -index 0 $arcs $port] {lindex $arc 1}]]
        if {[llength $related] > 1} {
            lappend shared $port
        }
        set clock [derated_clock_of [lindex $related 0]]
        set_input_delay 0.0 -clock $clock [get_ports $port]
    }

    # Second pass: each value replaced by its derated figure
    set replaced 0
    set kept 0
    set widest 0.0
    foreach arc $arcs {
        lassign $arc port related role edge index value
        lassign [derated_constraint $port $edge $role] derated kind
        if {$kind eq "check" && $port in $shared} {
            error "derated_checks.tcl: $port has arcs to several related pins, and its $role $edge arc is a check"
        } elseif {$kind eq "check"} {
            set line [lindex $lines $index]
            regsub {values\("[^"]+"\)} $line "values(\"$derated\")" line
            lset lines $index $line
            set change [expr {$derated - $value}]
            if {abs($change) > abs($widest)} {
                set widest $change
                set widest_arc "$port $role $edge"
            }
            incr replaced
        } elseif {$kind eq "path delay"} {
            puts "derated_checks.tcl: $port $role $edge kept at $value ns, its worst path is bound by a path delay"
            incr kept
        } else {
            error "derated_checks.tcl: $port $role $edge ($value ns in the model) has no derated path ($kind)"
        }
    }

    set out [open $lib_file w]
    puts -nonewline $out [join $lines "\n"]
    close $out
    if {$replaced} {
        puts [format "derated_checks.tcl: %d setup and hold values replaced, %d kept; widest change %+.3f ns (%s)" \
                  $replaced $kept $widest $widest_arc]
    } else {
        error "derated_checks.tcl: no setup or hold value replaced in $lib_file"
    }
}
