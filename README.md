# Spinebill-PTM

Spinebill-PTM (block `ptm`) is the image-pyramid tile memory of an automotive vision SoC. It stores a luma stripe up to 960 pixels wide as four octaves in sixteen SRAM banks and serves 8x8 windows, each with its parent window, to four feature engines, implemented flat in ASAP7 at 1.1 GHz with two functional ECO revisions.

![Routed ptm block after the final stage, run R011](runs/images/ptm_final.png)

The base is signed off: run R011 built it with `make gds THREADS=8` in an empty build folder from commit e8e64be, whose register side drops its status snapshot while the core is in reset and decides the first configuration set after a core reset from one synchronized level, and `make signoff-base THREADS=8` on that database gave SIGNOFF PASS for `ptm-base` with 28 checks passed, with the project's own checks passing too (run V008). The base's netlist is frozen at that commit (see Base netlist freeze in the specification). The base's hand-off views are built from R011's database (run W002). The two ECO revisions are not signed off, and neither has been built on R011: their change lists and layout trials up to run T006 were made on the earlier base of run R010, and ECO B's stage on R011 was stopped in its detailed route (run T007). Figures below come from the runs named in `runs/runs.csv`, on the commit each record gives; the worst setup and hold path of each mode and corner, with every pin of the data path, are in `runs/V008-paths.txt`.

## Targets and results

Timing is the sign-off's, on the routed block with its own extraction, 5% derates and the specification's uncertainty (run V008, on the base of run R011, commit e8e64be). Figures that involve the SRAM rest on its typical view.

| target | value | measured | run |
|---|---|---|---|
| core clock, func setup | 909 ps at SS 0.63 V 100 C, 5% OCV | SS +12.5 ps (`gen_port[3].u_agu.lane_banks[21]_reg` to `u_tiler.pick[4]_reg`); TT +119.7 ps; FF +177.4 ps | V008 |
| hold, func | every corner | SS +13.9 ps; TT +12.2 ps; FF +2.8 ps | V008 |
| scan shift, shift mode | 10 ns | setup SS +442.5 ps, TT +564.8 ps, FF +634.3 ps; hold as in func | V008 |
| register clock | 2.5 ns, asynchronous | timed in func with `clk`; port registers of `hclk` within 4.0 ps of the mean at SS (at most 125 ps) | V008 |
| output budgets, func | stream 364 ps, read ports 455 ps, AHB and `irq` 1.1 ns | output setup SS +30.6 ps (`u_core_reset.stage2_reg` to `rd3_req_ready`), output hold FF +49.5 ps | V008 |
| input budgets, func | as above | inputs are timed in setup/func; the read-port requests into `u_agu.limits` are the worst paths at TT (+119.7 ps) and FF (+177.4 ps), and at SS an internal path is the worst (+12.5 ps) | V008 |
| port registers against the mean clock arrival | 5% of 909 ps (45.45 ps) | `clk` SS 17.8 ps, TT 20.3 ps, FF 22.5 ps | V008 |
| clock-pin slew | 60 ps | 32.3 ps at TT | V008 |
| slew | 320 ps | 0 pins over at any corner (worst 300.8 ps at SS, `place14584/A`) | V008 |
| grant rate, sustained sweep | each port at least 7 of every 8 cycles | 100.00%, 8 of 8 (input taken at 99.98% of half its peak rate) | V008 |
| request to first data | at most 9 cycles | 8 | V008 |
| window and parent | 8 cycles | 8 | V008 |
| cells | at most 100,000 (the planned 50,000 is corrected to 69,353 at synthesis) | 69,353 after synthesis; 82,790 in the final netlist, fill and taps aside, of them 8,359 hold cells | V008, R011 |
| SLVT share | at most 32% of cells | 0.02% (18 of 82,790) | V008 |
| starting utilization | 46% | 45.99% (die 246.888 x 205.740 um) | V008 |
| static IR drop | at most 3% per rail | VDD 1.66%, VSS 2.19% (at the southwest line memory), at 164.5 mW on the workload | V008 |
| routing and DRC | no marker | routing, DRC and LVS pass | V008 |
| ECO A and ECO B | at most 500 instances each, clock tree and macros frozen | over the limit: on the R010 base the change lists that pass sign-off's equivalence check before layout add 4,340 cells (ECO B) and 6,886 (ECO A), and ECO B's list on the R011 base adds 4,382 (T007, not yet checked by sign-off); ECO B repairs to +7.8 ps at SS before its route (T004) and its route of the changed nets alone, with every kept net held, reached 403 violations in seven passes; the route now runs in a session of its own that keeps the held nets' wires, tried on a small stock design only (T006) and not yet on the block; ECO A, with its guard before the word choice of run M004, repaired to -450.1 ps at SS before its route, and no list or layout has been made for its guard as it is now; ECO A gives 5 grants in the worst 8 cycles in the model's sweeps, in the testbench's grant sweep and in its workload run (a port that a forced write holds back at a pass start falls a row behind and meets the other ports) | T004 to T007, M004 |

## Documents

- `doc/specification.rst`: function, floorplan and clocking, power, ECOs, verification and targets
- `doc/interface.rst`: ports, registers and resets, as seen from outside
- `doc/microarchitecture.rst`: units and the signals between them
- `doc/design_review.rst`: failing cases of the plan with their fixes and tests
- `doc/integration.rst`: what the SoC top provides and receives

## Tools

| tool | used for |
|---|---|
| `signoff` | sign-off checks, testbench, coverage and mutants |
| `yosys` | synthesis |
| `openroad` | floorplan, placement, clock tree, routing, ECOs |
| `verilator` | testbench runs |
| `iverilog` | four-state simulation after reset |
| `klayout` | GDS and layout pictures |
| `convert` (ImageMagick) | scaling the layout pictures of the run records (`make images`, outside CI) |
| `rumur` | Murphi models |

The ASAP7 kit is taken from `$FLOW_HOME/platforms/asap7`, and none of its files are committed.

## Running

| command | does |
|---|---|
| `signoff run signoff/ptm.toml --only lock,design,bench,coverage,mutants` | testbench, coverage and mutants on the RTL |
| `python3 model/ptm_model.py --check` | reference model self-checks and the sweep's grant figures |
| `python3 model/ptm_model.py --input-sweep --jobs 4` | ECO A's grant figures with the input moved against the ports' passes (outside CI, about 90 s; `--eco-a` names another reading of the guard) |
| `make synth floorplan place` | synthesis, floorplan and placement of the base |
| `make model` | Murphi models (outside CI) |
| `make check-floorplan check-fourstate check-scan-shift check-slvt check-sync-skew check-grant-sweep` | the project's own checks, each with a `-selftest` target that must see it fail (see `doc/checks.rst`) |
| `make grant-sweep-eco_a` | the grant sweep check on ECO A's patched RTL alone, in `build/eco_a_rtl` (`GRANT_SWEEP_SELFTEST=1` adds its selftest) |
| `make cts` | clock tree and repair on the placed base |
| `make grt route final gds` | global route, detailed route and fill, the final stage (its ECO repair round on by default, `ECO=0` leaves it out) and GDS |
| `make images power-sources` | the routed picture for the run records, and the sign-off's supply feed points (both generated and committed) |
| `python3 scripts/path_excerpts.py build/signoff_full` | worst setup and hold path of each mode and corner of a sign-off run |
| `make port-timing RUN=W002` | the port timing table of the integration notes from the views' Liberty models (`scripts/liberty_ports.py`, generated and committed as `doc/port_timing_base.rst`) |
| `BUILD_DIR=build/ptm FLOW_VT="LVT RVT SLVT" openroad -exit scripts/path_family.tcl` | worst SS slack of the read-port request paths into the generators' limits and request registers on a final database |
| `make signoff` | the base from a clean checkout to GDS, then sign-off and the project's own checks, then each ECO revision built and signed off the same way (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make revision-eco_a`, `make revision-eco_b` | a revision from the base's final database: the patched copy in `build/REVISION`, its synthesis, the netlist change list (`scripts/eco_patch.py`), the layout stage (`flow/revision.tcl`) and GDS |
| `make signoff-eco_a`, `make views-eco_b` | sign-off of a revision inside its copy (`signoff run signoff/ptm.toml -D variant=REVISION`) with its own checks, and its hand-off views |
| `make views` | hand-off views of the final block in `build/ptm/views`: LEF, Liberty at SS, TT and FF, netlist, GDS, SPEF, the mode SDCs and the worst paths of each mode and corner |

CI calls `.ci/run`: sign-off's lock, design, bench, coverage and mutants checks on the RTL, the reference model's checks, the flow through global placement with early sign-off and the floorplan rules, and the grant sweep on ECO A's RTL (`make grant-sweep-eco_a`). Build output goes to `build/`.

## Status

Closed: the specification, interface and microarchitecture documents, the design review (R1 to R26), the reference model and both Murphi models, the RTL of every unit at full size, the testbench (12 sign-off runs, coverage 100%, and the `grant_sweep` test beside sign-off), the constraints of both modes, and the flow from synthesis to GDS (`make gds`) with the hand-off views (`make views`).

Signed off: the base. Run V008 gave SIGNOFF PASS for `ptm-base` (28 checks passed) on the final database of run R011, which `make gds THREADS=8` built in an empty build folder from commit e8e64be, and the project's own checks passed on it (floorplan and chain rules, scan shift through all nine chains, four-state after reset on RTL and netlist, SLVT share, and the synchronizer skew check). Commit e8e64be is the second RTL change after freeze: the register side now drops its status snapshot while the core is in reset, so the status registers read zero from about 40 `clk` cycles after `rst_n` falls, and it decides the first set after a core reset from `config_alive_sync` alone, so a synchronizer that resolves one `hclk` edge late no longer costs a second handshake (see RTL freeze in the specification). The earlier base of commit e172c2e (runs R010 and V007) was signed off on the RTL before that change. The setup margin at SS is 12.5 ps and the hold margin at FF 2.8 ps. Not run: `signoff run --release` on the base.

Known weaknesses: two mutants survive, and neither can be caught at the ports (see Testbench in the specification): `u_decimator.c_has_octave3` stuck low changes no output or register, and bank 7's read flag reset to 1 is seen on `rdN_rsp_data` only while `rdN_rsp_valid` is low. The `drc` check ran the deck on 105 of the die's 525 windows. The netlist change lists of both revisions are over the limit of 500 added cells (runs E001 to T004, below). The change-list generator chooses its changes by simulation, and lists that agreed on every build and fresh vector failed sign-off's equivalence check at 59 (ECO B) and 68 (ECO A) registers (run T004): sign-off's check, not the generator, is the proof.

ECO revisions: neither is signed off. Every revision run so far (E001 to T006) was made on the base of run R010. `make revision-eco_a` and `make revision-eco_b` now start from the final database of run R011 and make their change lists again from its netlist. ECO B's change list on R011 adds 4,382 cells and agrees with its new netlist in simulation, and its layout stage placed them, repaired to -16.8 ps at SS on its placement estimate, routed globally without overflow and was stopped in the first round of its held detailed route (run T007); ECO A has not been run on R011. The build (`make revision-eco_a`, `make revision-eco_b`), their sign-off configurations (`signoff/revision_eco_a.toml`, `signoff/revision_eco_b.toml` with a `[frozen]` table that lists each revision's new flip-flops as the clock tree's only new sinks, and the 500-cell goal) and the revisions' own checks (`check-macros` beside the scan, four-state and SLVT checks) are in place. The base's netlist was frozen without the synthesis hooks that run E002 measured, so the change lists stay over the limit of 500 cells. `scripts/eco_patch.py` chooses its changes by simulation; its lists of run T003 agreed with the new netlists on every build and fresh vector, but sign-off's equivalence check, run on the patched netlists before layout, found 59 registers of ECO B and 68 of ECO A whose next state differs (run T004). Each register that the check named is now copied strictly from the new netlist (`eco/eco_b.cones`, `eco/eco_a.cones`), and after two passes each both lists pass the check: 4,340 added cells for ECO B and 6,886 for ECO A, the figures of the instance goals' rows in `signoff/pending`. The check has not yet been run on a final netlist of either revision, which adds the repair's cells.

ECO B's layout stage with that list (run T004) places its 4,340 cells, repairs from WNS -1,883.5 ps after the edit to +7.8 ps at SS with every register at its start cell and place and the clock tree untouched, and globally routes without overflow, rerouting 32 clock leaves, each of which gained a new register. T004's detailed route did not converge (5,084 violations after eight passes) because every net had guides and the router routed the whole block again over the kept wires (run T005). The stage now removes the kept nets' guides and holds the kept nets as special nets while the router runs, so that only the changed nets are routed: on ECO B's database before its route, the router's passes went from 11,449 violations to 354 in ten passes without touching a kept net (run T005). Left as ordinary routed nets without guides, kept nets were ripped up beside violations and stopped the router on their flip-flop pins (DRT-1231). In a session read from the `.odb`, the held route then crashed while the router wrote its access points back into the database (commit d5ff012), on the access points that the base's route had stored; with them removed the write-back completes, but it also removes the wires of every net, the held ones included, so the second round found only its own nets' wires and stopped (DRT-0218, run T005). Each detailed route of the stage now runs in an openroad session of its own, on a copy of the stage's database: there every held net's wire is detached from its net while the router runs and attached again after, and only the routed nets' wires are copied back into the stage's database. A second route in the same session stopped on DRT-0218, since the router reads the design only at its first route in a session. On a small stock design (the ASAP7 `gcd` of OpenROAD-flow-scripts) both rounds left every held wire exactly as it was and routed every changed net (run T006); the stage itself has not been run on the block since. ECO A's stage (run T005) places its 6,886 cells, repairs only to WNS -450.1 ps at SS, and stopped when the placer found no room for one repair buffer (DPL-0036); the placement now retries with wider windows, not yet run. Not yet run to the end: either revision's detailed route, GDS, views and sign-off. `make signoff` passes the base; for the revisions it runs the layout stages, which have not yet completed (in run T005 ECO B stopped in its second round of detailed routing and ECO A in its placement).

ECO A (`eco/eco_a.patch`) misses the grant goal at 5 of 8 cycles against 7, in both sweeps of the reference model and in the testbench's `grant_sweep` test, which moves the input against the ports' passes (run M004). Where the ports start their passes within a few cycles of each other, each reads up to three banks, the write path loses until the guard forces it in, and a port that the forced write holds back falls a row behind the others and meets them on their banks, so a port can lose three cycles in 8. The guard takes the word whose bank no port that lost in the last seven cycles asks for, which keeps the forced write off a port that has just lost where the offered words allow it; none of the eight readings of the guard tried in the model reaches 7 (runs M002 to M004). `make check-grant-sweep` in the revision holds it to 5 in every run, and its rows in `signoff/pending` give the figure and cause for the bench, coverage, mutants and grant goals of `ptm-eco_a`. ECO A's change list and layout were made for its earlier guard (run T005), and none has been made for the guard as it is now. ECO B (`eco/eco_b.patch`) passes design, bench (16 items), coverage and mutants in its patched copy; sign-off's equivalence check passes on its patched netlist before layout (run T004), and the rest of its sign-off is not run.

`make signoff` must be run with the same `THREADS` (8) and `ECO` as the stages it reuses: both are part of each stage's stamp, and another value rebuilds from that stage.
