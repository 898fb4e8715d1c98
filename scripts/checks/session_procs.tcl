# ==============================================================================
# session_procs.tcl : procedures shared by the timing sessions
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock arrivals
# ------------------------------------------------------------------------------

# Arrival in ns of the clock edge that leaves the source as edge (rise or
# fall), early (min) or late (max), whatever the pin's own transition, so an
# inverting stage on the way changes nothing. Empty where the clock does not
# reach the pin.
proc source_edge_arrival {pin clock edge side} {
    set mark  [expr {$edge eq "rise" ? "^" : "v"}]
    set found ""
    set vertex [lindex [$pin vertices] 0]
    foreach pin_edge {rise fall} {
        set paths [$vertex path_iterator $pin_edge $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name source]} {
                continue
            }
            if {$name ne $clock || $source ne $mark} {
                continue
            }
            set time [$path arrival]
            if {$found eq "" || ($side eq "max" ? $time > $found : $time < $found)} {
                set found $time
            }
        }
        $paths finish
    }
    if {$found eq ""} {
        return ""
    }
    return [expr {($found - [[sta::find_clock $clock] time $edge]) * 1e9}]
}

# Pins of the late clock path to the pin, from the pin back to the source
proc clock_path_pins {pin clock edge} {
    set mark  [expr {$edge eq "rise" ? "^" : "v"}]
    set found {}
    set latest ""
    set vertex [lindex [$pin vertices] 0]
    foreach pin_edge {rise fall} {
        set paths [$vertex path_iterator $pin_edge max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> name source]} {
                continue
            }
            if {$name eq $clock && $source eq $mark && ($latest eq "" || [$path arrival] > $latest)} {
                set latest [$path arrival]
                set found [$path pins]
            }
        }
        $paths finish
    }
    if {![llength $found]} {
        error "session_procs.tcl: $clock does not reach [get_full_name $pin]"
    }
    return $found
}

# Midway between early and late, as the port budgets count it
proc midway_arrival {pin clock} {
    set early [source_edge_arrival $pin $clock rise min]
    set late  [source_edge_arrival $pin $clock rise max]
    if {$early eq "" || $late eq ""} {
        return ""
    }
    return [expr {($early + $late) / 2}]
}

# ------------------------------------------------------------------------------
# Register groups
# ------------------------------------------------------------------------------

# Whether the instance name lies inside one of the hierarchical prefixes
proc under {name prefixes} {
    foreach prefix $prefixes {
        if {[string first "$prefix/" $name] == 0} {
            return 1
        }
    }
    return 0
}

# Register clock pins split into the top's own (standard cells outside every
# engine) and the rest (engine registers, SRAMs, PLL, engine views)
proc split_register_clocks {engines kit_library} {
    set own   {}
    set other {}
    foreach pin [all_registers -clock_pins] {
        set instance [$pin instance]
        set library  [get_name [[$instance liberty_cell] liberty_library]]
        if {$library ne $kit_library || [under [get_full_name $instance] $engines]} {
            lappend other $pin
        } else {
            lappend own $pin
        }
    }
    return [list $own $other]
}

# Wire edges into the pins, for hiding them from the clock
proc wires_into {pins} {
    set found {}
    foreach pin $pins {
        set edges [[lindex [$pin vertices] 0] in_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] eq "wire"} {
                lappend found $edge
            }
        }
        $edges finish
    }
    return $found
}

# Register clock pins on the paths of the ports
proc port_register_clocks {inputs outputs} {
    set clocks [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set clocks [get_full_name [$pin instance]] $pin
    }
    set found {}
    if {[llength $inputs]} {
        foreach pin [sta::get_fanout -from $inputs -flat -endpoints_only] {
            set instance [get_full_name [$pin instance]]
            if {[dict exists $clocks $instance]} {
                lappend found [dict get $clocks $instance]
            }
        }
    }
    if {[llength $outputs]} {
        foreach pin [sta::get_fanin -to $outputs -flat -startpoints_only] {
            set instance [get_full_name [$pin instance]]
            if {[dict exists $clocks $instance]} {
                lappend found [dict get $clocks $instance]
            }
        }
    }
    return [lsort -unique $found]
}

# ------------------------------------------------------------------------------
# Engine boundary
# ------------------------------------------------------------------------------

proc leaf_pins {net direction} {
    set found {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
            lappend found $pin
        }
    }
    return $found
}

# Leaf pins on the far side of an engine pin, where every path through the
# pin passes. An input reaches the loads inside a flat engine, or the pin
# itself where the engine is a timing view, and an output the top's loads.
proc far_pins {pin} {
    if {[get_property $pin direction] ne "input"} {
        return [leaf_pins [get_nets -of_objects $pin] input]
    }
    if {![get_property $pin is_hierarchical]} {
        return [list $pin]
    }
    set inner [get_nets -quiet [get_full_name $pin]]
    if {$inner eq ""} {
        error "session_procs.tcl: no net inside [get_full_name $pin]"
    }
    return [leaf_pins $inner input]
}

# Leaf pins on the near side: the top's driver of an input, the engine's of an output
proc near_pins {pin} {
    if {[get_property $pin direction] eq "input"} {
        return [leaf_pins [get_nets -of_objects $pin] output]
    }
    if {![get_property $pin is_hierarchical]} {
        return [list $pin]
    }
    return [leaf_pins [get_nets [get_full_name $pin]] output]
}

proc worst_slack_of {pins side} {
    set worst INF
    foreach pin $pins {
        set slack [get_property $pin slack_$side]
        if {$slack eq "INF" || $slack eq ""} {
            continue
        }
        if {$worst eq "INF" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Data pins of an engine, its clock and supply pins left out
proc engine_data_pins {engine} {
    set found {}
    foreach pin [get_pins $engine/*] {
        if {[get_property $pin direction] ni {input output}} {
            continue
        }
        if {![get_property $pin is_hierarchical] && ![llength [$pin vertices]]} {
            continue
        }
        set far [far_pins $pin]
        if {![llength $far]} {
            continue
        }
        set clocked 0
        foreach leaf $far {
            if {[sta::is_clock $leaf]} {
                set clocked 1
            }
        }
        if {!$clocked} {
            lappend found $pin
        }
    }
    return $found
}

# How the worst setup path through the pin is judged: against a clock, or
# against a set_max_delay bound, which a view and a flat netlist count
# differently where the bound ignores clock latency
proc setup_check_kind {pin} {
    if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
        set paths [find_timing_paths -path_delay max -to $pin -sort_by_slack]
    } else {
        set paths [find_timing_paths -path_delay max -through $pin -sort_by_slack]
    }
    if {![llength $paths]} {
        return none
    }
    return [expr {[[lindex $paths 0] is_path_delay] ? "bound" : "clock"}]
}

# {pin direction setup hold kind} for every data pin of the engines: the
# worst slack of the paths through the pin and the kind of its setup check
proc boundary_rows {engines} {
    set rows {}
    foreach engine $engines {
        set pins [engine_data_pins $engine]
        if {![llength $pins]} {
            error "session_procs.tcl: $engine has no data pins"
        }
        foreach pin $pins {
            set far [far_pins $pin]
            set setup [worst_slack_of $far max]
            set kind [expr {$setup eq "INF" ? "none" : [setup_check_kind $pin]}]
            lappend rows [list [get_full_name $pin] [get_property $pin direction] $setup \
                              [worst_slack_of $far min] $kind]
        }
    }
    return $rows
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# A driver with no load, such as an unused SRAM output, needs no parasitics
proc wire_loads {pin} {
    set count 0
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
            incr count
        }
    }
    $edges finish
    return $count
}

proc write_annotation {result} {
    sta::worst_slack_cmd max
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    puts $annotation
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
        error "session_procs.tcl: report_parasitic_annotation gave no count"
    }
    if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "session_procs.tcl: report_parasitic_annotation gave no count of partial drivers"
    }
    set section [lindex [regexp -inline {unannotated drivers\.\n(.*?)(?:Found|$)} $annotation] 1]
    set unannotated {}
    foreach name [split [string trim $section] "\n"] {
        set name [string trim $name]
        if {$name eq ""} {
            continue
        }
        set port [get_ports -quiet $name]
        if {$port ne ""} {
            lappend unannotated [get_full_name $port]
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            error "session_procs.tcl: unannotated driver $name not found"
        }
        if {[wire_loads $pin]} {
            lappend unannotated [get_full_name $pin]
        }
    }
    puts $result "unannotated [llength $unannotated] [lrange $unannotated 0 4]"
    puts $result "unloaded_unannotated [expr {$listed - [llength $unannotated]}]"
    puts $result "partially_unannotated $partial"
}

# ------------------------------------------------------------------------------
# Constraints as read
# ------------------------------------------------------------------------------

# The reference pin that the port budgets of each clock were given, read back
# from the constraints as the timer holds them
proc write_reference_pins {result file} {
    write_sdc -no_timestamp $file
    set stream [open $file]
    set text [read $stream]
    close $stream
    set pins [dict create]
    foreach {-> clock pin} [regexp -all -inline {set_input_delay [^\n]*-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        dict set pins $clock $pin
    }
    dict for {clock pin} $pins {
        puts $result "reference_pin $clock $pin"
    }
}

proc slack_ns {value} {
    if {$value > 1e20} {
        return INF
    }
    return [format %.4f [expr {$value * 1e9}]]
}
