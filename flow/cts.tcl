source flow/common.tcl
load_stage 3_place
read_constraints
set_parasitics

set block [ord::get_db_block]
set clock_vt [lindex $vt_tags 0]
set clock_buffer BUFx12_ASAP7_75t_$clock_vt

# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# flops that feed them. Their clock pins come off before the tree and go back onto the leaf
# net of the nearest register of the same clock after it.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set registers {}
  foreach sink [$net getITerms] {
    set sink_inst [$sink getInst]
    if {[$sink isInputSignal] && [[$sink_inst getMaster] isSequential] && ![[$sink_inst getMaster] isBlock]} {
      lappend registers $sink
    }
  }
  if {[llength $registers] == 0} {
    continue
  }
  lappend macro_clocks [list $pin $registers]
  $pin disconnect
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# The platform's clock wire estimate is M1-like. The tree is routed on M4 to M7, so M5 stands for it.
set_wire_rc -clock -layer M5

# Without level balancing the 81 clock gates sat three levels below the root and their own
# registers two below them, about 220 ps, while ungated registers were 545 ps deep.
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
  -sink_clustering_enable -balance_levels -repair_clock_nets

# each macro joins the leaf net of the nearest register that shared its clock net
foreach entry $macro_clocks {
  lassign $entry pin registers
  set box [$pin getBBox]
  set x [$box xCenter]
  set y [$box yCenter]
  set best {}
  set best_distance {}
  foreach register $registers {
    lassign [[$register getInst] getLocation] rx ry
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $register
      set best_distance $distance
    }
  }
  set net [$best getNet]
  # MACRO_CLOCK_LEVEL moves the pin that many tree buffers above the leaf
  for {set level 0} {$level < $::env(MACRO_CLOCK_LEVEL)} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$driver getInst] eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  $pin connect $net
}

# Chains were stitched by location before the tree, so neighbours in a chain could sit on leaves
# up to 60 ps apart, and their scan inputs needed hold cells. Each chain is ordered again by leaf:
# the flops of one leaf net follow each other, and leaves follow by distance. Each chain keeps its
# flops and both its ends, the last being clocked straight from the port.
proc location {inst} {
  lassign [$inst getLocation] x y
  return [list $x $y]
}

proc nearest_walk {insts x y} {
  set order {}
  while {[llength $insts]} {
    set best 0
    set best_distance {}
    set index 0
    foreach inst $insts {
      lassign [location $inst] ix iy
      set distance [expr {abs($ix - $x) + abs($iy - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set inst [lindex $insts $best]
    set insts [lreplace $insts $best $best]
    lappend order $inst
    lassign [location $inst] x y
  }
  return $order
}

proc order_by_leaf {flops} {
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set leaves [dict create]
  foreach inst [lrange $flops 1 end-1] {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getId] $inst
  }
  set centres {}
  dict for {leaf insts} $leaves {
    set sx 0
    set sy 0
    foreach inst $insts {
      lassign [location $inst] x y
      incr sx $x
      incr sy $y
    }
    lappend centres [list $leaf [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
  }
  lassign [location $first] x y
  set order [list $first]
  while {[llength $centres]} {
    set best 0
    set best_distance {}
    set index 0
    foreach centre $centres {
      lassign $centre leaf cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set leaf [lindex $centres $best 0]
    set centres [lreplace $centres $best $best]
    set walk [nearest_walk [dict get $leaves $leaf] $x $y]
    lappend order {*}$walk
    lassign [location [lindex $walk end]] x y
  }
  lappend order $last
  return $order
}

# a buffer left with no load after its scan input moved goes, and the one before it too
proc remove_idle_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads > 0 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return
    }
    set buffer [$driver getInst]
    set upstream [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $upstream
  }
}

if {$::env(CTS_SCAN_REORDER)} {
  set chains [dict create]
  set headers {}
  set file [open $build/reports/scan_chains.rpt]
  foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+) clock (\w+) } $line -> index clock]} {
      lappend headers [list $index $clock]
    } elseif {[regexp {^(\d+) (\S+)$} $line -> index name]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "cts: chain $index lists $name, which is not in the database"
      }
      dict lappend chains $index $inst
    }
  }
  close $file

  set report [open $build/reports/4_scan_chains.rpt w]
  set moved 0
  foreach header $headers {
    lassign $header index clock
    set flops [dict get $chains $index]
    set order [order_by_leaf $flops]
    set previous [[[lindex $order 0] findITerm SI] getNet]
    foreach inst $order {
      set si [$inst findITerm SI]
      set old [$si getNet]
      if {$old ne $previous} {
        $si disconnect
        $si connect $previous
        remove_idle_buffers $old
        incr moved
      }
      set previous [[$inst findITerm QN] getNet]
    }
    set leaf_changes 0
    set leaf {}
    foreach inst $order {
      set net [[$inst findITerm CLK] getNet]
      if {$net ne $leaf} {
        incr leaf_changes
        set leaf $net
      }
    }
    puts $report "chain $index clock $clock length [llength $order] scan_in\[$index\] -> [[lindex $order 0] getName] ... [[lindex $order end] getName] -> scan_out\[$index\]"
    puts "cts: chain $index, [llength $order] flops on $leaf_changes leaf runs"
    dict set chains $index $order
  }
  puts $report ""
  foreach header $headers {
    set index [lindex $header 0]
    foreach inst [dict get $chains $index] {
      puts $report "$index [$inst getName]"
    }
  }
  close $report
  puts "cts: $moved scan inputs moved"
} else {
  file copy -force $build/reports/scan_chains.rpt $build/reports/4_scan_chains.rpt
}

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# registers behind a clock gate, through the buffers of its own tree
proc gated_sinks {gate} {
  set sinks {}
  set queue [list [[$gate findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        lappend sinks $iterm
      } elseif {[string match BUF* [$master getName]]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      }
    }
  }
  return $sinks
}

# Clock gates whose enable misses setup get their clock later by a chain of tree buffers, and
# their registers with it. The chain covers the enable's miss but stays within the registers'
# outgoing setup slack, and within their incoming hold slack plus two buffers, so that hold
# repair behind the gate stays small. Since the alignment entries' gate enables come from
# registers (RTL freeze, change after freeze), no gate misses here and the step inserts nothing
# (run R009's log lists no gate); it stays as a guard for a later RTL change.
proc delay_late_gates {buffer step limit} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set name [$inst getName]
    set miss [expr {-[get_property [get_pins $name/ENA] slack_max]}]
    if {$miss <= 0} {
      continue
    }
    set room $limit
    set hold_room $limit
    foreach sink [gated_sinks $inst] {
      set register [[$sink getInst] getName]
      foreach output [get_pins -quiet $register/Q*] {
        set room [expr {min($room, [get_property $output slack_max])}]
      }
      foreach input [get_pins -quiet $register/D] {
        set hold_room [expr {min($hold_room, [get_property $input slack_min])}]
      }
    }
    set delay [expr {min($miss + $step, $limit, $room - $step, $hold_room + 2 * $step)}]
    set buffers [expr {int(ceil($delay / $step))}]
    if {$buffers <= 0} {
      continue
    }
    lassign [$inst getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    for {set index 0} {$index < $buffers} {incr index} {
      insert_buffer -buffer_cell $buffer -load_pins [get_pins $name/CLK] \
        -buffer_name gate_delay_${count}_$index -net_name gate_delay_${count}_$index \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    puts [format "cts: %s enable misses by %.1f ps, setup room %.1f ps, hold room %.1f ps, %d buffers" \
      $name $miss $room $hold_room $buffers]
    incr count
  }
  return $count
}

delay_late_gates $clock_buffer 22.0 150.0
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

set reports $build/reports
save_stage 4_1_cts_tree
report_clock_skew -setup -scenes ss > $reports/4_cts_skew.rpt
report_clock_skew -hold -scenes ff >> $reports/4_cts_skew.rpt
report_clock_latency -include_internal_latency > $reports/4_cts_latency.rpt

# setup at the slow corner, then hold with a margin at both
repair_timing -setup -skip_last_gasp -repair_tns 100
save_stage 4_2_cts_setup

# The chains pass through the delayed gates' registers, so their scan inputs need hold buffers:
# about 8,200 were not enough at a limit of 10%.
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 25
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/4_cts_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded > $reports/4_cts_hold.rpt
report_checks -path_delay min -scenes ss -group_path_count 5 >> $reports/4_cts_hold.rpt
set wns [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ss] max]}]
set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]}]
set hold_ss [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ss] min]}]
set hold_ff [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ff] min]}]
sta::redirect_string_begin
report_design_area
set area [sta::redirect_string_end]
set file [open $reports/4_cts_area.rpt w]
puts -nonewline $file $area
puts $file [format "wns_ss_ps %.1f\ntns_ss_ps %.1f\nhold_ss_ps %.1f\nhold_ff_ps %.1f" $wns $tns $hold_ss $hold_ff]
close $file
puts -nonewline $area
puts [format "clock tree: WNS %.1f ps, TNS %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" $wns $tns $hold_ss $hold_ff]

save_stage 4_cts
