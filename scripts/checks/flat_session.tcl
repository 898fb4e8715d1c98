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

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The SRAMs ship no fast view at -40 C, so the fast corner takes their -55 C one
set kit_lib  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
switch $corner {
    slow_1p08V_125C { set sram_corner slow_1p08V_125C; set pll_corner slow }
    fast_1p32V_m40C { set sram_corner fast_1p32V_m55C; set pll_corner fast }
    default         { error "flat_session.tcl: unknown corner $corner" }
}
read_liberty $kit_lib/sg13g2_stdcell_$corner.lib
foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
              RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $sram_lib/${sram}_$sram_corner.lib
}
read_liberty $root/views/pll/pll_$pll_corner.lib

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------

# The engine is read as its netlist, never as its Liberty view, so the link
# takes the module and every path through an engine is timed flat.
set engines {u_engine0 u_engine1 u_engine2 u_engine3}
read_verilog $::env(CHECK_ENGINE)/layout/final.v
read_verilog $::env(CHECK_TOP)/layout/final.v
link_design ldpc_pool

read_spef $::env(CHECK_TOP)/parasitics/$corner.spef
foreach engine $engines {
    read_spef -path $engine $::env(CHECK_ENGINE)/parasitics/$corner.spef
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The port budgets count from the built tree, as at sign-off
set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Annotation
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

sta::worst_slack_cmd max
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
    error "flat_session.tcl: report_parasitic_annotation gave no count"
}
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
set section [lindex [regexp -inline {unannotated drivers\.\n(.*?)(?:Found|$)} $annotation] 1]
set unannotated {}
foreach name [split [string trim $section] "\n"] {
    set port [get_ports -quiet [string trim $name]]
    if {$port ne ""} {
        lappend unannotated [get_full_name $port]
        continue
    }
    set pin [get_pins -quiet [string trim $name]]
    if {$pin eq ""} {
        error "flat_session.tcl: unannotated driver [string trim $name] not found"
    }
    if {[wire_loads $pin]} {
        lappend unannotated [get_full_name $pin]
    }
}
puts $result "unannotated [llength $unannotated] [lrange $unannotated 0 4]"
puts $result "unloaded_unannotated [expr {$listed - [llength $unannotated]}]"
puts $result "partially_unannotated $partial"

# ------------------------------------------------------------------------------
# Worst slack
# ------------------------------------------------------------------------------

proc slack_ns {value} {
    if {$value > 1e20} {
        return INF
    }
    return [format %.4f [expr {$value * 1e9}]]
}

puts $result "setup [slack_ns [sta::worst_slack_cmd max]]"
puts $result "hold [slack_ns [sta::worst_slack_cmd min]]"
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew cap fanout}
report_checks -path_delay min -fields {slew cap fanout}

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
# Clock insertion
# ------------------------------------------------------------------------------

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
        set rise [get_property $pin arrival_max_rise]
        set fall [get_property $pin arrival_max_fall]
        set delay [expr {max($rise - $source_rise, $fall - $source_fall)}]
        if {min($rise - $source_rise, $fall - $source_fall) < 0} {
            error "flat_session.tcl: the clock reaches [get_full_name $pin] inverted"
        }
        if {$delay > $worst} {
            set worst $delay
            set worst_pin [get_full_name $pin]
        }
        incr count
    }
    puts $result "insertion_sinks $count"
    puts $result "insertion_other_clocks $other"
    puts $result "insertion_unclocked $unclocked"
    puts $result "insertion_worst [format %.4f $worst] $worst_pin"
    report_checks -to $worst_pin -path_delay max -format full_clock_expanded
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
