C001: clock tree
===================

The first tree was built on the placed database of RTL commit 127ca48 (WNS -11.1 ps, TNS -80 ps at SS). After the tree the flow constraints, read again with ``clock_tree_built`` set, showed WNS -220 ps over 2,231 endpoints. Two causes were found in the paths, and neither was the tree's insertion delay (424 to 545 ps at SS over the ungated registers).

The worst path started at ``test_mode``. Its input delay on ``clk`` counts from the registers' mean arrival once the tree exists, and its paths into the ``hclk`` registers then fall under the 909 ps bound of the clk to hclk crossing:

::

   Startpoint: test_mode (input port clocked by clk)
   Endpoint: u_regs.phase_address[0]_reg
   ...
   -203.68   slack (VIOLATED)

``test_mode`` is held by case analysis in both sign-off modes, so its setup is left out after the tree (``constraints/ptm_flow_tree.sdc``), as was already done for ``scan_en``. That left 876 endpoints and WNS -128 ps, now at the align entry clock gates:

::

   Startpoint: rd2_rsp_ready (input port clocked by clk)
   Endpoint: gen_port[2].u_align.gen_entry[3].u_gate.u_icg
             (rising clock gating-check end-point clocked by clk)
   283.69 1192.69   clock network delay (propagated)
   -79.12 1086.57   library setup time
   -111.37   slack (VIOLATED)

The enable (``push``) depends on ``rdN_rsp_ready`` through ``out_free``, and the gate's clock pin is reached about 100 ps before its registers, so the port budget of 455 ps less the gate's 79 ps setup is not enough. Level balancing in the tree builder (``-balance_levels``) gave an identical tree. The flow now puts two to four tree buffers ahead of each late gate's clock pin, bounded by the setup slack of the gate's registers and by their hold slack plus two buffers. After that the worst paths were the read-port requests into ``gen_port[3].u_agu.limits`` (-72 ps before repair), which placement had already shown.

Hold repair then needed far more buffers than planned. At a limit of 10% it stopped with RSZ-0060 after 8,194 buffers, and at 25% it inserted 14,008 (4.1% of the area) and left 550 endpoints, nearly all scan inputs (SI) of the delayed entry registers, whose chain neighbours are clocked up to 60 ps earlier at FF. The bound on the delay looked at the data inputs only, not at SI. This is the main cost of the gate delay and is carried into global routing.

.. list-table::
   :header-rows: 1

   * - step
     - WNS SS (ps)
     - TNS SS (ps)
     - hold FF (ps)
     - setup endpoints
   * - placed
     - -11.1
     - -80
     - -12.2
     - 27
   * - tree, before repair
     - -220.5
     - -188,906
     - 
     - 2,231
   * - test_mode setup left out
     - -128.2
     - -19,297
     - 
     - 876
   * - entry gates delayed
     - -72.1
     - -17,674
     - -135.0
     - 861
   * - after setup and hold repair
     - -30.6
     - -554
     - -59.4
     - 45

Unchecked: the tree's figures are from placement parasitics with clock wires on M5. The align entry enable path is one that only the RTL removes for good (the clock gate enable depends combinationally on ``rdN_rsp_ready``). The read-port request path into ``gen_port[3].u_agu.limits`` (about 100 ps of wire from the east edge, and a capture register 65 ps earlier than the mean arrival) was not given placement guidance in this run.
