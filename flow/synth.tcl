yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set out_dir $::env(SYNTH_DIR)
set top $::env(TOP)
set period $::env(PERIOD_PS)

# slow-corner libraries, one set for each threshold voltage
set vt_tags {}
foreach vt $::env(SYNTH_VT) {
  lappend vt_tags [string map {LVT L RVT R SLVT SL} $vt]
}
set cell_libs {}
set seq_libs {}
foreach vt $::env(SYNTH_VT) {
  foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libs {*}[glob $platform/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend seq_libs {*}[glob $platform/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
set macro_libs [list $platform/fakeram_256x64.lib]

# cells with no scan twin or meant for other jobs stay out of mapping
set dont_use {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASR* DHL* DLL*} {
  lappend dont_use -dont_use $pattern
}

proc get_cells_of {pattern args} {
  set selection [list t:$pattern]
  foreach excluded $args {
    lappend selection t:$excluded %d
  }
  return [tee -q -s result.string select -list {*}$selection]
}

set liberty_args {}
foreach lib [concat $cell_libs $seq_libs] {
  lappend liberty_args -liberty $lib
}
set stat_args $liberty_args
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}

foreach lib [concat $cell_libs $seq_libs $macro_libs] {
  read_liberty -lib $lib
}

# rtl
set slang_args [list --top $top --ignore-assertions -D SYNTHESIS]
foreach dir $::env(RTL_INC) {
  lappend slang_args -I $dir
}
foreach define $::env(RTL_DEFINES) {
  lappend slang_args -D $define
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top

# generic synthesis, flat
synth -top $top -flatten -noabc
opt_clean -purge

# flops named after their registers
splitnets
yosys rename -wire -suffix _reg t:*DFF*

dfflibmap {*}$liberty_args {*}$dont_use
opt

# timing-driven mapping at the slow corner
setundef -zero
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_[lindex $vt_tags 0]"
puts $file "set_load 3.898"
close $file
abc -D $period -constr $constraints {*}$liberty_args {*}$dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_[lindex $vt_tags 0] H -locell TIELOx1_ASAP7_75t_[lindex $vt_tags 0] L
insbuf -buf BUFx2_ASAP7_75t_[lindex $vt_tags 0] A Y

tee -o $out_dir/check.rpt check
check -assert -mapped
tee -o $out_dir/stat.rpt stat {*}$stat_args

set cells [llength [get_cells_of *_ASAP7_75t_*]]
set logic [llength [get_cells_of *_ASAP7_75t_* BUFx* TIEHI* TIELO*]]
set flops [llength [get_cells_of *DFF*_ASAP7_75t_*]]
set macros [llength [get_cells_of fakeram_*]]
set slvt [llength [get_cells_of *_ASAP7_75t_SL]]
set file [open $out_dir/cells.rpt w]
puts $file "cells $cells"
puts $file "logic_cells $logic"
puts $file "flops $flops"
puts $file "macros $macros"
puts $file "slvt_cells $slvt"
close $file
puts "synthesis: $cells cells, $logic without buffers and ties, $flops flops, $macros macros, $slvt SLVT"

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.v
