R010: base rebuilt from a clean checkout, through detailed route
================================================================

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` was started in a fresh clone of commit e172c2e with an empty build folder. The flow and RTL are those of run R009; only a comment of the clock tree stage and the empty ``signoff/pending`` differ. The run was stopped at the start of the final stage, because the final stage and the sign-off could not end within the working time left.

Every stage repeated R009's figures exactly, which is what the pinned thread count is for:

.. list-table::
   :header-rows: 1

   * - stage
     - R009
     - this run
     - stage time
   * - synthesis
     - 68,814 cells, 15,992 flops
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

Not run: the final stage, GDS, sign-off and the project's own checks on the final database. The routed and filled database (``5_3_fill.odb`` with its extraction) is the checkpoint from which ``make signoff THREADS=8`` goes on.
