THREADS ?= 8
VT ?= LVT RVT
PERIOD_PS := 909
CORE_UTILIZATION := 46
PLACE_DENSITY := 0.55
HOLD_MARGIN_PS := 5
# clock tree stage: chains ordered again by clock leaf, and the SRAMs' clock pins moved this many
# tree buffers above the leaf of their nearest register
CTS_SCAN_REORDER ?= 1
MACRO_CLOCK_LEVEL ?= 1
# the routed block's repair (final stage) only: see flow/eco.tcl
SETUP_MARGIN_PS := 8
# and its Vt swaps on the final wires
ROUTED_SETUP_MARGIN_PS := 12
ECO_HOLD_MARGIN_PS := 10
# Vt that the final stage's repair may also use (SLVT share at most 32%)
ECO_VT := SLVT
# Capacity held back from global routing. At 0.25 on every layer the router removed local
# overflow by long detours (1,009,000 um in all, 1.5 times the placed wire length) and setup fell
# to -454 ps before repair. At 0.1 the detours were shorter (923,000 um) and setup was -115 ps.
GRT_ADJUSTMENTS := M2 0.1 M3 0.1 M4 0.1 M5 0.1 M6 0.1 M7 0.1
FLOW_SDC := constraints/ptm_flow.sdc

BUILD ?= build/ptm
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/ptm.v

# rtl list from design.json
DESIGN_JSON ?= design.json
json = $(shell python3 -c 'import json,sys; d=json.load(open("$(DESIGN_JSON)")); v=d.get("$(1)"); print(" ".join(v) if isinstance(v, list) else (v or ""))')
ifneq ($(wildcard $(DESIGN_JSON)),)
TOP ?= $(call json,top)
RTL_FILES ?= $(call json,files)
RTL_INC ?= $(call json,inc)
RTL_DEFINES ?= $(call json,defines)
endif

export TMPDIR := /tmp
export QT_QPA_PLATFORM := offscreen
export BUILD_DIR := $(BUILD)
export FLOW_VT := $(VT)
export SYNTH_VT := $(VT)
export THREADS PERIOD_PS CORE_UTILIZATION PLACE_DENSITY HOLD_MARGIN_PS CTS_SCAN_REORDER MACRO_CLOCK_LEVEL SETUP_MARGIN_PS ROUTED_SETUP_MARGIN_PS ECO_HOLD_MARGIN_PS GRT_ADJUSTMENTS FLOW_SDC NETLIST SYNTH_DIR TOP RTL_FILES RTL_INC RTL_DEFINES

OPENROAD := openroad -exit -no_init -threads $(THREADS)
STAGE := flow/stage.sh
COMMON := flow/common.tcl
TIMING := $(COMMON) $(FLOW_SDC) constraints/ptm_common.sdc
TREE_SDC := constraints/ptm_flow_tree.sdc
TREE_TIMING := $(TREE_SDC) $(TIMING)

.PHONY: port-timing images views power-sources all synth floorplan pdn scan global_place scan_chains place cts grt route final gds signoff signoff-base ci-flow flow-rules \
  check-floorplan check-floorplan-selftest model clean FORCE

all: gds

synth: $(STAMPS)/synth
floorplan: $(STAMPS)/floorplan
pdn: $(STAMPS)/pdn
scan: $(STAMPS)/scan
global_place: $(STAMPS)/global_place
scan_chains: $(STAMPS)/scan_chains
place: $(STAMPS)/place
cts: $(STAMPS)/cts
grt: $(STAMPS)/grt
route: $(STAMPS)/route
final: $(STAMPS)/final
gds: $(STAMPS)/gds

$(STAMPS)/synth: FORCE
	@test -n "$(RTL_FILES)" || { echo "synth: no rtl files, $(DESIGN_JSON) is missing or empty"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	@$(STAGE) synth $@ $(LOGS)/synth.log "$(TOP) $(PERIOD_PS) $(VT) $(RTL_FILES) $(RTL_INC) $(RTL_DEFINES)" "$(NETLIST)" \
	  $(RTL_FILES) flow/synth.tcl -- yosys -c flow/synth.tcl
	@cat $(SYNTH_DIR)/cells.rpt

$(STAMPS)/floorplan: $(STAMPS)/synth FORCE
	@$(STAGE) floorplan $@ $(LOGS)/floorplan.log "$(CORE_UTILIZATION) $(VT) $(THREADS)" "$(BUILD)/2_1_floorplan.odb" \
	  $< flow/floorplan.tcl flow/macro_snap.tcl $(COMMON) -- $(OPENROAD) flow/floorplan.tcl
	@grep "^floorplan:" $(LOGS)/floorplan.log

$(STAMPS)/pdn: $(STAMPS)/floorplan FORCE
	@$(STAGE) pdn $@ $(LOGS)/pdn.log "$(THREADS)" "$(BUILD)/2_2_pdn.odb" \
	  $< flow/pdn.tcl $(COMMON) -- $(OPENROAD) flow/pdn.tcl

$(STAMPS)/scan: $(STAMPS)/pdn FORCE
	@mkdir -p $(BUILD)/reports
	@$(STAGE) scan $@ $(LOGS)/scan.log "$(THREADS)" "$(BUILD)/2_3_scan.odb" \
	  $< flow/scan.tcl $(COMMON) -- $(OPENROAD) flow/scan.tcl

$(STAMPS)/global_place: $(STAMPS)/scan FORCE
	@$(STAGE) global_place $@ $(LOGS)/global_place.log "$(PLACE_DENSITY) $(THREADS)" "$(BUILD)/3_1_global_place.odb" \
	  $< flow/global_place.tcl $(TIMING) -- $(OPENROAD) flow/global_place.tcl

$(STAMPS)/scan_chains: $(STAMPS)/global_place FORCE
	@$(STAGE) scan_chains $@ $(LOGS)/scan_chains.log "$(THREADS)" "$(BUILD)/3_2_scan_chains.odb" \
	  $< flow/scan_chains.tcl $(TIMING) -- $(OPENROAD) flow/scan_chains.tcl
	@grep "^scan:" $(LOGS)/scan_chains.log

$(STAMPS)/place: $(STAMPS)/scan_chains FORCE
	@$(STAGE) place $@ $(LOGS)/place.log "$(PLACE_DENSITY) $(THREADS)" "$(BUILD)/3_place.odb" \
	  $< flow/place.tcl $(TIMING) -- $(OPENROAD) flow/place.tcl
	@grep "^placement:" $(LOGS)/place.log

$(STAMPS)/cts: $(STAMPS)/place FORCE
	@$(STAGE) cts $@ $(LOGS)/cts.log "$(HOLD_MARGIN_PS) $(CTS_SCAN_REORDER) $(MACRO_CLOCK_LEVEL) $(THREADS)" "$(BUILD)/4_cts.odb" \
	  $< flow/cts.tcl $(TREE_TIMING) -- env FLOW_SDC=$(TREE_SDC) $(OPENROAD) flow/cts.tcl
	@grep "^clock tree:" $(LOGS)/cts.log

$(STAMPS)/grt: $(STAMPS)/cts FORCE
	@$(STAGE) grt $@ $(LOGS)/grt.log "$(GRT_ADJUSTMENTS) $(HOLD_MARGIN_PS) $(THREADS)" "$(BUILD)/5_1_grt.odb" \
	  $< flow/grt.tcl $(TREE_TIMING) -- env FLOW_SDC=$(TREE_SDC) $(OPENROAD) flow/grt.tcl
	@grep "^global route:" $(LOGS)/grt.log
	@grep -A12 "Final congestion report" $(LOGS)/grt.log | grep "^Total" | tail -n 1

$(STAMPS)/route: $(STAMPS)/grt FORCE
	@$(STAGE) route $@ $(LOGS)/route.log "$(THREADS)" "$(BUILD)/5_2_route.odb $(BUILD)/5_3_fill.odb $(BUILD)/5_3_fill.spef" \
	  $< flow/route.tcl flow/macro_snap.tcl $(TREE_TIMING) -- env FLOW_SDC=$(TREE_SDC) $(OPENROAD) flow/route.tcl
	@grep "^route:" $(LOGS)/route.log

# With ECO=1 (the default) the final stage repairs a routed block that misses setup or hold and
# routes every signal net again (run R006); ECO=0 keeps the route stage's wiring.
ECO ?= 1
$(STAMPS)/final: $(STAMPS)/route FORCE
	@$(STAGE) final $@ $(LOGS)/final.log "$(ECO) $(HOLD_MARGIN_PS) $(SETUP_MARGIN_PS) $(ROUTED_SETUP_MARGIN_PS) $(ECO_HOLD_MARGIN_PS) $(ECO_VT) $(GRT_ADJUSTMENTS) $(THREADS)" \
	  "$(BUILD)/6_final.odb $(BUILD)/6_final.def $(BUILD)/6_final.v" \
	  $< flow/eco.tcl flow/final_swaps.tcl $(TREE_TIMING) -- env FLOW_SDC=$(TREE_SDC) ECO=$(ECO) FLOW_VT="$(VT) $(ECO_VT)" $(OPENROAD) flow/eco.tcl
	@grep "^eco:\|^final:" $(LOGS)/final.log

# The technology file names its LEFs relative to the DEF's folder, so its run-time copy is
# made for build/ptm. Without that the GDS loses its vias with only a warning.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LYT := $(BUILD)/klayout.lyt
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT) $(ECO_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst VT,,$(vt))_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CELL_GDS := $(foreach vt,$(VT) $(ECO_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst VT,,$(vt))_220121a.gds)

define stream_gds
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(LYT) --lef-files $(GDS_LEFS) --reference-dir $(BUILD)
	@GDS_ALLOW_EMPTY='fakeram.*' $(STAGE) gds $(STAMPS)/gds $(LOGS)/gds.log "$(VT) $(ECO_VT)" "$(BUILD)/6_final.gds" \
	  $(GDS_FROM) $(LYT) -- klayout -zz -rd design_name=$(TOP) -rd in_def=$(BUILD)/6_final.def -rd in_files="$(CELL_GDS)" \
	  -rd seal_file= -rd out_file=$(BUILD)/6_final.gds -rd tech_file=$(LYT) -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py
	@! grep "ERROR\|WARNING" $(LOGS)/gds.log | grep -v "fakeram.*GDS_ALLOW_EMPTY"
endef

GDS_FROM ?= $(STAMPS)/final
$(STAMPS)/gds: $(STAMPS)/final FORCE
	$(stream_gds)

# a revision's stream, from the layout that its own stage wrote into BUILD
revision-gds:
	$(stream_gds)

# sign-off on the level just built, then the project's own checks on the final database and
# netlist, each with the selftest that must see it fail; every part runs even when one fails
SIGNOFF_OUT ?= build/signoff_full
# SIGNOFF_ARGS=--record renews runs/signoff.csv (outside CI)
SIGNOFF_ARGS ?=
SIGNOFF_CHECKS ?= check-floorplan check-floorplan-selftest check-scan-shift check-scan-shift-selftest \
  check-fourstate check-fourstate-netlist check-fourstate-selftest check-slvt check-slvt-selftest \
  check-sync-skew check-sync-skew-selftest check-grant-sweep check-grant-sweep-selftest
FINAL_CHECK_VARS := FLOW_VT="$(VT) $(ECO_VT)" CHECK_STAGE=6_final SCAN_STAGE=6_final SCAN_REPORT=$(BUILD)/reports/4_scan_chains.rpt SLVT_STAGE=6_final FOURSTATE_NETLIST=$(BUILD)/6_final.v
signoff-base: $(STAMPS)/gds
	@status=0; \
	signoff run signoff/ptm.toml -j $(THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "== $$check"; $(MAKE) --no-print-directory $$check $(FINAL_CHECK_VARS) || { echo "$$check: FAIL"; status=1; }; \
	done; \
	exit $$status

# the base, then each revision; every part runs even when one fails
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-base || status=1; \
	for revision in $(REVISIONS); do \
	  $(MAKE) --no-print-directory signoff-$$revision || status=1; \
	done; \
	exit $$status

# ECO revisions. Each is a copy of the project with its patch from eco/ applied (build/REVISION),
# whose own build/ptm holds the patched RTL's synthesis and the layout that starts from the base's
# final database. The base's files stay as they are. The revisions' routes run one after another.
REVISIONS := eco_a eco_b
# The change list is checked by simulation on build and fresh vectors here, and proved by
# sign-off's equivalence check, because the generator's own proof cannot follow merged registers
# (run E003). It goes on past 500 added cells, since sign-off's frozen goal judges that count.
ECO_PATCH_ARGS ?= --no-proof --past-limit --rounds 4 --depth-slack 2
# eco/REVISION.cones, where it exists, lists the registers whose new cones earlier rounds copied
# (copied.txt of the generator), so that the build starts from the round that they reached
# eco/REVISION.access, where it exists, names the pins on which an earlier run's detailed router
# found no access point (DRT-1231): the layout stage releases their nets before it routes.
# REVISION_FROM_PLACED=1 in the environment restarts a layout stage from the database that it
# wrote before its detailed route (6_2_revision_placed.odb), after a route that was stopped.
revision_build = build/$(1)/build/ptm
REVISION_CHECKS ?= check-floorplan check-scan-shift check-fourstate check-fourstate-netlist check-slvt \
  check-sync-skew check-grant-sweep check-grant-sweep-selftest check-macros check-macros-selftest

.PHONY: signoff-base revisions $(addprefix revision-,$(REVISIONS)) $(addprefix signoff-,$(REVISIONS)) $(addprefix views-,$(REVISIONS)) \
  revision-gds revision-views
revisions: $(addprefix revision-,$(REVISIONS))

$(addprefix revision-,$(REVISIONS)): revision-%: $(STAMPS)/gds
	@eco/apply.sh $* build/$*
	@mkdir -p $(call revision_build,$*)/reports $(call revision_build,$*)/logs
	@$(MAKE) --no-print-directory -C build/$* synth BUILD=build/ptm THREADS=$(THREADS)
	@$(STAGE) $*-patch $(call revision_build,$*)/stamps/patch $(call revision_build,$*)/logs/patch.log "$(ECO_PATCH_ARGS)" \
	  "$(call revision_build,$*)/eco/changes.txt" \
	  $(BUILD)/6_final.v $(call revision_build,$*)/synth/ptm.v scripts/eco_patch.py $(wildcard eco/$*.cones) -- \
	  python3 scripts/eco_patch.py patch $(ECO_PATCH_ARGS) $(if $(wildcard eco/$*.cones),--copy eco/$*.cones) --base $(BUILD)/6_final.v \
	  --new $(call revision_build,$*)/synth/ptm.v --out $(call revision_build,$*)/eco
	@grep "^eco:\|^simulation:" $(call revision_build,$*)/logs/patch.log
	@cp $(BUILD)/6_final.def $(call revision_build,$*)/start.def
	@$(STAGE) $*-layout $(call revision_build,$*)/stamps/revision $(call revision_build,$*)/logs/revision.log \
	  "$(HOLD_MARGIN_PS) $(SETUP_MARGIN_PS) $(ROUTED_SETUP_MARGIN_PS) $(ECO_VT) $(GRT_ADJUSTMENTS) $(THREADS)" \
	  "$(addprefix $(call revision_build,$*)/,6_final.odb 6_final.def 6_final.v 6_final.spef start.odb reports/4_scan_chains.rpt)" \
	  $(call revision_build,$*)/stamps/patch $(STAMPS)/gds $(BUILD)/6_final.spef $(BUILD)/reports/4_scan_chains.rpt \
	  flow/revision.tcl flow/revision_chains.tcl flow/revision_route.tcl flow/final_swaps.tcl $(TREE_TIMING) $(wildcard eco/$*.access) -- \
	  env FLOW_SDC=$(TREE_SDC) BASE_BUILD=$(BUILD) CHANGES=$(call revision_build,$*)/eco/changes.txt \
	  ACCESS_PINS=$(wildcard eco/$*.access) \
	  BUILD_DIR=$(call revision_build,$*) FLOW_VT="$(VT) $(ECO_VT)" $(OPENROAD) flow/revision.tcl
	@grep "^revision:\|^final:" $(call revision_build,$*)/logs/revision.log
	@$(MAKE) --no-print-directory revision-gds BUILD=$(call revision_build,$*) GDS_FROM=$(call revision_build,$*)/stamps/revision

# A revision is signed off inside its copy, against its patched RTL and testbench, with the
# [frozen] table of signoff/revision_REVISION.toml. Its figures are recorded in the base's
# runs/signoff.csv beside the base's.
$(addprefix signoff-,$(REVISIONS)): signoff-%: revision-%
	@status=0; \
	cp runs/signoff.csv build/$*/runs/signoff.csv 2>/dev/null || { mkdir -p build/$*/runs && cp runs/signoff.csv build/$*/runs/; }; \
	(cd build/$* && signoff run signoff/ptm.toml -D variant=$* -j $(THREADS) --out build/signoff_$* $(SIGNOFF_ARGS)) || status=1; \
	case "$(SIGNOFF_ARGS)" in *--record*) cp build/$*/runs/signoff.csv runs/signoff.csv;; esac; \
	for check in $(REVISION_CHECKS); do \
	  echo "== $* $$check"; \
	  $(MAKE) --no-print-directory -C build/$* -o build/ptm/stamps/scan_chains $$check BUILD=build/ptm $(FINAL_CHECK_VARS) || \
	    { echo "$* $$check: FAIL"; status=1; }; \
	done; \
	exit $$status

# ci: the flow through global placement and chain stitching, held to its rules and the floorplan
CHECK_STAGE ?= 3_2_scan_chains
ci-flow: flow-rules check-floorplan

flow-rules: $(STAMPS)/scan_chains
	@RULES_STAGE=$(CHECK_STAGE) RULES_GRID=0 $(OPENROAD) flow/flow_rules.tcl > $(LOGS)/flow_rules.log 2>&1 || \
	  { grep -v "^\[INFO\|^\[WARNING STA-1" $(LOGS)/flow_rules.log | tail -n 40; echo "flow rules: broken"; exit 1; }
	@grep "^flow rules:" $(LOGS)/flow_rules.log
	@RULES_STAGE=2_2_pdn RULES_TIMING=0 $(OPENROAD) flow/flow_rules.tcl > $(LOGS)/flow_rules_grid.log 2>&1 || \
	  { grep -v "^\[INFO\|^\[WARNING STA-1" $(LOGS)/flow_rules_grid.log | tail -n 40; echo "flow rules: broken"; exit 1; }
	@grep "^flow rules:" $(LOGS)/flow_rules_grid.log

check-floorplan: $(STAMPS)/scan_chains
	@PLACED_STAGE=$(CHECK_STAGE) $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/check_floorplan.log 2>&1 || \
	  { grep "^check" $(LOGS)/check_floorplan.log; tail -n 5 $(LOGS)/check_floorplan.log; exit 1; }
	@grep "^check" $(LOGS)/check_floorplan.log

# the check must fail on a copy with a flipped bank, a macro and a cell in the keep-out and a
# read-port pin on the south edge
check-floorplan-selftest: $(STAMPS)/scan_chains
	@PLACED_STAGE=$(CHECK_STAGE) DAMAGED_STAGE=selftest_damaged $(OPENROAD) scripts/damage_floorplan.tcl > $(LOGS)/selftest_damage.log 2>&1 || \
	  { tail -n 20 $(LOGS)/selftest_damage.log; exit 1; }
	@if PLACED_STAGE=selftest_damaged $(OPENROAD) scripts/check_floorplan.tcl > $(LOGS)/selftest_check.log 2>&1; then \
	  echo "selftest: the check passed a damaged floorplan"; exit 1; fi
	@for rule in orientation keep-out pins; do \
	  grep -q "^check $$rule: FAIL" $(LOGS)/selftest_check.log || { echo "selftest: no $$rule failure reported"; exit 1; }; done
	@grep "FAIL" $(LOGS)/selftest_check.log
	@echo "selftest: the check failed the damaged floorplan as it should"

# the sign-off's supply feed points under the bumps, from the power grid (generated, committed)
power-sources: $(STAMPS)/pdn
	@SOURCES_STAGE=2_2_pdn SOURCES_OUT=signoff/ptm.sources.toml $(OPENROAD) scripts/power_sources.tcl > $(LOGS)/power_sources.log 2>&1 || \
	  { tail -n 20 $(LOGS)/power_sources.log; exit 1; }
	@grep "^power sources:" $(LOGS)/power_sources.log

# layout pictures for the run records: the flow's save_image output, scaled to 1000 pixels wide in 64 colours
# by ImageMagick (runs/images/ptm_final.png is generated here and committed)
images:
	@test -f $(BUILD)/reports/6_final.png || { echo "images: no $(BUILD)/reports/6_final.png, run make final"; exit 1; }
	@mkdir -p runs/images
	convert $(BUILD)/reports/6_final.png -resize 1000x -colors 64 -strip runs/images/ptm_final.png

# hand-off views of the final block: abstract, a timing model a corner (each in a session of its
# own), netlist, GDS, parasitics and the constraints of both modes
VIEWS := $(BUILD)/views
define make_views
	@mkdir -p $(VIEWS)
	@for corner in SS TT FF; do \
	  VIEW_CORNER=$$corner FLOW_VT="$(VT) $(ECO_VT)" $(OPENROAD) flow/views.tcl > $(LOGS)/views_$$corner.log 2>&1 || \
	    { tail -n 20 $(LOGS)/views_$$corner.log; exit 1; }; \
	  grep "^views:" $(LOGS)/views_$$corner.log; \
	  for mode in func shift; do \
	    VIEW_CORNER=$$corner VIEW_MODE=$$mode FLOW_VT="$(VT) $(ECO_VT)" $(OPENROAD) flow/view_timing.tcl \
	      > $(LOGS)/views_$${mode}_$$corner.log 2>&1 || { tail -n 20 $(LOGS)/views_$${mode}_$$corner.log; exit 1; }; \
	    grep "^views:" $(LOGS)/views_$${mode}_$$corner.log; \
	  done; \
	done
	@cp $(BUILD)/6_final.v $(VIEWS)/ptm.v
	@cp $(BUILD)/6_final.gds $(VIEWS)/ptm.gds
	@cp $(BUILD)/6_final.spef $(VIEWS)/ptm.spef
	@cp constraints/ptm_func.sdc constraints/ptm_shift.sdc constraints/ptm_common.sdc $(VIEWS)/
	@ls $(VIEWS)
endef

views: $(STAMPS)/gds
	$(make_views)

# the port timing of the views as a table for the integration notes (generated and committed):
# make port-timing RUN=R010 PORT_TIMING=doc/port_timing_base.rst, or BUILD= a revision's folder
PORT_TIMING ?= doc/port_timing_base.rst
port-timing:
	@test -n "$(RUN)" || { echo "port-timing: RUN names the run that built the views"; exit 1; }
	python3 scripts/liberty_ports.py $(VIEWS) $(RUN) > $(PORT_TIMING).tmp && mv $(PORT_TIMING).tmp $(PORT_TIMING) || \
	  { rm -f $(PORT_TIMING).tmp; exit 1; }

# each revision's views, in its own build folder
revision-views:
	$(make_views)

$(addprefix views-,$(REVISIONS)): views-%: revision-%
	@$(MAKE) --no-print-directory revision-views BUILD=$(call revision_build,$*)

# a revision's macros keep the start database's places, status and orientation
check-macros:
	@python3 scripts/check_macros.py $(BUILD)/start.def $(BUILD)/6_final.def

# the first macro of the revision's DEF is moved by one database unit
check-macros-selftest:
	@mkdir -p $(BUILD)/selftest
	@awk '!done && / fakeram_256x64 .*\+ (FIXED|PLACED) \( / { sub(/\( [0-9-]+ /, "( 1 "); done = 1 } { print }' \
	  $(BUILD)/6_final.def > $(BUILD)/selftest/macros_moved.def
	@! cmp -s $(BUILD)/6_final.def $(BUILD)/selftest/macros_moved.def || { echo "selftest: no macro was moved"; exit 1; }
	@if python3 scripts/check_macros.py $(BUILD)/start.def $(BUILD)/selftest/macros_moved.def; then \
	  echo "selftest: the check passed a moved macro"; exit 1; fi
	@echo "selftest: the check failed the moved macro, as it should"

model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)

FORCE:

# project checks beside sign-off: four-state reset, scan shift, SLVT share and synchronizer
# skew, each with a selftest that must see it fail
FOURSTATE_DIR := build/fourstate
FOURSTATE_NETLIST ?= $(NETLIST)
SCAN_DIR := build/scan
SCAN_STAGE ?= 3_place
SCAN_REPORT ?= $(BUILD)/reports/scan_chains.rpt
SLVT_DIR := build/slvt
SLVT_STAGE ?= 3_place
SKEW_DIR := build/sync_skew
GRANT_DIR := build/grant_sweep
# The fewest grants of any port in 8 cycles that check-grant-sweep requires: the specification's
# limit of 7 in the base. A revision that misses the limit sets its own stated figure here.
GRANT_SWEEP_FLOOR ?= 7
# check-grant-sweep-selftest changes the arbiter with the sed script GRANT_SWEEP_FAULT so that it
# misses the floor, and must see the check fail on it: in the base, entry 0 of the write path takes
# its bank before any read port in every cycle.
GRANT_SWEEP_FAULT ?= s/^      grant\[p\] = request\[p\];/      grant[p] = request[p] \& ~(wr_valid[0] \& port_banks[p][wr_bank[0]]);/

.PHONY: check-fourstate check-fourstate-netlist check-fourstate-selftest check-scan-shift \
  check-scan-shift-selftest check-slvt check-slvt-selftest check-sync-skew check-sync-skew-selftest \
  check-grant-sweep check-grant-sweep-selftest

check-fourstate:
	@scripts/fourstate.sh $(FOURSTATE_DIR)/rtl rtl $(RTL_FILES)

check-fourstate-netlist:
	@scripts/fourstate.sh $(FOURSTATE_DIR)/netlist netlist $(FOURSTATE_NETLIST)

# the request register of every read port loses its reset
check-fourstate-selftest:
	@mkdir -p $(FOURSTATE_DIR)/selftest/rtl
	@sed -e "/^\s*request_full <= 1'b0;/d" rtl/ptm_agu.sv > $(FOURSTATE_DIR)/selftest/rtl/ptm_agu.sv
	@! cmp -s rtl/ptm_agu.sv $(FOURSTATE_DIR)/selftest/rtl/ptm_agu.sv || { echo "selftest: no reset was removed"; exit 1; }
	@if scripts/fourstate.sh $(FOURSTATE_DIR)/selftest rtl \
	  $(subst rtl/ptm_agu.sv,$(FOURSTATE_DIR)/selftest/rtl/ptm_agu.sv,$(RTL_FILES)) > $(FOURSTATE_DIR)/selftest.log; then \
	  echo "selftest: the check passed RTL with a register left without reset"; exit 1; fi
	@grep -q "^fourstate: FAIL rd0_req_ready bit 0 is x" $(FOURSTATE_DIR)/selftest.log || \
	  { tail -n 20 $(FOURSTATE_DIR)/selftest.log; echo "selftest: no unknown rd0_req_ready reported"; exit 1; }
	@grep "^fourstate: FAIL" $(FOURSTATE_DIR)/selftest.log | head -n 12
	@echo "selftest: the check failed RTL with a register left without reset, as it should"

$(SCAN_DIR)/ptm_scan.v: FORCE
	@mkdir -p $(SCAN_DIR)
	@rm -f $@
	@SCAN_DATABASE=$(BUILD)/$(SCAN_STAGE).odb SCAN_NETLIST=$@ openroad -exit -no_init -threads 1 \
	  scripts/scan_shift_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1 || \
	  { tail -n 3 $(SCAN_DIR)/netlist.log; echo "scan shift: FAIL, no netlist from $(BUILD)/$(SCAN_STAGE).odb"; exit 1; }

check-scan-shift: $(SCAN_DIR)/ptm_scan.v
	@python3 scripts/scan_shift.py --netlist $< --report $(SCAN_REPORT) --dir $(SCAN_DIR)/run

# flops 100 to 199 of chain 3 are cut out into a loop by swapping two SI connections
check-scan-shift-selftest: $(SCAN_DIR)/ptm_scan.v
	@python3 scripts/scan_shift_damage.py $< $(SCAN_REPORT) 3 $(SCAN_DIR)/selftest_damaged.v
	@if python3 scripts/scan_shift.py --netlist $(SCAN_DIR)/selftest_damaged.v --report $(SCAN_REPORT) \
	  --dir $(SCAN_DIR)/selftest > $(SCAN_DIR)/selftest.log; then \
	  echo "selftest: the check passed a broken chain"; exit 1; fi
	@grep -q "^scan shift: FAIL chain 3 on clk" $(SCAN_DIR)/selftest.log || \
	  { tail -n 20 $(SCAN_DIR)/selftest.log; echo "selftest: the simulation did not fail chain 3"; exit 1; }
	@! grep "^scan shift: FAIL chain [0-24-8] " $(SCAN_DIR)/selftest.log || \
	  { echo "selftest: an intact chain failed"; exit 1; }
	@grep "^scan shift: FAIL" $(SCAN_DIR)/selftest.log
	@echo "selftest: the check failed the broken chain 3 and no other, as it should"

# counted on the placed database, or on the synthesized netlist before placement
check-slvt:
	@mkdir -p $(SLVT_DIR)
	@rm -f $(SLVT_DIR)/ptm.v
	@if [ -f $(BUILD)/$(SLVT_STAGE).odb ]; then \
	  SLVT_DATABASE=$(BUILD)/$(SLVT_STAGE).odb SLVT_NETLIST=$(SLVT_DIR)/ptm.v openroad -exit -no_init -threads 1 \
	    scripts/slvt_share.tcl > $(SLVT_DIR)/netlist.log 2>&1 || \
	    { tail -n 3 $(SLVT_DIR)/netlist.log; echo "slvt share: FAIL, no netlist from $(BUILD)/$(SLVT_STAGE).odb"; exit 1; }; \
	  echo "slvt share: counting $(BUILD)/$(SLVT_STAGE).odb"; \
	  python3 scripts/slvt_share.py $(SLVT_DIR)/ptm.v; \
	else \
	  echo "slvt share: no $(BUILD)/$(SLVT_STAGE).odb, counting $(NETLIST)"; \
	  python3 scripts/slvt_share.py $(NETLIST); \
	fi

check-slvt-selftest:
	@mkdir -p $(SLVT_DIR)
	@if python3 scripts/slvt_share.py tests/cases/slvt_40pct.v > $(SLVT_DIR)/selftest.log; then \
	  cat $(SLVT_DIR)/selftest.log; echo "selftest: the check passed 40% SLVT"; exit 1; fi
	@grep -q "^slvt share: FAIL 40.00% SLVT is above 32%" $(SLVT_DIR)/selftest.log || \
	  { cat $(SLVT_DIR)/selftest.log; echo "selftest: the check did not fail on the share"; exit 1; }
	@cat $(SLVT_DIR)/selftest.log
	@python3 scripts/slvt_share.py tests/cases/slvt_32pct.v
	@echo "selftest: the check failed 40% SLVT and passed 32%, as it should"

check-sync-skew:
	@scripts/sync_skew.sh $(SKEW_DIR)/rtl $(RTL_FILES)

# the first set after a core reset is marked fresh by config_want_sync alone
check-sync-skew-selftest:
	@mkdir -p $(SKEW_DIR)/selftest/rtl
	@sed -e 's/config_fresh <= need_fresh | config_want_sync;/config_fresh <= config_want_sync;/' \
	  rtl/ptm_ahb_regs.sv > $(SKEW_DIR)/selftest/rtl/ptm_ahb_regs.sv
	@! cmp -s rtl/ptm_ahb_regs.sv $(SKEW_DIR)/selftest/rtl/ptm_ahb_regs.sv || { echo "selftest: the marking was not changed"; exit 1; }
	@if scripts/sync_skew.sh $(SKEW_DIR)/selftest \
	  $(subst rtl/ptm_ahb_regs.sv,$(SKEW_DIR)/selftest/rtl/ptm_ahb_regs.sv,$(RTL_FILES)) > $(SKEW_DIR)/selftest.log; then \
	  echo "selftest: the check passed a register side that marks the first set from config_want_sync"; exit 1; fi
	@grep -q "^BENCH FAIL.* high [0-9]* cycles after the core reset's release, limit 24" $(SKEW_DIR)/selftest/want.log || \
	  { tail -n 20 $(SKEW_DIR)/selftest.log; echo "selftest: no late ready reported with config_want_sync delayed"; exit 1; }
	@grep -q "^sync skew: PASS alive" $(SKEW_DIR)/selftest.log || \
	  { tail -n 20 $(SKEW_DIR)/selftest.log; echo "selftest: the run with config_alive_sync delayed failed"; exit 1; }
	@grep "^sync skew:" $(SKEW_DIR)/selftest.log
	@echo "selftest: the check failed the late ready with config_want_sync delayed, as it should"

# the sustained four-port sweep with the input moved against the ports' passes (test grant_sweep)
check-grant-sweep:
	@GRANT_SWEEP_JOBS=$(THREADS) scripts/grant_sweep.sh $(GRANT_DIR)/rtl $(GRANT_SWEEP_FLOOR) $(RTL_FILES)

check-grant-sweep-selftest:
	@rm -rf $(GRANT_DIR)/selftest
	@mkdir -p $(GRANT_DIR)/selftest/rtl
	@sed -e '$(GRANT_SWEEP_FAULT)' rtl/ptm_arbiter.sv > $(GRANT_DIR)/selftest/rtl/ptm_arbiter.sv
	@! cmp -s rtl/ptm_arbiter.sv $(GRANT_DIR)/selftest/rtl/ptm_arbiter.sv || { echo "selftest: the arbiter was not changed"; exit 1; }
	@if GRANT_SWEEP_JOBS=$(THREADS) scripts/grant_sweep.sh $(GRANT_DIR)/selftest $(GRANT_SWEEP_FLOOR) \
	  $(subst rtl/ptm_arbiter.sv,$(GRANT_DIR)/selftest/rtl/ptm_arbiter.sv,$(RTL_FILES)) > $(GRANT_DIR)/selftest.log; then \
	  tail -n 5 $(GRANT_DIR)/selftest.log; echo "selftest: the check passed the arbiter with the fault"; exit 1; fi
	@grep -q "^grant sweep: FAIL held [0-9] stagger [0-9], [0-9] grants in 8 cycles, fewer than $(GRANT_SWEEP_FLOOR)$$" $(GRANT_DIR)/selftest.log || \
	  { tail -n 20 $(GRANT_DIR)/selftest.log; echo "selftest: the check failed, but not on the grant figure"; exit 1; }
	@grep "fewer than\|^grant sweep: fewest" $(GRANT_DIR)/selftest.log | head -n 6
	@echo "selftest: the check failed the arbiter with the fault on its grant figure, as it should"

# a revision's grant sweep on its patched RTL alone, in a copy of its own (build/REVISION_rtl), with
# the floor that the revision sets; GRANT_SWEEP_SELFTEST=1 runs the selftest too
.PHONY: $(addprefix grant-sweep-,$(REVISIONS))
$(addprefix grant-sweep-,$(REVISIONS)): grant-sweep-%:
	@eco/apply.sh $* build/$*_rtl > /dev/null
	@$(MAKE) --no-print-directory -C build/$*_rtl check-grant-sweep $(if $(GRANT_SWEEP_SELFTEST),check-grant-sweep-selftest) THREADS=$(THREADS)
