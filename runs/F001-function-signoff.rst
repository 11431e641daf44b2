F001: bench, coverage and mutants on the RTL
============================================

``signoff run signoff/ptm.toml --only lock,design,bench,mutants,coverage -j 6`` at e57db28 passed every check that it ran, in about 4 minutes.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design
     - pass
   * - bench
     - 12 runs pass, about 9 s of simulation in all
   * - coverage
     - 100% of lines (1028) and branches (397)
   * - mutants
     - 29 of 30 caught in the general draw, 19 of 20 in the control draw

Bench figures: grant_rate_pct 100.00, grant_min_of_8 8, input_rate_pct 99.98, first_data_cycles 8, window_cycles 8.

The run before it (same command at 127ca48) caught 23 of 30. Each survivor got a check that shows it (an idle parent lane that still asked for a bank, an extra word read past the right edge, a full write queue, a retired parent, ``CONFIG_BUSY`` right after a write, the counter carry). One survivor is left: bank 7's read flag reset to 1 makes the bank capture one word in the cycle after reset, which reaches ``rdN_rsp_data`` only while ``rdN_rsp_valid`` is low, where the interface defines nothing.

Not run here: gate-level simulation (no final netlist yet), equivalence, crossings and every layout and timing check.
