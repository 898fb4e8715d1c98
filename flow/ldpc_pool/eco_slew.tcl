# ==============================================================================
# eco_slew.tcl : a timing ECO round that sizes up slew misses' drivers
# ==============================================================================

# The timing ECO (flow/tcl/eco.tcl) with its setup sizing replaced by one
# step: each pin over its slew limit on the extracted top gets its net's
# driver one size larger. Hold is repaired as in every round, and no useful
# skew is added. On release 2.0's second top every round left
# u_rob/u_sram/u_macro/A_DIN[22] at 0.63 ns against the SRAM's 0.60 ns on the
# extracted top, and its driver, a sg13g2_buf_2 in the lane west of the SRAM,
# kept its size through each round's repair_design. After this round had
# sized it, the final stage's extraction read 0.650 ns at A_DIN[24], which
# the round's own extraction had put under the limit, so an SRAM input above
# ECO_SRAM_SLEW (85% of the SRAM's limit) counts as a miss as well.
#
# A register's clock pin over ECO_CLOCK_SLEW gets a buffer of its own beside
# the register. On the same top u_lane0/eng_out_grant hung on a branch net of
# the tree that ran 1.1 mm to two leaf buffers, and its pin read 0.258 ns at
# slow and 0.205 ns at typical, against the 150 ps of the clock slew check
# there, while every other clock pin read 0.112 ns or less at slow.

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
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            continue
        }
        foreach term [$inst getITerms] {
            if {![$term isInputSignal] || [$term getNet] eq "NULL"} {
                continue
            }
            set pin [get_pins -quiet "[$inst getName]/[[$term getMTerm] getName]"]
            if {$pin eq "" || [get_property $pin slew_max] eq ""} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {$slew > $::env(ECO_SRAM_SLEW) && [lsearch -exact -index 0 $pins [get_full_name $pin]] < 0} {
                lappend pins [list [get_full_name $pin] $::env(ECO_SRAM_SLEW) [format %.3f $slew]]
            }
        }
    }
    return $pins
}

proc clock_slew_buffers {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        if {$slew eq "" || $slew <= $::env(ECO_CLOCK_SLEW)} {
            continue
        }
        set name [get_full_name $pin]
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        lassign [$inst getLocation] x y
        set buffer_name eco_clock_slew_$count
        insert_buffer -buffer_cell $::env(ECO_CLOCK_SLEW_CELL) -load_pins [list $name] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $buffer_name -net_name ${buffer_name}_net
        puts [format "eco_slew.tcl: clock pin %s %.3f ns: buffered by %s" $name $slew $buffer_name]
        incr count
    }
    puts "eco_slew.tcl: $count clock pins buffered"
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
        clock_slew_buffers
        return
    }
    ::eco_repair_timing {*}$args
}

source $::env(PROJECT_ROOT)/flow/tcl/eco.tcl
