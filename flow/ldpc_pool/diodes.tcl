# ==============================================================================
# diodes.tcl : antenna diodes at the engines' edges
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl
source $::env(PROJECT_ROOT)/flow/tcl/macro_diodes.tcl

# The engine's abstract carries no antenna areas, so check_antennas cannot see
# a top wire that ends on an engine input, or one that an engine output
# drives into a top gate. Each such pin and gate gets a diode beside it.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set diode  [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
set offset [expr {int(4 * $dbu)}]
set added  0

proc add_diode {block diode net x y} {
    global added
    set inst [odb::dbInst_create $block $diode "engine_diode_$added"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr added
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ldpc_engine"} {
        continue
    }
    set edge [$inst getBBox]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$term isInputSignal]} {
            set box [$term getBBox]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            if {[$box xMax] >= [$edge xMax] - $offset} {
                set x [expr {[$edge xMax] + $offset}]
            } else {
                set x [expr {[$edge xMin] - 2 * $offset}]
            }
            add_diode $block $diode $net $x $y
        } elseif {[$term isOutputSignal]} {
            foreach load [$net getITerms] {
                if {$load eq $term || ![$load isInputSignal]} {
                    continue
                }
                if {[[[$load getInst] getMaster] isBlock]} {
                    continue
                }
                lassign [[$load getInst] getLocation] x y
                add_diode $block $diode $net $x $y
            }
        }
    }
}
puts "diodes.tcl: $added diodes at engine pins and the gates they drive"

# The reorder SRAM and the PLL get theirs as the engine's SRAMs do
# (macro_diodes.tcl): beside each input and beside each gate an output drives.
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ne "ldpc_engine"} {
        lappend macros $inst
    }
}
if {[llength $macros] != 2} {
    error "diodes.tcl: expected the SRAM and the PLL, found [llength $macros] other macros"
}
set added [macro_diodes $block $diode macro_diode_ $macros $::env(MACRO_HALO)]
puts "diodes.tcl: $added diodes at the SRAM's and the PLL's inputs and the gates their outputs drive"

global_connect
detailed_placement
check_placement -verbose

write_db $::env(STAGE_OUTPUT)
