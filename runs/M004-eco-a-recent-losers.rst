M004: ECO A guard that spares the ports that lost lately
========================================================

With the guard as the ECO A patch built it (reading ``free``: a word whose bank no lane asks for, else entry 0), the reference model's input sweep of run M003 reaches 4 grants in 8 cycles, below the 5 of 8 of the phase sweep. This run changes the guard's word choice to the reading ``spare`` of run M003, widens the input sweep by staggered port starts, runs that sweep on the RTL as a new testbench test, and checks the guard again in the stall model. The grant limit of 7 of 8 is still missed.

The guard
---------

When lanes ask for the bank of every offered word, the guard now takes the first offered word whose bank no port that lost an arbitration in the seven cycles before asks for, and entry 0 only if there is none. The arbiter keeps a three-bit loss age for each port (set to 7 after a lost arbitration, counting down to 0, cleared by ``core_reset``) and forms a reserved grant for each offered entry beside the open grant, so the port grant is a three-way select. The write grant no longer waits for the port grant: outside a guard cycle it follows the base's rule on the open grant, and in a guard cycle it is the guard's word. The ranking of the ports is the base's.

Model
-----

The input sweep now also starts port N at N times S cycles after port 0 for S from 1 to 7 (``STAGGERS``), beside the eight start phases, so each of its ten input timings runs with 15 starts, 150 runs in all. ``--stagger`` runs chosen staggers alone. The model's default reading is now ``spare``, so ``--check`` reports the revision's figures. Two more readings weigh the ports that a forced write would hold back: ``cheap`` takes the offered word whose cost is lowest, one for each port that it holds back, ten more for each of those that lost lately, and three for each other port that such a port would meet in the next cycle (its next banks taken as its present ones moved by one pair); ``early`` also lets the write take a word after a single loss where it holds back one port that has not lost lately and would meet no other.

.. list-table:: Readings of the guard, lowest grant rate, fewest grants in 8 cycles and 8-cycle windows below 7 (phase sweep: 8 runs; input sweep: 150 runs)
   :header-rows: 1

   * - reading
     - phase sweep
     - input sweep
   * - base, no guard
     - 100.00, 8, 0
     - 100.00, 8, 0
   * - ``first``
     - 97.85, 5, 4,839
     - 96.35, 4, 264,106
   * - ``free``, the guard as first built
     - 99.19, 5, 909
     - 98.91, 4, 15,909
   * - ``protect``
     - 99.19, 5, 889
     - 98.74, 4, 15,235
   * - ``history``
     - 99.10, 5, 521
     - 98.63, 5, 9,955
   * - ``spare``, the guard as built now
     - 99.19, 5, 630
     - 98.92, 5, 13,571
   * - ``displaced``
     - 99.19, 5, 630
     - 98.92, 5, 13,571
   * - ``cheap``
     - 99.19, 5, 599
     - 98.67, 5, 13,361
   * - ``early``
     - 98.87, 5, 2,534
     - 98.73, 5, 46,565

The phase sweep figures of ``first`` to ``displaced`` are those of runs M002 and M003, whose code path is unchanged. With ``spare`` the input sweep gives 5 with 0, 3 or 4 held beats and 6 with 1 or 2, for either source phase. The write path loses at most 2 arbitrations in a row, the longest word wait is 24 cycles (23 in the phase sweep), and the input is taken at 99.97% or more (100.00% in the phase sweep). Away from pass starts the fewest grants are 6 in the phase sweep and 5 in the input sweep. The base gives 8 in all 150 runs, with the input at 99.88%.

``spare`` is taken. It ties ``history``, ``cheap`` and ``early`` on the fewest grants and has the best mean of them, and its state, a loss age for each port, feeds only the select of the grant, where ``history`` needs a sort of the ports by their losses, ``cheap`` a prediction of every port's next banks, and ``early`` both the prediction and a priority after one loss, which also triples the windows below 7.

The worst window of ``spare`` in the input sweep (``python3 model/ptm_model.py --held 0 --source-phase 0 --phases 1 --trace``, all ports starting together):

.. code-block:: text

    3633 order 1230 lost -    | G r0 c  0 i5 [     3,7] | G r0 c 62 i0 [      10] | G r0 c120 i7 [  1,5,13] | G r0 c180 i6 [  0,4,12] | wr o0y15w14b5,o0y15w15b13 -> None q6
    3634 order 2301 lost -    | G r0 c  0 i6 [     0,4] | G r0 c 62 i1 [      11] | G r0 c122 i0 [      10] | - r0 c180 i7 [  1,5,13] | wr o0y15w14b5,o0y15w15b13 -> 5 q6
    3635 order 3012 lost 3    | - r0 c  0 i7 [     1,5] | G r0 c 62 i2 [      12] | G r0 c122 i1 [      11] | G r0 c180 i7 [  1,5,13] | wr o0y15w15b13,o0y15w16b5 -> None q7
    3636 order 0123 lost 0    | G r0 c  0 i7 [     1,5] | G r0 c 62 i3 [      13] | G r0 c122 i2 [      12] | G r0 c182 i0 [      10] | wr o0y15w15b13,o0y15w16b5 -> None q7
    3637 order 1230 lost -    | - r0 c  2 i0 [      10] | G r0 c 62 i4 [   10,14] | G r0 c122 i3 [      13] | G r0 c182 i1 [      11] | wr o0y15w15b13,o0y15w16b5 -> 5 q8
    3638 order 0231 lost 0    | G r0 c  2 i0 [      10] | G r0 c 62 i5 [   11,15] | G r0 c122 i4 [    2,14] | G r0 c182 i2 [      12] | wr o0y15w15b13,o0y15w18b5 -> 13 q7

In 3634 both offered words, in banks 5 and 13, are in the banks of port 3, so the forced write holds port 3 back with no other choice. In 3635 port 3 retries row 7 and ranks first, and port 0, on row 7 of its own window, loses. Port 0 is then a row behind and loses to port 1's parent lane in 3637 and to port 2's window lane in 3642, so it is granted in 5 of the 8 cycles from 3635, and none of its three losses is to the write.

RTL
---

Test ``grant_sweep`` of the testbench runs the input sweep on the RTL: one frame of 64 lines at 120 words, ``CTRL`` 0x1, the source holding ``+held`` beats when the frame is offered and gaining one every second cycle, port N sending its first request N times ``+stagger`` cycles after port 0, and each request taking the newest tile row of octave 0 whose last row the block wrote at least 20 cycles earlier. ``tests/grant_sweep_tb.sv`` records those write cycles from the block's row count. ``make check-grant-sweep`` runs it for held counts 0 to 4 and staggers 0 to 7 in Verilator 5.046. Fewest grants of any port in 8 cycles, by stagger 0 to 7:

.. list-table::
   :header-rows: 1

   * - held beats
     - base
     - ECO A, ``free``
     - ECO A, ``spare``
   * - 0
     - 8 8 8 8 8 8 8 8
     - 6 5 6 5 6 6 6 6
     - 6 6 6 6 6 6 6 6
   * - 1
     - 8 8 8 8 8 8 8 8
     - 5 5 5 6 4 6 6 6
     - 5 5 6 6 6 6 6 6
   * - 2
     - 8 8 8 8 8 8 8 8
     - 6 5 6 5 6 6 6 6
     - 6 6 6 6 6 6 6 6
   * - 3
     - 8 8 8 8 8 8 8 8
     - 5 5 5 6 4 6 6 6
     - 5 5 6 6 6 6 6 6
   * - 4
     - 8 8 8 8 8 8 8 8
     - 6 5 6 5 6 6 6 6
     - 6 6 6 6 6 6 6 6

With the floor of 5, the check fails on ``free`` (4 with 1 or 3 held beats and stagger 4) and passes on ``spare``, whose lowest grant rate is 99.21% with the input at 99.95% or more. The base passes at its floor of 7 with 8 in every run. Every run of the three passes the testbench's other checks, every response row against the pyramid of its stimulus included. Each build takes about 3 to 5 minutes and each run under a second.

The selftest of the base gives the check an arbiter in which the write path's entry 0 takes its bank before any read port in every cycle, and the check fails in all 40 runs, each with a port granted in none of some 8 cycles and a grant rate of 80.31% to 80.97%. The selftest of ECO A gives the revision's arbiter the earlier word choice (``reserve_second`` from ``wr_valid`` alone), and the check fails on it at floor 5 with 4 of 8 (held 1 and 3, stagger 4).

The base's sign-off testbench on the revision (``signoff run signoff/ptm.toml -D variant=eco_a --only design,bench -j 4``) passes the design check and 11 of 12 runs. The workload run fails on its grant check with ``grant_rate_pct`` 99.76 and ``grant_min_of_8`` 5 at cycle 23654, the same figures as with ``free`` in run M003: its ports carry their columns on across a change of tile row.

Stall model
-----------

``GUARD_ANY_WORD`` lets the guard take either offered word in each cycle in which lanes ask for both banks, as a free choice of the model checker, which covers ``spare`` without tracking the loss ages. Rumur 2025.02.02, two threads, C compiled with ``cc -O2 -mcx16``, with three other jobs on the machine:

.. list-table::
   :header-rows: 1

   * - run
     - states
     - rules fired
     - time
     - result
   * - ``stall`` (base)
     - 64,890
     - 2,597,170
     - 46 s
     - no error
   * - ``stall_eco_a`` (any word)
     - 105,574
     - 7,218,324
     - 130 s
     - no error, write path at most 2 losses in a row, no port more than 2
   * - ``GUARD_ANY_WORD`` cleared (``free``)
     - 100,058
     - 3,463,282
     - 66 s
     - no error, as in run M002
   * - write path bound set to 1
     - 130
     -
     -
     - fails as expected, ``write path starved``
   * - port bound with ECO A set to 1
     - 154
     -
     -
     - fails as expected, ``port starved beyond the rule``
   * - ``CHECK_OLDEST`` set with ECO A
     - 199
     -
     -
     - fails as expected, ``oldest write entry overtaken``

Pre-layout estimate
-------------------

Each netlist from ``flow/synth.tcl`` (``make synth``) was timed with OpenROAD at SS with ideal clocks and without wires, from the lane request registers (``gen_port[*].u_agu.lane_banks*_reg`` and ``request_reg``) and from the offer registers (``u_tiler.oldest_valid_reg``, ``fallback_valid_reg``, ``partner_found_reg`` and the offered banks, ``u_arbiter.wr_bank*_reg``):

.. list-table::
   :header-rows: 1

   * - figure
     - base (R011's synthesis)
     - ECO A, ``free``
     - ECO A, ``spare``
   * - worst slack from the lane request registers
     - -2.6 ps, to ``u_tiler.oldest_valid_reg``
     - -61.7 ps, to a bank's write data
     - -24.7 ps, to a write queue entry
   * - worst slack from the offer registers
     - +137.1 ps
     - -87.2 ps, to a bank's write data
     - +21.0 ps
   * - cells (macros aside) and flip-flops
     - 69,353 and 15,993
     - 69,435 and 15,995
     - 69,420 and 16,007

The first form of ``spare``, which kept the base's write grant on the muxed port grant, gave -58.8 ps and -68.1 ps; taking the write grant from the open grant or the guard's word removed the port grant's select from the write queue's paths. These figures replace the pre-layout estimate of the ECO A document, which was made on the base of an earlier freeze.

Commands:

.. code-block:: text

    python3 model/ptm_model.py --check
    python3 model/ptm_model.py --eco-a spare                         # phase sweep, likewise cheap and early
    python3 model/ptm_model.py --eco-a spare --input-sweep --jobs 4  # likewise first, free, protect, history, displaced, cheap, early
    python3 model/ptm_model.py --held 0 --source-phase 0 --phases 1 --trace
    make -C model stall
    make check-grant-sweep check-grant-sweep-selftest
    make grant-sweep-eco_a GRANT_SWEEP_SELFTEST=1
    eco/apply.sh eco_a build/eco_a_copy
    signoff run signoff/ptm.toml -D variant=eco_a --only design,bench -j 4 --out build/sig_a    # inside the copy
    make synth BUILD=build/ptm THREADS=4                             # inside the copy, then the timing below
    openroad -exit -no_init estimate.tcl                             # read_lef, read_liberty (LVT and RVT at SS), read_verilog, link_design ptm,
                                                                     # read_sdc constraints/ptm_func.sdc, report_checks -from each register group

The stall model's bound and ``CHECK_OLDEST`` runs were built from ``sed`` copies of ``model/stall.m`` as in run M002, with ``ECO_A`` set in each. The two stall runs of ``make -C model counterexamples`` still end with their errors, ``write path starved`` after 150 states and ``row granted out of order`` after 130.

Not checked: no change list, layout or sign-off of the ECO A revision has been made with this guard, so sign-off's equivalence check has not run on it, and ``eco/eco_a.cones`` still lists the registers of the earlier guard's change list. The search over grant sequences of run M002 was not run on the input sweep. The RTL test covers five held counts with one source phase, where the model covers both phases. The testbench takes the row write cycles from the block's row count at the falling edge of ``clk``, which can be one cycle after the model's write of the row. The band model was not run again, since its file is unchanged.
