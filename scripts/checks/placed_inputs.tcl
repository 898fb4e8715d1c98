# ==============================================================================
# placed_inputs.tcl : netlist and estimated parasitics of a placed level
# ==============================================================================

# Stands in for the sign-off run's layout/final.v and parasitics/CORNER.spef
# until the final databases exist. The wires are estimated from placement,
# so one SPEF serves both corners.

set kit_lib  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set root     $::env(CHECK_ROOT)

read_liberty $kit_lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
              RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $sram_lib/${sram}_slow_1p08V_125C.lib
}
read_liberty $root/views/pll/pll_slow.lib
if {[info exists ::env(CHECK_ENGINE_LIB)]} {
    read_liberty $::env(CHECK_ENGINE_LIB)
}

read_db $::env(CHECK_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
file mkdir $::env(CHECK_OUT)/layout $::env(CHECK_OUT)/parasitics
estimate_parasitics -placement -spef_file $::env(CHECK_OUT)/parasitics/estimated.spef
write_verilog $::env(CHECK_OUT)/layout/final.v

# The netlist is flat, so a slash in a name is part of it. The sign-off
# run's SPEF says so with another divider, and this copy does the same.
set spef   $::env(CHECK_OUT)/parasitics/estimated.spef
set stream [open $spef]
set text   [read $stream]
close $stream
set stream [open $spef w]
puts -nonewline $stream [regsub -line {^\*DIVIDER /$} $text {*DIVIDER |}]
close $stream
foreach corner {slow_1p08V_125C fast_1p32V_m40C} {
    file delete $::env(CHECK_OUT)/parasitics/$corner.spef
    file link -symbolic $::env(CHECK_OUT)/parasitics/$corner.spef estimated.spef
}
