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
# of a strap.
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
            if {[$box yMax] >= ($pin_y - 0.5) * $dbu && [$box yMin] <= ($pin_y + 0.5) * $dbu} {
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
