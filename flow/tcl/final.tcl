# ==============================================================================
# final.tcl : final database, DEF, netlist, parasitics and timing report
# ==============================================================================

set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/flow/tcl/load.tcl
set_propagated_clock [all_clocks]

set out  [file rootname $::env(STAGE_OUTPUT)]
global_connect

# The tie cells that ties.tcl split off share their names with their nets,
# which a Verilog netlist does not allow, so those nets are renamed.
set block   [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_net
        incr renamed
    }
}
puts "final.tcl: $renamed nets renamed apart from their instances"

# Port buffering leaves a port's old name on the inner net when that net has
# loads of its own (a chain's last register, which also feeds logic). The
# netlist writer then names that net like the port bit, and a netlist reader
# joins the two, so such nets are renamed too.
set renamed 0
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        $net rename [$bterm getName]_inner
        incr renamed
    }
}
puts "final.tcl: $renamed nets renamed apart from the ports whose names they had"

# The database and the DEF are written before extraction, which drops the
# router's patches. The DEF also goes where the GDS merge of the flow looks
# for it, so that the stream finds its LEFs.
write_db $::env(STAGE_OUTPUT)
write_def $out.def
file mkdir $::env(RESULTS_DIR)
file copy -force $out.def $::env(RESULTS_DIR)/6_final.def
write_verilog -remove_cells $::env(FILLER_CELLS) $out.v

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

# The kit's extraction rules are nominal; sign-off takes each corner's
# capacitance with its factor (CAP_FACTORS), so each corner gets a file of its
# own here in the same way, and the figures below read those. The nominal
# file is kept for the hand-off; the timing views read the corner files.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out.spef
set applied 1.0
foreach {corner factor} $::env(CAP_FACTORS) {
    set step [expr {$factor / $applied}]
    adjust_rc -cc_factor $step -gndc_factor $step
    set applied $factor
    write_spef ${out}_$corner.spef
}
foreach corner [sta::scenes] {
    read_spef -corner $corner ${out}_$corner.spef
}

report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
foreach clock [get_clocks *] {
    report_checks -path_delay max -path_group [get_full_name $clock] -group_path_count 10 \
        -endpoint_path_count 1 -format end
    report_checks -path_delay max -path_group [get_full_name $clock] -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -path_group [get_full_name $clock] -group_path_count 10 \
        -endpoint_path_count 1 -format end
}
report_clock_skew
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
