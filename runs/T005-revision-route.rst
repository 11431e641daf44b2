T005: a revision's detailed route that routes only the changed nets
==================================================================

Run on the base of run R010 (commit e172c2e, signed off in run V007), at 8 threads, with ECO B's change list of run T004 (4,340 added cells). Each start below resumed ECO B's layout stage from the database that T004's start wrote before its detailed route (``6_2_revision_placed.odb``: edits, placement and repair done, +7.8 ps at SS on the stage's estimate, 7,841 nets without wires), with ``REVISION_FROM_PLACED=1`` (commits 5223530 to d5ff012). That database was written by the stage of commit 2eb007f; the stage's code before the route is the same in every commit of this run.

Why T004's route did not converge
---------------------------------

T004's route reached 5,084 violations and stopped improving, with 761,938 um of wire against the base's 703,600 um. The database before its route held a global route for every net, since the stage routes the whole block globally after the repair: 77,488 nets with wires and guides, 7,841 without wires. The detailed router assigns tracks to every guide: T004's log shows track assignment on 416,829 vertical and 305,922 horizontal wires, which is the whole block, and a first pass of 50 minutes with 50,340 violations, the routed nets' wires lying over the kept ones.

A trial in a scratch session removed the guides of the 77,488 nets that keep their wires (820,578 guides) and ran the router on the same database: track assignment then covered 55,010 vertical and 40,347 horizontal wires, only the changed nets. It stopped at 40% of its first pass on the same base pin as T004 (DRT-1231 at ``gen_port[0].u_align.gen_entry[1].entry[63]_reg/D``).

First start: kept nets without guides
-------------------------------------

Commit 5223530: the kept nets lose their guides, and the pins named in ``eco/eco_b.access`` (the pin above) have their own net and the signal nets whose wires cross them (``_003783_``, ``_003807_``, ``_014118_``, ``net7935``) released before the route. The router's passes:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - time
   * - first
     - 17,907
     - 38 min, 41.4 GB peak
   * - second
     - 3,911
     - 35 min, 43.4 GB peak

The third pass stopped on three more flip-flop pins, each on a kept net:

::

   [ERROR DRT-1231] Pin gen_port\[2\].u_agu.key_col\[28\]_reg/SE does not have access point
   [ERROR DRT-1231] Pin gen_port\[3\].u_align.gen_entry\[5\].entry\[68\]_reg/SI does not have access point
   [ERROR DRT-1231] Pin gen_port\[2\].u_align.gen_entry\[3\].entry\[54\]_reg/D does not have access point

From the second pass on, the router rips up the nets that take part in a violation, kept nets too, and it stops on a kept net's flip-flop pin when it has to route that net again. All four pins named so far (in T003, T004 and here) are pins of SDFHx1 flip-flops on kept nets (``net11415``, ``net4013``, ``_009499_``, ``net11782``). The retry released them and started the route again from its first pass; it was stopped, since every later pass could name further pins.

Second start: kept nets held
----------------------------

Commit a70cda5: while the router runs, each kept net is made a special net with a copy of its wire's shapes as special wiring (1,614,415 shapes for 77,488 nets, 24 s; segments with their extensions as truncated boxes, vias at their origins), and made an ordinary net again afterwards, with its wire untouched. The router reads a special net's shapes as fixed and never routes it. The copy's geometry was compared in the DEF written from the held database (``net7935``: each segment and via where the wire has it), and removing the copies left all 77,488 wires' codes as they were.

.. list-table::
   :header-rows: 1

   * - pass
     - violations
   * - 1
     - 11,449 (14 min, 27.6 GB peak)
   * - 2
     - 4,244
   * - 3
     - 3,959
   * - 4
     - 936
   * - 5
     - 547
   * - 6
     - 448
   * - 7 to 9
     - 403, 369, 368
   * - 10
     - stopped in this pass

No pin stopped the router. The violations left after the ninth pass were 214 shorts, 93 end-of-line keep-outs, 18 end-of-line spacings, 20 metal spacings and 9 rechecks on M1 to M3 and one cut spacing: a changed net that cannot pass a kept wire, which the router may no longer move. The start was stopped to add a second round.

Third start: two rounds
-----------------------

Commit d5ff012: the first round ends after ten passes; the nets named in the violations that it leaves lose their wires, kept nets among them except clock nets, and a second round routes them with every other net held, the first round's nets included.

The first round repeated the second start's passes exactly (11,449 after the first, 368 after the ninth) and ended after its tenth with 354; its report lists 341 violations (206 shorts, 90 end-of-line keep-outs, 19 metal spacings, 17 end-of-line spacings, 7 rechecks, one cut spacing and one cut short; 326 of them on M2) naming 386 nets. The router then crashed while it wrote its result into the database, 1 h 9 min after it began:

::

   [INFO DRT-0267] cpu time = 06:45:59, elapsed time = 01:08:49, memory = 26276.05 (MB), peak = 29444.91 (MB)
   Signal 11 received
    2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
    3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)
    4# drt::io::Writer::updateDb(odb::dbDatabase*, drt::RouterConfiguration*, bool, bool)

The held nets' pins are left out of the router's pin access (pins on special nets are not routed), while the database read from the base keeps the access points that the base's route stored for every pin. Two short routes in a scratch session on the same database tell the two apart: three of the changed nets routed, every other net held (the kept nets as in the stage, the other changed nets as special nets without shapes or guides), one pass:

.. list-table::
   :header-rows: 1

   * - stored access points
     - violations after the passes
     - write-back
   * - kept (28,216)
     - 2, then 1
     - signal 11, as above
   * - removed first (``clearPrefAccessPoints`` on every pin, ``dbAccessPoint_destroy`` on each)
     - 2, then 1
     - completes

The stage now removes the stored access points before each held route (commit 36ca3e5), and its first round ends after six passes, where the second start stood at 448 violations.

Fourth start
------------

Commit 36ca3e5, resumed from the same database, at 11:49.

::

   revision: 28216 stored access points removed before the detailed route
   revision: 77488 nets that keep their wires held as special nets, 1614415 shapes
   [INFO DRT-0199]   Number of violations = 11449.
   ...
   [INFO DRT-0199]   Number of violations = 448.
   [INFO DRT-0199]   Number of violations = 403.
   revision: 77488 held nets made regular again
   revision: 403 violations after the first round of detailed routing
   revision: second round of detailed routing for 416 nets named in the violations, 159 of them kept nets

The passes repeated the second start's figures exactly, and the router's write-back completed on the full block with the stored access points removed. ``-droute_end_iter 6`` gives seven passes (the pass count in the stage's comment, six, is one short). Five clock nets named in the first round's violations keep their wires, as the stage leaves clock nets alone. The second round then stopped:

::

   revision: 12749 stored access points removed before the detailed route
   revision: 7584 nets that keep their wires held as special nets, 273073 shapes
   [ERROR DRT-0218] Guide is not connected to design for net net15274
   Error: revision.tcl, 1144 DRT-0218

Only 7,584 nets had wires before the second round: the first round's own nets. The router's write-back had removed the wires of the 77,488 held nets as well, although they were special nets during the route, and the global route for the second round then gave them guides that the router could not join to their pins. Holding kept nets as special nets in the stage's own database therefore loses their wires. The stage's comparison of the kept nets' wire codes, which runs after the route, would have failed on this; it was not reached.

What stands after this run:

- Routing only the changed nets needs the kept nets' guides removed (T004 routed the whole block again otherwise), and the kept nets must not be ripped up (DRT-1231 on their flip-flop pins, first start).
- Held as special nets, the changed nets route to a few hundred violations in six or seven passes (11,449, 4,244, 3,959, 936, 547, 448, 403).
- The router's write-back crashes on the base's stored access points (removed first, it completes) and removes every net's wires, the held ones included.
- So the route has to run in a session of its own, from a copy of the stage's database or its DEF, with the kept nets held there, and only the changed nets' wires may come back into the stage's database. That is the next step; ECO B has no routed database from this run, and the stage as committed (commit 36ca3e5) stops in its second round.
