T007: ECO B's revision stage started on the R011 base
=====================================================

``make revision-eco_b THREADS=8`` at commit 9096da9, on the final database of run R011 (signed off in run V008). The patched copy was made again, its RTL synthesized, and the change list made afresh from R011's final netlist with ``eco/eco_b.cones``. The layout stage then started from R011's database. The run was stopped by the end of the working session during the first round of its detailed route, which had started in its own session (run T006) with every kept net held, so this record has no route, extraction or sign-off figure.

.. list-table::
   :header-rows: 1

   * - step
     - R010 base (run T004)
     - R011 base (this run)
   * - change list: added cells, of them registers
     - 4,340, 52
     - 4,382, 52
   * - cells removed, pins moved, registers renamed
     - see T004
     - 1,018, 2,247, 68
   * - simulation of the patched netlist against the new one
     - agrees on build and fresh vectors
     - agrees at 34,215 of 34,215 endpoints on 10,944 build and 10,944 fresh vectors
   * - legalization of the added cells
     - placed
     - the first pass failed on one register (``gen_port[3].u_align.control_q[20]_reg``, DPL-0036); the retry with windows twice as wide placed all 4,382 cells, at most 5.6 um from their places
   * - timing after the edit (WNS / TNS at SS, hold at FF)
     - -1,883.5 ps / -752,950.5 ps, see T004
     - -1,841.9 ps / -716,607.9 ps, -25.9 ps
   * - after the design repair, the setup repair with the registers restored, and the second setup repair (WNS at SS)
     - +7.8 ps after both repairs
     - -464.4 ps, -124.5 ps, -16.8 ps (TNS -45.3 ps)
   * - cells changed by the repair
     - see T004
     - 1,400, of them 1,130 Vt swaps in place; 148 registers given their start cells back
   * - nets to route, clock leaves among them; global route
     - 7,841 nets; no overflow
     - 7,798 nets, 33 clock leaves that gained a register; no overflow
   * - held for the detailed route
     - see T005
     - 78,304 nets, 1,628,503 shapes; 26,445 stored access points removed

The retry of the placement, added after run T005, ran here for the first time and placed the cell that the first pass could not. The change list is as far over the limit of 500 cells as on the R010 base, for the reason that the instance goal's row in ``signoff/pending`` gives. Sign-off's equivalence check was not run on this list. The repair ends 16.8 ps short at SS on the stage's placement estimate, against +7.8 ps on the R010 base; the estimate was not compared with an extraction. Not reached: the end of the detailed route, extraction, GDS and sign-off.
