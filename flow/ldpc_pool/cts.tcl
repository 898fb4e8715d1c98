# ==============================================================================
# cts.tcl : top clock tree, then repair against the built tree
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl
set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The engines' clock pins get a trunk of their own (engine_clock.tcl), so the
# tree below serves only the top's registers, SRAM and clock gates, and the
# clock gates are then hung higher in it (gate_balance.tcl).
# The trunks run up to 3.4 mm, from the PLL to the far engines. Built for the
# platform's clock wire (2.5 ohm/um), the tree took 4.6 ns to u_engine3/clk,
# with 1.4 ns of slew on the last net. Global routing keeps clock nets on
# Metal3 to TopMetal1 (fastroute.tcl), and the tree is built for their RC.
# Held to Metal4 and above, the trunks found too few channels past the
# engines and were detoured to 1 pF a net.
set_wire_rc -clock -layers {Metal3 Metal4 Metal5}

source $::env(PROJECT_ROOT)/flow/ldpc_pool/engine_clock.tcl
set engine_clock_root [detach_engine_clocks]

repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -buf_list $::env(CTS_BUF_LIST) -apply_ndr none -no_insertion_delay

source $::env(PROJECT_ROOT)/flow/tcl/clock_fanout.tcl
split_clock_fanout 8 sg13g2_buf_8
build_engine_trunk $engine_clock_root
set_placement_padding -global -left 0 -right 0
detailed_placement

# ------------------------------------------------------------------------------
# Constraints against the built tree
# ------------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, which the
# SDC takes from the tree once ::clock_tree_built is set.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Two rounds, since a gate moved in the first can find a better net in the
# second. The SDC is read again afterwards, because the registers' mean
# arrival moves with the gates.
source $::env(PROJECT_ROOT)/flow/ldpc_pool/gate_balance.tcl
foreach round {1 2} {
    balance_clock_gates $::env(CLOCK_GATE_CELLS) $::env(GATE_FEED_TAP_CELL) $::env(ENGINE_TRUNK_CELL) \
        $::env(GATE_FEED_STEP) $::env(GATE_FEED_STAGE_DELAY) $::env(GATE_ENABLE_MARGIN)
    detailed_placement
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Forwarded clocks, each port buffer on the tap that brings its pin nearest
# its port registers' mean arrival
source $::env(PROJECT_ROOT)/flow/ldpc_pool/forward_tap.tcl
hang_forwarded_clock llr_clk {llr_valid llr_last llr_data[*]} {llr_ready}
hang_forwarded_clock dec_clk {dec_ready} {dec_valid dec_last dec_data[*] dec_iter[*] dec_pass}
detailed_placement
estimate_parasitics -placement

puts "cts.tcl: before repair"
report_worst_slack -max
report_worst_slack -min
report_clock_skew

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
estimate_parasitics -placement

# Hold buffers may not cost setup: with -allow_setup_violations they were
# stacked four deep on a message store data path that had 0.1 ns to spare.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

puts "cts.tcl: after repair"
report_design_area
# Each clock gate's arrival and its enable's setup slack after repair, since
# the gates may be hung past their enables' slack before it (gate_balance.tcl)
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::env(CLOCK_GATE_CELLS) [[$inst getMaster] getName]]} {
        set name [$inst getName]
        puts [format "cts.tcl: clock gate %s CLK %.3f, enable slack %.3f" $name \
                  [get_property [get_pins $name/CLK] arrival_max_rise] \
                  [get_property [get_pins $name/GATE] slack_max]]
    }
}
report_clock_skew
report_clock_latency -include_internal_latency
source $::env(PROJECT_ROOT)/flow/tcl/report_timing.tcl
report_worst_slack -min
report_tns -min

# Supply pins of the cells that the tree and repair added
global_connect

write_db $::env(STAGE_OUTPUT)
