# ==============================================================================
# eco_skew.tcl : a timing ECO round of useful skew and hold repair only
# ==============================================================================

# The timing ECO (flow/tcl/eco.tcl) without its setup sizing: endpoints under
# the setup margin get only the useful-skew buffers, and hold is repaired as
# in every round. On the sixth pass's top each round's sizing changed the
# intake's compare chain, and routing its nets again moved that chain's
# slack by up to 0.2 ns: a third round with sizing took the last two misses
# (-0.04 ns, behind the intake gate u_intake/_37331_) to +0.10 ns on its
# parasitics, and the extracted result read -0.08 ns on the chain's free
# registers (u_intake/pair_q[110]), which had read +0.02 ns before it. This
# round adds only buffers at clock pins and hold buffers, so the chain's
# wires stay as the second round left them.

rename repair_timing ::eco_repair_timing
proc repair_timing {args} {
    if {"-setup" in $args} {
        puts "eco_skew.tcl: setup sizing left out"
        return
    }
    ::eco_repair_timing {*}$args
}

source $::env(PROJECT_ROOT)/flow/tcl/eco.tcl
