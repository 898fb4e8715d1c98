# ==============================================================================
# pins.tcl : engine pins on the east edge of the logic band
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl
source $::env(PROJECT_ROOT)/flow/tcl/scan_chains.tcl
source $::env(PROJECT_ROOT)/flow/tcl/read_registers.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Placement without pins
# ------------------------------------------------------------------------------

global_placement -skip_io -density $::env(PLACE_DENSITY)

# The read registers go beside their SRAM before the chains are ordered
place_read_registers pins

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Both chains run over the whole engine, cut from one serpentine in halves
set flops [serpentine_order [scan_flops] $::env(SCAN_BAND)]
set half  [expr {([llength $flops] + 1) / 2}]
stitch_chain 0 [lrange $flops 0 [expr {$half - 1}]]
stitch_chain 1 [lrange $flops $half end]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# The logic band lies between the SRAM strips, less their halos
set band_low  0
set band_high [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMin] < [[$block getDieArea] yMax] / 2} {
        set band_low [expr {max($band_low, [$box yMax])}]
    } else {
        set band_high [expr {min($band_high, [$box yMin])}]
    }
}
set halo [expr {$::env(MACRO_HALO) * $dbu}]
set band_low  [expr {double($band_low + $halo) / $dbu}]
set band_high [expr {double($band_high - $halo) / $dbu}]
puts "pins.tcl: pins between y = $band_low and $band_high um"

set_io_pin_constraint -pin_names [get_ports *] -region "right:$band_low-$band_high"
place_pins -hor_layers [lindex $::env(PIN_LAYERS) 0] -ver_layers Metal2 -min_distance 2

# Outputs move up to the second pin layer at the same place, so that inputs
# and outputs leave on two layers toward the lane.
set upper [lindex $::env(PIN_LAYERS) 1]
foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "output"} {
        continue
    }
    set name [get_full_name $port]
    set box  [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
    set x    [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y    [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set size [list [expr {double([$box dx]) / $dbu}] [expr {double([$box dy]) / $dbu}]]
    place_pin -pin_name $name -layer $upper -location [list $x $y] -pin_size $size
}

write_db $::env(STAGE_OUTPUT)
