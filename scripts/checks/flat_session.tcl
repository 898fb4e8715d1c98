# ==============================================================================
# flat_session.tcl : one flat timing session of the pool
# ==============================================================================

set root   $::env(CHECK_ROOT)
set corner $::env(CHECK_CORNER)
set mode   $::env(SIGNOFF_MODE)
set result [open $::env(CHECK_RESULT) w]
puts $result "mode $mode"
puts $result "corner $corner"
fconfigure $result -buffering line
source [file join [file dirname [info script]] session_procs.tcl]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Standard cells are read from the flow's platform, the Liberty revision that
# the flow times with. The kit's libs.ref copy is a later revision whose pin
# capacitance ranges time the same paths about 2% slower. The SRAMs ship no
# fast view at -40 C, so the fast corner takes their -55 C one.
set kit_lib  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
switch $corner {
    slow_1p08V_125C { set sram_corner slow_1p08V_125C; set pll_corner slow }
    fast_1p32V_m40C { set sram_corner fast_1p32V_m55C; set pll_corner fast }
    default         { error "flat_session.tcl: unknown corner $corner" }
}
read_liberty $kit_lib/sg13g2_stdcell_$corner.lib
foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
              RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $sram_lib/lib/${sram}_$sram_corner.lib
}
read_liberty $root/views/pll/pll_$pll_corner.lib

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------

# The engine is read as its netlist, never as its Liberty view, so the link
# takes the module and every path through an engine is timed flat.
read_verilog $::env(CHECK_ENGINE)/layout/final.v
read_verilog $::env(CHECK_TOP)/layout/final.v
link_design ldpc_pool
set engines [lmap cell [get_cells -filter "ref_name == ldpc_engine"] { get_full_name $cell }]
if {![llength $engines]} {
    error "flat_session.tcl: no ldpc_engine instance in the top"
}

read_spef $::env(CHECK_TOP)/parasitics/$corner.spef
foreach engine $engines {
    read_spef -path $engine $::env(CHECK_ENGINE)/parasitics/$corner.spef
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

switch $mode {
    func    { set core_clock clk_core }
    bypass  { set core_clock clk_ref }
    shift   { set core_clock clk_scan }
    default { error "flat_session.tcl: unknown mode $mode" }
}

# The SDC counts its port budgets from the mean clock arrival over the
# registers that the sign-off helper finds. At the top's sign-off the engines
# are timing views and, like the SRAMs and the PLL, are left out as macros,
# so the mean is the top's own registers. A flat netlist would add every
# engine register, which the clock reaches about 1.5 ns later, and move every
# budget by the difference. The wires into the other clock pins are therefore
# cut while the SDC is read, and joined again before any timing is reported.
lassign [split_register_clocks $engines sg13g2_stdcell_$corner] top_clocks other_clocks
if {![llength $top_clocks]} {
    error "flat_session.tcl: no register of the top's own found"
}
set cut [wires_into $other_clocks]
foreach edge $cut {
    sta::disable_edge $edge
}

set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}
puts $result "mean_arrival $core_clock [format %.4f [mean_clock_arrival $core_clock]] [llength $top_clocks]"

foreach edge $cut {
    sta::unset_disable_edge $edge
}
set_propagated_clock [all_clocks]
puts $result "mean_arrival_all $core_clock [format %.4f [mean_clock_arrival $core_clock]]\
    [expr {[llength $top_clocks] + [llength $other_clocks]}]"
write_reference_pins $result [file rootname $::env(CHECK_RESULT)].sdc

# Engine reset synchronizers
# The engine's constraints (Reset) hold this for its rst_n input: "The reset
# is asserted asynchronously and released through the engine's own
# synchronizer, so its input is bounded to one period and has no hold check."
# The flat netlist has no engine port to carry it, so it is set through each
# engine's rst_n to the reset pins of its u_reset_sync registers and to no
# other pin. Flat, that path runs from the top's core reset synchronizer and
# lies inside one clock. A release inside the removal window leaves the
# synchronized reset low for that edge, which the project's reset_release
# proof shows on the RTL.
set registers [dict create]
foreach pin $other_clocks {
    dict set registers [get_full_name [$pin instance]] 1
}
set core_period [get_property [get_clocks $core_clock] period]
foreach engine $engines {
    set resets {}
    foreach pin [sta::get_fanout -from [far_pins [get_pins $engine/rst_n]] -flat -endpoints_only] {
        set instance [get_full_name [$pin instance]]
        if {[string match "$engine/u_reset_sync/*" $instance] && [dict exists $registers $instance]} {
            lappend resets $pin
        }
    }
    if {![llength $resets]} {
        error "flat_session.tcl: $engine/rst_n reaches no register of $engine/u_reset_sync"
    }
    set_max_delay $core_period -ignore_clock_latency -through [get_pins $engine/rst_n] -to $resets
    set_false_path -hold -through [get_pins $engine/rst_n] -to $resets
    puts $result "reset_exception $engine [join [lmap pin $resets { get_full_name $pin }]]"
}

# ------------------------------------------------------------------------------
# Annotation
# ------------------------------------------------------------------------------

write_annotation $result

# ------------------------------------------------------------------------------
# Worst slack
# ------------------------------------------------------------------------------

puts $result "setup [slack_ns [sta::worst_slack_cmd max]]"
puts $result "hold [slack_ns [sta::worst_slack_cmd min]]"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}

# Misses, counted, and the worst path to up to 50 endpoints of each path group
foreach side {max min} kind {setup hold} {
    puts $result "misses $kind [sta::endpoint_violation_count $side]"
    foreach path [find_timing_paths -path_delay $side -slack_max 0 -sort_by_slack \
                      -group_path_count 50 -endpoint_path_count 1] {
        puts $result "miss $kind [format %.4f [get_property $path slack]]\
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
    }
}

# ------------------------------------------------------------------------------
# Hold between the top and each engine
# ------------------------------------------------------------------------------

foreach engine $engines {
    foreach direction {input output} {
        set pins [get_pins -filter "direction == $direction" $engine/*]
        if {![llength $pins]} {
            error "flat_session.tcl: $engine has no $direction pins"
        }
        set worst INF
        set where -
        foreach path [find_timing_paths -path_delay min -through $pins -sort_by_slack -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "INF" || $slack < $worst} {
                set worst $slack
                set where "[get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
            }
        }
        if {$worst ne "INF"} {
            set worst [format %.4f $worst]
        }
        puts $result "region_hold $engine $direction $worst $where"
    }
}

# ------------------------------------------------------------------------------
# Engine boundary
# ------------------------------------------------------------------------------

# Worst slack through every engine data pin, and the path of the ten worst
set rows [boundary_rows $engines]
foreach row $rows {
    puts $result "boundary [join $row]"
}
foreach side {max min} kind {setup hold} column {2 3} {
    set timed {}
    foreach row $rows {
        if {[lindex $row $column] ne "INF"} {
            lappend timed $row
        }
    }
    foreach row [lrange [lsort -real -index $column $timed] 0 9] {
        set path [find_timing_paths -path_delay $side -through [get_pins [lindex $row 0]] -sort_by_slack]
        if {![llength $path]} {
            error "flat_session.tcl: no $kind path through [lindex $row 0]"
        }
        set path [lindex $path 0]
        puts $result "boundary_path $kind [lindex $row 0] [format %.4f [get_property $path slack]]\
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
    }
}

# ------------------------------------------------------------------------------
# Clock insertion
# ------------------------------------------------------------------------------

# "name count min mean max" of the pins' late arrivals after start
proc latency_row {name pins clock start} {
    set values {}
    foreach pin $pins {
        set arrival [source_edge_arrival $pin $clock rise max]
        if {$arrival eq ""} {
            error "flat_session.tcl: $clock does not reach [get_full_name $pin]"
        }
        lappend values [expr {$arrival - $start}]
    }
    if {![llength $values]} {
        error "flat_session.tcl: no sink in the group $name"
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [format "%s %d %.4f %.4f %.4f" $name [llength $values] [tcl::mathfunc::min {*}$values] $mean \
                [tcl::mathfunc::max {*}$values]]
}

# Clock pins of the registers that hold the pins
proc register_clocks {pins clock_pins} {
    set found {}
    foreach pin $pins {
        set instance [get_full_name [$pin instance]]
        if {[dict exists $clock_pins $instance]} {
            lappend found [dict get $clock_pins $instance]
        }
    }
    return [lsort -unique $found]
}

# Measured from the PLL output pin, so the PLL's own source latency is left
# out. Rise and fall are each taken against the same edge at the source, so
# an inverted path shows as a negative delay and stops the check.
if {[info exists ::env(CHECK_INSERTION)] && $mode eq "func"} {
    set source [get_pins $::env(CHECK_INSERTION)]
    set source_rise [get_property $source arrival_max_rise]
    set source_fall [get_property $source arrival_max_fall]
    set sinks [all_registers -clock_pins]
    set srams [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
    foreach port {A_CLK B_CLK} {
        set sinks [concat $sinks [get_pins -quiet -of_objects $srams -filter "lib_pin_name == $port"]]
    }
    set clock [get_full_name [get_property $source clocks]]
    set count 0
    set other 0
    set unclocked 0
    set worst 0.0
    set worst_pin -
    set worst_edge rise
    foreach pin [lsort -unique $sinks] {
        set clocks [lmap item [get_property $pin clocks] { get_full_name $item }]
        if {![llength $clocks]} {
            incr unclocked
            puts "insertion: no clock reaches [get_full_name $pin]"
            continue
        }
        if {$clock ni $clocks} {
            incr other
            continue
        }
        set rise [expr {[get_property $pin arrival_max_rise] - $source_rise}]
        set fall [expr {[get_property $pin arrival_max_fall] - $source_fall}]
        if {min($rise, $fall) < 0} {
            error "flat_session.tcl: the clock reaches [get_full_name $pin] inverted"
        }
        if {max($rise, $fall) > $worst} {
            set worst [expr {max($rise, $fall)}]
            set worst_pin [get_full_name $pin]
            set worst_edge [expr {$rise >= $fall ? "rise" : "fall"}]
        }
        incr count
    }
    puts $result "insertion_sinks $count"
    puts $result "insertion_other_clocks $other"
    puts $result "insertion_unclocked $unclocked"
    puts $result "insertion_worst [format %.4f $worst] $worst_pin"
    report_checks -to $worst_pin -path_delay max -format full_clock_expanded

    # Segments of the worst path
    # The path is read from the source to the worst sink. The multiplexers
    # end at the last pin of a u_clkrst/u_mux_* cell, and an engine's own tree
    # starts at the path's first pin inside the engine, the wire from the
    # engine pin to that cell having no parasitics of its own here.
    set sink [get_pins $worst_pin]
    set pins [lreverse [clock_path_pins $sink $clock $worst_edge]]
    if {[get_full_name [lindex $pins 0]] ne [get_full_name $source]} {
        error "flat_session.tcl: the clock path to $worst_pin does not start at [get_full_name $source]"
    }
    set multiplexer ""
    set entry ""
    foreach pin $pins {
        set instance [$pin instance]
        if {$instance eq "NULL"} {
            continue
        }
        if {[string match "u_clkrst/u_mux_*" [get_full_name $instance]]} {
            set multiplexer $pin
        }
        if {$entry eq "" && [under [get_full_name $instance] $engines]} {
            set entry $pin
        }
    }
    if {$multiplexer eq ""} {
        error "flat_session.tcl: the clock path to $worst_pin passes no u_clkrst/u_mux_* cell"
    }
    set points [list $source $multiplexer]
    set names  {multiplexers}
    if {$entry ne ""} {
        lappend points $entry
        lappend names trunk
    }
    lappend points $sink
    lappend names [expr {$entry ne "" ? "engine" : "trunk"}]
    foreach name $names from [lrange $points 0 end-1] to [lrange $points 1 end] {
        set delay [expr {[source_edge_arrival $to $clock $worst_edge max] - [source_edge_arrival $from $clock $worst_edge max]}]
        puts $result "insertion_segment $name [get_full_name $from] [get_full_name $to] [format %.4f $delay]"
    }

    # Latency of each group of sinks
    set start [source_edge_arrival $source $clock rise max]
    set port_registers [port_register_clocks \
        [get_ports {llr_valid llr_last llr_data[*] dec_ready}] \
        [get_ports {llr_ready dec_valid dec_last dec_data[*] dec_iter[*] dec_pass}]]
    set lane_registers {}
    foreach pin $top_clocks {
        if {[string match "u_lane*" [get_full_name [$pin instance]]]} {
            lappend lane_registers $pin
        }
    }
    set engine_entries {}
    set engine_registers {}
    foreach engine $engines {
        foreach pin [get_pins -filter "direction == input" $engine/*] {
            foreach leaf [far_pins $pin] {
                if {[sta::is_clock $leaf]} {
                    lappend engine_entries $leaf
                }
            }
        }
    }
    foreach pin $other_clocks {
        if {[under [get_full_name [$pin instance]] $engines]} {
            lappend engine_registers $pin
        }
    }
    puts $result "insertion_group [latency_row port_registers $port_registers $clock $start]"
    puts $result "insertion_group [latency_row lane_registers $lane_registers $clock $start]"
    puts $result "insertion_group [latency_row engine_clock_pins $engine_entries $clock $start]"
    puts $result "insertion_group [latency_row engine_registers $engine_registers $clock $start]"

    # Skew across each engine's edge
    # Lane registers that launch into the engine or capture from it, against
    # the engine registers at the other end of those paths
    set clock_pins [dict create]
    foreach pin [concat $top_clocks $other_clocks] {
        dict set clock_pins [get_full_name [$pin instance]] $pin
    }
    foreach engine $engines {
        set top_side {}
        set engine_side {}
        foreach pin [engine_data_pins $engine] {
            if {[get_property $pin direction] eq "input"} {
                set top_side    [concat $top_side [sta::get_fanin -to [near_pins $pin] -flat -startpoints_only]]
                set engine_side [concat $engine_side [sta::get_fanout -from [far_pins $pin] -flat -endpoints_only]]
            } else {
                set top_side    [concat $top_side [sta::get_fanout -from [far_pins $pin] -flat -endpoints_only]]
                set engine_side [concat $engine_side [sta::get_fanin -to [near_pins $pin] -flat -startpoints_only]]
            }
        }
        set lane {}
        foreach pin [register_clocks $top_side $clock_pins] {
            if {[string match "u_lane*" [get_full_name [$pin instance]]]} {
                lappend lane $pin
            }
        }
        set inside {}
        foreach pin [register_clocks $engine_side $clock_pins] {
            if {[under [get_full_name [$pin instance]] [list $engine]]} {
                lappend inside $pin
            }
        }
        puts $result "boundary_skew $engine [lrange [latency_row lane $lane $clock $start] 1 end]\
            [lrange [latency_row engine $inside $clock $start] 1 end]"
    }
}

# ------------------------------------------------------------------------------
# Clock slew
# ------------------------------------------------------------------------------

# Only run where an SDC sets a clock path limit. OpenSTA's own slew report
# does not apply -clock_path limits, so every clock network pin is read here.
if {[info exists ::env(CHECK_CLOCK_SLEW)]} {
    set limit $::env(CHECK_CLOCK_SLEW)
    set count 0
    set over 0
    set worst 0.0
    set worst_pin -
    foreach pin [get_pins -hierarchical *] {
        if {![sta::is_clock $pin]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {$slew eq ""} {
            continue
        }
        incr count
        if {$slew > $limit} {
            incr over
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    puts $result "clock_slew_pins $count"
    puts $result "clock_slew_over $over"
    puts $result "clock_slew_worst [format %.4f $worst] $worst_pin"
}

puts $result "done"
close $result
