P001: trial placement at 909 ps
===============================

The first netlist was taken through floorplan, power grid, scan replacement, global placement, chain stitching and detailed placement (``make place``, THREADS = 8, RTL at 127ca48, flow at c6b1a44). The die is 246.888 x 205.740 um with a keep-out of 40.77 um at the southeast corner, and the starting utilization is 45.94%. After placement the instance area is 24,412 um2 (49%).

.. image:: images/ptm_place.png
   :width: 480

Timing at SS with the flow SDC, ideal clocks, 5% derates and the uncertainty:

.. list-table::
   :header-rows: 1

   * - step
     - WNS (ps)
     - TNS (ps)
   * - first placement, ports not buffered
     - -51.2
     - -3397.6
   * - ports buffered, read-port pins nearer their rows
     - -20.5
     - -6185.8
   * - as recorded
     - -11.1
     - -80.0

The worst path runs from a read-port request input to the generator's limit table::

    455.00  455.00 v input external delay
     36.88  496.87 v wire4175/Y (BUFx10_ASAP7_75t_L)
    153.12  649.99 ^ _084675_/Y (NAND2x2_ASAP7_75t_L)
    ...
     66.97  868.84 v _084858_/Y (AO222x2_ASAP7_75t_R)
            868.87 v gen_port[3].u_agu.limits[54]_reg/D (SDFHx1_ASAP7_75t_L)
    -11.11   slack (VIOLATED)

The pin lies on the east edge and the generator in the centre gap, about 150 um away, so the wire and its repeaters take about 190 ps of the 403 ps that the 455 ps budget leaves. The limit table is indexed by the request's octave before the request register, because an empty request register admits in the next cycle. The placed WNS is within the 45 ps allowed at this stage. The path is carried to the clock tree stage, where placement guidance for the request-side flops is the first remedy and taking the index from the request register (one cycle of the spare latency) the second.

Hold at FF before the tree is -12.2 ps, at the SRAM write-data inputs, which need 50 ps of hold. It is left to hold repair after the clock tree. Not checked at this stage: routing, clock tree, IR drop, DRC.
