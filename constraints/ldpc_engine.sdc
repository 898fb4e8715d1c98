# ==============================================================================
# ldpc_engine.sdc : engine partition constraints by mode
# ==============================================================================

# The flow reads this file without SIGNOFF_MODE and gets func with the scan
# controls left free, so that hold on the shift paths is repaired with the
# functional paths.
set flow_run [expr {![info exists ::env(SIGNOFF_MODE)]}]
set mode     func
if {!$flow_run} {
    set mode $::env(SIGNOFF_MODE)
}

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

switch $mode {
    func {
        create_clock -name clk_core -period 8.333 [get_ports clk]
    }
    bypass {
        create_clock -name clk_ref -period 40.0 [get_ports clk]
    }
    shift {
        create_clock -name clk_scan -period 40.0 [get_ports clk]
    }
    default {
        error "ldpc_engine.sdc: unknown SIGNOFF_MODE $mode"
    }
}

set clock  [get_clocks *]
set period [get_property $clock period]

set_clock_uncertainty -setup 0.25 $clock
set_clock_uncertainty -hold  0.05 $clock

# The flow repairs hold at the SRAMs' inputs with 0.06 ns more than elsewhere.
# With the logic spread at a placement density of 0.48, the message SRAMs'
# B_DIN pins lost 0.10 ns of hold from the clock tree stage to the routed
# engine and missed by 0.02 ns, while a larger margin everywhere doubled the
# hold buffers and the engine's fill passed 52%.
if {$flow_run} {
    set_clock_uncertainty -hold 0.11 [get_pins {*/u_macro/A_CLK */u_macro/B_CLK}]
}

# ------------------------------------------------------------------------------
# Straps and scan controls
# ------------------------------------------------------------------------------

if {!$flow_run} {
    if {$mode eq "shift"} {
        # Test mode is a strap, held high for the whole scan session
        set_case_analysis 1 [get_ports test_mode]
        # Shift mode is timed with the chains enabled, capture is not a mode
        set_case_analysis 1 [get_ports scan_en]
    } else {
        # Test mode is a strap, low in functional and bypass operation
        set_case_analysis 0 [get_ports test_mode]
        # Scan enable is held low outside the shift mode
        set_case_analysis 0 [get_ports scan_en]
    }
}

# ------------------------------------------------------------------------------
# Operating conditions
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Views are written without a driving cell, because write_timing_model would
# add the clock driver to every arc of the engine.
if {![info exists ::env(VIEW_SDC)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.025 [all_outputs]

# The SRAMs' inputs allow 0.595 ns at the slow corner, and extraction at
# sign-off read 0.619 ns on a pin that the flow had left under that; the
# flow repairs every pin to 0.5 ns, and sign-off keeps the libraries' limits.
if {$flow_run} {
    set_max_transition 0.5 [current_design]
}

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Every port is registered inside the engine and again in the lane, so each
# side of the boundary gets half the period.
source /opt/signoff/sdc.tcl
set budget  [expr {0.5 * $period}]
set outside [at_mean_arrival $clock]

set inputs [get_ports {in_valid in_last in_abort in_tag[*] in_data[*]
                       out_grant cfg_iter_cap[*] scan_in[*]}]
set outputs [get_ports {in_credit out_req out_valid out_last out_tag[*]
                        out_data[*] out_iter[*] out_pass stat_busy scan_out[*]}]

set_input_delay  {*}$outside -max $budget $inputs
set_input_delay  {*}$outside -min 0.0     $inputs
set_output_delay {*}$outside -max $budget $outputs
set_output_delay {*}$outside -min 0.0     $outputs

# In the flow, scan_en is held by no case analysis but is constant in every
# timed mode, so its buffer tree gets the whole period.
if {$flow_run} {
    set_input_delay {*}$outside 0.0 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------

# The reset is asserted asynchronously and released through the engine's own
# synchronizer, so its input is bounded to one period and has no hold check.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
