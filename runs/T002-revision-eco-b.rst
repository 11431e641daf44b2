T002: ECO B's revision build on the signed-off base
====================================================

``make revision-eco_b THREADS=8`` was run on the base of run R010 after its sign-off (V007). The patched copy was synthesized (69,262 cells, 16,028 flip-flops, 122 s), and ``scripts/eco_patch.py`` started from ``eco/eco_b.cones`` on the base's final netlist:

::

   eco: 2715 changed registers, 52 new registers, 3145 cells added (52 registers, 463 inverters), ...
   eco: simulation agrees at 34213 endpoints on 10944 vectors and 34213 of 34213 on 10944 fresh ones, 184 s, 1476 MB
   eco: 3145 added cells exceed the limit of 500, and the patch goes on

The layout stage then read 22,170 changes (68 renames, 3,145 cells added, 2,231 pins moved, 798 cells removed) and stopped in its placement:

::

   Error: revision.tcl, 459 revision: the new cell eco_68 connects to no placed cell

``eco_68`` is an inverter between two nets of the change list (``eco_net_6`` and ``eco_net_67``, the second with 69 loads). The stage places each new cell at the centre of its placed neighbours and left nets of more than 40 pins out of that centre, so a cell that meets the placed design only on large nets never found a place. The stage now places new cells in passes until no more can be placed, and then places the rest by their large nets as well. A second start at commit 699a79e placed and legalized every new cell and then stopped in the timing repair:

::

   revision: 3145 cells placed, 50334 fillers lifted around them and 38112 put back
   revision: after the edit WNS -1883.5 ps, TNS -752950.5 ps at SS, hold -35.1 ps at SS and -31.6 ps at FF
   [ERROR RSZ-3006] Failed to insert buffer before loads for net _000839_

Two faults are open. The repair stops because the registers are dont-touch through the design repair (the fix of run T001), and the resizer refuses to buffer a net whose loads are dont-touch cells rather than skipping it, as the stage's comment on the clock gates already said. Holding the registers only through the setup repair, or undoing a register's resize after it, are the candidates, and neither has been run. The setup miss of 1.88 ns after the edit is far beyond what 3,145 cells near their neighbours can explain, and its paths were not read; a wrong parasitic estimate of the changed nets or a long path through the new cones are both possible. Not reached: routing, extraction, outputs, GDS and the revision's sign-off.
