G001: global route
=====================

Global routing ran on the tree database of run C001 (about 88,000 nets, 95,939 instances with taps) with signals on M2 to M7, clocks on M4 to M7, and the platform's capacity adjustment of 0.25 on every layer. It converged after ten extra iterations with no overflow on any layer, so the adjustments were left as they are:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              974289        313011           32.13%             0 /  0 /  0
   M3             1316139        455501           34.61%             0 /  0 /  0
   M4             1012904        193668           19.12%             0 /  0 /  0
   M5             1086105        232633           21.42%             0 /  0 /  0
   M6              856242        207323           24.21%             0 /  0 /  0
   M7              855699         54903            6.42%             0 /  0 /  0
   Total          6101378       1457039           23.88%             0 /  0 /  0

   [INFO GRT-0018] Total wirelength: 1009162 um

Timing on the global routes was far worse than the placement estimate: WNS -453.7 ps at SS and hold -181.2 ps at FF before repair, against -30.6 ps and -59.4 ps after the tree. The worst path runs from the address generators to the bank command registers across the macro columns (``gen_port[1].u_agu.lane_banks[18]_reg`` to ``gen_bank[9].u_bank.command_write_reg``), where an AOI22x1 drives 22.8 fF with a 293 ps slew and an AO33x2 takes 185 ps. The routed wire length is 1.5 times the placed HPWL (669,243 um), and the layer resistances of the platform (46 ohm/um on M2) exceed the 32 ohm/um that the placement estimate uses. ``repair_design`` fixed 186 slew and 3 capacitance violations with 309 buffers, which left WNS -335 ps over 1,484 endpoints for ``repair_timing``.

.. list-table::
   :header-rows: 1

   * - step
     - WNS SS (ps)
     - TNS SS (ps)
     - hold FF (ps)
     - overflow
   * - after the tree (placement parasitics)
     - -30.6
     - -554
     - -59.4
     - 
   * - global route, before repair
     - -453.7
     - 
     - -181.2
     - 0
   * - after repair_design
     - -335.0
     - -200,003
     - 
     - 0

The repair took 42 minutes for setup (-273 ps, 1,465 endpoints left) and 20 more for hold, which stopped at its 3% buffer limit after 2,890 buffers (RSZ-0060) with 7,166 endpoints short at first. The stage ended at WNS -277.3 ps, TNS -173 ns at SS and hold -56.6 ps at FF, with 91,357 cells, so detailed routing was not started on it.

The global routes of single nets showed the cause. A separate OpenROAD run routed the tree database again and compared the routed length of the nets on the worst paths with their pins' bounding box:

.. list-table::
   :header-rows: 1

   * - net
     - HPWL (um)
     - routed at 0.25 (um)
     - routed at 0.1 (um)
   * - ``_026865_`` (data, 1 load)
     - 30.1
     - 125.4
     - 47.3
   * - ``net9863`` (data, 16 loads)
     - 89.0
     - 257.1
     - 140.8
   * - ``clknet_6_27_0_clk_regs`` (tree, 10 loads)
     - 64.1
     - 191.0
     - 83.8

At 0.25 the router had overflow after its first pass and removed it in ten extra iterations by detours, on data and clock nets alike, which also spread the leaf arrivals and made the hold misses. At 0.1 on every layer that run (without the pin access step of the flow) needed no extra iteration, and setup before repair was -73.4 ps (TNS -8.9 ns) and hold -60.1 ps, against -453.7 ps and -181.2 ps. The flow now uses 0.1 (run G002).

.. list-table::
   :header-rows: 1

   * - adjustment
     - WNS SS before repair (ps)
     - TNS SS before repair (ns)
     - hold before repair (ps)
     - WNS SS after repair (ps)
   * - 0.25 on M2 to M7
     - -453.7
     - 
     - -181.2
     - -277.3
   * - 0.1 on M2 to M7
     - -73.4
     - -8.9
     - -60.1
     - see G002

Unchecked: the congestion map of this run (the heat map was not populated in the saved picture) and the run's overflow after each incremental route.
