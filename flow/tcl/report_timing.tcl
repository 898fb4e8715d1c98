# ==============================================================================
# report_timing.tcl : slow-corner slack summary and worst paths
# ==============================================================================

estimate_parasitics -placement
report_worst_slack -max
report_tns

# Worst endpoints and the worst full path of each clock
foreach clock [get_clocks *] {
    set group [get_full_name $clock]
    report_checks -path_delay max -path_group $group -group_path_count 20 \
        -endpoint_path_count 1 -format end
    report_checks -path_delay max -path_group $group -group_path_count 1 \
        -fields {slew cap fanout} -digits 3
}
