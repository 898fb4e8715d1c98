# ==============================================================================
# flow_gate.tcl : constraint, macro and supply gate on a placed level
# ==============================================================================

source $::env(PROJECT_ROOT)/flow/tcl/load.tcl

set failures {}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# Unconstrained endpoints, unclocked registers and loops
set report [exec mktemp /tmp/flow_gate.XXXXXX]
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
set file [open $report]
set setup_lines [split [string trim [read $file]] "\n"]
close $file
file delete $report
foreach line $setup_lines {
    if {[string trim $line] ne ""} {
        puts "check_setup: $line"
    }
}
if {[llength [lsearch -all -inline -not $setup_lines {}]]} {
    lappend failures "check_setup reports [llength $setup_lines] lines"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
        lappend failures "macro $name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    foreach other $macros {
        set other_box [lindex $other 1]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and [lindex $other 0] overlap"
        }
    }
    lappend macros [list $name $box]
}
puts "macros: [llength $macros] checked"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

# Every supply pin of every instance is on a supply net
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            incr unconnected
            if {$unconnected <= 10} {
                puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
            }
        }
    }
}
if {$unconnected} {
    lappend failures "$unconnected supply pins are not on a supply net"
}

# Every supply net reaches each of its instances through the grid
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} || ![$net isSpecial]} {
        continue
    }
    if {[catch {check_power_grid -net [$net getName]} message]} {
        lappend failures "grid of [$net getName]: $message"
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

foreach failure $failures {
    puts "FLOW GATE FAIL: $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "FLOW GATE PASS"
