# static ir drop estimate on a placed database: typical corner, a flat 20% toggle rate on
# the cells, 3.5 mW on every macro, and the supply fed through 16 um bumps on a 40 um pitch
set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set stage $::env(IR_STAGE)
set out $::env(IR_OUT)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_TT_nldm] $group]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_db $build/$stage.odb
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# the platform gives the top two layers no resistance (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-3
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-3

set_power_activity -global -activity 0.2 -duty 0.5
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0035
    incr macros
  }
}
if {$macros != 18} {
  error "ir estimate: $macros macros found, 18 expected"
}

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_source_settings -bump_dx 40 -bump_dy 40 -bump_size 16
report_power
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type BUMPS -voltage_file $out/ir_$net.csv
}
