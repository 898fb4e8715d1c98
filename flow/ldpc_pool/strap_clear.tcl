# ==============================================================================
# strap_clear.tcl : Metal4 straps cut back from the top's Metal4 pins
# ==============================================================================

# The LLR pins lie on Metal4 in the last 1 um below the notch, where the
# grid's Metal4 straps end. The pin stage keeps each pin 0.5 um clear of the
# straps that reach into that row, but on release 2.0's second top a VDD
# strap stopped 0.08 um below it, at the via stack onto the hub's top rail,
# with llr_data[33] above its end and llr_data[34] beside it: six M4.b
# spacing errors at sign-off. Each vertical strap that ends within 0.5 um
# below a Metal4 pin is cut back to 0.5 um below the pin here, with the vias
# in the part cut off. Any other strap within 0.5 um of a pin stops the stage.

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clear [expr {int(0.5 * $dbu)}]
set grid  [[ord::get_db_tech] getManufacturingGrid]

# Signal pins on Metal4
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] eq "Metal4"} {
                lappend pins [list [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# Straps to cut back, with their new top
set cuts [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "Metal4"} {
                continue
            }
            foreach pin $pins {
                lassign $pin name x1 y1 x2 y2
                set dx [expr {max([$sbox xMin] - $x2, $x1 - [$sbox xMax], 0)}]
                set dy [expr {max([$sbox yMin] - $y2, $y1 - [$sbox yMax], 0)}]
                if {$dx >= $clear || $dy >= $clear} {
                    continue
                }
                set upright [expr {[$sbox yMax] - [$sbox yMin] > [$sbox xMax] - [$sbox xMin]}]
                if {!$upright || [$sbox yMax] > $y1} {
                    error "strap_clear.tcl: a [$net getName] strap lies within 0.5 um of $name and does not end below it"
                }
                set top [expr {($y1 - $clear) / $grid * $grid}]
                if {![dict exists $cuts $sbox] || $top < [lindex [dict get $cuts $sbox] 1]} {
                    dict set cuts $sbox [list $swire $top $name]
                }
            }
        }
    }
}

# Cut back, with the vias in the part cut off
dict for {sbox cut} $cuts {
    lassign $cut swire top name
    set x1 [$sbox xMin]
    set x2 [$sbox xMax]
    set old_top [$sbox yMax]
    set removed 0
    foreach via [$swire getWires] {
        if {[$via isVia] && [$via yMax] > $top && [$via yMin] < $old_top
            && [$via xMax] > $x1 && [$via xMin] < $x2} {
            odb::dbSBox_destroy $via
            incr removed
        }
    }
    odb::dbSBox_create $swire [$sbox getTechLayer] $x1 [$sbox yMin] $x2 $top [$sbox getWireShapeType]
    odb::dbSBox_destroy $sbox
    puts [format "strap_clear.tcl: %s strap at x %.2f to %.2f cut back from %.2f to %.2f um below %s, %d vias removed" \
              [[$swire getNet] getName] [expr {double($x1) / $dbu}] [expr {double($x2) / $dbu}] \
              [expr {double($old_top) / $dbu}] [expr {double($top) / $dbu}] $name $removed]
}
puts "strap_clear.tcl: [dict size $cuts] straps cut back"

write_db $::env(STAGE_OUTPUT)
