set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD_DIR)
set design ptm

# views
set vt_tags {}
foreach vt $::env(FLOW_VT) {
  lappend vt_tags [string map {LVT L RVT R SLVT SL} $vt]
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag $vt_tags {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

# the first library read sets the units (ps, fF), so the macro comes last
define_corners ss ff
foreach corner {ss ff} {
  set key [string toupper $corner]
  foreach vt $::env(FLOW_VT) {
    foreach group {AO_%_211120.lib.gz INVBUF_%_220122.lib.gz OA_%_211120.lib.gz SIMPLE_%_211120.lib.gz SEQ_%_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_${key}_nldm] $group]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x64.lib
}

# unit and index of an instance, from u_regs.x or gen_bank[3].u_bank.x alike
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^gen_\w+\[(\d+)\]\.(u_\w+)} $name -> index unit]} {
    return [list $unit $index]
  }
  if {[regexp {^(u_\w+?)(?:\[(\d+)\])?(?:\.|$)} $name -> unit index]} {
    return [list $unit $index]
  }
  return {}
}

proc save_stage {name} {
  write_db $::build/$name.odb
}

proc load_stage {name} {
  read_db $::build/$name.odb
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */ICG* */DFFHQx4* */DFFL* */DFFASR* */DHL* */DLL*}]
}

# every warning while the constraints are read is an error, above all a name that matches nothing
proc read_constraints {} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $::env(FLOW_SDC)} message]
  set warnings [sta::redirect_string_end]
  puts -nonewline $warnings
  if {$failed} {
    error $message
  }
  if {[regexp {\[WARNING STA-} $warnings]} {
    error "constraints: warnings while reading $::env(FLOW_SDC)"
  }
}

# routing layers, M8 and M9 carry the supply only
set signal_layers M2-M7
set clock_layers M4-M7

proc set_parasitics {} {
  source $::platform/setRC.tcl
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Stream and AHB pins go on the west edge above the line memories, which stand flush with the
# core edge, and the read ports on the east edge above the keep-out, rd0 at the north. No pin
# lies on an edge of the keep-out.
proc place_ports {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_height [expr {[$die dy] / double($dbu)}]
  set die_width [expr {[$die dx] / double($dbu)}]
  set keepout [lindex [$block getBlockages] 0]
  set keepout_top [expr {[[$keepout getBBox] yMax] / double($dbu) + 2.0}]
  set lines_top 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [lindex [unit_of [$inst getName]] 0] eq "u_decimator"} {
      set lines_top [expr {max($lines_top, [[$inst getBBox] yMax] / double($dbu) + 2.0)}]
    }
  }

  set west {}
  set north {}
  set east {{} {} {} {}}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[regexp {^rd([0-3])_} $name -> index]} {
      lset east $index [concat [lindex $east $index] [list $name]]
    } elseif {[regexp {^(s_axis_|h|irq)} $name]} {
      lappend west $name
    } else {
      lappend north $name
    }
  }
  set_io_pin_constraint -pin_names $west -region [format "left:%.3f-%.3f" $lines_top $die_height]
  set_io_pin_constraint -pin_names $north -region [format "top:0-%.3f" $die_width]
  set span [expr {($die_height - $keepout_top) / 4.0}]
  foreach index {0 1 2 3} {
    set top [expr {$die_height - $index * $span}]
    set_io_pin_constraint -pin_names [lindex $east $index] -region [format "right:%.3f-%.3f" [expr {$top - $span}] $top]
  }
  place_pins -hor_layers M4 -ver_layers M5 \
    -exclude [format "bottom:0-%.3f" $die_width] \
    -exclude [format "left:0-%.3f" $lines_top] \
    -exclude [format "right:0-%.3f" $keepout_top]
}

set_thread_count $::env(THREADS)
