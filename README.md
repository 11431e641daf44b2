# Spinebill-PTM

Spinebill-PTM (block `ptm`) is the image-pyramid tile memory of an automotive vision SoC. It stores a luma stripe up to 960 pixels wide as four octaves in sixteen SRAM banks and serves 8x8 windows, each with its parent window, to four feature engines, implemented flat in ASAP7 at 1.1 GHz with two functional ECO revisions.

![Placement of the ptm block](runs/images/ptm_place.png)

The design is not signed off. No revision has been built yet.

## Targets and results

| target | value | measured |
|---|---|---|
| core clock | 909 ps at SS 0.63 V 100 C, 5% OCV | not yet measured |
| hold | slow and fast corners | not yet measured |
| register clock | 2.5 ns, asynchronous | not yet measured |
| scan shift | 100 MHz | not yet measured |
| port budgets | stream 364 ps, read ports 455 ps, AHB 1.1 ns | not yet measured |
| grant rate, sustained sweep | each port at least 7 of every 8 cycles | not yet measured |
| request to first data | at most 9 cycles | not yet measured |
| window and parent | 8 cycles | not yet measured |
| cells | about 50,000 plus 18 SRAMs | not yet measured |
| SLVT share | at most 32% of cells | not yet measured |
| starting utilization | 46% | not yet measured |
| static IR drop | at most 3% per rail | not yet measured |
| ECO A and ECO B | at most 500 instances each, clock tree and macros frozen | not yet measured |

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
| `rumur` | Murphi models |

The ASAP7 kit is taken from `$FLOW_HOME/platforms/asap7`, and none of its files are committed.

## Running

| command | does |
|---|---|
| `signoff run signoff/ptm.toml --only lock,design,bench` | testbench on the RTL |
| `make synth floorplan place` | synthesis, floorplan and placement of the base |
| `make model` | Murphi models (outside CI) |
| `make signoff` | all revisions from a clean checkout to GDS, then sign-off and the project's own checks |

CI calls `.ci/run`. Build output goes to `build/`.

## Status

Closed: the interface, the microarchitecture, the specification with its derived floorplan and power budget, the design review, the integration notes, the locked limits and the wrappers of the SRAM, clock gate and synchronizers.

Open: the RTL of the units, the testbench, the reference and Murphi models, the constraints, the flow scripts and the Makefile, and every measured figure.
