T006: held wires kept through the revision's detailed route, tried on a small stock design
==========================================================================================

Every figure here comes from the ASAP7 ``gcd`` design of OpenROAD-flow-scripts, a stock design of 431 routed signal and clock nets, and not from the block. The revision stage itself has not been rerun on the block, so ECO B still has no routed database. The test design was routed by the kit's own flow (``make route``, 4 cores, 1 min 39 s), and its ``5_route.odb`` (detailed route clean after 37 s) was the start of every trial. The scripts of the trials are scratch scripts outside the repository. They load the procs of ``flow/revision.tcl`` from the file and call them as the stage does, at 4 threads.

In each trial some nets lose their wires (the changed nets), and one or more inverters are moved onto fillers under kept M1 and M2 wires, their nets joining the changed ones. The block is then routed globally, and the changed nets are routed with every other net held. A second round releases one more kept net and the nets named in the first round's violations, as the stage does. Each kept net's wire code (the stage's ``wire_code``) and centre-line length are recorded before the route and compared after it.

Cause
-----

With the hold of commit 39db5ba, in one session, the first round routed the eight changed nets to no violations, but afterwards none of the 423 held nets had a wire, as on the block in run T005. The second round found only the first round's eight nets to hold, and stopped with 414 lines of the following kind:

::

   [ERROR DRT-0218] Guide is not connected to design for net _000_

Detaching each held net's wire (``dbWire detach``) before ``detailed_route`` and attaching it again afterwards kept every one of them: 425 of 425 wires had the same code and length after a single route. Wires detached from their nets survive the write-back.

A second ``detailed_route`` in the same session still failed, on a net that was held in the first round and then released:

::

   [WARNING DRT-0215] Pin _498_/A not covered by guide.
   [ERROR DRT-0218] Guide is not connected to design for net _011_

The router printed ``Reading design`` only at its first route. It appears to keep the design that it read for the rest of the session, in which ``_011_`` was still a held net. The same second round, started in a new session from the database written after the first round, routed the net with no violation and left 422 of 422 kept wires unchanged. Clearing the session with ``ord::clear`` and reading the database again crashed in ``read_db`` (signal 11 in ``dbTable<_dbChipInst>::clear``). The block's second round in T005 stopped with DRT-0218 in the same session, so both causes may have been at work there.

Fix
---

``route_held`` (commit 889f4a7) writes the stage's database and runs ``flow/revision_route.tcl`` in a new openroad session. There the kept nets are held as before, with their wires detached, and the database is written after the route. The stage then reads that database beside its own and copies in the wires of the nets that had none. Every other net's wire is compared with the stage's own, which keeps its wires. The stage's own global route runs between the rounds, where a second call in one session worked.

The copy uses ``dbWire append``, which odb intends for two blocks of one database. It copies the wire's codes as they are and matches the block's vias by name. Since both databases are read from files of one technology, their layer and technology via numbers agree. The Tcl decoder cannot read a patch's offsets or a point's extension (``getRect`` and ``getPoint_ext`` want output arguments), so a copy through the encoder would have lost the router's patches. All 431 wires of ``5_route.odb`` were appended into the earlier ``5_1_grt.odb``, which has no wires, and their codes, opcodes and data matched, block via numbers aside. ``dbVia_copy`` from another database copied a via's boxes and parameters but not its generate rule, so the stage sets that rule by name. The router made no new vias in these trials, so that path has not been run.

Results
-------

Trial A moves one inverter under three kept nets. Trial B moves six under 17 kept nets and ends its first round after one pass (``-droute_end_iter 0``), so that violations are left for the second round. The second round also releases kept nets over the moved cells that no violation named (three in A, three in B).

.. list-table::
   :header-rows: 1

   * - figure
     - trial A
     - trial B
   * - changed nets, first round
     - 8
     - 18
   * - nets held, shapes, first round
     - 423, 5,075
     - 413, 5,004
   * - router's passes, first round
     - 5, 1, 0 violations
     - 16 violations
   * - nets named in the first round's violations (kept among them)
     - none
     - 9 (4: ``_156_``, ``net124``, ``_031_``, ``_252_``)
   * - nets routed in the second round
     - 4
     - 13
   * - nets held, shapes, second round
     - 427, 5,052
     - 418, 5,035
   * - router's passes, second round
     - 0 violations
     - 13, 0 violations
   * - time of each round, with both databases written and read
     - 8.1 s, 4.4 s
     - 5.0 s, 7.9 s
   * - held wires compared with the router's session, differing
     - 423 and 427, none
     - 413 and 418, none
   * - kept wires unchanged against the start
     - 419 of 419 (727.2 um)
     - 405 of 405 (717.5 um)
   * - routed wires copied, equal to the router's in code and opcodes
     - 12 of 12
     - 26 of 26
   * - nets of two or more pins joined by their wires
     - 431 of 431
     - 431 of 431
   * - ``drt::check_drc`` on the result
     - 5, the same 5 as on ``5_route.odb``
     - 1, one of those 5
   * - wires equal after ``write_db`` and ``read_db``
     - 431 of 431
     - 431 of 431
   * - whole trial
     - 14.4 s
     - 15.0 s

The five markers of ``check_drc`` on the unchanged ``5_route.odb`` are a corner spacing between ``_126_`` and ``_128_`` on M2 and a metal spacing with three end-of-line keep-outs on ``net124`` on M3. The kit's route reported no violation for them. Trial B routed ``net124`` again, which removed its four markers. The joins were checked by a scratch script that merges touching shapes of each net's wire and pins, layer by layer. With one wire removed, it reports that net as open.

In trial B, four kept nets shared violations with the changed nets after one pass. The router could not rip them up while they were held. Released in the second round, they routed with the rest in two passes. In the router's session, the routing layers came from the stage's database: with the layers set to M2-M3, the routed nets used M1 to M3 only.

Not checked
-----------

- The stage has not run on the block. On the block, the stage's session and the router's session are in memory together, and the stage also holds a second database while it copies. T005's held route peaked at 29.4 GB in a single session. The time to write and read the block's database twice a round, and to compare about 77,000 wire codes in Tcl, has not been measured.
- The retry after DRT-1231 now reads the pins from the router's session log. No trial stopped on DRT-1231, so that path has not been run. A failed route of the router's session gave the stage's error naming that log.
- The access points that the router computes stay in its session's database. The stage's database has none after the route, where before the router wrote those of the routed pins. The kept nets' guides also stay in the stage's database, since they are removed only in the router's session.
- The stage's comment on the first round says six passes. T005 found that ``-droute_end_iter 6`` gives seven, and this run leaves that as it is.
