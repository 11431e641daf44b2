S001 to S003: first synthesis and the halo depth
================================================

The first synthesis of the whole RTL (``make synth``, RTL at 127ca48, LVT and RVT at the slow corner, 909 ps) gave 68,814 cells, of which 62,168 are logic cells without buffers and ties, 15,992 flops and 18 macros, with 9,445 um2 of cell area. The planned size was about 50,000 cells and 5,500 um2. The excess comes from registers that the plan did not count (response queues of 8 rows of 128 bits for four ports, the write queue, the crossbar's two registered levels and the status counters on both sides of the crossing). No logic was added or removed to move the count. The planned size is corrected to about 69,000 cells and 9,450 um2, which gives a die of 246.9 x 205.7 um at 46% utilization.

The halo depth was then tried at 2 and 8, with the bench's workload run and the model's sweep at each depth.

.. list-table::
   :header-rows: 1

   * - run
     - ``HALO_COLS``
     - cells
     - flops
     - bench grant rate, min of 8, input rate
     - model input rate
   * - S002
     - 2
     - 65,266
     - 14,400
     - 100.00%, 8, 98.17%
     - 96.59%
   * - S001
     - 4
     - 68,814
     - 15,992
     - 100.00%, 8, 99.98%
     - 99.99%
   * - S003
     - 8
     - 74,228
     - 18,040
     - 100.00%, 8, 99.98%
     - 99.99%

At 2 columns a whole-tile sweep from an even column straddles on every second parent row, so the parent lane reads both banks of its pair and the write queue finds its pair blocked more often. The grant figures still hold, but the input is throttled below the 98% of half its peak rate that the sweep presumes (model) or to within 0.2% of it (bench). The depth therefore stays at 4, the smallest at which both hold with margin. The nearest count to 50,000 that keeps the figures is 68,814 cells.
