# Spinebill-PTM

Spinebill-PTM (block `ptm`) is the image-pyramid tile memory of an automotive vision SoC. It stores a luma stripe up to 960 pixels wide as four octaves in sixteen SRAM banks and serves 8x8 windows, each with its parent window, to four feature engines, implemented flat in ASAP7 at 1.1 GHz with two functional ECO revisions.

![Routed ptm block after the final stage, run R009](runs/images/ptm_final.png)

The design is not signed off. The base has been taken from the frozen RTL through scan, clock tree, global and detailed routing, fill, the final stage with its ECO repair and GDS, and the latest full sign-off run in both modes (V006) passes 26 checks, DRC, LVS, routing and IR drop among them, and meets setup and hold at every corner in both modes (setup +0.5 ps at SS). Its one miss was slew at SS (5 pins, worst 331.1 ps), whose cause the final stage's Vt swaps on the final wires now address (runs R008 and R009). The targets table gives V006's figures, which come from the RTL and flow of commit 8846d01. Since then the alignment entry clock gates are enabled from registers (commit dd25f53), the clock tree stage orders the scan chains by clock leaf and clocks the SRAMs one tree buffer above their registers' leaf (run H001), and the final stage ends with Vt swaps on the extraction of the final wires (run R008); the base was rebuilt from those changes (run R009), and no sign-off has yet been run on it. The RTL is frozen (commit 127ca48: 68,814 cells plus 18 SRAMs, die 246.888 x 205.740 um at 45.94% starting utilization; see RTL freeze in the specification). Figures below come from the runs named in `runs/runs.csv`, on the commit each record gives; the worst setup and hold path of each mode and corner are in `runs/V005-paths.txt`.

## Targets and results

Timing is the sign-off's, on the routed block with its own extraction, 5% derates and the specification's uncertainty (run V006, on the final stage's ECO repair R007 at commit 8846d01). Figures that involve the SRAM rest on its typical view.

| target | value | measured | run |
|---|---|---|---|
| core clock, func setup | 909 ps at SS 0.63 V 100 C, 5% OCV | SS +0.5 ps (`gen_port[3].u_agu.lane_banks[9]_reg` to `gen_bank[11].u_bank.command_enable_reg`); TT +96.5 ps; FF +145.4 ps | V006 |
| hold, func | every corner | SS +18.0 ps; TT +6.9 ps; FF +2.7 ps | V006 |
| scan shift, shift mode | 10 ns | setup SS +417.2 ps, TT +543.6 ps, FF +616.3 ps; hold as in func | V006 |
| register clock | 2.5 ns, asynchronous | timed in func with `clk`; port registers of `hclk` within 10.0 ps of the mean at SS (at most 125 ps) | V006 |
| output budgets, func | stream 364 ps, read ports 455 ps, AHB and `irq` 1.1 ns | output setup SS +79.8 ps (worst `rd0_req_ready`), output hold FF +37.7 ps | V006 |
| input budgets, func | as above | inputs are timed in setup/func: the read-port requests into `u_agu.limits` are the worst setup paths at TT (+96.5 ps) and FF (+145.4 ps) | V006 |
| port registers against the mean clock arrival | 5% of 909 ps (45.45 ps) | `clk` SS 36.2 ps, TT 27.8 ps, FF 23.4 ps | V006 |
| clock-pin slew | 60 ps | 56.9 ps at TT | V006 |
| slew | 320 ps | 5 pins over at SS (worst 331.1 ps at `_074085_/A2`); TT and FF pass | V006 |
| grant rate, sustained sweep | each port at least 7 of every 8 cycles | 100.00%, 8 of 8 (input taken at 99.98% of half its peak rate) | V006 |
| request to first data | at most 9 cycles | 8 | V006 |
| window and parent | 8 cycles | 8 | V006 |
| cells | at most 100,000 (the planned 50,000 is corrected to 68,814 at synthesis) | 68,814 after synthesis; 91,593 in the final netlist, fill and taps aside, of them 18,427 hold cells | V006, R007, H001 |
| SLVT share | at most 32% of cells | 0.17% (155 of 91,593, from the ECO stage's repair) | V006 |
| starting utilization | 46% | 45.94% (die 246.888 x 205.740 um) | V006 |
| static IR drop | at most 3% per rail | VDD 1.85%, VSS 2.21% (at the southwest line memory), at 164.8 mW on the workload | V006 |
| routing and DRC | no marker | routing, DRC and LVS pass | V006 |
| ECO A and ECO B | at most 500 instances each, clock tree and macros frozen | no revision built: the netlist change lists need 2,192 (ECO A) and 1,626 (ECO B) added cells, 1,819 and 1,504 with hooks kept through synthesis; ECO A gives 5 grants in the worst 8 cycles in the model and the testbench | E001, E002, M002 |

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
| `make synth floorplan place` | synthesis, floorplan and placement of the base |
| `make model` | Murphi models (outside CI) |
| `make check-floorplan check-fourstate check-scan-shift check-slvt` | the project's own checks, each with a `-selftest` target that must see it fail (see `doc/checks.rst`) |
| `make cts` | clock tree and repair on the placed base |
| `make grt route final gds` | global route, detailed route and fill, the final stage (its ECO repair round on by default, `ECO=0` leaves it out) and GDS |
| `make images power-sources` | the routed picture for the run records, and the sign-off's supply feed points (both generated and committed) |
| `python3 scripts/path_excerpts.py build/signoff_full` | worst setup and hold path of each mode and corner of a sign-off run |
| `make signoff` | the base from a clean checkout to GDS, then sign-off and the project's own checks, then each ECO revision built and signed off the same way (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make revision-eco_a`, `make revision-eco_b` | a revision from the base's final database: the patched copy in `build/REVISION`, its synthesis, the netlist change list (`scripts/eco_patch.py`), the layout stage (`flow/revision.tcl`) and GDS |
| `make signoff-eco_a`, `make views-eco_b` | sign-off of a revision inside its copy (`signoff run signoff/ptm.toml -D variant=REVISION`) with its own checks, and its hand-off views |
| `make views` | hand-off views of the final block in `build/ptm/views`: LEF, Liberty at SS, TT and FF, netlist, GDS, SPEF, the mode SDCs and the worst paths of each mode and corner |

CI calls `.ci/run`. Build output goes to `build/`.

## Status

Closed: the specification, interface and microarchitecture documents, the design review (R1 to R26), the reference model and both Murphi models, the RTL of every unit at full size, the testbench (12 runs, coverage 100%), the constraints of both modes, and the flow from synthesis to GDS (`make gds`) with the hand-off views (`make views`).

Signed off: nothing yet. The last full sign-off, V006 (on R007, commit 8846d01), passes 26 checks and meets setup and hold at every corner in both modes, and misses slew at SS on 5 pins. Since then the RTL changed once after freeze (the alignment entry clock gates are enabled from registers, commit dd25f53, with review rows R23 to R26), the clock tree stage cut the hold cells after its repair from 13,459 to 5,457 (run H001), and the final stage ends with Vt swaps on the extraction of the final wires, which on R007 took the flow's WNS from -0.8 to +12.6 ps and the slew pins from 5 to 0 (run R008). The base was rebuilt from these changes (run R009): 82,080 cells with 7,730 hold cells, 0 routing violations, and on the flow's own extraction WNS +12.3 ps at SS, hold +7.2 ps at FF and no pin over the slew limit. No sign-off has been run on it. A rebuild from a clean checkout (commit e172c2e) repeated R009's figures through global route (clock tree WNS -31.4 ps, global route WNS -23.3 ps and 0 overflow) and was still in detailed routing when this status was written, so the base's sign-off and its netlist freeze are still to come. `signoff/pending` holds no row for the base.

Known weaknesses: two mutants survive, and neither can be caught at the ports (see Testbench in the specification): `u_decimator.c_has_octave3` stuck low changes no output or register, and bank 7's read flag reset to 1 is seen on `rdN_rsp_data` only while `rdN_rsp_valid` is low. The `drc` check ran the deck on 105 of the die's 525 windows. The netlist change lists of both revisions are over the limit of 500 added cells (runs E001 and E002, below).

ECO revisions: the build (`make revision-eco_a`, `make revision-eco_b`), their sign-off configurations (`signoff/revision_eco_a.toml`, `signoff/revision_eco_b.toml` with a `[frozen]` table and the 500-cell goal) and the revisions' own checks (`check-macros` beside the scan, four-state and SLVT checks) are in place, and no revision has been built. The netlist change list is the step that fails. On the base's clock tree netlist `scripts/eco_patch.py` needs 2,192 added cells for ECO A and 1,626 for ECO B and is wrong on fresh vectors (run E001), because the base's flat synthesis leaves no few nets carrying the arbiter's grant decision or the generators' request column, and merges registers that the revisions need apart. Keeping those nets and registers through synthesis brings the best lists to 1,819 and 1,504 cells (run E002); a transplant onto the kept grant nets gives ECO A in 283 cells, while ECO B's clamp leaves no base net to patch at. Meeting the limit therefore needs a new base synthesis with those hooks (+2.9% cells, timing not measured), a hook-directed step in the generator, and ECO B's RTL change written to keep the base's nets, before the base's netlist freeze is declared. `make signoff` stops at the change list of each revision until then. The layout stage itself was tried on the routed base with a hand-made change list (run T001): its edits, chain stitching, placement and repair run, its own clock check still stops it before routing (one cause open), and routing, extraction and its outputs are not yet tested.

ECO A (`eco/eco_a.patch`) misses the grant goal at 5 of 8 cycles against 7 in the model with each of four readings of the guard (run M002) and in the testbench's workload run. Its rows in `signoff/pending` give the figure and cause for the bench, coverage, mutants and grant goals of `ptm-eco_a`. ECO B (`eco/eco_b.patch`) passes design, bench (16 items), coverage and mutants in its patched copy; its layout, equivalence and the rest of its sign-off are not run.

`make signoff` must be run with the same `THREADS` (8) and `ECO` as the stages it reuses: both are part of each stage's stamp, and another value rebuilds from that stage.
