set_thread_count $::env(THREADS)
read_db $::env(ROUTE_IN)

# The nets that keep their wires are held as special nets while the detailed router runs: each
# gets a copy of its wire's shapes (segments with their extensions, vias) as special wiring, which
# the router reads as fixed shapes of that net and never rips up. Their guides are removed, since
# the router assigns tracks to every guide. With the kept nets left as ordinary routed nets
# without guides (the first start of run T005), the first pass routed only the changed nets, but
# the later passes ripped up kept nets beside violations and stopped on their flip-flop pins with
# DRT-1231, which no access point computed for them could serve. With guides for every net (run
# T004), the router routed the whole block a second time over the kept wires and stalled at 5,084
# violations.
# The router's write-back removes the wire of every net that has one, held nets included (run
# T005), so each held net's wire is detached from it during the route and attached again after
# the special copy is removed. A detached wire stays in the block as it was (run T006).
set held {}
set boxes 0
set itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set pshape [odb::dbWirePathShape]
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $pshape]} {
      set shape [$pshape cget -shape]
      if {[$shape isVia]} {
        set point [$pshape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] COREWIRE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE
      }
      incr boxes
    }
  }
  $net setSpecial
  $wire detach
  lappend held $net $wire
}
puts "revision: [expr {[llength $held] / 2}] nets that keep their wires held as special nets, $boxes shapes"

detailed_route -output_drc $::env(ROUTE_DRC) -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# release
foreach {net wire} $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    error "revision: the router wrote a wire for the held net [$net getName]"
  }
  $wire attach $net
}
puts "revision: [expr {[llength $held] / 2}] held nets made regular again, with their own wires"
write_db $::env(ROUTE_OUT)
