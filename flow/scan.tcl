source flow/common.tcl
load_stage 2_2_pdn

set block [ord::get_db_block]
set db [ord::get_db]

# scan flops
# OpenROAD's scan_replace crashes on ASAP7 and odb refuses a master swap that adds pins, so every
# rising-edge flop is rebuilt under its own name as its scan twin, with CLK, D and QN on the same
# nets. The first stage of each synchronizer stays a plain flop, so that no chain starts from a
# possibly metastable output.
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {(^|\.)stage1(\\?\[\d+\\?\])?_reg$} $name]} {
    lappend kept $name
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan: no master SDFHx${drive}_ASAP7_75t_$vt"
  }
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_en
  incr swapped
}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && [lsearch -exact $kept [$inst getName]] < 0} {
    error "scan: flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
puts "scan: $swapped flops swapped, [llength $kept] synchronizer first stages kept"

set file [open $build/reports/scan_kept.rpt w]
puts $file [join [lsort $kept] \n]
close $file

global_connect

save_stage 2_3_scan
