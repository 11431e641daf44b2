T004: change lists checked by sign-off's equivalence check, and ECO B's layout stage
==================================================================================

Run on the base of run R010 (commit e172c2e, signed off in run V007), at 8 threads, on commits e0366a7 to 893e7c4 (the revision stage of commit 2eb007f).

Sign-off's equivalence check before layout
------------------------------------------

Run T003's change lists agree with the new netlists at every endpoint on 10,944 build and 10,944 fresh vectors, but no formal check had been run on them. Sign-off's ``equiv`` check needs only a database with the netlist, so each patched netlist (``ptm_patched.v`` of the generator) was read by OpenROAD into a database without placement, and ``signoff run --only equiv`` was run in the revision's copy with a configuration that names that database as its ``odb``. It takes 1.5 to 4 minutes a run. The database that T003's ECO B stage wrote after its edit (``6_1_revision_edit.odb``) gave the same result as the netlist read directly.

.. list-table::
   :header-rows: 1

   * - change list
     - added cells
     - registers whose next state differs (equiv)
   * - ECO B, T003's list (as routed in T003)
     - 3,244
     - 59, of them 3 unmatched; 16 base registers without a partner (the generator's dropped registers), noted
   * - ECO B, the 59 copied strictly
     - 4,169
     - 11, all in port 1 (``half_busy``, ``key_col``, ``key_row``)
   * - ECO B, the 11 and their namesakes in the other ports copied strictly
     - 4,340
     - none: ``PASS equiv 6 of 6 items``
   * - ECO A, T003's list
     - 5,942
     - 68 (``bank_address`` and others)
   * - ECO A, the 68 copied strictly
     - 6,883
     - 6 (``u_tiler.queue``)
   * - ECO A, the 6 copied strictly as well
     - 6,886
     - none: ``PASS equiv 6 of 6 items``

The generator's searches choose a change by its values on the vectors, so a change can be right on every vector and wrong on a case that none reach; 36 of ECO B's 59 registers already had their cones copied, with base nets reused where their values matched. A strict copy reuses no base net. ``eco/eco_a.cones`` and ``eco/eco_b.cones`` now hold the strict entries, and ``make revision-eco_b`` and ``make revision-eco_a`` reproduce the lists that passed (the patched netlists are byte for byte those of the passing runs). The check ran on the netlists before layout; the final netlists, with the repair's cells, are judged by the revision's sign-off.

ECO B's layout stage
--------------------

``make revision-eco_b THREADS=8`` with the new list. A first start stopped in its first setup repair, after the design repair (WNS -753.1 ps at SS):

::

   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
   Error: revision.tcl, 591 GRT-0703

The stage had routed the block globally before the repair and kept the incremental global router open through it, so the repair's buffering worked from the global routes in memory. The block is now routed globally once after the repair and placement, and the detailed-route retry routes incrementally from that.

The second start (commit 2eb007f) gave, before its detailed route:

::

   revision: 29604 changes, 68 renamed, 4340 cells added (52 registers), 2244 pins moved, 1060 cells removed
   revision: 4340 cells placed, 53117 fillers lifted around them and 36430 put back
   revision: after the edit WNS -1883.5 ps, TNS -708848.3 ps at SS, hold -35.1 ps at SS and -31.6 ps at FF
   revision: after the design repair WNS -753.1 ps, TNS -121129.4 ps at SS
   revision: 143 registers given their start cells back after the setup repair
   revision: after the setup repair and the registers' restore WNS -88.7 ps, TNS -9905.8 ps at SS
   revision: after the second setup repair WNS 7.8 ps, TNS 0.0 ps at SS
   revision: repair changed 1463 cells, 1173 of them by a Vt swap in place
   revision: 290 cells placed, 19658 fillers lifted around them and 18353 put back
   revision: 7841 nets to route, 32 of them clock leaves that gained a register
   revision: the global route left no overflow

Setup at SS is met before the route (+7.8 ps on the stage's own estimate), where T003's list was left at -11.6 ps.

DRT-1231
--------

The detailed route stopped again after 13 minutes, at 40% of its first pass and 39 GB, on the same pin as both of T003's routes:

::

   [ERROR DRT-1231] Pin gen_port\[0\].u_align.gen_entry\[1\].entry\[63\]_reg/D does not have access point
   revision: net net11415 is routed again after DRT-1231

The same pin with three different change lists points at the base, not at the revision. Sessions on the databases read the neighbourhood:

- Every cell within 1.5 um of the register, ``load_slew2916`` and ``place10860`` included, is a base cell with the base's master and place (read from ``start.odb``). T003's record took ``load_slew2916`` for a buffer of the revision's repair; it is the base's own.
- ``pin_access`` on T003's database before its route (10 min 50 s, 2.5 GB) gave the D pin one access point.
- The base's wires over the pin (read from its DEF): the pin's own net ``net11415`` reaches it on M2 at y = 157.257 um, and the signal nets ``_003783_`` (M3 at x = 235.413 um, the access point's column), ``_003807_`` (M2 and M3), ``_014118_`` and ``net7935`` (M3) cross it.

A likely reading, not proved here: the base was routed in one pass, in which the router chose this access with the neighbours' wires still free, while a revision's route keeps those wires and computes pin access afresh, so that this pin's access has no room. The stage's retry removed ``net11415``'s wire and routed again in the same session. The second attempt passed the point where the first had stopped and finished its first pass after 50 minutes at 41 GB peak, with 50,340 violations, most of them on M2 (end-of-line keep-out 14,253, short 6,280, recheck 4,664, spacing 1,567). The router had routed the whole block again: 761,938 um of wire and 1,068,470 vias. The optimization iterations then left 13,712, 12,185, 5,621, 5,227, 5,168, 5,122, 5,088 and 5,084 violations (iterations 1 to 8, the first taking about 65 minutes and the later ones 3 minutes or less). The route was stopped in its ninth iteration, 3 h 25 min after the retry began, since it no longer converged. The violations of the eighth iteration:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     M6     M7
   CutSpcTbl            0      0      0      0     54      0     22      0      0      0
   EOL                  0    201      0     70      0     59      0      6      0      0
   Metal Spacing      133    351      0    168      0     41      0      5      0      0
   Short                0    877     28    733      2    281      0     45     84      2
   eolKeepOut           0   1128      0    425      0    333      0     36      0      0

with 759,345 um of wire against 703,651 um after the base's own first pass (run R003's stage log), about 56,000 um more, although the revision adds few long nets. A likely reading, not checked: after the whole-block global route every net has guides, and the router routes the nets with kept wires again beside their kept wires, which it then cannot remove, so that shorts and spacing misses stay on every layer from M2 to M6. The next start should route only the changed nets' guides (the incremental global route of the base's own ECO stage, without a whole-block route) and count the wire length per net against the base before the detailed route. The base's own route (run R003) went from 37,163 violations after its first pass to 5,830 after the first optimization iteration and 0 after the fourth, in 90 minutes in all. Why this route starts from so many more violations than a route of the whole block from guides alone has not been read.

A retry that also removes the wires of the signal nets that cross the named pin (the four above, found by decoding every net's wire against the pin's box, 28 s on the base) and a start of the stage from its database before the route (``6_2_revision_placed.odb``, with the start database read beside it) were drafted for the case that this route stops as well. Neither is in the stage script or the repository: the script must not change while the stage runs, and a change of it would also take the stage's stamp from this run.

Not reached
-----------

A detailed route of ECO B without violations, extraction, Vt swaps on the final wires, outputs, GDS and views; sign-off's equivalence check on a final netlist, the ``[frozen]`` check and the rest of the sign-off of either revision.

ECO A
-----

``make revision-eco_a THREADS=8`` ran beside ECO B's stage with the strict list (6,886 added cells, 2 registers, 4,269 cells removed), with a guard that stops it before ECO B's detailed route, since only one route fits in memory. It read:

::

   revision: 52440 changes, 0 renamed, 6886 cells added (2 registers), 763 pins moved, 4269 cells removed
   revision: after the edit WNS -1494.2 ps, TNS -617839.2 ps at SS, hold -19.9 ps at SS and -18.5 ps at FF
   revision: 13 registers given their start cells back after the design repair
   revision: after the design repair WNS -1372.1 ps, TNS -783202.5 ps at SS

The guard stopped it in its setup repair at 01:19, when ECO B's global route began (its pin access prints the router's messages that the guard waited for). ECO A's repair, route, GDS and sign-off are not run.
