source flow/common.tcl
load_stage 3_2_scan_chains
read_constraints
set_parasitics

# chains and pins moved, so the placement settles again before repair
global_placement -incremental -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement

# The read-port inputs reach the generators in the centre gap from the east edge, about 100 um
# away, so a buffer at every port drives the wire in place of the outside BUFx2.
buffer_ports -inputs -outputs
repair_design
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_[lindex $vt_tags 0]/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_[lindex $vt_tags 0]/H
detailed_placement
estimate_parasitics -placement

repair_timing -setup -skip_last_gasp
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# reports at the slow corner with the flow constraints
set reports $build/reports
report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} > $reports/3_place_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 > $reports/3_place_hold.rpt
set wns [expr {1e12 * [sta::worst_slack_scene [sta::find_scene ss] max]}]
set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene ss] max]}]
sta::redirect_string_begin
report_design_area
set area [sta::redirect_string_end]
set file [open $reports/3_place_area.rpt w]
puts -nonewline $file $area
puts $file [format "wns_ss_ps %.1f" $wns]
puts $file [format "tns_ss_ps %.1f" $tns]
close $file
puts -nonewline $area
puts [format "placement: WNS %.1f ps, TNS %.1f ps at SS" $wns $tns]

save_stage 3_place

# cells and macros without the supply grid
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} $reports/3_place.png
