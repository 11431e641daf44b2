source flow/common.tcl
source flow/revision_chains.tcl
set base $::env(BASE_BUILD)
set reports $build/reports
set rules $platform/rcx_patterns.rules
file mkdir $reports
if {[file normalize $base] eq [file normalize $build]} {
  error "revision: the revision's build folder is the base's own"
}

# REVISION_FROM_PLACED=1 starts the stage from the database that an earlier start of the same
# stage wrote before its detailed route (6_2_revision_placed.odb), for a route that stopped. The
# start database is then read beside it, so that the changes are still counted against it, and
# the edits, placement and repair are not run again.
set resume [expr {[info exists ::env(REVISION_FROM_PLACED)] && $::env(REVISION_FROM_PLACED)}]

# The sign-off compares the revision with the database it started from, so the base's final
# database is kept beside the revision's as its start.
if {$resume} {
  foreach name {start 6_2_revision_placed} {
    if {![file exists $build/$name.odb]} {
      error "revision: REVISION_FROM_PLACED needs $build/$name.odb"
    }
  }
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $build/start.odb
  load_stage 6_2_revision_placed
} else {
  file copy -force $base/6_final.odb $build/start.odb
  load_stage start
  set start_db [ord::get_db]
}
foreach tag $vt_tags {
  set lib asap7sc7p5t_28_${tag}_1x_220121a
  if {[$start_db findLib $lib] eq "NULL"} {
    if {[[ord::get_db] findLib $lib] eq "NULL"} {
      read_lef -library $platform/lef/$lib.lef
    }
    unset_dont_use [get_lib_cells */*_ASAP7_75t_$tag]
    set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */ICG* */DFFHQx4* */DFFL* */DFFASR* */DHL* */DLL*}]
  }
}
set ::clock_tree_built 1
read_constraints
set_parasitics

set block [ord::get_db_block]
set db [ord::get_db]
set start_block [[$start_db getChip] getBlock]

proc slacks {} {
  return [list \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ss] max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]}] \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ss] min]}] \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ff] min]}]]
}

proc filler {inst} {
  return [string match FILLER* [[$inst getMaster] getName]]
}

# clock network
# Nets and cells from the clock ports through buffers, inverters and clock gates down to the
# sinks. The SRAM clock pins sit on leaf nets, so they are sinks like the registers.
proc clock_network {{block ""}} {
  if {$block eq ""} {
    set block [ord::get_db_block]
  }
  set nets [dict create]
  set cells [dict create]
  set queue {}
  foreach port {clk hclk} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        continue
      }
      dict set cells [$inst getName] $inst
      if {$output ne "NULL"} {
        lappend queue $output
      }
    }
  }
  return [list $nets $cells]
}

# changes
set file [open $::env(CHANGES)]
set changes {}
foreach line [split [read $file] \n] {
  if {[string trim $line] ne ""} {
    lappend changes $line
  }
}
close $file
if {$resume} {
  read_chains $reports/4_scan_chains.rpt
} else {
  read_chains $base/reports/4_scan_chains.rpt
}

# Renames come first and change nothing physical, so the start state is taken after them.
set renamed_cells {}
foreach line $changes {
  if {[lindex $line 0] ne "rename_instance"} {
    continue
  }
  lassign $line command old new
  set inst [$start_block findInst $old]
  if {$inst eq "NULL" || [$start_block findInst $new] ne "NULL"} {
    error "revision: cannot rename $old to $new"
  }
  $inst rename $new
  if {!$resume} {
    rename_in_chains $old $new
  }
  lappend renamed_cells $new
}
set renamed [llength $renamed_cells]

set start [dict create]
foreach inst [$start_block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set start_pins [dict create]
set start_wires [dict create]
foreach net [$start_block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  dict set start_pins [$net getName] [lsort $pins]
  if {[$net getWire] ne "NULL"} {
    dict set start_wires [$net getName] 1
  }
}
lassign [clock_network $start_block] start_clock_nets start_clock_cells

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "revision: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "revision: no net $name"
  }
  return $net
}

proc find_pin {inst pin} {
  set iterm [[find_inst $inst] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "revision: $inst has no pin $pin"
  }
  return $iterm
}

# nets whose pins changed, found by their pin lists against the start
proc changed_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    set name [$net getName]
    if {![dict exists $::start_pins $name] || [dict get $::start_pins $name] ne [lsort $pins]} {
      lappend nets $net
    }
  }
  return $nets
}

# the clock tree's nets and cells, held dont-touch through the repair
set clock_cells [dict keys $start_clock_cells]
set clock_nets [dict keys $start_clock_nets]
set frozen {}
foreach name $clock_nets {
  lappend frozen [$block findNet $name]
}
foreach name $clock_cells {
  set inst [$block findInst $name]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    lappend frozen $inst
  }
}
proc hold_clock_tree {value} {
  foreach object $::frozen {
    $object setDoNotTouch $value
  }
}

if {!$resume} {
# netlist edits
set added {}
set registers {}
set moved_pins {}
set removed {}
set gone_nets {}
set stitched [dict create]
foreach line $changes {
  set arguments [lassign $line command]
  switch -- $command {
    rename_instance {
    }
    add_net {
      lassign $arguments name
      if {[$block findNet $name] ne "NULL"} {
        error "revision: net $name exists already"
      }
      odb::dbNet_create $block $name
    }
    add_instance -
    add_register {
      lassign $arguments name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL" || [$block findInst $name] ne "NULL"} {
        error "revision: cannot add $name as $master_name"
      }
      odb::dbInst_create $block $master $name
      lappend added $name
      if {$command eq "add_register"} {
        lappend registers $name
      }
    }
    connect {
      lassign $arguments inst pin net
      set iterm [find_pin $inst $pin]
      if {[$iterm getNet] ne "NULL"} {
        error "revision: $inst/$pin is connected already"
      }
      $iterm connect [find_net $net]
    }
    scan_beside {
      lassign $arguments name sibling
      dict set stitched $name [concat [list $sibling] [stitch_beside $name $sibling]]
    }
    move {
      lassign $arguments inst pin old new
      set iterm [find_pin $inst $pin]
      set net [$iterm getNet]
      if {($old eq "" && $net ne "NULL") || ($old ne "" && ($net eq "NULL" || [$net getName] ne $old))} {
        error "revision: $inst/$pin is not on [expr {$old eq "" ? "no net" : $old}]"
      }
      if {$net ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect [find_net $new]
      lappend moved_pins $inst/$pin
    }
    remove_instance {
      lassign $arguments name
      set inst [find_inst $name]
      if {[llength [chain_of $name]]} {
        lassign [unstitch $name] index position old
        puts "revision: $name leaves chain $index at position $position"
        lappend gone_nets {*}[remove_idle_buffers $old]
      }
      odb::dbInst_destroy $inst
      lappend removed $name
    }
    remove_net {
      lassign $arguments name
      set net [$block findNet $name]
      if {$net eq "NULL" && [lsearch -exact $gone_nets $name] >= 0} {
        continue
      }
      set net [find_net $name]
      if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
        error "revision: net $name still has pins"
      }
      odb::dbNet_destroy $net
    }
    default {
      error "revision: unknown change: $line"
    }
  }
}
foreach name $added {
  foreach iterm [[find_inst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "revision: input [$iterm getName] of the new cell $name is open"
    }
  }
}
puts "revision: [llength $changes] changes, $renamed renamed, [llength $added] cells added ([llength $registers] registers), [llength $moved_pins] pins moved, [llength $removed] cells removed"

# New registers join their sibling's leaf net, which must be a leaf of the tree as built.
set new_leaves {}
foreach name $registers {
  set clock [[find_inst $name] findITerm CLK]
  set net [$clock getNet]
  if {$net eq "NULL" || ![dict exists $start_clock_nets [$net getName]]} {
    error "revision: the new register $name is not on a net of the clock tree"
  }
  lappend new_leaves [$net getName]
  if {![dict exists $stitched $name]} {
    error "revision: the new register $name is in no scan chain"
  }
}
set broken [check_chains]
if {$broken} {
  error "revision: $broken scan chain links broken"
}
write_chains $reports/4_scan_chains.rpt

# placement
# Cells that move are put in place with every other cell locked. Fillers stay in the database
# as fixed cells: those in a window around the moving cells are taken out beforehand, and the
# ones that the placed cells do not overlap go back with their own names and places, so that
# fillers change only where cells went.
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_near_pins {inst {fanout_limit 40}} {
  set sx 0.0
  set sy 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $::start_clock_nets [$net getName]] ||
        [$net getITermCount] + [$net getBTermCount] > $fanout_limit} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![$other_inst isPlaced]} {
        continue
      }
      lassign [box_centre [$other_inst getBBox]] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      lassign [box_centre [$bterm getBBox]] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      incr count
    }
  }
  if {$count == 0} {
    return 0
  }
  set master [$inst getMaster]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {int($sx / $count) - [$master getWidth] / 2}]
  set y [expr {int($sy / $count) - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return 1
}

proc place_cells {names} {
  set block [ord::get_db_block]
  set moving [dict create]
  foreach name $names {
    dict set moving $name [find_inst $name]
  }
  if {![dict size $moving]} {
    return
  }

  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set bin [expr {5 * [$block getDbUnitsPerMicron]}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[filler $inst]} {
      set box [$inst getBBox]
      set row [expr {[$box yMin] / $row_height}]
      for {set column [expr {[$box xMin] / $bin}]} {$column <= [$box xMax] / $bin} {incr column} {
        dict lappend bins $column,$row [$inst getName]
      }
    }
  }

  # A cell that the placer cannot put in its window (DPL-0036, run T005: one repair buffer of
  # ECO A) gets the placement again with every window twice as wide, at most twice.
  set taken [dict create]
  set scale 1
  while 1 {
  dict for {name inst} $moving {
    set box [$inst getBBox]
    set reach [expr {$scale * max(4 * [$box getDX], 2 * [$block getDbUnitsPerMicron])}]
    set x0 [expr {[$box xMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y0 [expr {[$box yMin] - 2 * $scale * $row_height}]
    set y1 [expr {[$box yMax] + 2 * $scale * $row_height}]
    set cells {}
    for {set row [expr {$y0 / $row_height}]} {$row <= $y1 / $row_height} {incr row} {
      for {set column [expr {$x0 / $bin}]} {$column <= $x1 / $bin} {incr column} {
        if {[dict exists $bins $column,$row]} {
          lappend cells {*}[dict get $bins $column,$row]
        }
      }
    }
    foreach cell_name $cells {
      if {[dict exists $taken $cell_name]} {
        continue
      }
      set cell [$block findInst $cell_name]
      set cell_box [$cell getBBox]
      if {[$cell_box xMax] <= $x0 || [$cell_box xMin] >= $x1 || [$cell_box yMax] <= $y0 || [$cell_box yMin] >= $y1} {
        continue
      }
      dict set taken $cell_name [list [$cell getMaster] [$cell getLocation] [$cell getOrient] [$cell getPlacementStatus]]
      odb::dbInst_destroy $cell
    }
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  dict for {name inst} $moving {
    dpl::set_padding_inst $inst 1 1
  }
  set failed [catch {detailed_placement} message]
  dict for {name inst} $moving {
    dpl::set_padding_inst $inst 0 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {!$failed} {
    break
  }
  if {$scale >= 4} {
    error $message
  }
  set scale [expr {2 * $scale}]
  puts "revision: detailed placement failed ($message), placing again with windows $scale times as wide"
  }

  set restored 0
  dict for {cell_name entry} $taken {
    lassign $entry master location orient status
    lassign $location x y
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    set overlap 0
    dict for {name inst} $moving {
      set box [$inst getBBox]
      if {[$box xMin] < $x1 && [$box xMax] > $x && [$box yMin] < $y1 && [$box yMax] > $y} {
        set overlap 1
        break
      }
    }
    if {$overlap} {
      continue
    }
    set cell [odb::dbInst_create $block $master $cell_name]
    $cell setOrient $orient
    $cell setLocation $x $y
    $cell setPlacementStatus $status
    incr restored
  }
  puts "revision: [dict size $moving] cells placed, [dict size $taken] fillers lifted around them and $restored put back"
}

# New cells whose neighbours are new as well are placed in later passes. A cell that meets the
# placed design only on large nets (such as a tie to a wide select) takes those nets too.
set pending $added
foreach fanout_limit {40 100000} {
  while {[llength $pending]} {
    set waiting {}
    foreach name $pending {
      if {![place_near_pins [find_inst $name] $fanout_limit]} {
        lappend waiting $name
      }
    }
    if {[llength $waiting] == [llength $pending]} {
      break
    }
    set pending $waiting
  }
}
foreach name $pending {
  if {![dict exists $stitched $name]} {
    error "revision: the new cell $name connects to no placed cell"
  }
  set inst [find_inst $name]
  $inst setLocation {*}[[find_inst [lindex [dict get $stitched $name] 0]] getLocation]
  $inst setPlacementStatus PLACED
}
place_cells $added

# parasitics
# The resizer estimates from placement: with global-route estimates, repair_design stopped on an
# untouched net of the routed block (RSZ-0074, a route to 1 of 13 pins). The block is routed
# globally only after the repair. With global routes in memory during the repair, its buffering
# built load trees from them, and the setup repair of run T004 stopped on a net whose route
# did not reach a pin (GRT-0703). The base's extraction of its final wires stands for every net
# that the revision leaves alone.
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion $reports/6_revision_congestion.rpt
file delete -force $congestion
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $base/6_final.spef
}
read_constraints

# timing repair
# The repair's reach comes from its margins. The base's final stage left setup above
# ROUTED_SETUP_MARGIN_PS and hold above HOLD_MARGIN_PS on the same extraction, so with these
# margins only the paths that the change made miss are repaired, and the cells on them. The
# clock tree is dont-touch throughout. Its gates are left out of it, because a dont-touch cell
# cannot have its enable net buffered.
hold_clock_tree 1

# Renamed cells are not found in the base's parasitics under their new names, so their nets are
# estimated like the changed ones.
set estimated [dict create]
foreach net [changed_nets] {
  dict set estimated [$net getName] $net
}
foreach name $renamed_cells {
  foreach iterm [[find_inst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set estimated [$net getName] $net
    }
  }
}
dict for {name net} $estimated {
  if {[dict exists $start_clock_nets $name]} {
    continue
  }
  set sta_net [sta::find_net $name]
  if {$sta_net eq "NULL" || $sta_net eq ""} {
    error "revision: the timer does not find net $name"
  }
  est::estimate_parasitic_net $sta_net
}
lassign [slacks] wns tns hold_ss hold_ff
puts [format "revision: after the edit WNS %.1f ps, TNS %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" $wns $tns $hold_ss $hold_ff]
report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/6_revision_setup_before.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded > $reports/6_revision_hold_before.rpt
# the edited and placed database, and the nets whose parasitics are estimated, for a session
# that studies the repair (REVISION_STOP_AFTER_EDIT=1 ends the stage here)
write_db $build/6_1_revision_edit.odb
set file [open $build/6_1_revision_estimated.txt w]
puts $file [join [dict keys $estimated] \n]
close $file
if {[info exists ::env(REVISION_STOP_AFTER_EDIT)] && $::env(REVISION_STOP_AFTER_EDIT)} {
  puts "revision: stopped after the edit"
  exit 0
}

set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# A register that the repair resizes cannot keep its place, and its clock leaf would then be
# rerouted (run T001). Holding the registers dont-touch does not serve: the design repair stops
# when it must buffer in front of a dont-touch load (RSZ-3006, run T002). So the repair runs
# with the registers free, and each register that it gave another footprint gets its start
# cell back afterwards, in place. A swap to another Vt of the same cell keeps every pin shape,
# so it stays.
set sinks {}
foreach name $clock_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![dict exists $start_clock_cells [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend sinks $inst
    }
  }
}
proc restore_registers {} {
  set restored 0
  foreach inst $::sinks {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set old [lindex [dict get $::before_repair $name] 0]
    if {[regsub {_ASAP7_75t_[A-Z]+$} $old {}] ne [regsub {_ASAP7_75t_[A-Z]+$} $master {}]} {
      $inst swapMaster [[ord::get_db] findMaster $old]
      incr restored
    }
  }
  return $restored
}
repair_design -slew_margin 5
puts "revision: [restore_registers] registers given their start cells back after the design repair"
lassign [slacks] wns tns hold_ss hold_ff
puts [format "revision: after the design repair WNS %.1f ps, TNS %.1f ps at SS" $wns $tns]
report_checks -path_delay max -scenes ss -path_group clk -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/6_revision_setup_design.rpt
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -max_passes 10
puts "revision: [restore_registers] registers given their start cells back after the setup repair"
lassign [slacks] wns tns hold_ss hold_ff
puts [format "revision: after the setup repair and the registers' restore WNS %.1f ps, TNS %.1f ps at SS" $wns $tns]
# A second setup repair mends what the restored registers lost, with the registers dont-touch.
# Its moves leave out buffering, cloning and load splitting, which would have to reconnect a
# register's pin (RSZ-3006); a stop of this pass leaves the first pass's result and is reported.
foreach inst $sinks {
  $inst setDoNotTouch 1
}
if {[catch {repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -sequence "unbuffer,vt_swap,sizeup,swap" -repair_tns 100 -max_passes 10} message]} {
  puts "revision: the second setup repair stopped: $message"
}
foreach inst $sinks {
  $inst setDoNotTouch 0
}
lassign [slacks] wns tns hold_ss hold_ff
puts [format "revision: after the second setup repair WNS %.1f ps, TNS %.1f ps at SS" $wns $tns]
puts "revision: [llength $sinks] clock sinks kept at their start footprint"
# the hold repair stops at its buffer limit with an error (RSZ-0060), as in the global route stage
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 1} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "revision: hold repair stopped at its buffer limit"
}
puts "revision: [restore_registers] registers given their start cells back after the hold repair"
hold_clock_tree 0

# A cell that the repair only swapped to another Vt keeps its place and stays locked, so that a
# register's clock pin, and the leaf net behind it, does not move.
set repaired {}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_repair $name] && [dict get $before_repair $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  if {[dict exists $before_repair $name] &&
      [lindex [dict get $before_repair $name] 1] eq [$inst getLocation] &&
      [regsub {_ASAP7_75t_[A-Z]+$} [lindex [dict get $before_repair $name] 0] {}] eq
      [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}]} {
    incr swapped
    continue
  }
  lappend repaired $name
}
puts "revision: repair changed [expr {[llength $repaired] + $swapped}] cells, $swapped of them by a Vt swap in place"
place_cells $repaired

# fillers again, where the placed cells left gaps
set fillers {}
foreach tag $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
# The check reads the database afresh, which filler placement needs: it works on the placer's
# last view of the block, which lacks the fillers put back after it.
check_placement -verbose
filler_placement -prefix REVISION_FILLER_ $fillers
global_connect
check_placement -verbose

} else {
  # the stage's own results before its detailed route, as the earlier start left them
  set registers {}
  set stitched [dict create]
  foreach line $changes {
    switch -- [lindex $line 0] {
      add_register {
        lappend registers [lindex $line 1]
      }
      scan_beside {
        lassign $line command name sibling
        dict set stitched $name [concat [list $sibling] [chain_of $name]]
      }
    }
  }
  set new_leaves {}
  foreach name $registers {
    lappend new_leaves [[[[find_inst $name] findITerm CLK] getNet] getName]
    if {![dict exists $stitched $name] || [llength [dict get $stitched $name]] < 3} {
      error "revision: the new register $name is in no scan chain of $reports/4_scan_chains.rpt"
    }
  }
  foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set congestion $reports/6_revision_congestion.rpt
  file delete -force $congestion
  puts "revision: started from $build/6_2_revision_placed.odb, [llength $registers] new registers"
}

# routing
# Only nets whose pins changed or whose cells moved lose their wires, and the detailed router
# routes those alone. A leaf clock net that gained a register is among them.
set reroute [dict create]
set reroute_why [dict create]
foreach net [changed_nets] {
  dict set reroute [$net getName] $net
  dict set reroute_why [$net getName] "its pins changed"
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[filler $inst]} {
    continue
  }
  if {[dict exists $start $name] &&
      [lrange [dict get $start $name] 0 2] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    continue
  }
  # A Vt swap in place keeps every pin shape, so its clock wires stay. Its signal nets are routed
  # again: the detailed router found no access point on the D pin of a swapped register whose
  # wires had been kept (DRT-1231, run T003).
  if {[dict exists $start $name] &&
      [lrange [dict get $start $name] 1 2] eq [list [$inst getLocation] [$inst getOrient]] &&
      [regsub {_ASAP7_75t_[A-Z]+$} [lindex [dict get $start $name] 0] {}] eq
      [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $start_clock_nets [$net getName]]} {
        dict set reroute [$net getName] $net
        if {![dict exists $reroute_why [$net getName]]} {
          dict set reroute_why [$net getName] "$name was swapped to [[$inst getMaster] getName] in place"
        }
      }
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set reroute [$net getName] $net
      if {![dict exists $reroute_why [$net getName]]} {
        if {[dict exists $start $name]} {
          dict set reroute_why [$net getName] "$name changed from [lrange [dict get $start $name] 0 2] to [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]"
        } else {
          dict set reroute_why [$net getName] "$name is new ([[$inst getMaster] getName])"
        }
      }
    }
  }
}
set clock_rerouted {}
dict for {name net} $reroute {
  if {[dict exists $start_clock_nets $name]} {
    lappend clock_rerouted $name
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "revision: [dict size $reroute] nets to route, [llength $clock_rerouted] of them clock leaves that gained a register"
set unexplained 0
foreach name $clock_rerouted {
  puts "revision: clock net $name is rerouted: [dict get $reroute_why $name]"
  if {[lsearch -exact $new_leaves $name] < 0} {
    incr unexplained
  }
}
if {$unexplained} {
  error "revision: $unexplained clock nets changed without a new register on them"
}
# signal nets whose wires pass within 100 database units of a box, read from their wire codes
proc nets_over {box} {
  lassign $box x0 y0 x1 y1
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    set previous {}
    set hit 0
    while {!$hit} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION ||
          $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
        set previous {}
      } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint] x y
        if {$previous eq ""} {
          set previous [list $x $y]
        }
        lassign $previous px py
        if {max($x, $px) >= $x0 - 100 && min($x, $px) <= $x1 + 100 && max($y, $py) >= $y0 - 100 && min($y, $py) <= $y1 + 100} {
          set hit 1
        }
        set previous [list $x $y]
      }
    }
    if {$hit} {
      lappend found $net
    }
  }
  return $found
}

# A pin on which the detailed router found no access point (DRT-1231) although nothing changed
# near it: its own net and the signal nets whose wires cross it lose their wires, so that the
# router chooses its access afresh. Clock nets keep theirs. The pin is named as the router
# prints it, escaped brackets included.
proc release_pin {pin why} {
  set block [ord::get_db_block]
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
  }
  if {$inst eq "NULL"} {
    error "revision: pin $pin is not found"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "revision: pin $pin has no net"
  }
  set nets [list [$iterm getNet]]
  set box [$iterm getBBox]
  foreach net [nets_over [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] {
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  set released 0
  foreach net $nets {
    set name [$net getName]
    if {[dict exists $::start_clock_nets $name]} {
      puts "revision: clock net $name reaches pin $pin and keeps its wires"
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {![dict exists $::reroute $name]} {
      dict set ::reroute $name $net
      dict set ::reroute_why $name "$why, pin $pin"
      incr released
    }
    puts "revision: net $name is routed again ($why, pin $pin)"
  }
  return $released
}

# Pins on which an earlier run's router stopped (DRT-1231), listed in eco/REVISION.access, are
# released before the route, since each stop costs a pin access and half a first pass.
if {[info exists ::env(ACCESS_PINS)] && $::env(ACCESS_PINS) ne ""} {
  set file [open $::env(ACCESS_PINS)]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match #* $line]} {
      continue
    }
    regexp {^(\S+)} $line -> pin
    release_pin $pin "listed in [file tail $::env(ACCESS_PINS)]"
  }
  close $file
}

# The whole block is routed globally, new and repaired cells included, so that the nets without
# wires take their guides from a route that sees every net's demand.
proc route_globally {} {
  global_route -allow_congestion -congestion_report_file $::congestion
  if {[file exists $::congestion] && [file size $::congestion] > 0} {
    puts "revision: the global route left overflow, see $::congestion"
  } else {
    puts "revision: the global route left no overflow"
  }
}
route_globally
# the database before detailed routing, for a session that studies the route
if {!$resume} {
  write_db $build/6_2_revision_placed.odb
}

# Every detailed route runs in an openroad session of its own (flow/revision_route.tcl), on a copy
# of this database, and only the wires of the nets that it routed are copied back. The router
# reads the design at its first route in a session and keeps it. A second route in the same
# session did not read it again and stopped on a net released after the first (DRT-0218, its
# guides not connected to its pins, run T006).

# a wire's code, read path by path: layers, points and vias, and a patch by its place only,
# since the decoder's patch offsets cannot be read from Tcl
proc wire_code {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set code {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION ||
        $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      lappend code $opcode [[$decoder getLayer] getName]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lappend code $opcode [$decoder getPoint]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      lappend code $opcode [[$decoder getTechVia] getName]
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      lappend code $opcode [[$decoder getVia] getName]
    } else {
      lappend code $opcode
    }
  }
  return $code
}
proc wire_prints {} {
  set prints [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && ![dict exists $::reroute [$net getName]]} {
      dict set prints [$net getName] [wire_code $wire]
    }
  }
  return $prints
}

# The nets without wires take theirs from the router's database. Every other net went into the
# router's session held, so its wire there must be the one here: those that differ are counted
# and keep this database's wire, whose shapes the router routed against.
# dbWire append is meant for two blocks of one database. Both databases here hold the technology
# of one file, so their layer and via numbers agree, and append matches the block's vias by name.
# The router's new vias are copied in first, with the generate rule that dbVia_copy leaves out.
proc take_routed_wires {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set routed_db [odb::dbDatabase_create]
  odb::read_db $routed_db $path
  set routed [[$routed_db getChip] getBlock]
  set vias 0
  foreach via [$routed getVias] {
    if {[$block findVia [$via getName]] eq "NULL"} {
      set copy [odb::dbVia_copy $block $via]
      set rule [$via getViaGenerateRule]
      if {$rule ne "NULL"} {
        $copy setViaGenerateRule [$tech findViaGenerateRule [$rule getName]]
      }
      incr vias
    }
  }
  set copied 0
  set unrouted {}
  set compared 0
  set differ {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set source [[$routed findNet [$net getName]] getWire]
    set wire [$net getWire]
    if {$wire eq "NULL" && $source ne "NULL"} {
      set wire [odb::dbWire_create $net]
      $wire append $source
      if {[$wire length] != [$source length] || [wire_code $wire] ne [wire_code $source]} {
        error "revision: the copy of [$net getName]'s wire differs from the routed one"
      }
      incr copied
    } elseif {$wire eq "NULL"} {
      if {[dict exists $::reroute [$net getName]]} {
        lappend unrouted [$net getName]
      }
    } else {
      incr compared
      if {$source eq "NULL" || [wire_code $source] ne [wire_code $wire]} {
        lappend differ [$net getName]
      }
    }
  }
  odb::dbDatabase_destroy $routed_db
  puts "revision: $copied routed wires and $vias vias copied from the router's session, [llength $unrouted] nets to route left without a wire"
  puts "revision: $compared held nets' wires compared with the router's session, [llength $differ] differ [lrange $differ 0 4]"
}

# Nets named in the router's violations: its report lists each violation's sources, nets by
# name among them.
proc violation_nets {report} {
  set nets [dict create]
  if {![file exists $report]} {
    return {}
  }
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    foreach token [regexp -all -inline {\S+} $sources] {
      regsub {^net:} $token {} name
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $name $net
      }
    }
  }
  close $file
  return [dict values $nets]
}

# A detailed route of the nets without wires, with every other net held. The router can stop on
# a pin without an access point (DRT-1231): the pins that it names are read from its session's
# log and released as above, the block is routed globally again for their guides, and the route
# runs again, at most three times.
# The base's route left its access points in the database. With the kept nets held, the router
# computes access only for the pins that it routes, and its write-back of access points into a
# database that still holds the base's crashed (signal 11 in dbITerm::setAccessPoint, run T005);
# a route of three nets with every other net held crashed the same way, and passed once the
# stored access points were removed. So they are removed before each route, and the access
# points that the router computes stay in its session's database.
proc clear_access_points {} {
  set block [ord::get_db_block]
  foreach iterm [$block getITerms] {
    $iterm clearPrefAccessPoints
  }
  set count 0
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
    incr count
  }
  puts "revision: $count stored access points removed before the detailed route"
}
proc route_held {iterations} {
  set attempts 0
  set ::env(ROUTE_IN) $::build/6_2_revision_route_in.odb
  set ::env(ROUTE_OUT) $::build/6_2_revision_route_out.odb
  set ::env(ROUTE_DRC) $::reports/6_revision_drc.rpt
  set ::env(ROUTE_ITERATIONS) $iterations
  set log $::build/logs/revision_route.log
  while 1 {
    clear_access_points
    write_db $::env(ROUTE_IN)
    file delete -force $::env(ROUTE_OUT) $::env(ROUTE_DRC)
    flush stdout
    set failed [catch {exec openroad -exit -no_init -threads $::env(THREADS) flow/revision_route.tcl |& tee $log >@ stdout}]
    if {!$failed && [file exists $::env(ROUTE_OUT)]} {
      take_routed_wires $::env(ROUTE_OUT)
      return
    }
    incr attempts
    set file [open $log]
    set pins {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]] {
      lappend pins $pin
    }
    close $file
    if {$attempts > 3 || ![llength $pins]} {
      error "revision: the detailed route failed, see $log"
    }
    set released 0
    foreach pin [lsort -unique $pins] {
      incr released [release_pin $pin "the detailed router found no access point (DRT-1231)"]
    }
    if {!$released} {
      error "revision: the detailed route failed on pins released already, see $log"
    }
    route_globally
  }
}
proc count_violations {} {
  set count 0
  if {[file exists $::reports/6_revision_drc.rpt]} {
    set file [open $::reports/6_revision_drc.rpt]
    set count [llength [regexp -all -inline -line {^\s*violation type:} [read $file]]]
    close $file
  }
  return $count
}

# First round: the changed nets, with every kept net held. Its passes stop improving at a few
# hundred violations where a changed net cannot pass a kept wire (run T005: 448 after the sixth
# pass, 368 after the ninth, 354 after the tenth, most of them shorts on M2), so it ends after six.
set kept_prints [wire_prints]
route_held 6
set violations [count_violations]
puts "revision: $violations violations after the first round of detailed routing"
# Second round: the nets named in the violations that are left lose their wires, kept nets among
# them except clock nets, and are routed again with all other nets held, the first round's
# included.
if {$violations} {
  set released 0
  set released_kept 0
  foreach net [violation_nets $reports/6_revision_drc.rpt] {
    set name [$net getName]
    if {[dict exists $start_clock_nets $name] && ![dict exists $reroute $name]} {
      puts "revision: clock net $name is named in a violation and keeps its wires"
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr released
    if {![dict exists $reroute $name]} {
      dict set reroute $name $net
      dict set reroute_why $name "named in a violation of the first round of detailed routing"
      dict unset kept_prints $name
      incr released_kept
    }
  }
  puts "revision: second round of detailed routing for $released nets named in the violations, $released_kept of them kept nets"
  file copy -force $reports/6_revision_drc.rpt $reports/6_revision_drc_round1.rpt
  if {$released} {
    route_globally
    route_held 30
  } else {
    puts "revision: no net is named in the first round's violations (see $reports/6_revision_drc_round1.rpt), so no second round runs"
  }
}
# the routed database, for a session that studies what the route left
write_db $build/6_3_revision_routed.odb
# kept nets whose wires changed: none, since only the routed nets' wires are copied back

set touched {}
set touched_clock {}
dict for {name print} $kept_prints {
  # nets released on purpose are counted among the rerouted ones already
  if {[dict exists $reroute $name]} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  set now {}
  if {$wire ne "NULL"} {
    set now [wire_code $wire]
  }
  if {$now ne $print} {
    lappend touched $name
    if {[dict exists $start_clock_nets $name]} {
      lappend touched_clock $name
    }
  }
}
puts "revision: the router changed the wires of [llength $touched] kept nets, [llength $touched_clock] of them clock nets"
foreach name $touched_clock {
  puts "revision: the router changed clock net $name"
}
foreach name $touched {
  dict set reroute $name [$block findNet $name]
  dict set reroute_why $name "the router changed its wires"
}
set violations [count_violations]
puts "revision: $violations violations after detailed route"

# what changed against the start
lassign [clock_network] end_clock_nets end_clock_cells
foreach name $clock_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [lrange [dict get $start $name] 0 2] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    error "revision: clock tree cell $name changed"
  }
}
if {[lsort [dict keys $end_clock_cells]] ne [lsort $clock_cells]} {
  error "revision: the clock tree has cells that it did not have at the start"
}
set cells_added {}
set cells_removed {}
set cells_resized {}
set cells_moved {}
set fillers_added 0
set fillers_lost 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start $name]} {
    if {[filler $inst]} {
      incr fillers_added
    } else {
      lappend cells_added $name
    }
    continue
  }
  lassign [dict get $start $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    lappend cells_resized $name
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    lappend cells_moved $name
  }
}
foreach name [dict keys $start] {
  if {[$block findInst $name] eq "NULL"} {
    if {[string match FILLER* [lindex [dict get $start $name] 0]]} {
      incr fillers_lost
    } else {
      lappend cells_removed $name
    }
  }
}
set nets_rerouted 0
set nets_new 0
foreach name [dict keys $reroute] {
  if {[dict exists $start_wires $name]} {
    incr nets_rerouted
  } elseif {![dict exists $start_pins $name]} {
    incr nets_new
  }
}

set file [open $reports/6_revision_changes.rpt w]
puts $file "cells_added [llength $cells_added]"
puts $file "cells_removed [llength $cells_removed]"
puts $file "cells_resized [llength $cells_resized]"
puts $file "cells_moved [llength $cells_moved]"
puts $file "fillers_added $fillers_added"
puts $file "fillers_removed $fillers_lost"
puts $file "nets_rerouted $nets_rerouted"
puts $file "nets_added $nets_new"
puts $file "instances_renamed $renamed"
puts $file ""
foreach name $registers {
  lassign [dict get $stitched $name] sibling index position
  set leaf [[[find_inst $name] findITerm CLK] getNet]
  puts $file "register $name leaf [$leaf getName] chain $index position $position after $sibling"
}
foreach name [lsort $cells_added] {
  puts $file "added $name [[[$block findInst $name] getMaster] getName]"
}
foreach name [lsort $cells_removed] {
  puts $file "removed $name"
}
foreach name [lsort $cells_resized] {
  puts $file "resized $name [lindex [dict get $start $name] 0] [[[$block findInst $name] getMaster] getName]"
}
foreach name [lsort $cells_moved] {
  puts $file "moved $name"
}
foreach name [lsort [dict keys $reroute]] {
  puts $file "rerouted $name"
}
close $file
puts "revision: cells_added [llength $cells_added] cells_removed [llength $cells_removed] cells_resized [llength $cells_resized] cells_moved [llength $cells_moved] nets_rerouted $nets_rerouted nets_added $nets_new"
puts "revision: fillers $fillers_added added, $fillers_lost removed"
foreach name $registers {
  lassign [dict get $stitched $name] sibling index position
  puts "revision: new register $name on [[[[find_inst $name] findITerm CLK] getNet] getName], chain $index position $position after $sibling"
}
set budget [expr {[llength $cells_added] + [llength $cells_moved]}]
puts "revision: $budget instances added or moved of 500"

# the views are written before extraction, which drops the router's patches
save_stage 6_final
write_def $build/6_final.def
set physical {}
foreach tag $vt_tags {
  lappend physical FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag TAPCELL_ASAP7_75t_$tag
}
write_verilog -remove_cells $physical $build/6_final.v

estimate_parasitics -global_routing
extract_parasitics -ext_model_file $rules
write_spef $build/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/6_final.spef
}
read_constraints

# Vt swaps on the final wires, as in the base's final stage
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
hold_clock_tree 1
repair_timing -setup -sequence vt_swap -setup_margin $::env(ROUTED_SETUP_MARGIN_PS) -max_passes 10
hold_clock_tree 0
set swaps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $masters [$inst getName]] ne $master} {
    lappend swaps [list [$inst getName] $master]
  }
}
puts "revision: [llength $swaps] cells swapped to a faster Vt on the final wires"
set file [open $reports/6_revision_changes.rpt a]
foreach swap $swaps {
  puts $file "swapped $swap"
}
close $file

report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/6_final_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded > $reports/6_final_hold.rpt
report_checks -path_delay min -scenes ss -group_path_count 5 >> $reports/6_final_hold.rpt
sta::redirect_string_begin
report_check_types -max_slew -scene ss -violators
set slew_text [sta::redirect_string_end]
set slew_pins [llength [regexp -all -inline -line {\(VIOLATED\)} $slew_text]]
lassign [slacks] wns tns hold_ss hold_ff
puts [format "revision: WNS %.1f ps, TNS %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF, %d pins over the slew limit at SS" \
  $wns $tns $hold_ss $hold_ff $slew_pins]

# the extraction dropped the router's patches from this session's database (see flow/eco.tcl)
if {[llength $swaps]} {
  set file [open $build/6_final_swaps.txt w]
  foreach swap $swaps {
    puts $file $swap
  }
  close $file
  exec openroad -exit -no_init -threads $::env(THREADS) flow/final_swaps.tcl >@ stdout 2>@ stderr
}
