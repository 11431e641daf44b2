proc read_chains {path} {
  set ::chain_headers {}
  set ::chains [dict create]
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^chain (\d+) clock (\w+) } $line -> index clock]} {
      lappend ::chain_headers [list $index $clock]
      dict set ::chains $index {}
    } elseif {[regexp {^(\d+) (\S+)$} $line -> index name]} {
      dict lappend ::chains $index $name
    } elseif {[string trim $line] ne ""} {
      error "revision: unparsed line in $path: $line"
    }
  }
  close $file
}

proc chain_of {name} {
  dict for {index flops} $::chains {
    set position [lsearch -exact $flops $name]
    if {$position >= 0} {
      return [list $index $position]
    }
  }
  return {}
}

proc rename_in_chains {old new} {
  set place [chain_of $old]
  if {[llength $place]} {
    lassign $place index position
    dict set ::chains $index [lreplace [dict get $::chains $index] $position $position $new]
  }
}

# The pin that takes the chain on after the flop at a position: the next flop's SI, or at the
# chain's end the input of the scan-out buffer (the port itself if the flop drives it).
proc chain_follower {index position} {
  set block [ord::get_db_block]
  set flops [dict get $::chains $index]
  if {$position + 1 < [llength $flops]} {
    return [[$block findInst [lindex $flops [expr {$position + 1}]]] findITerm SI]
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set driver [[$port getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] findITerm A]
  }
  return $port
}

proc move_pin {pin net} {
  set old [$pin getNet]
  $pin disconnect
  $pin connect $net
  return $old
}

# buffers left without a load after a chain change go, and the ones before them too
proc remove_idle_buffers {net} {
  set removed {}
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    set driver [$net getFirstOutput]
    if {$loads > 0 || $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set buffer [$driver getInst]
    set upstream [[$buffer findITerm A] getNet]
    lappend removed [$buffer getName] [$net getName]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    set net $upstream
  }
  return $removed
}

# A new flop takes the follower's input net on its SI, so that hold buffers already behind the
# sibling stay in front of it, and the follower moves onto the new flop's QN.
proc stitch_beside {name sibling} {
  set block [ord::get_db_block]
  set place [chain_of $sibling]
  if {![llength $place]} {
    error "revision: $sibling, beside which $name goes, is in no scan chain"
  }
  lassign $place index position
  set inst [$block findInst $name]
  set follower [chain_follower $index $position]
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_${index}_[$inst getId]"]
    $output connect $net
  }
  set si [$inst findITerm SI]
  if {[$si getNet] ne "NULL"} {
    $si disconnect
  }
  $si connect [move_pin $follower $net]
  set flops [dict get $::chains $index]
  dict set ::chains $index [linsert $flops [expr {$position + 1}] $name]
  return [list $index [expr {$position + 1}] [$net getName] [[$si getNet] getName]]
}

# the follower of a removed flop takes the removed flop's SI net
proc unstitch {name} {
  set block [ord::get_db_block]
  lassign [chain_of $name] index position
  set input [[[$block findInst $name] findITerm SI] getNet]
  set follower [chain_follower $index $position]
  set old [move_pin $follower $input]
  set flops [dict get $::chains $index]
  dict set ::chains $index [lreplace $flops $position $position]
  return [list $index $position $old [$input getName]]
}

proc write_chains {path} {
  set report [open $path w]
  foreach header $::chain_headers {
    lassign $header index clock
    set flops [dict get $::chains $index]
    puts $report "chain $index clock $clock length [llength $flops] scan_in\[$index\] -> [lindex $flops 0] ... [lindex $flops end] -> scan_out\[$index\]"
  }
  puts $report ""
  foreach header $::chain_headers {
    set index [lindex $header 0]
    foreach name [dict get $::chains $index] {
      puts $report "$index $name"
    }
  }
  close $report
}

# the net behind a pin, through buffers and inverters, up to a net that no such cell drives
proc source_net {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

# every link of every chain, from scan_in through the flops' QN to scan_out, as stitched in the
# database
proc check_chains {} {
  set block [ord::get_db_block]
  set broken 0
  foreach header $::chain_headers {
    set index [lindex $header 0]
    set expected [[$block findBTerm "scan_in\[$index\]"] getNet]
    set previous "scan_in\[$index\]"
    foreach name [dict get $::chains $index] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        puts "revision: chain $index lists $name, which is not in the database"
        incr broken
        continue
      }
      set net [source_net [[$inst findITerm SI] getNet]]
      if {$net ne $expected} {
        puts "revision: chain $index, $name is not fed by $previous"
        incr broken
      }
      set expected [[$inst findITerm QN] getNet]
      set previous $name
    }
    if {[source_net [[$block findBTerm "scan_out\[$index\]"] getNet]] ne $expected} {
      puts "revision: chain $index, scan_out\[$index\] is not fed by $previous"
      incr broken
    }
  }
  return $broken
}
