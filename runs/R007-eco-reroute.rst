R007: ECO repair on the extraction's port reference pin, with slew and hold margins
===================================================================================

``make final ECO=1 THREADS=8`` at commit 8846d01 (run in a scratch build folder with the upstream databases of R003 linked in, then copied into ``build/ptm``). Against R006 the stage reads its constraints again after the extraction, so that the port delays count from the pin that sign-off picks; it repairs slew with a 5% margin and hold with a 10 ps margin.

The stage then read WNS -27.9 ps at SS (sign-off had read -27.6 ps in V004). The repair: 59 buffers in 37 nets and 9 cells resized for slew; 154 cells resized (152 to SLVT), 4 buffers, 3 clones and 8 pin swaps for setup (+8.2 ps); 3,035 hold cells for hold (+10.0 ps; the resizer's summary line counted 183). Detailed placement moved the 3,255 new and changed cells, at most 12.6 um. Every signal net (91,404) was routed again: 0 violations after eight passes in 81 minutes, 41.2 GB at its peak, 769,331 um of wire and 1,037,153 vias.

After extraction the stage read WNS -0.8 ps and TNS -1.1 ps at SS, hold +18.0 ps at SS and +2.7 ps at FF, with 91,593 cells (fill and taps aside, 155 SLVT) and 13,266.3 um2 of cell area. The layout picture ``runs/images/ptm_final.png`` is this run's.
