source flow/common.tcl
load_stage 4_cts
set ::clock_tree_built 1
read_constraints
set_parasitics
set_wire_rc -clock -layer M5

set reports $build/reports
set congestion $reports/5_grt_congestion.rpt
file delete -force $congestion

# capacity held back for pin access and the router's detours
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

pin_access
global_route -congestion_iterations 50 -congestion_report_file $congestion -allow_congestion -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -scenes ss -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} > $reports/5_grt_setup_before.rpt
puts [format "global route: before repair WNS %.1f ps at SS, hold %.1f ps at FF" \
  [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ss] max]}] \
  [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ff] min]}]]

# repair on the routed estimate, rerouting only what moved
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion -allow_congestion
estimate_parasitics -global_routing

repair_timing -setup -skip_last_gasp -repair_tns 100
# Hold repair stops at its buffer limit with an error (RSZ-0060), which here means only that the
# scan inputs behind the delayed gates are left to the ECO stage.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 3} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "global route: hold repair stopped at its buffer limit"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $congestion -allow_congestion
global_connect
check_placement -verbose
estimate_parasitics -global_routing

# ASAP7's technology LEF has no antenna rules, so this finds nothing by construction; it stays
# to catch a changed LEF
check_antennas -report_file $reports/5_grt_antenna.rpt

report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/5_grt_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -format full_clock_expanded > $reports/5_grt_hold.rpt
report_checks -path_delay min -scenes ss -group_path_count 5 >> $reports/5_grt_hold.rpt
set wns [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ss] max]}]
set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]}]
set hold_ss [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ss] min]}]
set hold_ff [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ff] min]}]
sta::redirect_string_begin
report_design_area
set area [sta::redirect_string_end]
set cells 0
set cell_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
append area [format "cells %d\ncell_area_um2 %.1f\n" $cells $cell_area]
set file [open $reports/5_grt_area.rpt w]
puts -nonewline $file $area
puts $file [format "wns_ss_ps %.1f\ntns_ss_ps %.1f\nhold_ss_ps %.1f\nhold_ff_ps %.1f" $wns $tns $hold_ss $hold_ff]
close $file
puts -nonewline $area
puts [format "global route: WNS %.1f ps, TNS %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" $wns $tns $hold_ss $hold_ff]

save_stage 5_1_grt

save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Routing Congestion} true} $reports/5_grt_congestion.png
