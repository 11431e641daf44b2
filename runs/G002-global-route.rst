G002: global route at 0.1
=========================

Run of ``make grt`` at commit e3b4cef on the tree database of run C001, 8 threads, with 0.1 of every layer from M2 to M7 held back (run G001 held back 0.25). Log: ``build/ptm/logs/grt.log``; reports ``5_grt_setup.rpt`` and ``5_grt_hold.rpt``.

The router still ran ten extra iterations to remove overflow after its first pass (the separate run in G001, without the flow's pin access step, needed none), and ended with no overflow on any layer and 923,470 um of wire, against 1,009,162 um at 0.25:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1146943        328092           28.61%             0 /  0 /  0
   M3             1544170        440684           28.54%             0 /  0 /  0
   M4             1139722        162302           14.24%             0 /  0 /  0
   M5             1234293        148819           12.06%             0 /  0 /  0
   M6             1115886        217315           19.47%             0 /  0 /  0
   M7             1120417         24074            2.15%             0 /  0 /  0
   Total          7301431       1321286           18.10%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - step
     - WNS SS (ps)
     - TNS SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - cells
   * - global route, before repair
     - -114.8
     - 
     - 
     - -77.0
     - 88,152
   * - after repair_design (57 buffers, 4 resized) and setup repair
     - -55.2
     - 
     - 
     - 
     - 
   * - after hold repair (1,935 buffers), the stage's result
     - -55.2
     - -3,588.6
     - 8.4
     - 1.9
     - 90,151

Setup repair found 812 violating endpoints and stopped (RSZ-0062) with 269 left. The worst of them are the read-port requests into the address generator of port 3, which placement (P001) and the tree (C001) had already shown:

::

   Startpoint: rd3_req_octave[1] (input port clocked by clk)
   Endpoint: gen_port[3].u_agu.limits[24]_reg
                  455.00  958.17 v input external delay
        rd3_req_octave[1] (in) -> wire4175 (BUFx16f) -> rebuffer16377 (BUFx12f, 81.7 ps)
        -> NAND2x2 -> OA21x2 -> INVx3 -> BUFx6f -> AND2x4 -> BUFx6f -> AO32x1 -> OR2x2
                          1349.58   data arrival time
        ... clkbuf_leaf_358_clk_regs -> limits[24]_reg/CLK at 1339.63 (430.6 ps after the edge)
                          1294.40   data required time
                          -55.18   slack (VIOLATED)

The input delay counts from the mean clock arrival (503 ps on the reference register at SS), while the capturing register is clocked 73 ps earlier, so the skew of the tree costs this path as much as its slack. Of the 39 endpoints in the report, 20 are ``gen_port[3].u_agu``.

Port registers against the mean arrival, measured with ``scripts/port_arrivals.tcl`` on this database with global-route parasitics (mean of early and late latency, as the sign-off's mean is defined):

.. list-table::
   :header-rows: 1

   * - clock, corner
     - mean (ps)
     - registers on port paths
     - earliest (ps)
     - latest (ps)
   * - clk, SS
     - 481.6
     - 1,086
     - -32.8
     - +76.9
   * - clk, FF
     - 285.9
     - 1,086
     - -19.9
     - +48.7
   * - hclk, SS
     - 251.7
     - 373
     - -11.7
     - +14.4
   * - hclk, FF
     - 140.7
     - 373
     - -8.8
     - +12.6

The late ones (+59 to +77 ps at SS) are the four registers at the ends of scan chains 5 to 7 inside ``gen_port[0].u_align``, behind the entry clock gates that the tree stage delays (C001).

Hold was met at both corners with 1,935 buffers, against 2,890 and a stop at the buffer limit in G001. Detailed routing was started on this database (run R001), since overflow was zero and the setup miss was confined to 269 endpoints.

Unchecked: the congestion map (the heat map was again not populated in the saved picture, GUI-0066).
