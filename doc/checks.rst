Project checks
==============

Sign-off measures most of the ptm block's targets. The scripts described here measure what it does not: the state of the control outputs after reset in four-state simulation, the shift path of every scan chain, the share of SLVT cells, the core's start-up when the two configuration levels reach the register side an ``hclk`` edge apart, and the grants of the sustained sweep when the input is moved against the ports' passes. The starting utilization is held by the floorplan check, which is described in the floorplan document.

Each check has a selftest that gives it a damaged input and passes only if the check fails on it for the right reason. A check that cannot run fails. A missing tool, file or chain report, a compilation error, a line of a log or report that it cannot parse, a run that stops early and a time-out all end in a failure, never in a pass.

.. list-table::
   :header-rows: 1

   * - check
     - measures
     - limit
     - command
     - selftest
   * - four-state reset
     - the control outputs after reset, and through a frame and a read, in Icarus
     - no unknown value from 4 ``clk`` edges after ``rst_n`` rises, readies low in reset
     - ``make check-fourstate``, ``make check-fourstate-netlist``
     - ``make check-fourstate-selftest``
   * - scan shift
     - a pattern shifted through each of the nine chains of the placed netlist
     - each ``scan_out[N]`` gives the pattern after exactly the chain's length, with its inversion
     - ``make check-scan-shift``
     - ``make check-scan-shift-selftest``
   * - SLVT share
     - SLVT cells over all standard cells of the placed database
     - at most 32%
     - ``make check-slvt``
     - ``make check-slvt-selftest``
   * - synchronizer skew
     - test ``reset_core`` of the testbench with the rise of ``config_want_sync`` or of ``config_alive_sync`` one ``hclk`` edge late, in Verilator
     - ``s_axis_tready`` and every ``rdN_req_ready`` high at most 24 ``clk`` cycles after ``rst_n`` rises, and every other check of the run passed, in both orders
     - ``make check-sync-skew``
     - ``make check-sync-skew-selftest``
   * - grant sweep
     - test ``grant_sweep`` of the testbench, 40 runs of the sustained sweep with the input moved against the ports' passes, in Verilator
     - every port granted in at least ``GRANT_SWEEP_FLOOR`` of any 8 cycles after its first pass (7 in the base, the specification's limit; 5 in ECO A, its stated figure), the input taken at 98% or more, and every other check of the run passed
     - ``make check-grant-sweep``
     - ``make check-grant-sweep-selftest``

None of these targets runs a stage of the flow. They read what the flow has left in ``build/ptm``, or the RTL alone, and write under ``build/fourstate``, ``build/scan``, ``build/slvt``, ``build/sync_skew`` and ``build/grant_sweep``.

Four-state reset
----------------

The testbench ``tests/fourstate_tb.sv`` instantiates ``ptm`` with the kit's SRAM model and the kit's cell models, of which the RTL uses only the clock gate. The SRAM model ORs each write into the stored word and returns unknown data in every cycle in which it is not enabled, so a control path that depends on read data shows up as an unknown output. Every input is driven to a known value, and ``clk`` and ``hclk`` run at 909 ps and 2.5 ns. ``rst_n`` is held low for 12 ``clk`` cycles and released between edges. ``hresetn`` is held low for 4 ``hclk`` cycles and released after an edge.

The following are checked in the middle of every cycle of their clock:

.. list-table::
   :header-rows: 1

   * - when
     - outputs
     - rule
   * - from the 3rd ``clk`` edge until ``rst_n`` rises
     - ``s_axis_tready``, ``rdN_req_ready``, ``rdN_rsp_valid``
     - low
   * - from the 4th ``clk`` edge after ``rst_n`` rises to the end
     - ``s_axis_tready``, ``rdN_req_ready``, ``rdN_rsp_valid``, ``rdN_rsp_last``, ``rdN_rsp_error``
     - 0 or 1
   * - from the 1st ``hclk`` edge until ``hresetn`` rises
     - ``hreadyout``, ``hrdata``
     - high, zero
   * - from ``hresetn`` rising to the end
     - ``hreadyout``, ``hresp``, ``irq``, ``hrdata``
     - 0 or 1 in every bit

After the release the testbench waits for ``s_axis_tready``, writes ``WIDTH`` = 1, ``HEIGHT`` = 16 and ``CTRL.ENABLE``, reads ``STATUS`` until the set is applied, sends a frame of 16 one-beat lines and asks port 0 for the window at octave 0, column 0, tile row 0. The eight response rows must come with ``rd0_rsp_last`` on the eighth only and ``rd0_rsp_error`` low. ``IRQ_STATUS``, ``FRAME_COUNT``, ``ROWS_O0`` and ``GRANT_0`` are read at the end. A step that does not finish within 2,000 cycles fails, and so does an SRAM access with an unknown write enable or address.

Icarus cannot compile the RTL's arrays of structures. The RTL is therefore elaborated by yosys (``read_slang``, ``proc``) into plain Verilog with the SRAM and clock gate left as instances, and that is simulated. An ``if`` on an unknown condition becomes a multiplexer whose output is unknown wherever the two values differ, so the elaborated form is no more optimistic than the RTL. ``check-fourstate-netlist`` runs the same testbench on the synthesized netlist, or on the netlist named by ``FOURSTATE_NETLIST``. The kit ships models for RVT only, so the run-time copies are renamed for LVT and SLVT. Every register output in the copies is delayed by 10 ps, because with zero-delay models a register behind a clock gate can otherwise take the new value of a register on the ungated clock at the same edge. Icarus also cannot parse the SRAM model's timing checks, so its copy leaves them out.

The selftest removes the reset of ``request_full``, the register that keeps a read port's ready low while its request is held, from a copy of ``rtl/ptm_agu.sv``. It passes only if the check fails with ``rd0_req_ready`` unknown.

Scan shift
----------

The check writes the netlist of ``build/ptm/3_place.odb`` (or of the stage named by ``SCAN_STAGE``) and reads the chain list from ``build/ptm/reports/scan_chains.rpt``. It first follows each chain in the netlist from ``scan_in[N]`` through each listed flop's ``SI`` and ``QN`` to ``scan_out[N]``, passing through the buffers and inverters that placement added, and counts the inversions. Each flop inverts, so a chain of L flops and I inverters inverts the data when L + I is odd.

The testbench ``tests/scan_shift_tb.sv`` then holds ``test_mode`` and ``scan_en`` high and shifts with both clocks at 100 MHz for 256 cycles more than the longest chain. Each ``scan_in[N]`` is driven from a 16-bit LFSR with a seed of its own, so a chain one flop short or long, or two chains crossed, shows mismatches at once. Every ``scan_out[N]`` must equal its input of exactly L edges before, inverted as counted, in every cycle from the L-th on. On a failure the check names the chain and the latency at which the pattern actually comes out. The run takes about 7 minutes in Icarus.

The selftest swaps the ``SI`` connections of flops 100 and 200 of chain 3 in a copy of the netlist, which cuts flops 100 to 199 out of the chain into a loop. It passes only if the simulation fails chain 3 and no other chain fails.

SLVT share
----------

The check writes the netlist of ``build/ptm/3_place.odb`` (or of the stage named by ``SLVT_STAGE``), or counts the synthesized netlist when there is no such database. Every instance of an ASAP7 standard cell is counted by its flavour (names ending in ``_R``, ``_L`` or ``_SL``). Tap, filler and decap cells and the SRAMs are not counted, and an instance of any other master fails the check. The share is the SLVT count over all counted cells.

The selftest counts ``tests/cases/slvt_40pct.v``, 4 SLVT cells of 10 beside six tap, filler and decap cells and an SRAM, which must fail, and ``tests/cases/slvt_32pct.v``, 8 of 25, which must pass.

Synchronizer skew
-----------------

``config_alive`` and ``config_want`` rise at the same ``clk`` edge after a core reset and cross to the register side through two separate synchronizers, which in silicon can resolve one ``hclk`` edge apart. Zero-delay simulation always resolves them together, so the sign-off testbench cannot show the case. ``tests/sync_skew_tb.sv`` instantiates the testbench and, with ``+skew=want`` or ``+skew=alive``, forces the output of one synchronizer to its second stage ANDed with the value that stage had one ``hclk`` edge earlier. Its rise is then one edge late and its fall is unchanged. The force is applied again as a constant 10 ps after every ``hclk`` edge, because Verilator does not follow a continuous force of an expression when its operands change. Every reader of the level is a register on ``hclk``, so the 10 ps are never sampled. At every falling edge of ``hclk`` the wrapper compares the level that the register side sees with the delayed one, and a run fails if they differ once or if no rise was delayed.

``scripts/sync_skew.sh`` builds the wrapper, the testbench and the RTL in Verilator with the kit's SRAM model, whose write is corrected to store the word as written, and a latch model of the clock gate cell. It runs test ``reset_core`` once with each synchronizer delayed. That test resets the core in mid-traffic, inside configuration handshakes and around a configuration written during the reset, and fails if ``s_axis_tready`` or any ``rdN_req_ready`` rises more than 24 ``clk`` cycles after ``rst_n``. Each run passes only on the testbench's ``BENCH PASS`` line with no failure line.

The wrapper reaches inside the design, which the sign-off testbench must not do, and the synchronizers' names exist only in the RTL. The check therefore runs beside sign-off, on the RTL and never on a netlist.

The selftest changes a copy of ``rtl/ptm_ahb_regs.sv`` so that a set is marked fresh only by ``config_want_sync``. With that level late, the first set after a reset is applied without ending the core's start-up, and the readies wait for a second handshake. The selftest passes only if the run with ``config_want_sync`` delayed fails on the 24-cycle limit and the run with ``config_alive_sync`` delayed passes.

Grant sweep
-----------

The sustained sweep of the sign-off testbench (test ``workload``) carries each port's columns on across a change of tile row, so the four ports never start new passes together after one, and its input keeps one timing against the ports. Test ``grant_sweep`` moves the input against the ports' passes as the reference model's input sweep does (ECO A: write-starvation guard, Grant figures). It runs one frame of 64 lines at 960 pixels with ``CTRL`` 0x1 and every ``rdN_rsp_ready`` high. The source holds ``+held`` beats when the frame is offered, gains one every second cycle and offers what it holds back to back. Each request of port N is for octave 0 and the newest tile row whose last row the block wrote at least 20 cycles earlier, chosen afresh for every request, at columns 60N, 60N+2 and so on to 60N+58, starting again from 60N when the tile row changes and after 60N+58. Port N sends its first request N times ``+stagger`` cycles after port 0. After each port's first 30 windows the test counts the rows that the port takes in every 8 cycles, and the run fails when the fewest is below ``+grant_floor``. It also measures the grant rate and the input rate, as test ``workload`` does, and checks every response row against the pyramid of its stimulus.

The cycle in which the block writes a row is not visible at the block's ports, and the ``ROWS`` registers report it only after a status handshake of tens of cycles. ``tests/grant_sweep_tb.sv`` therefore instantiates the testbench and, at every falling edge of ``clk``, records the cycle in which the block's own row count of octave 0 (the count that ``ROWS_O0`` reports) first includes each row. The testbench reads those cycles and reaches inside the design nowhere else, and test ``grant_sweep`` fails if no cycle was recorded. Like the synchronizer skew check, it runs beside sign-off on the RTL.

``scripts/grant_sweep.sh`` builds the wrapper, the testbench and the RTL in Verilator as the synchronizer skew check does, and runs the test for every stagger from 0 to 7 and every held count from 0 to 4, four runs at a time. A run passes only on its ``BENCH PASS`` line with its three figures and a fewest-grants figure at or above the floor.

The selftest builds an arbiter that misses the floor and passes only if the check fails on its grant figure. In the base it changes the arbiter so that the write path's entry 0 takes its bank before any read port in every cycle, which holds ports back for whole windows. In ECO A it changes the revision's arbiter so that the guard takes entry 0 whenever lanes ask for every offered bank, without regard to the ports that lost lately, which gives 4 of 8 against the revision's floor of 5.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - four-state reset
     - RTL
     - pass, ``s_axis_tready`` high 14 ``clk`` cycles after ``rst_n`` rises, 252 ``clk`` and 94 ``hclk`` cycles checked
   * - four-state reset
     - first synthesis, 68,814 cells
     - pass, same figures
   * - four-state selftest
     - RTL without the reset of ``request_full``
     - fails as required, ``rd0_req_ready`` unknown 14 cycles after release
   * - scan shift
     - trial placement, 15,985 scan flops
     - pass, chains 0 to 7 of 1,947 or 1,948 flops and chain 8 of 407, no inverters between flops, 2,204 cycles in 419 s
   * - scan shift selftest
     - chain 3 with two ``SI`` swapped
     - fails as required, chain 3's pattern comes out after 1,848 edges instead of 1,948
   * - SLVT share
     - trial placement
     - 0 SLVT of 70,413 standard cells (18,491 LVT, 51,922 RVT), 0.00%
   * - SLVT selftest
     - 40% and 32% cases
     - fails at 40.00% and passes at 32.00%, as required
   * - synchronizer skew
     - RTL
     - pass with either synchronizer delayed
   * - synchronizer skew selftest
     - RTL with sets marked fresh by ``config_want_sync`` alone
     - fails as required, the readies late with ``config_want_sync`` delayed and in time with ``config_alive_sync`` delayed
   * - grant sweep
     - RTL, floor 7
     - pass, 8 grants in every 8 cycles in all 40 runs, input taken at 99.91% or more (run M004)
   * - grant sweep
     - ECO A's RTL (``make grant-sweep-eco_a``), floor 5
     - pass, 5 grants in the worst 8 cycles (1 or 3 held beats, stagger 0 or 1) and 6 in the other runs, lowest grant rate 99.21% (run M004)
   * - grant sweep selftest
     - RTL with the write path's entry 0 before every read port
     - fails as required in all 40 runs, a port granted in none of some 8 cycles (run M004)
   * - grant sweep selftest
     - ECO A's RTL with entry 0 taken whenever lanes ask for every offered bank
     - fails as required, 4 grants in 8 cycles with 1 or 3 held beats and stagger 4 (run M004)
