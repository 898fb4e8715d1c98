# ==============================================================================
# scan_chains.tcl : scan chain stitching by placement
# ==============================================================================

# Registers in serpentine order: bands of the given height from south to
# north, the first band run from east to west so that a chain starts and ends
# near the east pins.
proc serpentine_order {insts band_height} {
    set block [ord::get_db_block]
    set band_dbu [expr {int($band_height * [$block getDbUnitsPerMicron])}]
    set keyed {}
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set band [expr {$y / $band_dbu}]
        set along [expr {$band % 2 ? $x : -$x}]
        lappend keyed [list $band $along [$inst getName] $inst]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
        lappend ordered [lindex $entry 3]
    }
    return $ordered
}

# The net on a pin, created when the pin is unconnected
proc pin_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set inst [$iterm getInst]
        set name "[$inst getName]_[[$iterm getMTerm] getName]_scan"
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

# Stitch one chain: the scan_in port, each register's Q to the next SCD, the
# last Q to the scan_out port. A constant left on the scan_out port is removed.
proc stitch_chain {bit flops} {
    set block [ord::get_db_block]
    set scan_in  [$block findBTerm "scan_in\[$bit\]"]
    set scan_out [$block findBTerm "scan_out\[$bit\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan_chains.tcl: no scan_in/scan_out port for chain $bit"
    }

    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$bit"]
        $scan_in connect $previous
    }
    foreach inst $flops {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [pin_net [$inst findITerm Q]]
    }

    set old [$scan_out getNet]
    if {$old ne "NULL" && $old ne $previous} {
        $scan_out disconnect
        set drivers [$old getITerms]
        if {[llength $drivers] == 1} {
            set driver [[lindex $drivers 0] getInst]
            if {[string match *tie* [[$driver getMaster] getName]]} {
                odb::dbInst_destroy $driver
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    $scan_out connect $previous
    puts "scan_chains.tcl: chain $bit holds [llength $flops] registers"
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}
