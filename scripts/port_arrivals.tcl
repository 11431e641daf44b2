# Clock arrival of each register on a port path against the clock's mean arrival, at SS and FF.
# ARRIVAL_STAGE names the database; ARRIVAL_SPEF, if set, names the parasitics to read for both
# corners (otherwise the global-route or placement estimate). Writes one line per register:
#   arrival CLOCK CORNER DEVIATION_PS PIN PORTS
# and a summary per clock and corner. Used to choose the clock delay cells of the ECO stage.
source flow/common.tcl
load_stage $::env(ARRIVAL_STAGE)
set ::clock_tree_built 1
read_constraints
set_parasitics
if {[info exists ::env(ARRIVAL_SPEF)] && $::env(ARRIVAL_SPEF) ne ""} {
  foreach corner {ss ff} { read_spef -corner $corner $::env(ARRIVAL_SPEF) }
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
# registers on port paths: captures from inputs, launches to outputs
set port_regs [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[regexp {^(clk|hclk|rst_n|hresetn|scan_en|test_mode)$} $name]} continue
  if {[get_property $port direction] eq "input"} {
    set paths [find_timing_paths -from $port -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e30]
    set side endpoint
  } else {
    set paths [find_timing_paths -to $port -path_delay max -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint -slack_max 1e30]
    set side startpoint
  }
  foreach path $paths {
    set pin [get_property $path $side]
    if {[get_property $pin is_port]} continue
    dict lappend port_regs [sta::get_full_name [$pin instance]] $name
  }
}
dict for {clock pins} $latencies {
  foreach corner {ss ff} {
    set sum 0.0; set n 0
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} { set sum [expr {$sum + [dict get $corners $corner]}]; incr n }
    }
    if {!$n} continue
    set mean [expr {$sum / $n}]
    set worst_early 0.0; set worst_late 0.0; set count 0
    dict for {pin corners} $pins {
      set inst [sta::get_full_name [$pin instance]]
      if {![dict exists $port_regs $inst] || ![dict exists $corners $corner]} continue
      set dev [expr {([dict get $corners $corner] - $mean) * 1e12}]
      incr count
      set worst_early [expr {min($worst_early, $dev)}]
      set worst_late [expr {max($worst_late, $dev)}]
      puts [format "arrival %s %s %.1f %s %s" $clock $corner $dev [sta::get_full_name $pin] [lsort -unique [dict get $port_regs $inst]]]
    }
    puts [format "arrivals: %s %s mean %.1f ps over %d registers, %d on port paths, from %.1f to +%.1f ps" \
      $clock $corner [expr {$mean * 1e12}] $n $count $worst_early $worst_late]
  }
}
