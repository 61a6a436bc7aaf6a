DESIGN := lopperblade
BUILD ?= build
DESIGN_JSON ?= design.json
LAG_CHANNELS ?= 6
THREADS ?= 8
SDC_FILES ?= constraints/func.sdc
CLOCK_PERIOD_PS ?= 976.5625

# A configuration other than the base (derivative/l8.mk) names its own build folders, its
# macro count, its detailed route's thread count and the stamp of its patched sources.
# Each default is the base's, so the base's stages read the same inputs as before.
RESULTS_NAME ?= $(DESIGN)
MACRO_COUNT ?= 12
ROUTE_THREADS ?= $(THREADS)
SOURCE_STAMP ?=
SOURCES_FILE ?= signoff/lopperblade.sources.toml

RESULTS := $(BUILD)/$(RESULTS_NAME)
B1_RESULTS := $(BUILD)/$(RESULTS_NAME)_b1
LOGS := $(RESULTS)/logs
REPORTS := $(RESULTS)/reports
STAMPS := $(RESULTS)/stamps

# PLATFORM
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
VT_FLAVORS := L R SL
MACROS := fakeram_256x128 fakeram7_256x256 fakeram7_256x32 fakeram7_128x64

# Low Vt comes first, so flops, ties and buffers are mapped to LVT.
CELL_GROUPS := AO INVBUF OA SEQ SIMPLE
CELL_LIBS_SS := $(foreach vt,$(VT_FLAVORS),$(foreach group,$(CELL_GROUPS),$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*)))
CELL_LIBS_TT := $(subst _SS_,_TT_,$(CELL_LIBS_SS))
CELL_LIBS_FF := $(subst _SS_,_FF_,$(CELL_LIBS_SS))
SEQ_LIB_SS := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
MACRO_LIBS := $(MACROS:%=$(LIB_DIR)/%.lib)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(VT_FLAVORS:%=$(LEF_DIR)/asap7sc7p5t_28_%_1x_220121a.lef)
MACRO_LEFS := $(MACROS:%=$(LEF_DIR)/%.lef)

# DFFHQx4 has no scan twin, so it stays out of the netlist.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

export DESIGN RESULTS REPORTS THREADS LAG_CHANNELS CLOCK_PERIOD_PS PLATFORM_DIR
export LIBERTY_FILES := $(CELL_LIBS_SS) $(MACRO_LIBS)
export LIBERTY_FILES_SS := $(LIBERTY_FILES)
export LIBERTY_FILES_TT := $(CELL_LIBS_TT) $(MACRO_LIBS)
export LIBERTY_FILES_FF := $(CELL_LIBS_FF) $(MACRO_LIBS)
export SEQ_LIB_SS TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE SDC_FILES
export TMPDIR := /tmp

# Clock tree and repair. CLOCK_TREE = trunk builds the H-tree, taps, gate copies and leaf
# buffers of flow/clock_trunk.tcl (runs/clock-tree-trials.rst, trial T3); stock keeps the
# builder's tree of runs 4 to 9. Each macro clock pin leads the mean register arrival by
# MACRO_CLOCK_LEAD ps, and hold is repaired to HOLD_MARGIN over the SDC's uncertainty.
# The frozen outline's row count (707 rows, die 59,963 um2); empty sizes the core from the
# netlist, as doc/physical.rst derives it.
export FLOORPLAN_ROWS ?= 707

export CLOCK_TREE ?= trunk
export MACRO_CLOCK_LEAD ?= 20
# Clock gate copies of at most this many registers each before the tree; 0 keeps the gates
# as synthesized.
export CLOCK_GATE_COPY_SINKS ?= 24
export HOLD_MARGIN ?= 10
# The ECO on the routed database mends hold to this margin, in ps, with extracted parasitics.
export ECO_HOLD_MARGIN ?= 4

# The flow lets the resizer buffer scan_en and repair its paths; sign-off holds it per mode,
# so the sign-off command runs without the variable (constraints/func.sdc reads it).
export SCAN_ENABLE_FREE := 1
SIGNOFF := env -u SCAN_ENABLE_FREE signoff

DESIGN_FIELD = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)")).get("$(1)") or []))'))
RTL_FILES := $(call DESIGN_FIELD,files)
RTL_INCLUDES := $(call DESIGN_FIELD,inc)
export RTL_FILES RTL_INCLUDES

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -exit
OPENROAD_SCRIPT = $(OPENROAD) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || { tail -n 20 $(LOGS)/$(1).log; exit 1; }

.DELETE_ON_ERROR:
.PHONY: synth floorplan pdn place cts grt route eco final route-picture power-sources spare-map signoff ci-flow ci picture congestion clean FORCE

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_floorplan.odb
pdn: $(RESULTS)/3_pdn.odb
place: $(RESULTS)/5_dpl.odb
cts: $(RESULTS)/6_cts.odb
grt: $(RESULTS)/7_grt.odb
route: $(RESULTS)/8_route.odb
eco: $(RESULTS)/8_eco.odb
final: $(RESULTS)/9_final.odb
ci-flow: $(RESULTS)/4_gpl.odb
picture: $(REPORTS)/5_dpl.png

# CONTENT STAMPS
# A stage reruns only when the hash of its inputs changes, never on file dates alone.
# The new hash goes to a file of the shell's own, so that the sign-off branches, which
# run side by side, can look at the same stamp without racing. The stamps are written
# under make -n too ('+'), so that a dry run lists only the stages whose inputs changed.
define stamp
	@+mkdir -p $(@D) $(LOGS) $(REPORTS)
	@+new=$@.new.$$$$; { sha256sum $(1) | sed 's| .*/| |'; echo '$(2)'; } > $$new \
	  && if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# SYNTHESIS
$(STAMPS)/synth.sha256: $(SOURCE_STAMP) FORCE
	$(call stamp,flow/synth.tcl flow/abc.script $(DESIGN_JSON) $(RTL_FILES),$(LAG_CHANNELS) $(CLOCK_PERIOD_PS) $(DONT_USE) $(LIBERTY_FILES))

# The netlist must hold the configuration's macros, or the flow stops here.
$(RESULTS)/1_synth.v: $(STAMPS)/synth.sha256
	$(YOSYS) -c flow/synth.tcl > $(LOGS)/synth.log 2>&1 || { tail -n 20 $(LOGS)/synth.log; exit 1; }
	python3 scripts/macro_count.py $@ $(MACRO_COUNT) $(MACROS)

# FLOORPLAN
FLOORPLAN_HOOKS := $(wildcard flow/scan_swap.tcl)

$(STAMPS)/floorplan.sha256: $(RESULTS)/1_synth.v FORCE
	$(call stamp,$< flow/platform.tcl flow/floorplan.tcl flow/macro_place.tcl flow/pin_place.tcl $(FLOORPLAN_HOOKS),$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(FLOORPLAN_ROWS))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha256
	$(call OPENROAD_SCRIPT,floorplan)

# POWER GRID
$(STAMPS)/pdn.sha256: $(RESULTS)/2_floorplan.odb FORCE
	$(call stamp,$< flow/platform.tcl flow/grid.tcl flow/pdn.tcl,)

$(RESULTS)/3_pdn.odb: $(STAMPS)/pdn.sha256
	$(call OPENROAD_SCRIPT,pdn)

# FEED POINTS
# The sign-off configuration's supply feed points are generated from the grid and committed.
power-sources: $(RESULTS)/3_pdn.odb scripts/power_sources.py
	openroad -python -exit scripts/power_sources.py $< $(SOURCES_FILE)

# GLOBAL PLACEMENT
PLACE_HOOKS := $(wildcard flow/spares.tcl flow/scan_stitch.tcl)

$(STAMPS)/global_place.sha256: $(RESULTS)/3_pdn.odb FORCE
	$(call stamp,$< flow/platform.tcl flow/checks.tcl flow/global_place.tcl $(PLACE_HOOKS) $(SDC_FILES),$(THREADS))

$(RESULTS)/4_gpl.odb: $(STAMPS)/global_place.sha256
	$(call OPENROAD_SCRIPT,global_place)

# DETAILED PLACEMENT
$(STAMPS)/detail_place.sha256: $(RESULTS)/4_gpl.odb FORCE
	$(call stamp,$< flow/platform.tcl flow/checks.tcl flow/detail_place.tcl $(SDC_FILES),$(THREADS))

$(RESULTS)/5_dpl.odb: $(STAMPS)/detail_place.sha256
	$(call OPENROAD_SCRIPT,detail_place)

# CLOCK TREES
$(STAMPS)/clock_tree.sha256: $(RESULTS)/5_dpl.odb FORCE
	$(call stamp,$< flow/platform.tcl flow/checks.tcl flow/corners.tcl flow/macro_clock.tcl flow/gate_clone.tcl flow/clock_balance.tcl flow/clock_trunk.tcl flow/scan_reorder.tcl flow/clock_tree.tcl $(RESULTS)/scan_chains.tsv $(SDC_FILES),$(THREADS) $(CLOCK_TREE) $(MACRO_CLOCK_LEAD) $(CLOCK_GATE_COPY_SINKS) $(HOLD_MARGIN) $(LIBERTY_FILES_TT) $(LIBERTY_FILES_FF))

$(RESULTS)/6_cts.odb $(RESULTS)/6_scan_chains.tsv &: $(STAMPS)/clock_tree.sha256
	$(call OPENROAD_SCRIPT,clock_tree)

# GLOBAL ROUTE AND REPAIR
$(STAMPS)/global_route.sha256: $(RESULTS)/6_cts.odb FORCE
	$(call stamp,$< flow/platform.tcl flow/checks.tcl flow/corners.tcl flow/global_route.tcl $(SDC_FILES),$(THREADS) $(HOLD_MARGIN) $(LIBERTY_FILES_TT) $(LIBERTY_FILES_FF))

$(RESULTS)/7_grt.odb: $(STAMPS)/global_route.sha256
	$(call OPENROAD_SCRIPT,global_route)

# DETAILED ROUTE
$(STAMPS)/detail_route.sha256: $(RESULTS)/7_grt.odb FORCE
	$(call stamp,$< $(RESULTS)/7_grt.guide flow/platform.tcl flow/detail_route.tcl,$(ROUTE_THREADS))

$(RESULTS)/8_route.odb: $(STAMPS)/detail_route.sha256
	THREADS=$(ROUTE_THREADS) $(call OPENROAD_SCRIPT,detail_route)

# ECO ON THE ROUTED DATABASE
# A timing session with extracted parasitics plans the slew and hold edits. The edit session
# reads the routed database afresh, draws the grid again under the current rules and makes
# the edits, and only the nets that reach new cells are routed again, with every other
# wire held (flow/eco_route.tcl).
$(STAMPS)/eco_plan.sha256: $(RESULTS)/8_route.odb FORCE
	$(call stamp,$< flow/platform.tcl flow/checks.tcl flow/corners.tcl flow/extract.tcl flow/net_names.tcl flow/eco_apply.tcl flow/eco_plan.tcl $(SDC_FILES),$(THREADS) $(ECO_HOLD_MARGIN) $(LIBERTY_FILES_TT) $(LIBERTY_FILES_FF))

$(RESULTS)/8_eco_plan.tcl: $(STAMPS)/eco_plan.sha256
	$(call OPENROAD_SCRIPT,eco_plan)

$(STAMPS)/eco.sha256: $(RESULTS)/8_route.odb $(RESULTS)/8_eco_plan.tcl FORCE
	$(call stamp,$< $(RESULTS)/8_eco_plan.tcl flow/platform.tcl flow/corners.tcl flow/net_names.tcl flow/eco_apply.tcl flow/grid.tcl flow/eco.tcl,$(THREADS))

$(RESULTS)/8_eco_edit.odb $(RESULTS)/8_eco_nets.txt $(RESULTS)/8_eco.guide &: $(STAMPS)/eco.sha256
	$(call OPENROAD_SCRIPT,eco)

# V1 shapes drawn inside the standard cells, read from the kit's cell layouts, for the
# ECO route's V1 guard.
CELL_V1 := $(RESULTS)/cell_v1.txt

$(CELL_V1): flow/cell_v1.py
	@mkdir -p $(@D)
	klayout -zz -rd gds_files="$(CELL_GDS)" -rd table=$@ -r flow/cell_v1.py

$(STAMPS)/eco_route.sha256: $(RESULTS)/8_eco_edit.odb $(RESULTS)/8_eco_nets.txt $(RESULTS)/8_eco.guide $(CELL_V1) FORCE
	$(call stamp,$(RESULTS)/8_eco_edit.odb $(RESULTS)/8_eco_nets.txt $(RESULTS)/8_eco.guide $(CELL_V1) flow/platform.tcl flow/eco_route.tcl flow/eco_splice.py,$(THREADS))

$(RESULTS)/8_eco.odb: $(STAMPS)/eco_route.sha256
	ECO_INPUT=$(RESULTS)/8_eco_edit.odb ECO_NETS=$(RESULTS)/8_eco_nets.txt ECO_GUIDES=$(RESULTS)/8_eco.guide \
	  ECO_CELL_V1=$(CELL_V1) ECO_OUTPUT=$@ $(call OPENROAD_SCRIPT,eco_route)

# SPARE PIN STUBS
# Every free spare output takes a V1 and a short M2 stub on a one-pin net of its own. The
# tie pins of the clusters that the stepping's edit takes get stubs that are legal as
# separate nets, and their tie nets are routed again from those stubs with every other
# wire held. The stepping then connects these pins on M2 and above only (flow/stub_flow.sh).
$(STAMPS)/prewire.sha256: $(RESULTS)/8_eco.odb $(CELL_V1) $(B1_RESULTS)/1_synth.v FORCE
	$(call stamp,$< $(CELL_V1) $(B1_RESULTS)/1_synth.v flow/stub_flow.sh flow/eco_b1.tcl flow/prewire.py flow/stub_shapes.py flow/stub_route.py flow/stub_route.tcl flow/eco_splice.py,$(THREADS))

$(RESULTS)/8_prewired.odb: $(STAMPS)/prewire.sha256
	flow/stub_flow.sh prewire $(RESULTS)/8_eco.odb $@ $(CELL_V1) $(B1_RESULTS)/1_synth.v $(RESULTS)/8_prewire \
	  > $(LOGS)/prewire.log 2>&1 || { tail -n 20 $(LOGS)/prewire.log; exit 1; }

# FILL, FINAL DATABASE, DEF AND NETLIST
$(STAMPS)/final.sha256: $(RESULTS)/8_prewired.odb FORCE
	$(call stamp,$< flow/platform.tcl flow/checks.tcl flow/corners.tcl flow/extract.tcl flow/net_names.tcl flow/final.tcl flow/fill_write.tcl $(SDC_FILES),$(THREADS))

$(RESULTS)/9_final.odb $(RESULTS)/9_final.def $(RESULTS)/9_final.v &: $(STAMPS)/final.sha256
	$(call OPENROAD_SCRIPT,final)

# CONGESTION ESTIMATE
congestion: $(REPORTS)/congestion_summary.txt

$(REPORTS)/congestion_summary.txt: $(RESULTS)/5_dpl.odb flow/congestion.tcl
	$(call OPENROAD_SCRIPT,congestion)

# GDS
# The kit has no layout for the fakeram macros, so they stay empty cells in the GDS.
CELL_GDS := $(VT_FLAVORS:%=$(PLATFORM_DIR)/gds/asap7sc7p5t_28_%_220121a.gds)

.PHONY: gds
gds: $(RESULTS)/9_final.gds

$(RESULTS)/9_final.gds: $(RESULTS)/9_final.def flow/stream_gds.py
	@mkdir -p $(LOGS)
	klayout -zz -rd def_file=$< -rd gds_file=$@ -rd top=$(DESIGN) -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds_files="$(CELL_GDS)" -rd black_boxes="$(MACROS)" \
	  -r flow/stream_gds.py > $(LOGS)/stream_gds.log 2>&1 || { tail -n 20 $(LOGS)/stream_gds.log; exit 1; }

# HAND-OFF VIEWS
# One OpenROAD session writes the abstract and the netlist, one the parasitics, and one
# each corner's timing model. VIEW_RESULTS names the revision: the base by default, B1
# through b1-views.
VIEW_RESULTS ?= $(RESULTS)
VIEWS := $(VIEW_RESULTS)/views
VIEW_LOGS := $(VIEW_RESULTS)/logs
VIEW_REPORTS := $(VIEW_RESULTS)/reports
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_SDC_FILES := $(VIEW_MODES:%=$(VIEWS)/%.sdc)
VIEW_LOG = $(VIEW_LOGS)/views_$(1)$(if $(2),_$(2)).log
VIEW_SESSION = RESULTS=$(VIEW_RESULTS) REPORTS=$(VIEW_REPORTS) VIEW=$(1) CORNER=$(2) CORNERS="$(VIEW_CORNERS)" \
  $(OPENROAD) flow/views.tcl > $(VIEW_LOG) 2>&1 || { tail -n 20 $(VIEW_LOG); exit 1; }

.PHONY: views
views: $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v $(VIEW_SDC_FILES) \
  $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.spef) $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.lib)

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v &: $(VIEW_RESULTS)/9_final.odb flow/views.tcl
	@mkdir -p $(VIEWS) $(VIEW_LOGS)
	$(call VIEW_SESSION,abstract)

$(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN)_%.spef) &: $(VIEW_RESULTS)/9_final.odb flow/views.tcl
	@mkdir -p $(VIEWS) $(VIEW_LOGS)
	$(call VIEW_SESSION,parasitics)

$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN)_%.spef $(VIEW_RESULTS)/9_final.odb flow/views.tcl $(SDC_FILES)
	$(call VIEW_SESSION,timing,$*)

# Each mode's SDC is written resolved from a timing session, so that it sources nothing.
$(VIEWS)/%.sdc: $(VIEWS)/$(DESIGN)_ss.spef $(VIEW_RESULTS)/9_final.odb flow/views.tcl flow/endpoints.tcl constraints/%.sdc constraints/crossings.sdc
	MODE=$* $(call VIEW_SESSION,constraints,$*)

# READ-BACK OF THE VIEWS
TOP_WORK := $(VIEW_RESULTS)/top

.PHONY: views-check
views-check: views
	@mkdir -p $(TOP_WORK) $(VIEW_LOGS)
	@failed=0; \
	for mode in $(VIEW_MODES); do \
	  VIEWS=$(VIEWS) TOP_WORK=$(TOP_WORK) MODE=$$mode SDC=$(VIEWS)/$$mode.sdc ENDPOINTS=$(VIEW_REPORTS)/views_$${mode}_endpoints.txt \
	    COMMITTED=$(VIEW_REPORTS)/views_$${mode}_committed_endpoints.txt sta -no_init -exit tests/top/sdc_alone.tcl > $(VIEW_LOGS)/sdc_alone_$$mode.log 2>&1 || failed=1; \
	  grep -E '^(Warning: There|FAIL|SDC ALONE|(func|shift):)' $(VIEW_LOGS)/sdc_alone_$$mode.log; \
	done; \
	VIEWS=$(VIEWS) TOP_WORK=$(TOP_WORK) $(OPENROAD) tests/top/floorplan.tcl > $(VIEW_LOGS)/top_floorplan.log 2>&1 || failed=1; \
	grep -E '^(block|signal pins|detailed route|FAIL|TOP)' $(VIEW_LOGS)/top_floorplan.log; \
	for corner in $(VIEW_CORNERS); do \
	  VIEWS=$(VIEWS) CORNER=$$corner sta -no_init -exit tests/top/timing.tcl > $(VIEW_LOGS)/top_timing_$$corner.log 2>&1 || failed=1; \
	  grep -E '^(insertion|setup|hold|FAIL|TOP)' $(VIEW_LOGS)/top_timing_$$corner.log; \
	done; \
	if [ $$failed -eq 0 ]; then echo PASS; else echo FAIL; fi; \
	exit $$failed

# FOUR-STATE RESET CHECK
# four-state simulates the revision's final netlist with the kit's cell models. four-state-rtl
# runs the same harness on the RTL, or on the patched copy that FOUR_STATE_RTL names, and
# is no sign-off check.
FOUR_STATE_NETLIST ?= $(RESULTS)/9_final.v
FOUR_STATE_RTL ?=

.PHONY: four-state four-state-rtl

four-state:
	python3 scripts/four_state.py --netlist $(FOUR_STATE_NETLIST) --work $(RESULTS)/four_state

four-state-rtl:
	python3 scripts/four_state.py $(if $(FOUR_STATE_RTL),--rtl $(FOUR_STATE_RTL))

# CLOCK TREE MEASUREMENT
# One session for each mode and corner, since one session with several corners mixes their
# latencies. A run that stops before its verdict line fails.
DATABASE ?= $(RESULTS)/9_final.odb
CLOCK_CHECK_MODES ?= func shift
CLOCK_CHECK_CORNERS ?= ss tt ff
CLOCK_CHECK_TIMEOUT ?= 1800

.PHONY: clock-check

clock-check:
	@mkdir -p $(REPORTS)/clock_check
	@failed=0; \
	for mode in $(CLOCK_CHECK_MODES); do \
	  for corner in $(CLOCK_CHECK_CORNERS); do \
	    log=$(REPORTS)/clock_check/$${mode}_$${corner}.log; \
	    DATABASE=$(DATABASE) MODE=$$mode CORNER=$$corner timeout $(CLOCK_CHECK_TIMEOUT) \
	      $(OPENROAD) scripts/clock_tree_check.tcl > $$log 2>&1; \
	    status=$$?; \
	    grep -E '^(clock|macro|parasitics|FAIL)' $$log; \
	    if [ $$status -ne 0 ] || [ "$$(tail -n 1 $$log)" != PASS ]; then \
	      echo "FAIL $$mode $$corner: exit $$status, see $$log"; failed=1; \
	    fi; \
	  done; \
	done; \
	if [ $$failed -eq 0 ]; then echo PASS; else echo FAIL; fi; \
	exit $$failed

# SCAN SHIFT SIMULATION
SCAN_NETLIST ?= $(RESULTS)/9_final.v
SCAN_CHAINS ?= $(RESULTS)/6_scan_chains.tsv

.PHONY: scan-shift

scan-shift:
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --work $(RESULTS)/scan_shift

# CONTINUOUS INTEGRATION
# The bench, its mutants and the lock first, then the eight-channel derivative's lock,
# design and bench; then the flows of both configurations through global placement, side
# by side, with their own checks, the early sign-off run on each placed database, and the
# floorplan and scan targets of each (the derivative's held to its derived outline).
SIGNOFF_CONFIG ?= signoff/lopperblade.toml

ci:
	python3 tests/model/test_model.py
	tests/formal/run.sh $(BUILD)/formal/accept_flag
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_function
	$(MAKE) l8-source
	$(SIGNOFF) run $(L8_CONFIG) -D build=$(BUILD) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci_l8_function
	$(MAKE) -j 2 ci-flow l8-ci-flow
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(RESULTS)/4_gpl.odb -j $(THREADS) --out $(BUILD)/signoff/ci_early
	$(SIGNOFF) run $(L8_CONFIG) -D build=$(BUILD) --early $(L8_RESULTS)/4_gpl.odb -j $(THREADS) --out $(BUILD)/signoff/ci_l8_early
	openroad -python -exit scripts/check_floorplan.py $(RESULTS)/4_gpl.odb
	openroad -python -exit scripts/check_floorplan.py $(L8_RESULTS)/4_gpl.odb --macros 14 --die $(L8_DIE)

# SPARE-CELL MAP
# doc/spare_cells.csv is generated from the final database and committed.
spare-map: $(RESULTS)/9_final.odb scripts/spare_map.py
	openroad -python -exit scripts/spare_map.py $< doc/spare_cells.csv

# SIGN-OFF
# Every stage to GDS, the sign-off command in both modes at every corner, then the
# project's own checks on the final database. Each check runs even when an earlier one
# fails, and the target fails if any did.
# FULL SIGN-OFF OF BOTH REVISIONS
# Once the base's final database and GDS stand, three branches run side by side, each
# with its own output: the base's signoff run; the project checks and hand-off views of
# the base; and B1 (its edit, four-state check, signoff run, XOR through M1 and views).
# make prints each branch's output when it ends, and the target fails if one failed.
SIGNOFF_JOBS ?= 4
SIGNOFF_BRANCHES := signoff-base signoff-checks signoff-b1

.PHONY: $(SIGNOFF_BRANCHES)
signoff:
	$(MAKE) final gds
	@mkdir -p $(BUILD)/signoff
	@rm -f $(BUILD)/signoff/failed_branches
	@$(MAKE) -k -j 3 --output-sync=target $(SIGNOFF_BRANCHES); status=$$?; \
	if [ $$status -ne 0 ] || [ -s $(BUILD)/signoff/failed_branches ]; then \
	  echo "SIGNOFF BRANCHES FAILED: $$(cat $(BUILD)/signoff/failed_branches 2>/dev/null | tr '\n' ' ')(make exit $$status)"; \
	  exit 1; \
	fi; \
	echo "SIGNOFF BRANCHES PASSED: $(SIGNOFF_BRANCHES)"

signoff-base:
	@$(SIGNOFF) run $(SIGNOFF_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/full \
	  || { echo "FAIL signoff run $(SIGNOFF_CONFIG)"; echo $@ >> $(BUILD)/signoff/failed_branches; exit 1; }

signoff-checks:
	@failed=0; \
	for check in clock-check scan-shift four-state; do \
	  $(MAKE) $$check || { echo "FAIL make $$check"; failed=1; }; \
	done; \
	openroad -python -exit scripts/check_floorplan.py $(RESULTS)/9_final.odb || { echo "FAIL check_floorplan"; failed=1; }; \
	$(MAKE) views-check || { echo "FAIL make views-check"; failed=1; }; \
	if [ $$failed -ne 0 ]; then echo $@ >> $(BUILD)/signoff/failed_branches; fi; \
	exit $$failed

signoff-b1:
	@failed=0; \
	for check in b1-layout b1-four-state; do \
	  $(MAKE) $$check || { echo "FAIL make $$check"; failed=1; }; \
	done; \
	$(SIGNOFF) run $(B1_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/b1 \
	  || { echo "FAIL signoff run $(B1_CONFIG)"; failed=1; }; \
	for check in b1-xor b1-views; do \
	  $(MAKE) $$check || { echo "FAIL make $$check"; failed=1; }; \
	done; \
	if [ $$failed -ne 0 ]; then echo $@ >> $(BUILD)/signoff/failed_branches; fi; \
	exit $$failed

# PICTURES
$(REPORTS)/5_dpl.png: $(RESULTS)/5_dpl.odb flow/picture.py
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" DEF_FILE=$(RESULTS)/5_dpl.def PNG_FILE=$@ \
	  klayout -zz -r flow/picture.py > $(LOGS)/picture.log 2>&1

route-picture: $(REPORTS)/9_final.png

$(REPORTS)/9_final.png: $(RESULTS)/9_final.def flow/picture.py
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" DEF_FILE=$< PNG_FILE=$@ PICTURE=routing \
	  klayout -zz -r flow/picture.py > $(LOGS)/route_picture.log 2>&1

clean:
	rm -rf $(RESULTS)
include eco/b1.mk
include derivative/l8.mk

# B1 XOR THROUGH M1
.PHONY: b1-xor
b1-xor: $(RESULTS)/9_final.gds $(B1_RESULTS)/9_final.gds scripts/xor_front.py
	python3 scripts/xor_front.py $(RESULTS)/9_final.gds $(B1_RESULTS)/9_final.gds $(DESIGN)
