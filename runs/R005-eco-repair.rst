R005: ECO repair with SLVT, stopped again in incremental detailed routing
=========================================================================

``flow/eco.tcl`` at commit c1eba05 (``make final ECO=1 THREADS=8``) on the routed database of R003 and the route stage's extraction, in the build folder itself. No final database came out of it; the route stage's database stayed as it was.

Changes against R004: SLVT cells are read in for the repair (``ECO_VT``), setup is repaired with an 8 ps margin, moved cells keep one free site at each side during detailed placement, the nets of cells within two sites of a changed cell lose their wires too, and a detailed route that stops on pins without an access point removes those nets' wires and runs again.

The repair read WNS -21.4 ps, TNS -173.9 ps, hold -5.8 ps at SS and -8.8 ps at FF, as in R003, and gave on its own timing:

.. list-table::
   :header-rows: 1

   * - step
     - change
     - result on the repair's own timing
   * - repair_design
     - 32 buffers in 21 nets, 4 cells resized
     - 21 slew misses
   * - repair_timing -setup (8 ps margin)
     - 59 cells swapped to SLVT, 1 pin swap
     - +8.5 ps, no endpoint below the margin
   * - repair_timing -hold (5 ps margin)
     - 184 hold buffers
     - +5.0 ps, no endpoint left

Detailed placement moved the 571 new and changed cells (no failure, at most 11.8 um); with the 523 cells beside them, 2,326 nets lost their wires. The detailed router reported 6,130 violations after its first pass and 1,169 after the second (22 and 21 minutes, 40.7 GB at its peak). Early in the third it stopped on the same two pins as in R004::

    [ERROR DRT-1231] Pin gen_bank\[5\].u_bank.u_sram.write_data\[7\]_reg/D does not have access point
    [ERROR DRT-1231] Pin rd2_rsp_data\[3\]_reg/D does not have access point

The stage removed the wires of those two nets and called the router again in the same session. That second call started from the router's own state of the first (1,231 violations at its start), so it was stopped by hand in its first pass.

The router raises DRT-1231 when none of a pin's access points lies inside the window that it is repairing. Both pins belong to registers that the repair left in place, each beside the row's other cells (write_data[7] abuts a hold buffer at its west side). The incremental route keeps the old wires that reach these pins at points that the new pin access may no longer offer, which is the likely cause; it was not checked further. The next run (R006) removes every signal wire and routes the block again on the global route's guides.
