# ==============================================================================
# diodes.tcl : antenna diodes at the engine's SRAMs
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl
source $::env(PROJECT_ROOT)/flow/tcl/macro_diodes.tcl

# Every signal input of the four SRAMs gets a diode beside it, and every gate
# that an SRAM output drives gets one beside the gate (macro_diodes.tcl).
set block  [ord::get_db_block]
set diode  [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 4} {
    error "diodes.tcl: expected 4 SRAMs, found [llength $macros]"
}
set added [macro_diodes $block $diode sram_diode_ $macros $::env(MACRO_HALO)]
puts "diodes.tcl: $added diodes at the SRAMs' inputs and the gates their outputs drive"

global_connect
detailed_placement
check_placement -verbose
report_design_area

write_db $::env(STAGE_OUTPUT)
