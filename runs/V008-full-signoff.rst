V008: sign-off of the rebuilt base
==================================

``make signoff-base THREADS=8 SIGNOFF_ARGS=--record`` on the final database of run R011, the base rebuilt from the RTL of commit e8e64be, with ``signoff/pending`` holding only the revisions' rows. The project's own checks ran beside the sign-off on the same database, by the same make targets and variables that ``signoff-base`` passes to them. The verdict is ``SIGNOFF PASS ptm-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``. The sign-off took 25 minutes at 8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - V007 (R010)
     - V008 (R011)
   * - setup at SS, func
     - +10.7 ps
     - +12.5 ps (``gen_port[3].u_agu.lane_banks[21]_reg`` to ``u_tiler.pick[4]_reg``)
   * - setup at TT and FF, func
     - +116.9 ps, +171.5 ps
     - +119.7 ps, +177.4 ps (``rd3_req_octave[0]`` to ``gen_port[3].u_agu.limits[73]_reg``)
   * - hold at SS, TT and FF
     - +19.9, +13.9, +7.2 ps
     - +13.9, +12.2, +2.8 ps (FF: ``u_decimator.i_sums[11]_reg`` to a bank's SRAM write-data scan input)
   * - shift setup at SS, TT and FF
     - +439.7, +562.5, +632.5 ps
     - +442.5, +564.8, +634.3 ps
   * - output setup at SS, output hold at FF
     - +32.7 ps, +48.5 ps
     - +30.6 ps (``u_core_reset.stage2_reg`` to ``rd3_req_ready``), +49.5 ps
   * - slew at SS (limit 320 ps)
     - 0 pins over, worst 309.6 ps
     - 0 pins over, worst 300.8 ps at ``place14584/A``
   * - clock-pin slew at TT (limit 60 ps)
     - 36.9 ps
     - 32.3 ps
   * - port registers of ``clk`` against the mean arrival at SS, TT and FF (limit 45.45 ps)
     - 26.1, 22.4, 23.8 ps
     - 17.8, 20.3, 22.5 ps
   * - port registers of ``hclk`` at SS (limit 125 ps)
     - 8.2 ps
     - 4.0 ps
   * - static IR drop, VDD and VSS (limit 3%)
     - 1.70%, 2.19%
     - 1.66%, 2.19%
   * - power on the workload
     - 164.66 mW
     - 164.49 mW
   * - synthesized cells, final standard cells, hold cells
     - 69,037, 82,080, 7,730
     - 69,353, 82,790, 8,359
   * - SLVT share
     - 0.21% (169 cells)
     - 0.02% (18 cells)
   * - wire length (sign-off's count)
     - 702,335 um
     - 706,083 um

The hold margin at FF fell from 7.2 ps to 2.8 ps. The final stage's own timing read the same +2.8 ps at FF on its extraction (run R011), below the 10 ps margin that its hold repair aims at, so sign-off and flow agree and the shortfall is the repair's. The worst hold path ends on a scan input of an SRAM write-data register.

The project's own checks on the final database and netlist all passed, and each selftest saw its check fail on its damaged input:

- floorplan and chain rules: utilization 45.99%, outline, keep-out, pins, orientation, layers and chains pass;
- scan shift: 9 chains, 15,986 flip-flops, 2,204 shift cycles at 100 MHz simulated in 523 s, every chain as expected;
- four-state after reset, on the RTL and on the final netlist: pass (``s_axis_tready`` rose 14 ``clk`` cycles after ``rst_n``);
- SLVT share: 18 of 82,790 standard cells, 0.02%;
- synchronizer skew: ``reset_core`` passes with the rise of ``config_want_sync`` and with that of ``config_alive_sync`` one ``hclk`` edge late, and the selftest's old marking fails with the want level late.

The worst setup and hold path of each mode and corner, with every pin of the data path, are in ``V008-paths.txt``. Not run in this record: ``signoff run --release``.
