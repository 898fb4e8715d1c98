# ==============================================================================
# eco_shift.tcl : hold in the shift mode, and guards at the engine pins
# ==============================================================================

# The timing ECO (flow/tcl/eco.tcl) with the SDC read in its shift mode and
# no setup sizing. The rounds before time func, where the ring's scan input
# is timed against the ring tree's mean. In shift every tree hangs on
# scan_clk, whose mean lies 0.2 ns before the ring's registers, and the
# fourth top's sign-off run read hold -0.007 ns (fast) from scan_in[9] to
# u_ring/u_sync_frame_error/q.
set ::env(SIGNOFF_MODE) shift

rename repair_timing ::eco_repair_timing
proc repair_timing {args} {
    if {"-setup" in $args} {
        puts "eco_shift.tcl: setup sizing left out"
        return
    }
    ::eco_repair_timing {*}$args
}

# Engine pin guards
# Abstracts written before the fifth pass of release 2.0 left out the
# engine's own wire for the last 0.42 um before a pin, so the router could
# put a top wire there. On the fourth top a Metal5 jog of eng0_out_data[47]
# stood 0.10 um below the engine's wire to that pin, and the sign-off DRC
# read M5.b (0.21 um). scripts/abstract_lef.py now obstructs that wire as
# drawn and the abstract check fails an abstract without it; the guards stay
# as a wider band while this round routes. Each engine pin gets a routing
# obstruction over the band, and loses it before the database is written.
set ::eco_pin_guards {}
proc add_pin_guards {} {
    set block [ord::get_db_block]
    set width [expr {int(round($::env(ECO_PIN_GUARD) * [$block getDbUnitsPerMicron]))}]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "ldpc_engine"} {
            continue
        }
        set outline [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            set layer ""
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    set layer [$geometry getTechLayer]
                }
            }
            if {$layer eq ""} {
                continue
            }
            set pin [$iterm getBBox]
            if {abs([$outline xMax] - [$pin xMax]) < abs([$pin xMin] - [$outline xMin])} {
                set x1 [expr {[$pin xMin] - $width}]
                set x2 [$pin xMin]
            } else {
                set x1 [$pin xMax]
                set x2 [expr {[$pin xMax] + $width}]
            }
            lappend ::eco_pin_guards [odb::dbObstruction_create $block $layer $x1 [$pin yMin] $x2 [$pin yMax]]
        }
    }
    puts "eco_shift.tcl: [llength $::eco_pin_guards] engine pin guards"
}

rename global_route ::eco_global_route
proc global_route {args} {
    if {"-start_incremental" in $args} {
        add_pin_guards
    }
    ::eco_global_route {*}$args
}

rename write_db ::eco_write_db
proc write_db {args} {
    foreach guard $::eco_pin_guards {
        odb::dbObstruction_destroy $guard
    }
    puts "eco_shift.tcl: [llength $::eco_pin_guards] engine pin guards removed"
    set ::eco_pin_guards {}
    ::eco_write_db {*}$args
}

source $::env(PROJECT_ROOT)/flow/tcl/eco.tcl
