E003: change lists of the two revisions in rounds
=================================================

``scripts/eco_patch.py`` was run again on the base's clock tree netlist of run R010 (``4_cts.odb`` written out with ``write_verilog``) against the flat synthesis of each patched RTL, each time starting from the cone list that the earlier rounds of run E001 had reached (``--copy``). A register that the fresh vectors, or the generator's formal proof, find wrong gets a copy of its new cone in the next round, and a strict copy (no base net reused in it) after that.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO A
     - ECO B
   * - rounds, check after each
     - 2, simulation only (``--no-proof``)
     - 2, simulation and proof
   * - cones copied, of them strictly
     - 59, 48
     - 118, 11
   * - cells added
     - 5,070
     - 3,145
   * - cells removed
     - 3,091
     - 794
   * - pins moved
     - 757
     - 2,231
   * - endpoints that agree, build and fresh vectors
     - 34,145 and 34,145 of 34,145
     - 34,213 and 34,213 of 34,213
   * - generator's proof (``equiv_simple``)
     - not run
     - 71 registers unproven in round 2, all of them strict copies already
   * - run time
     - 1,474 s
     - 2,303 s before the proof, about 25 min for each proof

Both lists now agree with the new netlists on every vector, and both are six to ten times over the 500 cells of the specification. The cause is E001's: the base's flat synthesis leaves no few nets that carry the grant decision or the request column, so every register behind them takes its own cone.

The 71 registers that ``equiv_simple`` leaves unproven in ECO B are address generator registers (``slot``, ``lane_banks``, ``key_col``, ``half_busy``, ``last_admitted``), none behind a clock gate. The pass proves each register's next state with only the registers as cut points, so an invariant between registers (such as a register of the base that synthesis of the new RTL merged with another) is out of its reach. Whether these are such cases or true differences was not settled here. Sign-off's ``equiv`` check, which handles merged and renamed registers, is the proof of each revision.

The cone lists that these rounds reached are committed as ``eco/eco_a.cones`` and ``eco/eco_b.cones`` (generated), and ``make revision-REVISION`` starts the generator from them on the base's final netlist.
