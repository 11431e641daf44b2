T001: revision stage on the routed base, with a hand-made change list
=====================================================================

``flow/revision.tcl`` was run on the routed and filled base of run R010 (``5_3_fill.odb`` with its extraction, standing in for the final database, which was not built) at 8 threads, with a hand-made change list of real names: one register renamed, three gates on four new nets, one new scan flip-flop on the gated leaf of ``gen_bank[10].u_bank.u_write_gate`` stitched after ``write_data[55]_reg``, one pin moved, one buffer removed with its ten loads moved. The stand-in is the database before the final stage's repair, so it misses setup and hold by itself, and the repair in this trial works on the base's own misses as well as on the change.

.. list-table::
   :header-rows: 1

   * - trial
     - reached
     - outcome
   * - 1
     - repair_design
     - stopped: ``[ERROR RSZ-0074] Failed to build tree from global routes for pin 'load_slew3338/Y' and net 'net3338' ... found route to 1 pins, expected 13``, on a net that the change list does not touch. The resizer now estimates from placement.
   * - 2
     - routing
     - edits, chains and placement as planned (4 cells placed, 200 fillers lifted and 178 put back); after the edit WNS -10.9 ps, TNS -103.3 ps at SS and hold -14.0 ps at FF, the stand-in's own figures; repair changed 779 cells (20 slew buffers, 124 Vt swaps, 2 setup buffers, 630 hold buffers). The stage then stopped on its own clock check: ``clock net clknet_leaf_460_clk_regs changed without a new register on it``, because a register swapped to another Vt was legalized with the new cells and moved.
   * - 3
     - routing
     - the same stop, after a first fix that kept the wires of Vt-swapped cells; the legalizer still moved the swapped register. Cells that repair only swaps to another Vt are now left locked in place.

   * - 4
     - routing
     - with Vt-swapped cells locked: repair changed 779 cells, 123 of them by a Vt swap in place, and 656 cells were placed; 1,336 nets to route, 5 of them counted as clock leaves that gained a register although the list adds one register. The clock check stopped the stage again on ``clknet_leaf_460_clk_regs``. The cause is not yet found: the count of five leaves points at the stage's own bookkeeping of changed clock nets rather than at the placement.

The stage's clock check stopped every trial that reached routing before any clock wire was removed. Not reached in these trials: the incremental global and detailed route, fill, extraction, the Vt swaps and the outputs, so nothing after repair and placement is tested on a routed database.
