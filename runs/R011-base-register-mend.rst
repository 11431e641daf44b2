R011: base rebuilt with the register side's mend
================================================

``make gds THREADS=8`` at commit e8e64be, in an empty build folder on a new machine. The RTL differs from run R010 only in ``ptm_ahb_regs``: the register side drops its status snapshot while the core is in reset, and decides the first configuration set after a core reset from ``config_alive_sync`` alone (see RTL freeze in the specification). The flow scripts, constraints and settings are those of R010, so every difference below comes from the new netlist.

.. list-table::
   :header-rows: 1

   * - stage
     - R010
     - this run
     - stage time
   * - synthesis
     - 69,037 cells, 15,992 flip-flops
     - 69,353 cells, 15,993 flip-flops
     - 1 min
   * - floorplan, starting utilization on the fixed outline
     - 45.94%
     - 45.99%
     - 2 min with the grid
   * - placement (WNS / TNS at SS)
     - +0.2 ps / 0
     - -4.6 ps / -4.6 ps
     - 19 min with global placement
   * - clock tree (WNS / TNS at SS, hold at SS / FF)
     - -31.4 ps / -684.9 ps / +9.0 ps / -2.1 ps
     - -14.7 ps / -52.8 ps / +12.0 ps / -3.2 ps
     - 15 min
   * - global route, after repair (WNS / TNS at SS, hold at SS / FF), usage
     - -23.3 ps / -314.4 ps / +10.8 ps / +1.9 ps, 16.38%, 0 overflow
     - -36.4 ps / -1,483.4 ps / +12.8 ps / +2.6 ps, 16.51%, 0 overflow
     - 23 min
   * - detailed route
     - 701,001 um, 957,098 vias, 0 violations
     - 704,540 um, 963,612 vias, 0 violations in 85 minutes (36.8 GB peak)
     - 90 min with fill and extraction

The clock tree stage inserted 6,430 hold buffers and the global route stage 559 more. The detailed route went from 33,612 violations after its first pass to 5,754, 4,531, 177, 11 and 0.

The final stage and the GDS:

.. list-table::
   :header-rows: 1

   * - stage
     - R010
     - this run
   * - final stage, extracted before its repair (WNS / TNS at SS, hold at SS / FF)
     - -10.9 ps / -103.3 ps / 0.0 ps / -14.0 ps
     - -18.1 ps / -200.6 ps / +10.5 ps / -12.9 ps
   * - final stage's repair
     - 1,519 cells changed, 81,903 nets routed again, 0 violations
     - 1,399 cells changed, 82,612 nets routed again, 0 violations in 77 minutes (39.6 GB peak)
   * - Vt swaps on the final wires
     - 39
     - 9
   * - final, stage's own timing (WNS / TNS at SS, hold at SS / FF)
     - +12.3 ps / 0 / +19.9 ps / +7.2 ps
     - +12.5 ps / 0 / +13.9 ps / +2.8 ps
   * - hold cells in the final netlist
     - 7,730
     - 8,359
   * - stage time (final, GDS)
     - 194 min, 1 min
     - 89 min, 1 min

The whole build took 4 hours 15 minutes. The layout picture is ``runs/images/ptm_final.png``. Sign-off reads this database in run V008.
