# ==============================================================================
# read_registers.tcl : SRAM read registers beside their SRAM's pins
# ==============================================================================

# An SRAM output drives at most 64 fF. The global placer put the read
# registers of the engine's intrinsic store up to 350 um from their SRAM,
# which the routed wire made 96 fF, and repair does not buffer an SRAM pin.
# Every SRAM output whose only load is a register gets that register moved
# beside its pin, just outside the halo on the pin's edge; the long wire is
# then the register's, which repair buffers.
#
# The pins stage calls this ahead of scan stitching, so that the chains are
# ordered with the registers in their final places (stitched before the move,
# a register's scan neighbours stayed up to 1.5 mm away, 364 fF at sign-off),
# and the place stage calls it again ahead of legalization. Each moved net is
# marked do-not-touch: timing-driven global placement had put a buffer on 40
# of them between the two calls, and such a buffer stayed where the placer
# left it (92 fF at sign-off). The marked net is a pin-to-register hop of a
# few um and needs no buffer.
proc place_read_registers {stage} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set gap   [expr {int(($::env(MACRO_HALO) + 1) * $dbu)}]
    set moved 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || ![string match RM_IHPSG13_* [$master getName]]} {
            continue
        }
        set box    [$inst getBBox]
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            set loads {}
            foreach other [$net getITerms] {
                if {$other ne $iterm} {
                    lappend loads $other
                }
            }
            if {[llength $loads] != 1} {
                continue
            }
            set register [[lindex $loads 0] getInst]
            if {![[$register getMaster] isSequential]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                continue
            }
            set width  [[$register getMaster] getWidth]
            set height [[$register getMaster] getHeight]
            if {$y < $middle} {
                set y [expr {[$box yMin] - $gap - $height}]
            } else {
                set y [expr {[$box yMax] + $gap}]
            }
            $register setLocation [expr {$x - $width / 2}] $y
            $net setDoNotTouch 1
            incr moved
        }
    }
    puts "read_registers.tcl: $stage: $moved SRAM read registers moved beside their pins"
}
