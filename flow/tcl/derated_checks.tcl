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
# written view by a table over the transition at the port
# (constrained_pin_transition) of the derated figures of the same session:
# the port is given an input delay of 0 on the clock of the arc's related
# pin and each transition of the table, and the worst path from its rising
# or falling edge gives
#   setup = data arrival (late) + setup time - capture clock latency (early)
#   hold  = capture clock latency (late) + hold time - data arrival (early)
# An arc whose worst path is no register or clock-gate check (the reset's
# bound by set_max_delay) keeps the model's value and is reported. Each arc
# that the model wrote must be replaced or reported, or the view fails.
# Call it last in a session, since it moves the input delays and transitions.
#
# The model times every input at 0 ns, so a single value ignores the
# transition that the top delivers. The engine's inputs meet hold buffers
# that slow by about 0.5 ns per ns of transition, and at the top's 0.35 ns on
# u_engine0/out_grant the single value read setup 0.164 ns better than flat
# timing.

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
        } elseif {$arc ne "" && [regexp {^\s*(rise|fall)_constraint\((\w+)\)} $line -> edge template]} {
            if {$template ne "scalar"} {
                error "derated_checks.tcl: $pin $arc $edge is written over $template, not as a scalar"
            }
            set current [list $pin $related $arc $edge $index]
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

    # The table runs to the pool's sign-off limit of 1.0 ns, with its points
    # closest where the top drives the engine pins (0.07 to 0.42 ns).
    set transitions {0.0 0.05 0.1 0.2 0.3 0.45 0.7 1.0}
    set figures [dict create]
    foreach transition $transitions {
        set_input_transition $transition [get_ports $ports]
        foreach arc $arcs {
            lassign $arc port related role edge header index value
            dict lappend figures $index [derated_constraint $port $edge $role]
        }
    }

    # Second pass: each value replaced by its table
    set replaced 0
    set kept 0
    set widest 0.0
    set widest_span 0.0
    foreach arc $arcs {
        lassign $arc port related role edge header index value
        set entries [dict get $figures $index]
        set kinds [lsort -unique [lmap entry $entries {lindex $entry 1}]]
        if {[llength $kinds] > 1} {
            error "derated_checks.tcl: $port $role $edge has worst paths of kinds [join $kinds {, }] over the transitions"
        }
        set kind [lindex $kinds 0]
        if {$kind eq "check" && $port in $shared} {
            error "derated_checks.tcl: $port has arcs to several related pins, and its $role $edge arc is a check"
        } elseif {$kind eq "check"} {
            set derated [lmap entry $entries {lindex $entry 0}]
            set line [lindex $lines $header]
            regsub {\(scalar\)} $line {(check_transition)} line
            lset lines $header $line
            set line [lindex $lines $index]
            regsub {values\("[^"]+"\)} $line "values(\"[join $derated {, }]\")" line
            lset lines $index $line
            set change [expr {[lindex $derated 0] - $value}]
            if {abs($change) > abs($widest)} {
                set widest $change
                set widest_arc "$port $role $edge"
            }
            set span [expr {[lindex $derated end] - [lindex $derated 0]}]
            if {abs($span) > abs($widest_span)} {
                set widest_span $span
                set widest_span_arc "$port $role $edge"
            }
            incr replaced
        } elseif {$kind eq "path delay"} {
            puts "derated_checks.tcl: $port $role $edge kept at $value ns, its worst path is bound by a path delay"
            incr kept
        } else {
            error "derated_checks.tcl: $port $role $edge ($value ns in the model) has no derated path ($kind)"
        }
    }
    if {!$replaced} {
        error "derated_checks.tcl: no setup or hold value replaced in $lib_file"
    }

    # Table template, ahead of the model's own
    set at [lsearch -regexp $lines {^\s*(lu_table_template|type|cell)\s*\(}]
    if {$at < 0} {
        error "derated_checks.tcl: $lib_file has no library group to hold the table template"
    }
    set index_1 [join [lmap transition $transitions {format %.5f $transition}] ", "]
    set lines [linsert $lines $at \
                   "  lu_table_template(check_transition) \{" \
                   "    variable_1 : constrained_pin_transition;" \
                   "    index_1(\"$index_1\");" \
                   "  \}"]

    set out [open $lib_file w]
    puts -nonewline $out [join $lines "\n"]
    close $out
    puts [format "derated_checks.tcl: %d setup and hold arcs written as tables over %d transitions, %d kept;\
                  widest change at 0 ns %+.3f ns (%s), widest table span %+.3f ns (%s)" \
              $replaced [llength $transitions] $kept $widest $widest_arc $widest_span $widest_span_arc]
}
