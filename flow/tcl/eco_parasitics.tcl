# ==============================================================================
# eco_parasitics.tcl : extracted parasitics for the timing ECO, one a corner
# ==============================================================================

# The kit's extraction rules are nominal. Sign-off takes the slow corner's
# capacitance 1.12 times and the fast corner's 0.88 times the extracted one,
# so each corner gets its own file here in the same way (ECO_CAP_FACTORS).
# With one nominal set at both corners, the flow read the final top of the
# third pass at +0.065 ns where sign-off read -0.278 ns; with these files,
# -0.28 ns. The database that this stage writes is not used further, since
# extraction drops the router's patches; eco.tcl reads the routed one.

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/tcl/load.tcl

set report_dir [file dirname $::env(STAGE_OUTPUT)]
set stem       [file rootname [file tail $::env(STAGE_OUTPUT)]]

extract_parasitics -ext_model_file $::env(RCX_RULES)
set applied 1.0
foreach {corner factor} $::env(ECO_CAP_FACTORS) {
    set step [expr {$factor / $applied}]
    adjust_rc -cc_factor $step -gndc_factor $step
    set applied $factor
    write_spef $report_dir/${stem}_$corner.spef
}

write_db $::env(STAGE_OUTPUT)
