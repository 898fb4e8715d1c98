# ==============================================================================
# partitions_bad.tcl : fault, a top with every partition rule broken
# ==============================================================================

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# u_engine1 drops 20 um, so its channel to u_engine0 widens to 50 um
set engine [$block findInst u_engine1]
$engine setPlacementStatus PLACED
lassign [$engine getLocation] x y
$engine setLocation $x [expr {$y - 20 * $dbu}]

# A buffer in the notch and one beside the PLL
set master [[ord::get_db] findMaster sg13g2_buf_1]
set pll    [[$block findInst u_pll] getBBox]
foreach {name x y} [list fault_notch [expr {3000 * $dbu}] [expr {4000 * $dbu}] \
                         fault_keepout [expr {[$pll xMax] + 5 * $dbu}] [$pll yMin]] {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# A Metal3 wire of a net of its own through the keep-out and into the notch
set net  [odb::dbNet_create $block fault_wire]
set wire [odb::dbWire_create $net]
set encoder [odb::new_dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer Metal3] ROUTED
set y [expr {([$pll yMin] + [$pll yMax]) / 2}]
$encoder addPoint [expr {[$pll xMax] - 10 * $dbu}] $y
$encoder addPoint [expr {2500 * $dbu}] $y
$encoder addPoint [expr {2500 * $dbu}] [expr {3000 * $dbu}]
$encoder end

write_db $::env(CHECK_FAULT_ODB)
