# ==============================================================================
# pins.tcl : top pins on the notch, the south edge and the west edge
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl
source $::env(PROJECT_ROOT)/flow/tcl/scan_chains.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Placement without pins
# ------------------------------------------------------------------------------

global_placement -skip_io -density $::env(PLACE_DENSITY)

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Each of the top's chains holds the registers of one clock domain, so that no
# chain needs a lockup latch between the core and ring trees in shift.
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
    stitch_chain $bit [serpentine_order $domain_flops($clock) $::env(SCAN_BAND)]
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

set notch_bottom [lindex $::env(NOTCH) 1]
set x $::env(LLR_PINS_X)
foreach name $llr_names {
    place_pin -pin_name $name -layer Metal4 -location [list $x [expr {$notch_bottom - 0.5}]] \
        -pin_size {0.30 1.00}
    set x [expr {$x + 1.44}]
}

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
