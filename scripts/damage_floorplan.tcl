source flow/common.tcl
load_stage $::env(PLACED_STAGE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout [[lindex [$block getBlockages] 0] getBBox]

# a bank turned the wrong way
foreach inst [$block getInsts] {
  if {[unit_of [$inst getName]] eq {u_bank 0}} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

# a cell inside the keep-out
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced] && ![$inst isFixed]} {
    $inst setLocation [expr {[$keepout xMin] + 2 * $dbu}] [expr {[$keepout yMin] + 4 * $dbu}]
    break
  }
}

# a read-port pin on the south edge under the keep-out
set x [expr {([$keepout xMin] + [$keepout xMax]) / 2.0 / $dbu}]
place_pin -pin_name rd3_rsp_last -layer M5 -location [list $x 0] -pin_size {0.024 0.048} -force_to_die_boundary

save_stage $::env(DAMAGED_STAGE)
