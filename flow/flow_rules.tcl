source flow/common.tcl
load_stage $::env(RULES_STAGE)
read_constraints

# ci stops on any of these before the later stages hide them
set block [ord::get_db_block]
set failures {}

if {![info exists ::env(RULES_TIMING)] || $::env(RULES_TIMING)} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
  set found [string trim [sta::redirect_string_end]]
  if {$found ne ""} {
    puts $found
    lappend failures "timing setup: [llength [split $found \n]] lines from check_setup"
  }
}

set core [$block getCoreArea]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the grid"
  }
  if {[$box xMax] > [$keepout xMin] && [$box yMin] < [$keepout yMax]} {
    lappend failures "macro $name overlaps the keep-out"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name $box]
}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
# cells off their rows after global placement touch no rail, so the grid is judged on a
# database whose cells are unplaced or legal
if {![info exists ::env(RULES_GRID)] || $::env(RULES_GRID)} {
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend failures "grid $net: $message"
    }
  }
}

if {[llength $failures]} {
  puts [join $failures \n]
  error "flow rules: [llength $failures] broken"
}
puts "flow rules: all held on $::env(RULES_STAGE)"
