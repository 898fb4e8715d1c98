# ==============================================================================
# ties.tcl : tie cells split to the fanout limit
# ==============================================================================

# Every flop has a reset pin, so each register without a reset ties it high.
# repair_design leaves tie nets alone and repair_tie_fanout gives every pin its
# own cell, so each tie cell here keeps eight loads, the kit's fanout limit,
# taken in name order so that the bits of one register share a cell.
set block   [ord::get_db_block]
set limit   8
set added   0
set ties    {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in {sg13g2_tiehi sg13g2_tielo}} {
        lappend ties $inst
    }
}

foreach tie $ties {
    set pin    [expr {[[$tie getMaster] getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
    set output [$tie findITerm $pin]
    set net [$output getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads {}
    foreach term [$net getITerms] {
        if {$term ne $output} {
            lappend loads [list [[$term getInst] getName]/[[$term getMTerm] getName] $term]
        }
    }
    set loads [lsort -dictionary -index 0 $loads]
    for {set first $limit} {$first < [llength $loads]} {incr first $limit} {
        set name "[$tie getName]_split$first"
        set copy [odb::dbInst_create $block [$tie getMaster] $name]
        set copy_net [odb::dbNet_create $block $name]
        [$copy findITerm $pin] connect $copy_net
        foreach entry [lrange $loads $first [expr {$first + $limit - 1}]] {
            set term [lindex $entry 1]
            $term disconnect
            $term connect $copy_net
        }
        incr added
    }
}
puts "ties.tcl: [llength $ties] tie cells, $added added for the fanout limit"
