# ==============================================================================
# grt.tcl : the top's global route, with the constraints read on its parasitics
# ==============================================================================

# The levels' global-route stage (flow/tcl/grt.tcl), with the top's SDC read
# again each time the global-route parasitics are estimated. The SDC's port
# budgets take as their reference the register nearest the mean clock arrival
# at the moment it is read (at_mean_arrival), and the stage reads it at load,
# before any parasitics exist. On the sixth pass's top that chose
# u_lane0/eng_in_valid, at 2.394 ns without wires and 4.240 ns at global
# route, where the registers' mean lay near 3.6 ns: repair worked on input
# paths read 0.64 ns too tight (-0.53 ns at llr_ready) and left the intake's
# own paths at -0.28 ns. Read again, the reference is a register at the mean
# (u_lane2/forward_word[135], 3.602 ns), as sign-off reads the SDC after its
# parasitics. The engine's stage is unchanged.

rename estimate_parasitics ::top_estimate_parasitics
proc estimate_parasitics {args} {
    ::top_estimate_parasitics {*}$args
    if {"-global_routing" in $args} {
        read_sdc $::env(SDC_FILE)
        set_propagated_clock [all_clocks]
        puts "grt.tcl: SDC read again on the global-route parasitics"
    }
}

source $::env(PROJECT_ROOT)/flow/tcl/grt.tcl
