E002: ECO hooks in the base's synthesis
=======================================

Run E001 left both revisions' change lists three to four times over the 500 added cells. This run measured, at synthesis level only, whether the base's synthesis can keep the nets at which each ECO enters, so that a change list needs few cells. The base of each trial was the variant's own pre-scan synthesis of the base RTL, and the new netlist the same variant's synthesis of the patched RTL. ``scripts/eco_patch.py`` ran one round with ``--no-proof`` and the limit of 500, at commit 23df91a. Nothing in the flow was changed.

The hooks are where the changes enter. ECO A changes the arbiter's ``grant`` and ``wr_grant`` and reuses its ``port_banks`` and ``write_blocked``. ECO B changes the generators' ``requested`` fields (col, shift, left_odd, word_even, word_odd, halo, address_even), ``control_masked`` and the ``key_col`` adders. In each generator the base's synthesis merges ``slot[s].col`` bits with lane shift and left_odd bits and some ``issue_q`` bits, which is why E001 needed 52 new registers for ECO B.

.. list-table::
   :header-rows: 1

   * - trial
     - ECO A: added, removed, wrong on fresh vectors
     - ECO B: added, removed, new registers, wrong on fresh vectors
     - base cells, area
   * - none (the base's own synthesis)
     - 2,520, 1,412, 98
     - not run (E001 on the clock-tree netlist: 1,626, 484, 52)
     - 69,037, 22,311.0 um2
   * - ``keep`` on the hook wires, generator flops kept apart
     - 1,574, 875, 0
     - 2,848, 1,411, 32, 41
     - 69,471, 22,438.3 um2
   * - as above, and the hook cones mapped by ABC first
     - 1,819, 1,383, 0 (with 400 fan-in pins searched)
     - 1,504, 561, 0, 40
     - 71,029, 22,516.4 um2

A soft ``keep`` only makes a net exist, and ABC still folds its logic into the loads. Mapping the hook cones first makes a hard cut, and the bank multiplexers then read ``u_arbiter.grant`` directly. The generator keeps its registers apart once they carry ``keep``, which took ECO B from 52 new registers to none and from 2,715 changed registers to 748. The generator still patches endpoint by endpoint, so ECO A's cost stays spread over the 128 ``bank_address`` registers.

A scratch transplant on the third trial's base, which moves the loads of ``grant`` and ``wr_grant`` onto a copy of the new cones, gave ECO A in 283 cells (the two loss-count flops and 50 inverters among them, 60 cells removed, 38 pins moved), agreeing at all 34,665 endpoints on two vector seeds. The same transplant gave ECO B 2,363 cells. Its clamp overrides the address of word 0 and the parent mask late in the generator's logic, and the ``key_col`` adders take the clamped col while the admission comparisons keep the requested one, so no base net carries the quantities that the revision replaces.

Not measured: timing of the hook variants (no STA was run). The hard cut keeps ABC from optimizing across the grant loop, which has about 12 ps of setup margin at SS. The transplant was not proved, ran on the pre-scan netlist and is not part of the project's generator.

The figures leave two ways open. ECO A can meet the limit with hooks in the base's synthesis (+2.9% cells) and a hook-directed step in the generator, at a timing cost still to be measured. ECO B also needs its RTL change written so that the base's nets stay intact, since its patch is the revision's own file. Both mean a new base synthesis and a full rebuild before the base's netlist freeze, which has not been declared.
