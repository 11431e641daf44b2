R006: ECO repair with SLVT and a new detailed route of the block
================================================================

``make final ECO=1 THREADS=8`` at commit cb2a1e4 on the routed database of R003 and the route stage's extraction. The repair is that of R005 (same settings and the same result); what changed is the route after it: every signal net's wire was removed, and the detailed router routed the block again on the incremental global route's guides.

.. list-table::
   :header-rows: 1

   * - step
     - change
     - result on the stage's own timing
   * - repair_design
     - 32 buffers in 21 nets, 4 cells resized
     - 21 slew misses
   * - repair_timing -setup (8 ps margin)
     - 59 cells swapped to SLVT, 1 pin swap
     - +8.5 ps
   * - repair_timing -hold (5 ps margin)
     - 184 hold buffers
     - +5.0 ps
   * - detailed placement
     - 571 new and changed cells moved, at most 11.8 um, the rest locked
     - no failure
   * - detailed route, 88,819 nets
     - 28,197, 5,037, 4,216, 132, 4 and 0 violations after its six passes
     - 0 violations in 82 minutes, 40.5 GB at its peak

The route stage had needed 90 minutes for the same work (R003); the new wiring is 767,068 um long with 1,023,924 vias, against 766,827 um and 1,021,682 vias there.

After extraction the stage read WNS +2.4 ps and TNS 0 at SS, hold +7.6 ps at SS and -2.2 ps at FF, with 89,003 cells (fill and taps aside) and 13,074.4 um2 of cell area, 60 of them SLVT. Sign-off on these views (V005) read setup 17 ps worse: the stage read its constraints before the extraction, so the pin from which its port delays count, picked nearest the registers' mean clock arrival, was ``gen_bank[13].u_bank.read_data[12]_reg/CLK`` at 435.9 ps, where sign-off took one at 453.0 ps.

The layout picture ``runs/images/ptm_final.png`` is this run's.
