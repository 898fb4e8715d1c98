# ==============================================================================
# macro_diodes.tcl : antenna diodes at a hard macro's pins
# ==============================================================================

# check_antennas reads a macro's pins from its LEF, which gives at most the
# pin layer's own metal and gate area. The wire inside the macro, up to the
# higher layers, and the macro's own gates are not in it; on an SRAM that
# wire takes up to 41% of the kit's ratio on its own. So every signal input
# of a hard macro gets a diode just outside the macro's halo, beside the pin,
# where the router joins it on low metal, and every gate that a macro output
# drives gets a diode beside it, because the driver inside the macro may join
# the gate's wire only on a higher layer. A later route moves such faults to
# other nets, so no net is singled out.

# macro_diodes BLOCK DIODE PREFIX INSTS HALO_UM
# Adds the diodes for the macro instances INSTS, named PREFIX followed by a
# count, and returns the number added. The placer legalizes them afterwards.
proc macro_diodes {block diode prefix insts halo_um} {
    set dbu    [$block getDbUnitsPerMicron]
    set gap    [expr {int(($halo_um + 1.0) * $dbu)}]
    set width  [$diode getWidth]
    set height [$diode getHeight]
    set added  0
    foreach inst $insts {
        set box [$inst getBBox]
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[$term isInputSignal]} {
                # Outside the edge nearest the pin, level with the pin
                set pin [$term getBBox]
                set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
                set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
                set edges [list \
                    [expr {$py - [$box yMin]}] south \
                    [expr {[$box yMax] - $py}] north \
                    [expr {$px - [$box xMin]}] west \
                    [expr {[$box xMax] - $px}] east]
                set side [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
                switch $side {
                    south { set x [expr {$px - $width / 2}]; set y [expr {[$box yMin] - $gap - $height}] }
                    north { set x [expr {$px - $width / 2}]; set y [expr {[$box yMax] + $gap}] }
                    west  { set x [expr {[$box xMin] - $gap - $width}]; set y [expr {$py - $height / 2}] }
                    east  { set x [expr {[$box xMax] + $gap}]; set y [expr {$py - $height / 2}] }
                }
                macro_diode_add $block $diode $net $x $y "$prefix$added"
                incr added
            } elseif {[$term isOutputSignal]} {
                foreach load [$net getITerms] {
                    if {$load eq $term || ![$load isInputSignal]} {
                        continue
                    }
                    if {[[[$load getInst] getMaster] isBlock]} {
                        continue
                    }
                    lassign [[$load getInst] getLocation] x y
                    macro_diode_add $block $diode $net $x $y "$prefix$added"
                    incr added
                }
            }
        }
    }
    return $added
}

proc macro_diode_add {block diode net x y name} {
    set inst [odb::dbInst_create $block $diode $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    # A net that the flow keeps from repair (dont_touch) keeps that mark
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$inst findITerm A] connect $net
    $net setDoNotTouch $kept
}
