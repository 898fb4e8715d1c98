# ==============================================================================
# view_session.tcl : the top timed through the engines' timing views
# ==============================================================================

set root   $::env(CHECK_ROOT)
set corner $::env(CHECK_CORNER)
set mode   $::env(SIGNOFF_MODE)
set result [open $::env(CHECK_RESULT) w]
puts $result "mode $mode"
puts $result "corner $corner"
fconfigure $result -buffering line
source [file join [file dirname [info script]] session_procs.tcl]

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# Standard cells are read from the flow's platform, the Liberty revision that
# the flow times with. The kit's libs.ref copy is a later revision whose pin
# capacitance ranges time the same paths about 2% slower. The SRAMs ship no
# fast view at -40 C, so the fast corner takes their -55 C one.
set kit_lib  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
switch $corner {
    slow_1p08V_125C { set sram_corner slow_1p08V_125C; set view_corner slow }
    fast_1p32V_m40C { set sram_corner fast_1p32V_m55C; set view_corner fast }
    default         { error "view_session.tcl: unknown corner $corner" }
}
read_liberty $kit_lib/sg13g2_stdcell_$corner.lib
foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
              RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_liberty $sram_lib/lib/${sram}_$sram_corner.lib
}
read_liberty $root/views/pll/pll_$view_corner.lib
read_liberty $::env(CHECK_ENGINE_VIEWS)/ldpc_engine_$view_corner.lib

# ------------------------------------------------------------------------------
# Netlist and parasitics
# ------------------------------------------------------------------------------

# With the macros' abstracts loaded, the SDC's helper finds the engines, SRAMs
# and PLL as macros and leaves them out of the mean, as at sign-off. The
# netlist is read rather than the top's database, whose clock nets named
# across a hierarchy divider miss their SPEF entries.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
              RM_IHPSG13_2P_512x32_c2_bm_bist} {
    read_lef $sram_lib/lef/$sram.lef
}
read_lef $root/views/pll/pll.lef
read_lef $::env(CHECK_ENGINE_VIEWS)/ldpc_engine.lef
read_verilog $::env(CHECK_TOP)/layout/final.v
link_design ldpc_pool
read_spef $::env(CHECK_TOP)/parasitics/$corner.spef
set engines [lmap cell [get_cells -filter "ref_name == ldpc_engine"] { get_full_name $cell }]
if {![llength $engines]} {
    error "view_session.tcl: no ldpc_engine instance in the top"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

switch $mode {
    func    { set core_clock clk_core }
    bypass  { set core_clock clk_ref }
    shift   { set core_clock clk_scan }
    default { error "view_session.tcl: unknown mode $mode" }
}

set ::clock_tree_built 1
foreach sdc $::env(CHECK_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

lassign [split_register_clocks $engines sg13g2_stdcell_$corner] top_clocks other_clocks
puts $result "mean_arrival $core_clock [format %.4f [mean_clock_arrival $core_clock]] [llength $top_clocks]"
write_reference_pins $result [file rootname $::env(CHECK_RESULT)].sdc

# ------------------------------------------------------------------------------
# Annotation and slack
# ------------------------------------------------------------------------------

write_annotation $result
puts $result "setup [slack_ns [sta::worst_slack_cmd max]]"
puts $result "hold [slack_ns [sta::worst_slack_cmd min]]"

foreach row [boundary_rows $engines] {
    puts $result "boundary [join $row]"
}

# ------------------------------------------------------------------------------
# Forwarded clocks
# ------------------------------------------------------------------------------

# Each forwarded clock against the registers of its own port, grouped as in
# the pool's SDC. Arrivals are midway between early and late, as the port
# budgets count them.
foreach {forwarded inputs outputs} {
    llr_clk {llr_valid llr_last llr_data[*]} {llr_ready}
    dec_clk {dec_ready}                      {dec_valid dec_last dec_data[*] dec_iter[*] dec_pass}
} {
    set arrival [midway_arrival [sta::get_port_pin [get_ports $forwarded]] $forwarded]
    if {$arrival eq ""} {
        error "view_session.tcl: the clock $forwarded does not reach its port"
    }
    puts $result "forwarded $forwarded [format %.4f $arrival]"
    set registers [port_register_clocks [get_ports $inputs] [get_ports $outputs]]
    if {![llength $registers]} {
        error "view_session.tcl: no register on the paths of the $forwarded ports"
    }
    foreach pin $registers {
        set arrival [midway_arrival $pin $core_clock]
        if {$arrival eq ""} {
            error "view_session.tcl: $core_clock does not reach [get_full_name $pin]"
        }
        puts $result "port_register $forwarded [get_full_name $pin] [format %.4f $arrival]"
    }
}

puts $result "done"
close $result
