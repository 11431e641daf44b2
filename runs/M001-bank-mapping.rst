M001: bank mapping and the grant figures
========================================

The sustained sweep was run in the reference model before the arbiter RTL was written (``python3 model/ptm_model.py --mapping plan --offer oldest`` and ``--oracle``, then ``python3 model/ptm_model.py --check``). Four ports sweep quarters of the newest complete octave 0 tile row in whole tiles, the input offers a beat every second cycle at 960 pixels, over two frames of 64 lines and eight start phases.

With the plan's mapping (octave 0 low bank bits ``r mod 8``), the worst port was granted 3 times in one window of 8 cycles. The trace around the worst window shows the cause. A port that moves to the next tile row keeps its window pair but moves its parent pair by four, so for a few cycles it reads the same octave 1 pairs as a port four rows out of step, and its first window has no halo, so it claims a whole pair. An exhaustive search over grant sequences from each real row change found a sequence within one loss in 8 cycles for only 14 of 50 changes, so no arbitration rule could meet the limit.

Octave 0 now turns by four pairs in its second band half (``(r + 2 + 4*(r div 8)) mod 8``). A window of octave 0 and its parent are then always four pairs apart, and a port holds pairs ``x`` and ``x`` + 4 on either tile row.

.. list-table::
   :header-rows: 1

   * - variant
     - grant_rate_pct
     - grant_min_of_8
   * - plan mapping, oldest two words offered
     - 98.48
     - 3
   * - octave 0 turned, oldest two words offered
     - 100.00
     - 8
   * - octave 0 turned, pair offered (base as built)
     - 100.00
     - 8
   * - ECO A guard on the base as built
     - 97.85
     - 5

The ECO A figure misses the limit of 7 and stays open for that revision. The guard forces one bank after two write losses, one port loses a cycle, and the phase shift then costs every port one loss in turn.
