# ==============================================================================
# eco_diode.tcl : antenna diodes beside named gates, on the routed top
# ==============================================================================

# The timing ECO (flow/tcl/eco.tcl) with no setup sizing, no hold repair and
# no useful skew. In their place the round puts an antenna diode beside each
# input pin that ECO_DIODE_PINS names (instance/pin), on the pin's net, and
# the round's legalization and routing place it and route the net again.
# The pins are those that the antenna check on the GDS (make
# check-antenna-gds) finds over the kit's ratio where the flow's
# check_antennas reads none: that check counts a driver only from the metal
# that joins it, and a diode beside the gate joins it on low metal.
#
# The round fails if a named pin is not found, is not an input, or has no net.

proc eco_plain_name {name} {
    return [string map {"\\" ""} $name]
}

proc eco_add_diodes {} {
    set block [ord::get_db_block]
    set diode [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
    set wanted [dict create]
    foreach pin_name $::env(ECO_DIODE_PINS) {
        set at [string last / $pin_name]
        dict set wanted [eco_plain_name [string range $pin_name 0 [expr {$at - 1}]]] \
            [string range $pin_name [expr {$at + 1}] end]
    }
    set added 0
    foreach inst [$block getInsts] {
        set name [eco_plain_name [$inst getName]]
        if {![dict exists $wanted $name]} {
            continue
        }
        set term [$inst findITerm [dict get $wanted $name]]
        if {$term eq "NULL" || ![$term isInputSignal] || [$term getNet] eq "NULL"} {
            error "eco_diode.tcl: $name/[dict get $wanted $name] is not a connected input"
        }
        set net [$term getNet]
        lassign [$inst getLocation] x y
        set diode_inst [odb::dbInst_create $block $diode "eco_diode_$added"]
        $diode_inst setLocation $x $y
        $diode_inst setPlacementStatus PLACED
        [$diode_inst findITerm A] connect $net
        puts "eco_diode.tcl: eco_diode_$added beside $name/[dict get $wanted $name] on [$net getName]"
        dict unset wanted $name
        incr added
    }
    if {[dict size $wanted]} {
        error "eco_diode.tcl: no instance [dict keys $wanted]"
    }
}

# The diodes go in before the round's incremental global route starts, after
# the cells' states are recorded, so the round sees them as new, places them
# and routes their nets.
rename global_route ::eco_global_route
proc global_route {args} {
    if {"-start_incremental" in $args} {
        eco_add_diodes
    }
    ::eco_global_route {*}$args
}

rename repair_timing ::eco_repair_timing
proc repair_timing {args} {
    if {"-setup" in $args} {
        puts "eco_diode.tcl: setup sizing left out"
    } else {
        puts "eco_diode.tcl: hold repair left out"
    }
}

source $::env(PROJECT_ROOT)/flow/tcl/eco.tcl
