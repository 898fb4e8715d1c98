# ==============================================================================
# pins.tcl : top pins on the notch, the south edge and the west edge
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl
source $::env(PROJECT_ROOT)/flow/tcl/scan_chains.tcl
source $::env(PROJECT_ROOT)/flow/tcl/read_registers.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Placement without pins
# ------------------------------------------------------------------------------

global_placement -skip_io -density $::env(PLACE_DENSITY)

# The read registers go beside their SRAM before the chains are ordered
place_read_registers pins

# ------------------------------------------------------------------------------
# Fences
# ------------------------------------------------------------------------------

# Each fence's cells are packed into the rows inside its box at an even fill:
# taken in the order of the first placement (south to north, then west to
# east), each row receives the next share of their width, spread evenly along
# it on the site grid. They are then fixed, so that global placement places
# the rest of the design around them, and the anchor stage frees them again.
# This is done before the chains are ordered, so that the chains see the
# cells in their fence. (The global placer's own regions were tried on the
# second pass's pins stage and failed at once, GPL-0302 and GPL-0304: the
# region's free area came out negative, the engines' whole area being taken
# from it.)
proc pack_fence {pattern fence} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    lassign [lmap value [split $fence ,] {expr {int(round($value * $dbu))}}] fx1 fy1 fx2 fy2
    set cells {}
    set width 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        lappend cells [list $y $x [$inst getName] $inst]
        incr width [[$inst getMaster] getWidth]
    }
    if {![llength $cells]} {
        error "pins.tcl: no cell matches the fence pattern $pattern"
    }
    set rows {}
    set room 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $fy1 || [$box yMax] > $fy2 || [$box xMax] <= $fx1 || [$box xMin] >= $fx2} {
            continue
        }
        set site  [$row getSpacing]
        set left  [expr {[$box xMin] + (max(0, $fx1 - [$box xMin]) + $site - 1) / $site * $site}]
        set right [expr {min([$box xMax], $fx2)}]
        lappend rows [list [$box yMin] $left $right $site [$row getOrient]]
        incr room [expr {$right - $left}]
    }
    if {$width > 0.7 * $room} {
        error "pins.tcl: the cells of $pattern need [expr {$width / $dbu}] um of row, over 70% of the fence's [expr {$room / $dbu}] um"
    }
    set rows  [lsort -integer -index 0 $rows]
    set cells [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $cells]]]
    set share [expr {double($width) / [llength $rows]}]
    set taken 0
    set next  0
    set index 0
    foreach row $rows {
        lassign $row y left right site orient
        incr index
        set members {}
        set members_width 0
        while {$next < [llength $cells] && ($taken < $index * $share || $index == [llength $rows])} {
            set inst [lindex $cells $next 3]
            set cell_width [[$inst getMaster] getWidth]
            lappend members [list [lindex $cells $next 1] [$inst getName] $inst]
            incr members_width $cell_width
            incr taken $cell_width
            incr next
        }
        if {![llength $members]} {
            continue
        }
        set gap [expr {double($right - $left - $members_width) / [llength $members]}]
        set cursor $left
        set target [expr {$left + $gap / 2}]
        foreach member [lsort -integer -index 0 [lsort -index 1 $members]] {
            set inst [lindex $member 2]
            set cell_width [[$inst getMaster] getWidth]
            set x [expr {max($cursor, $left + int(($target - $left) / $site) * $site)}]
            if {$x + $cell_width > $right} {
                error "pins.tcl: row at y [expr {double($y) / $dbu}] of the fence of $pattern overflows"
            }
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            set cursor [expr {$x + $cell_width}]
            set target [expr {$target + $cell_width + $gap}]
        }
    }
    puts [format "pins.tcl: %d cells of %s packed into %d rows of the fence, %.1f%% of their width" \
        [llength $cells] $pattern [llength $rows] [expr {100.0 * $width / $room}]]
}

foreach entry [split [string trim $::env(FENCES)]] {
    lassign [split $entry :] pattern fence
    pack_fence $pattern $fence
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Each of the top's chains holds the registers of one clock domain, so that no
# chain needs a lockup latch between the core and ring trees in shift.
#
# The scan pins lie on the west edge (WEST_PINS_Y), so each chain runs as a
# loop from them and back: the registers north of the pins in columns of
# SCAN_BAND um from west to east, then those south of them from east to
# west, with the west column of each half run so that it starts or ends at
# the pins' height. Ordered in bands from south to north (serpentine_order,
# as in the engine), the core chain of release 2.0's first top ended on
# u_lane0/eng_in_data[35], a lane register beside u_engine0 (1,946, 4,767 um)
# behind a late clock gate, 4.9 mm of wire from scan_out[8]: the port
# registers' skew check read 0.587 ns there against 0.5 ns. Ordered as a loop
# on the same placement, chain 8 ends on u_clkrst/u_sync_lock/q (1,794,
# 1,700 um) and starts on u_lane1/backward_credit[1] (1,911, 1,937 um).
proc loop_order {insts band_width pin_y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set band_dbu [expr {int($band_width * $dbu)}]
    set pin_dbu  [expr {int($pin_y * $dbu)}]
    set north {}
    set south {}
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set column [expr {$x / $band_dbu}]
        # Even columns run north and odd ones south, in both halves: the west
        # column of the north half then starts at the pins, and that of the
        # south half ends at them
        set along [expr {$column % 2 ? -$y : $y}]
        if {$y >= $pin_dbu} {
            lappend north [list $column $along [$inst getName] $inst]
        } else {
            lappend south [list [expr {-$column}] $along [$inst getName] $inst]
        }
    }
    set ordered {}
    foreach half [list $north $south] {
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $half]]] {
            lappend ordered [lindex $entry 3]
        }
    }
    return $ordered
}

lassign $::env(WEST_PINS_Y) scan_pins_low scan_pins_high
set scan_pins_y [expr {($scan_pins_low + $scan_pins_high) / 2.0}]
array set domain_flops {}
foreach inst [scan_flops] {
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[llength $clocks] != 1} {
        error "pins.tcl: [$inst getName] is clocked by [llength $clocks] clocks"
    }
    lappend domain_flops([get_full_name $clocks]) $inst
}
foreach entry $::env(SCAN_DOMAINS) {
    lassign [split $entry :] bit clock
    if {![info exists domain_flops($clock)]} {
        error "pins.tcl: no scan register on $clock for chain $bit"
    }
    stitch_chain $bit [loop_order $domain_flops($clock) $::env(SCAN_BAND) $scan_pins_y]
}

# ------------------------------------------------------------------------------
# LLR pins
# ------------------------------------------------------------------------------

# The LLR pins lie inside the rectangular die on the notch's south-facing
# edge, so each is placed by location, with the forwarded clock in the middle.
set llr_names {}
for {set bit 0} {$bit < 64} {incr bit} {
    lappend llr_names "llr_data\[$bit\]"
}
lappend llr_names llr_valid llr_last llr_clk llr_ready
for {set bit 64} {$bit < 128} {incr bit} {
    lappend llr_names "llr_data\[$bit\]"
}

# The grid's Metal4 straps end at the notch, in the pins' row. The first
# routed top had two pins on straps, shorted to VDD (llr_data[33] and [85]),
# so a pin's place moves on by one pitch while it would come within 0.5 um
# of a strap. A strap that ends just below a pin counts too: in the second
# pass of release 2.0 two VDD straps ended 0.08 um below llr_data[33], six
# M4.b errors at sign-off (strap_clear.tcl cut them on the routed top).
set notch_bottom [lindex $::env(NOTCH) 1]
set pin_y [expr {$notch_bottom - 0.5}]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal4"} {
                continue
            }
            if {[$box yMax] >= ($pin_y - 1.0) * $dbu && [$box yMin] <= ($pin_y + 0.5) * $dbu} {
                lappend straps [expr {double([$box xMin]) / $dbu - 0.5}] \
                               [expr {double([$box xMax]) / $dbu + 0.5}]
            }
        }
    }
}
proc clear_of_straps {x straps} {
    foreach {low high} $straps {
        if {$x + 0.15 > $low && $x - 0.15 < $high} {
            return 0
        }
    }
    return 1
}
set x $::env(LLR_PINS_X)
set skipped 0
foreach name $llr_names {
    while {![clear_of_straps $x $straps]} {
        set x [expr {$x + 1.44}]
        incr skipped
    }
    place_pin -pin_name $name -layer Metal4 -location [list $x $pin_y] -pin_size {0.30 1.00}
    set x [expr {$x + 1.44}]
}
puts "pins.tcl: [expr {[llength $straps] / 2}] Metal4 straps in the LLR pins' row, $skipped places skipped"

# ------------------------------------------------------------------------------
# Edge pins
# ------------------------------------------------------------------------------

lassign $::env(DEC_PINS_X) dec_left dec_right
lassign $::env(WEST_PINS_Y) scan_low scan_high ring_low ring_high

set_io_pin_constraint -pin_names [get_ports dec_*] -region "bottom:$dec_left-$dec_right"
set_io_pin_constraint -pin_names [get_ports {scan_*}] -region "left:$scan_low-$scan_high"
set_io_pin_constraint -pin_names [get_ports {ring_* ref_clk core_rst_n pll_bypass test_mode}] \
    -region "left:$ring_low-$ring_high"
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 1

write_db $::env(STAGE_OUTPUT)
