# ==============================================================================
# scan_replace.tcl : scan flops and scan-enabled clock gates
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

# First stages of the synchronizers keep their plain flops, so that no chain
# passes through a metastable stage. scan_replace skips dont_touch cells.
set excluded {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_df* [[$inst getMaster] getName]]} {
        continue
    }
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern [$inst getName]]} {
            $inst setDoNotTouch 1
            lappend excluded $inst
            break
        }
    }
}
scan_replace
foreach inst $excluded {
    $inst setDoNotTouch 0
}
puts "scan_replace.tcl: [llength $excluded] synchronizer stages kept as plain flops"

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

set enable_port [$block findBTerm scan_en]
set enable_net  [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable_port connect $enable_net
}

# Synthesis tied every clock gate's SCE low. Moving it to scan_en keeps the
# gated registers clocked during shift, and the tie cells are removed.
set flops 0
set gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr flops
    } elseif {$master eq "sg13g2_slgcp_1"} {
        incr gates
    } else {
        continue
    }
    set sce [$inst findITerm SCE]
    set old [$sce getNet]
    $sce disconnect
    $sce connect $enable_net
    if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
        set driver [[lindex [$old getITerms] 0] getInst]
        if {[[$driver getMaster] getName] eq [lindex $::env(TIELO_CELL_AND_PORT) 0]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $old
        }
    }
}
puts "scan_replace.tcl: $flops scan flops and $gates clock gates on scan_en"

write_db $::env(STAGE_OUTPUT)
