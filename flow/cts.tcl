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
  $pin connect [$best getNet]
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

# Clock gates whose enable comes late from a port (the align entries' push) get their clock later
# by a chain of tree buffers, and their registers with it. The chain covers the enable's miss
# but stays within the registers' outgoing setup slack, and within their incoming hold slack
# plus two buffers, so that hold repair behind the gate stays small.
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
