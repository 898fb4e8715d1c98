# ==============================================================================
# eco_slew.tcl : a timing ECO round that sizes up slew misses' drivers
# ==============================================================================

# The timing ECO (flow/tcl/eco.tcl) with its setup sizing replaced by one
# step: each pin over its slew limit on the extracted top gets its net's
# driver one size larger. Hold is repaired as in every round, and no useful
# skew is added. On release 2.0's second top every round left
# u_rob/u_sram/u_macro/A_DIN[22] at 0.63 ns against the SRAM's 0.60 ns on the
# extracted top, and its driver, a sg13g2_buf_2 in the lane west of the SRAM,
# kept its size through each round's repair_design.

proc slew_misses {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack]} {
            lappend pins [list $pin $limit $slew]
        }
    }
    return $pins
}

proc next_size {master_name} {
    if {![regexp {^(.*_)([0-9]+)$} $master_name -> stem size]} {
        return ""
    }
    set db [ord::get_db]
    foreach larger {2 4 8 16} {
        if {$larger > $size && [$db findMaster $stem$larger] ne "NULL"} {
            return $stem$larger
        }
    }
    return ""
}

proc slew_sizeup {} {
    set misses [slew_misses]
    puts "eco_slew.tcl: [llength $misses] pins over their slew limits"
    set sized {}
    foreach miss $misses {
        lassign $miss pin limit slew
        set sta_pin [get_pins -quiet $pin]
        if {$sta_pin eq ""} {
            puts "eco_slew.tcl: $pin is a port, left as it is"
            continue
        }
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects $sta_pin] -filter "direction==output"]
        if {[llength $drivers] != 1} {
            error "eco_slew.tcl: $pin has [llength $drivers] driving cell pins"
        }
        set cell [get_cells -of_objects [lindex $drivers 0]]
        set name [get_full_name $cell]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] || $name in $sized} {
            continue
        }
        set from [get_property $cell ref_name]
        set to [next_size $from]
        if {$to eq ""} {
            error "eco_slew.tcl: $pin ($slew ns against $limit) is driven by $name, a $from with no larger size"
        }
        replace_cell $cell $to
        lappend sized $name
        puts "eco_slew.tcl: $pin $slew ns against $limit: $name from $from to $to"
    }
}

rename repair_timing ::eco_repair_timing
proc repair_timing {args} {
    if {"-setup" in $args} {
        puts "eco_slew.tcl: setup sizing left out; the slew misses' drivers are sized up"
        slew_sizeup
        return
    }
    ::eco_repair_timing {*}$args
}

source $::env(PROJECT_ROOT)/flow/tcl/eco.tcl
