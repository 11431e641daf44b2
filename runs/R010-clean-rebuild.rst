R010: base rebuilt from a clean checkout
=======================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` was started in a fresh clone of commit e172c2e with an empty build folder. The flow and RTL are those of run R009; only a comment of the clock tree stage and the empty ``signoff/pending`` differ. The run was stopped at the start of the final stage for lack of working time, and ``make final gds THREADS=8`` went on from the routed checkpoint the next day, in the same build folder.

Every stage repeated R009's figures exactly, which is what the pinned thread count is for:

.. list-table::
   :header-rows: 1

   * - stage
     - R009
     - this run
     - stage time
   * - synthesis
     - 69,037 cells, 15,992 flops
     - the same
     - 1 min
   * - placement (WNS / TNS at SS)
     - +0.2 ps / 0
     - +0.2 ps / 0
     - 15 min
   * - clock tree (WNS / TNS at SS, hold at SS / FF)
     - -31.4 ps / -684.9 ps / +9.0 ps / -2.1 ps
     - the same
     - 22 min
   * - global route, after repair (WNS / TNS at SS, hold at SS / FF), usage
     - -23.3 ps / -314.4 ps / +10.8 ps / +1.9 ps, 16.38%, 0 overflow
     - the same
     - 31 min
   * - detailed route
     - 701,001 um, 957,098 vias, 0 violations in 94 minutes (36.2 GB peak)
     - 701,001 um, 957,098 vias, 0 violations in 174 minutes (36.7 GB peak)
     - 184 min with fill and extraction

The stages took 1.6 to 1.9 times as long as in R009 on the same thread count, on a machine where the load stayed under the core count. The log of the clock tree stage lists no late clock gate, as in R009.

The final stage and the GDS then repeated R009 as well:

.. list-table::
   :header-rows: 1

   * - stage
     - R009
     - this run
     - stage time
   * - final stage's repair
     - 1,519 cells changed, 81,903 nets routed again, 0 violations
     - the same
     - 194 min, of them 169 min in detailed route (39.5 GB peak)
   * - final (WNS / TNS at SS, hold at SS / FF), Vt swaps on the final wires
     - +12.3 ps / 0 / +19.9 ps / +7.2 ps, 39 swaps
     - the same
     -
   * - final cells (fill and taps aside), cell area, hold cells
     - 82,080, 12,698.6 um2, 7,730
     - the same
     -
   * - GDS
     - streamed
     - streamed
     - 1 min

The final stage's own slew report still lists ten pins on the net of ``gen_bank[13].u_bank.reading_q_reg`` after that register's swap to SLVT, as in R009. Sign-off reads this database in run V007.
