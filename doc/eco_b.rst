ECO B: left-border clamp
========================

ECO B is a revision of the ptm block for the next stepping, for surround-view stitching. A read request whose window or parent would begin left of the stripe is served from the stripe's left edge instead. Each address generator clamps the window's x, and the parent's x, to zero. Rows are not clamped, and every other behaviour of the base is kept.

The revision is built from the frozen base. Its RTL and reference model change as ``eco/eco_b.patch``, and ``eco/apply.sh eco_b OUTDIR`` copies the base's sources into ``OUTDIR`` and applies the patch there. The base's own files stay as they are. Only ``ptm_agu`` changes in the RTL.

Geometry
--------

A request names octave ``o``, column ``c`` (signed, in units of 4 pixels) and tile row ``r``. In ECO B the window and its parent start at

``xw = max(4c, 0)``, ``yw = 8r``

``xp = max(xw/2 - 4, 0) = max(2c - 4, 0)``, ``yp = 4r - 4``

Row ``i`` (0 to 7) of the response carries pixels ``xw + k`` of row ``yw + i`` of octave ``o`` in bits 8k+7 to 8k, and pixels ``xp + k`` of row ``yp + i`` of octave ``o`` + 1 in bits 64+8k+7 to 64+8k. Pixels at or right of the octave's width and rows outside the frame read as zero, as in the base, and an octave 3 request still returns zero in its parent half.

For ``c`` >= 2 nothing changes, and the window is the decimated bottom-right quarter of its parent. A window that starts at or right of the edge can still have a clamped parent. The parents of ``c`` = 0 and 1 would start at x = -4 and -2, and start at 0 instead. Every request with ``c`` < 2 therefore has the same parent as ``c`` = 2.

.. list-table:: Origins of window and parent, octaves 0 to 2
   :header-rows: 1

   * - ``c``
     - window x, base
     - window x, ECO B
     - parent x, base
     - parent x, ECO B
     - parent columns that the window covers
   * - -256
     - -1024 to -1017
     - 0 to 7
     - -516 to -509
     - 0 to 7
     - columns 0 to 3
   * - -2
     - -8 to -1
     - 0 to 7
     - -8 to -1
     - 0 to 7
     - columns 0 to 3
   * - -1
     - -4 to 3
     - 0 to 7
     - -6 to 1
     - 0 to 7
     - columns 0 to 3
   * - 0
     - 0 to 7
     - 0 to 7
     - -4 to 3
     - 0 to 7
     - columns 0 to 3
   * - 1
     - 4 to 11
     - 4 to 11
     - -2 to 5
     - 0 to 7
     - columns 2 to 5
   * - 2
     - 8 to 15
     - 8 to 15
     - 0 to 7
     - 0 to 7
     - columns 4 to 7, as in the base
   * - 3
     - 12 to 19
     - 12 to 19
     - 2 to 9
     - 2 to 9
     - columns 4 to 7, as in the base

In the base, the pixels of these windows left of x = 0 read as zero. In ECO B no response reaches left of the stripe, so a clamped row holds eight stored pixels wherever the stripe is at least 8 pixels wide at that octave.

Admission
---------

The rows that a request reads are taken from the clamped geometry, and the admission rules of the base then apply unchanged (retired rows give the error response, unwritten rows make the request wait). A clamped window always has pixels inside the stripe, so its rows and its parent's rows always count.

.. list-table:: Admission of requests at the left edge
   :header-rows: 1

   * - ``c``
     - base
     - ECO B
   * - -2 and below
     - window and parent read no pixel, so the request is admitted at once with zero data and never gets the error response
     - reads rows ``8r`` to ``8r`` + 7 of octave ``o`` and ``4r`` - 4 to ``4r`` + 3 of octave ``o`` + 1, waits for them and gets the error response if one of them is retired
   * - -1 to 1
     - reads the same rows as in ECO B
     - as in the base

Halo
----

The halo store keeps the right ``HALO_COLS`` columns (4) of the last window and of its parent for all eight rows, as the response returned them. After a clamped window it therefore holds window columns x = 4 to 7 and parent columns x = 4 to 7, masked as the response was.

The generator keeps the clamped col of the last admitted window as its halo key, with the key's octave and tile row. A later request of the same octave and tile row whose col lies ``k`` steps (1 to 3) to the right of the key uses the halo for a lane only when that lane's clamped origin lies ``4k`` (window) or ``2k`` (parent) pixels right of the last one and the halo holds the whole left part of the lane's straddling row. The skip within the word, the crossbar shift and the halo offset are all taken from the clamped origins. A lane clamped to the edge starts on a word boundary, reads word 0 alone and takes nothing from the halo. After a window whose parent was clamped, a parent at ``c`` = 3 or 4 reads both of its words from the banks, because its origin did not move by ``2k`` from the clamped one. The halo trades bank accesses, never data, so the cases below differ only in the banks that they claim.

.. list-table:: Two requests in turn on one port, same octave and tile row, ``HALO_COLS`` = 4
   :header-rows: 1

   * - first ``c``, then ``c``
     - window lane of the second request
     - parent lane of the second request
   * - 0, then 2
     - x = 8 to 15, one word
     - x = 0 to 7, one word, read again from its bank
   * - 2, then 4 (a whole-tile sweep from the edge)
     - x = 16 to 23, one word
     - x = 4 to 11 straddles words 0 and 1. The halo holds x = 4 to 7 of the parent at 0, so only word 1 is read.
   * - 0, then 1
     - x = 4 to 11 straddles words 0 and 1. The halo holds x = 4 to 7, so only word 1 is read.
     - x = 0 to 7, one word
   * - -1, then 1
     - as for 0, then 1, because the key holds the clamped col 0
     - x = 0 to 7, one word
   * - -3, then -2
     - x = 0 to 7, one word
     - x = 0 to 7, one word
   * - 1, then 3
     - x = 12 to 19 straddles words 1 and 2. The halo holds x = 8 to 11, so both words are read.
     - x = 2 to 9 straddles words 0 and 1. The halo holds x = 4 to 7 but x = 2 and 3 are missing, so both words are read.

A sweep in whole tiles from ``c`` = 0 thus needs one bank per lane after its first window, as a sweep from any other even col does in the base. This is the sweep of design review finding R15, whose fix takes the halo hit and the shift from the clamped coordinates.

Implementation
--------------

The clamp lies in each address generator (``gen_port[N].u_agu``), on the registered copy of the request, in the cycle in which the request is admitted and its lane requests are registered. Nothing is added between any read-port input and a register. The limits register of the generator is loaded from ``rdN_req_octave`` in the cycle of the handshake, and these are the longest port paths of the base at every corner (the read-port request paths missed by 27.6 ps at SS before the ECO stage's repair in run V004 and passed by 0.5 ps in run V006). The request register itself is loaded from ``rdN_req_col`` in that same cycle. Clamping the port's col before the request register would leave the limits path as it is but would put a gate on every ``rdN_req_col`` path, whose budget is the same 455 ps. Placing the clamp after the register keeps both.

The generator's own cycle after the request register also has little slack, so the clamp is kept off its longest cones:

.. list-table::
   :header-rows: 1

   * - quantity
     - how the clamp enters
     - cone kept as in the base
   * - word read bounds (``left_ok``, ``right_ok``)
     - written on the requested col with the clamped constants, which give the clamped outcome
     - request register to admission, key and slot valid
   * - halo match
     - the requested col is compared with the key, which holds clamped cols. The two differ only below zero, where the lane needs no halo.
     - request register and key to the halo hit and the lane bank registers
   * - word parity, shift, halo steps
     - a lane at the edge forces even parity, no shift and no parent halo, from two flags computed from the request register in parallel with the sums
     - position sums
   * - even address of a lane at the edge
     - the address of word 0 is selected after the address sum
     - position and address sums
   * - key
     - stores the clamped col and the next three
     - the key sums are not on a long path
   * - parent pixel mask
     - the mask of a parent at the edge is selected after the comparison with the width
     - subtraction and comparison of the mask stage

The latencies of the interface are unchanged: the first response row is sampled 8 rising edges after the handshake edge, a window takes 8 consecutive cycles, back-to-back windows leave no idle cycle, and registered request to registered grant is one cycle.

Timing and size estimates
-------------------------

The figures below were taken to place the clamp and are estimates. The ECO's netlist change and its repair have since been run (run T004: 4,340 added cells in the list that passes sign-off's equivalence check before layout, +7.8 ps at SS before the route); its detailed route stalled at 5,084 violations and was stopped, and its sign-off is still to be run.

The request inputs' path family is timed on a final database by ``scripts/path_family.tcl`` (SS, extracted parasitics, func constraints, one corner a session as the views are timed). On the base of run R010 it gives 13.1 ps for the worst path from a read-port request input into ``gen_port[N].u_agu.limits`` (``gen_port[3].u_agu.limits[6]_reg``) and 29.5 ps into the request registers (``gen_port[3].u_agu.request_row[3]_reg``). The same figures on ECO B's final database are not yet measured, since its route has not ended.

The base's final database was timed with OpenSTA at SS with its extracted parasitics and the functional SDC. Port paths read worse there than in sign-off, whose port budgets count from its own reference pin. The limits path read -21.6 ps, while sign-off found no path below +0.5 ps at SS in run V006. The paths that start at the generator's request register have, at SS:

.. list-table::
   :header-rows: 1

   * - paths from the request register to
     - base slack at SS
   * - halo key registers (through admission)
     - 11.7 ps
   * - lane bank registers (through the halo match)
     - 17.9 ps
   * - slot registers (parent address sum)
     - 21.7 ps
   * - from ``rdN_req_col`` to the request register
     - 27.7 ps (same reading)

The generator alone was then synthesized with the flow's synthesis script, base and ECO B, at a mapping target of 450 ps so that these cones are mapped for delay, and timed without wires at SS. Against the base, the ECO B generator loses 6 ps on the worst path from the request register to the lane bank registers, 21 ps from the halo key to the lane bank registers and 20 ps on the parent address sum, about one gate in each cone. The admission, key and half-busy cones and the mask stage stay within 5 ps of the base. These differences are near the mapping's own spread, and they show that about one gate remains on the lane bank and slot cones, which the ECO stage's setup repair has to cover.

The same synthesis counts 3,423 cells and 526 flip-flops for one ECO B generator against 3,369 and 518 for the base's, so the four generators add about 220 cells and 32 flip-flops. The new flip-flops are copies that the base's synthesis merged. In the base the lanes' shifts equal bits of the col, and the clamp makes them differ, so they are carried apart along the slot and the lane control pipeline. The count comes from synthesis of the generator alone, not from a change of the frozen netlist, and is to be confirmed against the limit of 500 added or moved instances.

Reference model
---------------

The testbench computes its expected responses itself and does not read the Python model, so the bench needs no model change. The patch still gives the revision's model the clamped origins, because the model is the revision's reference for the response of every request and for its sweep. In the patched copy, ``python3 model/ptm_model.py --check`` passes its mapping and bank checks with the clamped windows, and its sweep with the base arbiter, which ECO B keeps, gives 100.00% and 8 grants in the worst 8 cycles with the input at 99.99% of half its peak rate (printed as the base figures). These are the base's figures, since the sweep's first window at ``c`` = 0 reads its parent from the same single word as in the base. The ECO A lines that the model prints in the copy combine both ECOs and belong to neither revision.

Verification
------------

``signoff run signoff/ptm.toml --only design,bench`` was run in the patched copy. With the base's testbench every run stopped at its first request with ``c`` < 2, because the scoreboard expected the base's geometry at the left edge. With the revision's testbench, which is part of the patch, the design check and all 12 runs pass with the base's figures (grant rate 100.00%, 8 of 8, first data 8 cycles, window 8 cycles). The revision's testbench fails on the base RTL, and a copy whose halo key keeps the unclamped column is caught by the bank-level check of the latency run (a stall that the halo should have saved).

The ECO B testbench change was written from this document, apart from the RTL. It brings the scoreboard's expected rows and its admission check to the clamped geometry and adds cases for each row of the tables above: requests at ``c`` = -256, -3, -2 and -1 at every octave, ``c`` = 0 and 1 whose parents are clamped, ``c`` = -2 and below for rows not yet written and for retired rows, and the request pairs of the halo table, with the whole-tile sweep from ``c`` = 0 in the workload run.

Interface document
------------------

When ECO B is merged, the interface document must say the following.

- Ports: ``rdN_req_col`` is the window column in units of 4 pixels, two's complement. A window or parent that would start left of the stripe starts at its left edge.
- Read requests: the window covers x = ``xw`` to ``xw`` + 7 with ``xw`` = max(4c, 0), and the parent has its origin at x = max(2c - 4, 0), y = 4r - 4. For ``c`` >= 2 the window is the decimated bottom-right quarter of its parent, and every ``c`` below 2 has the parent of ``c`` = 2. The rows that a request reads, and so its admission and error response, follow from this geometry.
- Responses: row i carries pixels ``xw`` + k of row 8r + i of octave o, and pixels max(2c - 4, 0) + k of row 4r - 4 + i of octave o + 1. No response holds a pixel left of the stripe.
- Latency is as in the base.
