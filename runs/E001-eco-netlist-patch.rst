E001: netlist change lists of the two ECO revisions
===================================================

``scripts/eco_patch.py`` was run for both revisions at commit 23df91a, against the layout netlist after the clock tree stage of the base (``4_cts.odb`` written out with ``write_verilog``, the final netlist not yet being built) and the flat synthesis of each patched RTL with the base's own script. Each run used 8,192 random and 2,752 correlated vectors with ``scan_en`` and ``test_mode`` held low, and was then checked on as many fresh vectors from another seed.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO A
     - ECO B
   * - changed registers
     - 759
     - 2,715 (1,559 loads moved off registers that synthesis had merged in the base)
   * - new registers
     - 2 (``u_arbiter.write_loss_count[1:0]``)
     - 52
   * - cells added (of them inverters)
     - 2,192 (216)
     - 1,626 (275)
   * - cells removed
     - 1,479
     - 484
   * - pins moved
     - 548
     - 2,158
   * - endpoints that agree, build vectors
     - 34,145 of 34,145
     - 34,213 of 34,213
   * - endpoints that agree, fresh vectors
     - 34,061 (84 differ)
     - 34,185 (28 differ)
   * - run time, peak memory
     - 352 s, 1.45 GB
     - 200 s, 1.45 GB

Both patches exceed the 500 added cells of the specification by three to four times, and both are wrong on vectors that they were not built on. With three rounds, in which every register that differs on fresh vectors gets a copy of its new logic, ECO B agreed on both vector sets with 2,920 added cells (9 min 20 s), and ECO A still differed at 14 ``bank_address`` registers with 4,817 added cells (21 min 32 s).

The cause is the base's flat synthesis. The guard of ECO A changes the arbiter's grant decision, and the clamp of ECO B changes quantities derived from the registered request column. In the base netlist neither survives as a few nets: ABC rebuilt the logic around them, so each of the 759 registers behind the grant decision needs its own patch. Synthesis also merged registers that are equal in the base and differ in the revision, and each of those needs its loads split again.

The generator's simulation check was seen to fail once: with the ``D`` pin of ``bank_lane[10]_reg`` in the ECO A patch put back on its base net, ``eco_patch.py check`` reported that register as different and exited 1. A first damage, ``_069964_.A1`` put back on its base net, made no difference on any vector and was not caught.

Not run: the generator's own formal proof, and any layout of a revision. No revision is built. Keeping the grant decision and the request-derived quantities as nets through the base's synthesis, and the registers that the revisions need apart from merging, was measured at synthesis level in run E002.
