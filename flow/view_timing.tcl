set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set views $build/views
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
file mkdir $views

# one corner and one mode a session
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VT) {
  set tag [string map {LVT L RVT R SLVT SL} $vt]
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${corner}_nldm] $group]
  }
}
read_lef $platform/lef/fakeram_256x64.lef
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $build/6_final.odb
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_sdc constraints/ptm_$mode.sdc

# worst paths of the mode and corner, with the cells of each data path
set report $views/timing_${mode}_[string tolower $corner].rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins} -digits 1 > $report
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins} -digits 1 >> $report
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
puts "views: $report"
