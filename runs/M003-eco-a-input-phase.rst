M003: ECO A with the input moved against the ports' passes
==========================================================

The sweep of runs M001 and M002 starts the ports from the first admitted tile row and varies only their start phases, so the input keeps one timing against the ports' passes in every run. Its ports also carry their columns on across a change of tile row. The ECO A figure of 5 of 8 came from that sweep. A workload in which the four ports start their passes again at every change of tile row, and in which the stream source holds a few beats when the frame is offered, meets the guard at a harder point.

The reference model now has an input sweep (``--input-sweep``). The stream source holds 0 to 4 beats when the frame is offered, gains its next beat one or two cycles later (``--source-phase`` 0 or 1) and then one every second cycle, and offers what it holds back to back. The ports start at the same cycles whatever the source holds, so a held beat moves the input two cycles ahead of the ports. For every request a port takes the newest tile row of octave 0 whose last row was written at least 20 cycles earlier, and it starts its pass again from col 60N when that tile row changes and after 60N+58. A request for a tile row that retired within those 20 cycles gets the error response, which takes no bank and delivers a row in every cycle. Each held count and source phase is run with the eight start phases of M001 over two frames of 64 lines at 960 pixels, 80 runs for each guard reading. The option runs outside CI and takes about 75 s with ``--jobs 4``. The output of ``--check`` is unchanged apart from its run times, and ``make -C model faults`` still fails every injected fault.

Cause
-----

In the input sweep every window with 4 grants follows four pass starts in consecutive cycles after a change of tile row, and the third port to start is the one that falls to 4. The trace of ``free`` with 3 held beats, the next beat one cycle later and start phases 0, 1, 2, 3 (``python3 model/ptm_model.py --eco-a free --held 3 --source-phase 0 --phases 2 --trace``):

.. code-block:: text

    27391 order 3012 lost -    | G r5 c 58 i6 [    0,12] | G r5 c 60 i0 [  2,6,10] | G r5 c178 i7 [    1,13] | G r5 c238 i5 [   11,15] | wr o0y50w17b12 -> None q1
    27392 order 0123 lost -    | G r5 c 58 i7 [    1,13] | G r5 c 60 i1 [  3,7,11] | G r5 c120 i0 [  2,6,10] | G r5 c238 i6 [    8,12] | wr o0y50w17b12 -> None q1
    27393 order 1230 lost -    | G r5 c  0 i0 [     2,6] | - r5 c 60 i2 [  0,4,12] | G r5 c120 i1 [  3,7,11] | G r5 c238 i7 [    9,13] | wr o0y50w17b12,o0y50w18b4 -> 12 q2
    27394 order 1230 lost 1    | G r5 c  0 i1 [     3,7] | G r5 c 60 i2 [  0,4,12] | - r5 c120 i2 [  0,4,12] | G r5 c180 i0 [  2,6,10] | wr o0y50w18b4 -> None q1
    27395 order 2301 lost 2    | - r5 c  0 i2 [     0,4] | G r5 c 60 i3 [  1,5,13] | G r5 c120 i2 [  0,4,12] | G r5 c180 i1 [  3,7,11] | wr o0y50w18b4,o0y50w19b12 -> None q2
    27396 order 0123 lost 0    | - r5 c  0 i2 [     0,4] | G r5 c 60 i4 [  2,6,14] | G r5 c120 i3 [  1,5,13] | - r5 c180 i2 [  0,4,12] | wr o0y50w18b4,o0y50w19b12 -> 4 q2
    27397 order 3012 lost 03   | - r5 c  0 i2 [     0,4] | G r5 c 60 i5 [  3,7,15] | G r5 c120 i4 [  2,6,14] | G r5 c180 i2 [  0,4,12] | wr o0y50w19b12,o0y50w20b4 -> None q2
    27398 order 0231 lost 0    | G r5 c  0 i2 [     0,4] | - r5 c 60 i6 [   0,4,8] | G r5 c120 i5 [  3,7,15] | G r5 c180 i3 [  1,5,13] | wr o0y50w19b12,o0y50w20b4 -> 12 q2
    27399 order 1302 lost 1    | G r5 c  0 i3 [     1,5] | G r5 c 60 i6 [   0,4,8] | - r5 c120 i6 [   0,4,8] | G r5 c180 i4 [  2,6,14] | wr o0y50w20b4,o0y50w21b12 -> 12 q2
    27400 order 2013 lost 2    | G r5 c  0 i4 [     2,6] | G r5 c 60 i7 [   1,5,9] | G r5 c120 i6 [   0,4,8] | G r5 c180 i5 [  3,7,15] | wr o0y50w20b4 -> None q1
    27401 order 1230 lost -    | G r5 c  0 i5 [     3,7] | G r5 c 62 i0 [   10,14] | G r5 c120 i7 [   1,5,9] | G r5 c180 i6 [   0,4,8] | wr o0y50w20b4,o0y50w22b4 -> None q2
    27402 order 2301 lost -    | - r5 c  0 i6 [     0,4] | G r5 c 62 i1 [   11,15] | G r5 c122 i0 [    2,14] | G r5 c180 i7 [   1,5,9] | wr o0y50w20b4,o0y50w22b4 -> 4 q2

Ports 1, 2, 0 and 3 start their passes on tile row 5 in cycles 27391 to 27394, each reading three banks in its first rows. In 27393 the forced write takes entry 0's bank 12 from port 1, which then meets port 2 on banks 0, 4 and 12, and port 2 meets port 0 in 27395. In 27396 the next forced write takes entry 0's bank 4 from ports 0 and 3, and in 27397 the pointer favours port 3 of the two. In 27402 a third forced write takes bank 4 from port 0 again. Port 0 is granted in none of the first three cycles from 27395, in each of the next four and not in the last, 4 of 8. All eleven windows of 4 grants that ``free`` reaches in the input sweep have this shape. The base gives 8 in every one of the 80 runs.

.. list-table:: Fewest grants of any port in 8 cycles, lowest over the eight start phases, by beats held at the frame offer (next beat one cycle later / two cycles later)
   :header-rows: 1

   * - held beats
     - base
     - ``first``
     - ``free`` (built)
     - ``protect``
     - ``history``
     - ``spare``
     - ``displaced``
   * - 0
     - 8 / 8
     - 4 / 4
     - 4 / 5
     - 4 / 4
     - 5 / 5
     - 5 / 5
     - 5 / 5
   * - 1
     - 8 / 8
     - 4 / 4
     - 5 / 4
     - 4 / 4
     - 5 / 5
     - 6 / 6
     - 6 / 6
   * - 2
     - 8 / 8
     - 4 / 4
     - 5 / 4
     - 4 / 4
     - 5 / 5
     - 6 / 6
     - 6 / 6
   * - 3
     - 8 / 8
     - 5 / 4
     - 4 / 4
     - 4 / 5
     - 5 / 5
     - 5 / 5
     - 5 / 5
   * - 4
     - 8 / 8
     - 4 / 4
     - 5 / 4
     - 4 / 4
     - 5 / 5
     - 5 / 5
     - 5 / 5

Two guard designs
-----------------

Two changes of the guard follow from the cause. In ``spare``, a guard cycle in which lanes ask for every offered bank takes the word whose bank no port that has lost in the last seven cycles asks for, and entry 0 only if every offered bank has such a port. The ranking stays as in ``free``. This keeps the next forced write off the port that has just lost. In ``displaced``, a port that lost to the write also ranks above every other port in the next cycle, so that it does not lose again to a port that lost with it. Both need a loss history of each port in the arbiter beside the two-bit count.

.. list-table::
   :header-rows: 1

   * - reading
     - phase sweep: rate, fewest of 8, windows below 7
     - input sweep: rate, fewest of 8, windows below 7
   * - base
     - 100.00, 8, 0
     - 100.00, 8, 0
   * - ``first``
     - 97.85, 5, 4,839
     - 96.35, 4, 143,740
   * - ``free``, as built
     - 99.19, 5, 909
     - 98.91, 4, 8,940
   * - ``protect``
     - 99.19, 5, 889
     - 98.74, 4, 8,655
   * - ``history``
     - 99.10, 5, 521
     - 98.63, 5, 5,950
   * - ``spare``
     - 99.19, 5, 630
     - 98.92, 5, 7,316
   * - ``displaced``
     - 99.19, 5, 630
     - 98.92, 5, 7,316

Neither design reaches 7 in either sweep. ``displaced`` gives exactly the figures of ``spare`` in every run. Its rank changes the order only where a port that lost to the write and a port that lost only to a read both retry in the next cycle, which happens in 6 cycles of its 88 runs and changes no figure. Taking the other word spares the port that has just lost, but the port that it displaces falls out of step with the ports that started beside it, and the ports meet each other for some cycles after, so a port still reaches two or three losses in 8 cycles. The write path loses at most 2 arbitrations in a row and the input is taken at 99.96% or more in every reading.

With the four readings of run M002 and the two here, six readings of the guard miss the limit of 7 of 8. The revision keeps ``free``, which adds no state beyond the count. Its figure is 4 of 8 with the forced writes at the pass starts after a change of tile row as cause, and that is the figure given for ECO A in the README, the ECO A document, the specification and the pending list. ``history`` and ``spare`` reach 5 and still miss, at the cost of a loss history for each port in the stall loop. The patch is unchanged.

The testbench was run again on the revision in a copy made by ``eco/apply.sh eco_a``, with the same result as before:

.. code-block:: text

    port 0: 20788 rows in 20832 cycles after its first pass, 352 error rows
    FIGURE grant_rate_pct 99.76
    FIGURE grant_min_of_8 5
    BENCH FAIL at 21524.685 ns (cycle 23654): a port was granted 5 times in 8 cycles, fewer than 7
    OPEN  bench        15 of 16 items passed, 42 s

Its ports carry their columns on across a change of tile row, as in the phase sweep, so the run stays at 5.

Commands:

.. code-block:: text

    python3 model/ptm_model.py --check
    python3 model/ptm_model.py --eco-a free --input-sweep --jobs 4        # likewise first, protect, history, spare, displaced
    python3 model/ptm_model.py --eco-a spare                             # phase sweep, likewise displaced
    python3 model/ptm_model.py --eco-a free --held 3 --source-phase 0 --jobs 4 --verbose
    make -C model faults
    eco/apply.sh eco_a build/eco_a_copy
    signoff run signoff/ptm.toml -D variant=eco_a --only bench -j 4 --out build/sig_a    # inside the copy

Not checked: the input sweep's workload has not been run on the RTL, since the testbench's workload keeps its own sweep, and ``spare`` and ``displaced`` exist only in the reference model. The row age of 20 cycles is counted from the model's write of the row, not from the ROWS register. The input sweep covers ten input timings with eight start phases each, not every pairing of input and ports. The search over grant sequences of run M002 was not run on the input sweep, so it is not shown there that no rule deciding from the current cycle can reach 7. The stall and band models were not run again, since their files are unchanged.
