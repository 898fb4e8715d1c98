# ==============================================================================
# corner_rc.tcl : the platform's wire models with sign-off's capacitance factors
# ==============================================================================

# Sign-off takes the slow corner's capacitance 1.12 times and the fast
# corner's 0.88 times the kit's nominal figures (CAP_FACTORS). The platform's
# wire models (setRC.tcl) are nominal, so every stage that estimates
# parasitics and reports timing reads them here once more, a corner at a time,
# with its factor. A corner without a factor keeps the nominal model; a
# line of the platform's file that is not understood stops the stage.

proc apply_corner_rc {} {
    if {![info exists ::env(CAP_FACTORS)]} {
        return
    }
    set fh [open $::env(PLATFORM_DIR)/setRC.tcl]
    set lines [split [read $fh] "\n"]
    close $fh
    foreach name [sta::scenes] {
        set factor ""
        foreach {key value} $::env(CAP_FACTORS) {
            if {$key eq $name} {
                set factor $value
            }
        }
        if {$factor eq ""} {
            continue
        }
        set count 0
        foreach line $lines {
            set line [string trim $line]
            if {$line eq "" || [string index $line 0] eq "#"} {
                continue
            }
            if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $line -> layer res cap]} {
                set_layer_rc -corner $name -layer $layer -resistance $res -capacitance [expr {$cap * $factor}]
            } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)$} $line -> via res]} {
                set_layer_rc -corner $name -via $via -resistance $res
            } elseif {[regexp {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)$} $line -> kind res cap]} {
                set_wire_rc -corner $name -$kind -resistance $res -capacitance [expr {$cap * $factor}]
            } else {
                error "corner_rc.tcl: line of setRC.tcl not understood: $line"
            }
            incr count
        }
        puts "corner_rc.tcl: $count wire models at corner $name with capacitance x $factor"
    }
}
apply_corner_rc
