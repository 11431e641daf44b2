source flow/common.tcl

set failures 0
proc verdict {rule problems} {
  if {[llength $problems]} {
    puts "check $rule: FAIL"
    foreach problem [lrange $problems 0 19] {
      puts "  $problem"
    }
    if {[llength $problems] > 20} {
      puts "  and [expr {[llength $problems] - 20}] more"
    }
    incr ::failures
  } else {
    puts "check $rule: pass"
  }
}
proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# starting utilization, from the floorplan before any cell was added
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $build/2_1_floorplan.odb
set block [[$floorplan_db getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
  error "check: expected one keep-out blockage, found [llength $blockages]"
}
set keepout [[lindex $blockages 0] getBBox]
set keepout_area [expr {double(min([$keepout xMax], [$core xMax]) - max([$keepout xMin], [$core xMin])) * (min([$keepout yMax], [$core yMax]) - max([$keepout yMin], [$core yMin]))}]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]) - $keepout_area)}]
set target $::env(CORE_UTILIZATION)
set tolerance 1.0
puts [format "check: starting utilization %.2f%%, target %s%%" $utilization $target]
verdict utilization [expr {abs($utilization - $target) > $tolerance ? [list [format "%.2f%% is more than %.1f points from %s%%" $utilization $tolerance $target]] : {}}]

set die [$block getDieArea]
set side [expr {double([$keepout xMax] - [$keepout xMin])}]
set outline {}
if {abs([$core dx] / double([$core dy]) - 1.2) > 0.01 || abs([$die dx] / double([$die dy]) - 1.2) > 0.01} {
  lappend outline [format "core %.3f and die %.3f are not 1.2:1" [expr {[$core dx] / double([$core dy])}] [expr {[$die dx] / double([$die dy])}]]
}
if {[$keepout xMax] != [$die xMax] || [$keepout yMin] != [$die yMin]} {
  lappend outline "keep-out does not start at the southeast corner of the die"
}
if {abs(([$keepout yMax] - [$core yMin]) - 0.2 * [$core dy]) > 0.3 * $dbu || abs(([$core xMax] - [$keepout xMin]) - 0.2 * [$core dy]) > 0.3 * $dbu} {
  lappend outline "keep-out is not a square of one fifth of the core height"
}
verdict outline $outline

# the placed database
load_stage $::env(PLACED_STAGE)
set block [ord::get_db_block]
set blockages [$block getBlockages]

# keep-out
set problems {}
if {[llength $blockages] != 1 || [[[lindex $blockages 0] getBBox] xMin] != [$keepout xMin] || [[[lindex $blockages 0] getBBox] yMax] != [$keepout yMax]} {
  lappend problems "the keep-out blockage changed after the floorplan"
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [$inst getBBox] $keepout]} {
    lappend problems "instance [$inst getName] ([[$inst getMaster] getName]) lies in the keep-out"
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $keepout]} {
    lappend problems "row [$row getName] reaches into the keep-out"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {($y <= [$die yMin] + $dbu && $x >= [$keepout xMin]) || ($x >= [$die xMax] - $dbu && $y <= [$keepout yMax])} {
        lappend problems "pin [$bterm getName] lies on an edge of the keep-out"
      }
    }
  }
}
verdict keep-out $problems

# pin sides, rd0 at the north down to rd3 above the keep-out
set problems {}
set port_span {}
set layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^rd([0-3])_} $name -> port]} {
    set side east
  } elseif {[regexp {^(s_axis_|h|irq)} $name]} {
    set side west
  } else {
    set side north
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend problems "pin $name is not placed"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      dict set layers $layer 1
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set on [expr {$x <= [$die xMin] + $dbu ? "west" : $x >= [$die xMax] - $dbu ? "east" : $y >= [$die yMax] - $dbu ? "north" : "south"}]
      if {$on ne $side} {
        lappend problems "pin $name lies on the $on edge, planned $side"
      }
      if {$side eq "east"} {
        dict lappend port_span $port $y
      }
    }
  }
}
foreach port {1 2 3} {
  set above [expr {$port - 1}]
  if {[dict exists $port_span $port] && [dict exists $port_span $above] && [tcl::mathfunc::max {*}[dict get $port_span $port]] > [tcl::mathfunc::min {*}[dict get $port_span $above]]} {
    lappend problems "read port $port reaches above read port $above"
  }
}
verdict pins $problems

# macros
# Banks 0 to 3 and 4 to 7 face east (MY) across their channels to banks 8 to 11 and 12 to 15
# (R0), pair members in one row, columns in bank order from west to east, line memories MY.
set problems {}
set site {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  lassign [unit_of $name] unit bank
  if {$unit eq "u_bank"} {
    set low [expr {$bank % 8}]
    set column [expr {($low < 4 ? 0 : 2) + ($bank >= 8 ? 1 : 0)}]
    set planned [expr {$column % 2 == 0 ? "MY" : "R0"}]
    dict set site $bank [list $column [$box xMin] [$box yMin]]
  } elseif {$unit eq "u_decimator"} {
    set planned MY
    if {[$box xMin] != [$core xMin]} {
      lappend problems "line memory $name is not flush with the west core edge"
    }
  } else {
    lappend problems "macro $name is neither a bank nor a line memory"
    continue
  }
  if {$orient ne $planned} {
    lappend problems "macro $name is $orient, planned $planned"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "macro $name is not fixed"
  }
}
if {[dict size $site] != 16} {
  lappend problems "found [dict size $site] banks"
} else {
  for {set low 0} {$low < 8} {incr low} {
    lassign [dict get $site $low] column x y
    lassign [dict get $site [expr {$low + 8}]] partner_column partner_x partner_y
    if {$y != $partner_y} {
      lappend problems "banks $low and [expr {$low + 8}] are not in one row"
    }
  }
  foreach column {0 1 2} {
    set here [lsort -unique [lmap {bank entry} $site {expr {[lindex $entry 0] == $column ? [lindex $entry 1] : [continue]}}]]
    set next [lsort -unique [lmap {bank entry} $site {expr {[lindex $entry 0] == $column + 1 ? [lindex $entry 1] : [continue]}}]]
    if {[llength $here] != 1 || [llength $next] != 1 || $here >= $next} {
      lappend problems "bank column [expr {$column + 1}] is not one column west of column [expr {$column + 2}]"
    }
  }
}
verdict orientation $problems

# signal layers
set problems {}
lassign [split $::signal_layers -] bottom top
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top] getRoutingLevel]
if {$top_level > [[$tech findLayer M7] getRoutingLevel]} {
  lappend problems "the flow routes signals up to $top"
}
dict for {layer unused} $layers {
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
    lappend problems "a signal pin lies on $layer"
  }
}
verdict layers $problems

# scan chains, once stitched
set problems {}
set stitched 0
set open 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
      incr open
    } else {
      incr stitched
    }
  }
}
if {$stitched == 0} {
  puts "check: chains are not stitched yet"
} else {
  read_constraints
  set clock_of {}
  foreach clock {clk hclk} {
    foreach cell [all_registers -clock $clock -edge_triggered -cells] {
      dict set clock_of [[sta::sta_to_db_inst $cell] getName] $clock
    }
  }
  if {$open} {
    lappend problems "$open scan flops have no scan input"
  }
  # scan inputs and ports seen from a net, through the buffers that placement added
  proc chain_sinks {net} {
    set flops {}
    set ports {}
    set nets [list $net]
    for {set next 0} {$next < [llength $nets] && $next < 64} {incr next} {
      set current [lindex $nets $next]
      foreach bterm [$current getBTerms] {
        lappend ports [$bterm getName]
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend flops $inst
        } elseif {[regexp {^(BUF|HB)} $master] && [set out [[$inst findITerm Y] getNet]] ne "NULL"} {
          lappend nets $out
        }
      }
    }
    return [list $flops $ports]
  }

  set seen 0
  set lengths {}
  for {set chain 0} {$chain < 9} {incr chain} {
    set planned [expr {$chain < 8 ? "clk" : "hclk"}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    while 1 {
      lassign [chain_sinks $net] flops ports
      if {[llength $flops] > 1} {
        lappend problems "chain $chain forks after [expr {$last eq "" ? "scan_in" : $last}]"
      }
      if {[llength $flops] == 0 || $length > 100000} {
        break
      }
      set next [lindex $flops 0]
      incr length
      set name [$next getName]
      if {![dict exists $clock_of $name] || [dict get $clock_of $name] ne $planned} {
        lappend problems "chain $chain on $planned holds $name"
      }
      set last $name
      set net [[$next findITerm QN] getNet]
      if {$net eq "NULL"} {
        set ports {}
        break
      }
    }
    if {"scan_out\[$chain\]" ni $ports} {
      lappend problems "chain $chain does not reach scan_out\[$chain\]"
    }
    if {[regexp {stage1(\\?\[\d+\\?\])?_reg$} $last]} {
      lappend problems "chain $chain ends on synchronizer stage $last"
    }
    incr seen $length
    lappend lengths $length
    puts "check: chain $chain on $planned, $length flops"
  }
  if {$seen != $stitched} {
    lappend problems "the chains hold $seen flops of $stitched stitched"
  }
  set core_lengths [lrange $lengths 0 7]
  if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
    lappend problems "clk chains differ in length: $core_lengths"
  }
}
verdict chains $problems

if {$failures} {
  error "check: $failures rules failed"
}
puts "check: floorplan as planned"
