# ==============================================================================
# engine_clock.tcl : own clock trunk to the four engine clock pins
# ==============================================================================

# Built by the tree builder as sinks of the top's tree, the engine clock pins
# were balanced with the top's own registers, 2.9 ns after u_pll/CLK_OUT, and
# the engines' registers then saw the clock up to 5.09 ns after it. The pins
# are therefore taken off the core clock net before the tree is built, and a
# buffered trunk of their own runs from the clock multiplexer output along
# the west band to the lane, where it branches to each engine's pin.

proc engine_instances {} {
    set engines {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "ldpc_engine"} {
            lappend engines $inst
        }
    }
    if {[llength $engines] != 4} {
        error "engine_clock.tcl: [llength $engines] engines found"
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $engines]
}

# Engine pins off the core clock net; the net's name is returned
proc detach_engine_clocks {} {
    set root ""
    foreach engine [engine_instances] {
        set term [$engine findITerm clk]
        set net  [$term getNet]
        if {$net eq "NULL"} {
            error "engine_clock.tcl: [$engine getName]/clk is not connected"
        }
        if {$root ne "" && [$net getName] ne $root} {
            error "engine_clock.tcl: engine clock pins on [$net getName] and $root"
        }
        set root [$net getName]
        $term disconnect
    }
    puts "engine_clock.tcl: 4 engine clock pins taken off $root"
    return $root
}

# Buffers spread evenly along a path of points (um), the last at its end
proc trunk_chain {net points step prefix {cell ""}} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    if {$cell eq ""} {
        set cell $::env(ENGINE_TRUNK_CELL)
    }
    set master [[ord::get_db] findMaster $cell]
    set length 0.0
    foreach {x1 y1} [lrange $points 0 end-2] {x2 y2} [lrange $points 2 end] {
        set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
    }
    set count [expr {max(1, int(ceil($length / $step)))}]
    set spacing [expr {$length / $count}]
    for {set index 1} {$index <= $count} {incr index} {
        set target [expr {$index * $spacing}]
        set x [lindex $points end-1]
        set y [lindex $points end]
        set walked 0.0
        foreach {x1 y1} [lrange $points 0 end-2] {x2 y2} [lrange $points 2 end] {
            set span [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
            if {$span > 0 && $walked + $span >= $target - 1e-6} {
                set part [expr {($target - $walked) / $span}]
                set x [expr {$x1 + $part * ($x2 - $x1)}]
                set y [expr {$y1 + $part * ($y2 - $y1)}]
                break
            }
            set walked [expr {$walked + $span}]
        }
        set inst [odb::dbInst_create $block $master ${prefix}_$index]
        $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
        $inst setPlacementStatus PLACED
        set next [odb::dbNet_create $block ${prefix}_net$index]
        $next setSigType CLOCK
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $next
        set net $next
    }
    puts [format "engine_clock.tcl: %s, %.0f um, %d buffers" $prefix $length $count]
    return $net
}

proc pin_point {engine} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set box   [[$engine findITerm clk] getBBox]
    set x     [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y     [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set edge  [$engine getBBox]
    set inset $::env(ENGINE_TRUNK_INSET)
    if {abs($x - [$edge xMax] / double($dbu)) < abs($x - [$edge xMin] / double($dbu))} {
        set x [expr {[$edge xMax] / double($dbu) + $inset}]
    } else {
        set x [expr {[$edge xMin] / double($dbu) - $inset}]
    }
    return [list $x $y]
}

# Trunk from the multiplexer to the junction in the lane, then a branch to
# each engine pin. The junction lies in the lane, halfway up the west band.
proc build_engine_trunk {root_name} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set step  $::env(ENGINE_TRUNK_STEP)
    set root  [$block findNet $root_name]
    if {$root eq "NULL"} {
        error "engine_clock.tcl: no net $root_name after the tree"
    }
    set driver NULL
    foreach term [$root getITerms] {
        if {[$term isOutputSignal]} {
            set driver $term
        }
    }
    if {$driver eq "NULL"} {
        error "engine_clock.tcl: $root_name has no driver"
    }
    lassign [[$driver getInst] getLocation] start_x start_y
    set start_x [expr {$start_x / double($dbu)}]
    set start_y [expr {$start_y / double($dbu)}]

    array set engine {}
    foreach inst [engine_instances] {
        set engine([$inst getName]) $inst
    }
    set south [$engine(u_engine2) getBBox]
    set north [$engine(u_engine1) getBBox]
    set lane_x [expr {[$south xMax] / double($dbu) + $::env(ENGINE_TRUNK_LANE)}]
    set band_y [expr {([$south yMax] + [$north yMin]) / 2.0 / $dbu}]

    set first_master [[ord::get_db] findMaster $::env(ENGINE_TRUNK_CELL)]
    set first [odb::dbInst_create $block $first_master clktrunk_engine_root]
    $first setLocation [expr {int($start_x * $dbu)}] [expr {int($start_y * $dbu)}]
    $first setPlacementStatus PLACED
    set trunk [odb::dbNet_create $block clktrunk_engine_root_net]
    $trunk setSigType CLOCK
    [$first findITerm A] connect $root
    [$first findITerm X] connect $trunk

    set junction [trunk_chain $trunk [list $start_x $start_y $lane_x $start_y $lane_x $band_y] \
                      $step clktrunk_engine_band]
    foreach name [lsort [array names engine]] {
        lassign [pin_point $engine($name)] pin_x pin_y
        set last [trunk_chain $junction [list $lane_x $band_y $pin_x $band_y $pin_x $pin_y] \
                      $step clktrunk_${name}]
        [$engine($name) findITerm clk] connect $last
    }
}
