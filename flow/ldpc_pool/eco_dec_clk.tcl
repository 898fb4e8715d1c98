# ==============================================================================
# eco_dec_clk.tcl : ECO 1 round that moves dec_clk's port buffer
# ==============================================================================

# The first round hung dec_clk's port buffer on the tree net above its old
# leaf, but left the buffer beside its pin. The 1.75 mm branch to it then
# loaded that net, slowed the four leaves below it by about 0.14 ns, and gave
# the buffer an input slew of 0.48 ns at slow, so the pin gained only 6 ps.
# This round puts a new port buffer beside the driver of that net, so that
# the net keeps a short branch and the buffer drives the long wire to the
# pin, and removes the old one. The rest is a timing round that sizes
# nothing and repairs hold.

proc eco_dec_clk_move {} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm dec_clk]
    set port_net [$bterm getNet]
    set old NULL
    foreach term [$port_net getITerms] {
        if {[$term isOutputSignal]} {
            set old [$term getInst]
        }
    }
    if {$old eq "NULL"} {
        error "eco_dec_clk.tcl: no cell drives dec_clk"
    }
    set master [$old getMaster]
    set tap [[$old findITerm A] getNet]
    set driver NULL
    foreach term [$tap getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        }
    }
    if {$driver eq "NULL"} {
        error "eco_dec_clk.tcl: no driver on [$tap getName]"
    }

    # New buffer beside the tap's driver, legalized with the round's cells
    set name eco_dec_clk_port
    set buffer [odb::dbInst_create $block $master $name]
    lassign [$driver getLocation] x y
    $buffer setLocation [expr {$x + [[$driver getMaster] getWidth]}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $tap
    [$old findITerm A] disconnect
    [$old findITerm X] disconnect
    [$buffer findITerm X] connect $port_net
    foreach net [list $tap $port_net] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set old_name [$old getName]
    odb::dbInst_destroy $old
    global_connect

    set list_file [file rootname $::env(STAGE_OUTPUT)]_removed.txt
    set stream [open $list_file w]
    puts $stream $old_name
    close $stream
    puts "eco_dec_clk.tcl: $old_name removed, $name ([$master getName]) placed beside [$driver getName] on [$tap getName]"
}

rename repair_timing ::eco_repair_timing
proc repair_timing {args} {
    if {"-setup" in $args} {
        puts "eco_dec_clk.tcl: setup sizing left out; dec_clk's port buffer is moved"
        eco_dec_clk_move
        return
    }
    ::eco_repair_timing {*}$args
}

source $::env(PROJECT_ROOT)/flow/tcl/eco.tcl
