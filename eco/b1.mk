# B1 STEPPING
# The frozen RTL, model, case generator and testbench are copied and eco/b1.patch is
# applied to the copy, so the base still builds from the sources as they stand.
# eco/lopperblade_b1.json names the copy under build/, so B1 targets need BUILD=build.
# A derivative (derivative/l8.mk) patches its own copy instead: B1_ORIGIN names the copy
# that B1's patch is applied on, and B1_BUILD the folder of the result.
B1_BUILD ?= $(BUILD)/b1
B1_ORIGIN ?= .
B1_ORIGIN_STAMP ?=
B1_SOURCE := $(B1_BUILD)/src
B1_STAMP := $(B1_BUILD)/patch.stamp
B1_CONFIG := signoff/lopperblade_b1.toml
B1_COPIED := $(wildcard $(B1_ORIGIN)/rtl/*.sv $(B1_ORIGIN)/model/*.py $(B1_ORIGIN)/tb/*.sv $(B1_ORIGIN)/tb/models/*.sv)
B1_RTL_FILES := $(patsubst %,$(B1_SOURCE)/%,$(patsubst $(B1_ORIGIN)/%,%,$(RTL_FILES)))

.PHONY: b1-source b1-synth b1-cases b1-function b1-four-state

# PATCHED COPY
b1-source: $(B1_STAMP)

$(B1_STAMP): eco/b1.patch $(B1_COPIED) $(B1_ORIGIN_STAMP)
	rm -rf $(B1_SOURCE)
	mkdir -p $(B1_SOURCE)
	cp -r $(B1_ORIGIN)/rtl $(B1_ORIGIN)/model $(B1_ORIGIN)/tb $(B1_SOURCE)/
	patch -p1 -s -d $(B1_SOURCE) < eco/b1.patch
	touch $@

# SYNTHESIS
# flow/synth.tcl runs unchanged on the patched files.
b1-synth: $(B1_RESULTS)/1_synth.v

$(B1_RESULTS)/1_synth.v: $(B1_STAMP) flow/synth.tcl flow/abc.script $(DESIGN_JSON)
	@mkdir -p $(B1_RESULTS)/logs $(B1_RESULTS)/reports
	RESULTS=$(B1_RESULTS) REPORTS=$(B1_RESULTS)/reports RTL_FILES="$(B1_RTL_FILES)" \
	  $(YOSYS) -c flow/synth.tcl > $(B1_RESULTS)/logs/synth.log 2>&1 \
	  || { tail -n 20 $(B1_RESULTS)/logs/synth.log; exit 1; }

# TESTBENCH CASES
# tests/cases_b1 is written by the patched generator and committed.
b1-cases: $(B1_STAMP)
	python3 $(B1_SOURCE)/model/make_cases.py --lag-channels $(LAG_CHANNELS) --output tests/cases_b1

# FUNCTION SIGN-OFF
b1-function: $(B1_STAMP)
	$(SIGNOFF) run $(B1_CONFIG) -D build=$(BUILD) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(BUILD)/signoff/b1_function

# FOUR-STATE RESET CHECK
# The base's harness on B1's final netlist.
b1-four-state:
	python3 scripts/four_state.py --netlist $(B1_RESULTS)/9_final.v --work $(B1_RESULTS)/four_state

# LAYOUT EDIT
# The spare cells of the base's final database are connected by flow/eco_b1.tcl, and only
# the nets whose pins changed are routed again, from the base's V1 places as M2 pins, with
# every other wire held and compared with the base (flow/b1_route.sh, flow/stub_b1.py).
B1_LAYOUT_ENV := RESULTS=$(B1_RESULTS) REPORTS=$(B1_RESULTS)/reports ECO_BASE=$(RESULTS)/9_final.odb \
  ECO_INPUT=$(B1_RESULTS)/8_eco_edit.odb ECO_NETS=$(B1_RESULTS)/8_eco_nets.txt B1_NETLIST=$(B1_RESULTS)/1_synth.v \
  ECO_CELL_V1=$(CELL_V1)
B1_SCRIPT = $(B1_LAYOUT_ENV) $(OPENROAD) flow/$(1).tcl > $(B1_RESULTS)/logs/$(1).log 2>&1 \
  || { tail -n 20 $(B1_RESULTS)/logs/$(1).log; exit 1; }

.PHONY: b1-layout b1-layout-check

b1-layout: $(B1_RESULTS)/9_final.odb $(B1_RESULTS)/9_final.def $(B1_RESULTS)/9_final.v $(B1_RESULTS)/9_final.gds

$(B1_RESULTS)/8_eco_edit.odb $(B1_RESULTS)/8_eco_nets.txt &: $(RESULTS)/9_final.odb $(B1_RESULTS)/1_synth.v flow/eco_b1.tcl
	@mkdir -p $(B1_RESULTS)/logs $(B1_RESULTS)/reports
	$(call B1_SCRIPT,eco_b1)

$(B1_RESULTS)/8_eco.odb: $(B1_RESULTS)/8_eco_edit.odb $(B1_RESULTS)/8_eco_nets.txt $(RESULTS)/9_final.odb $(CELL_V1) \
  $(RESULTS)/8_prewired.odb \
  flow/b1_route.sh flow/stub_b1.py flow/stub_shapes.py flow/stub_route.py flow/stub_route.tcl flow/eco_splice.py
	flow/b1_route.sh $(RESULTS)/9_final.odb $(B1_RESULTS)/8_eco_edit.odb $(B1_RESULTS)/8_eco_nets.txt \
	  $(CELL_V1) $@ $(B1_RESULTS)/8_eco_stub $(RESULTS)/8_prewire/pins.json > $(B1_RESULTS)/logs/eco_route.log 2>&1 \
	  || { tail -n 20 $(B1_RESULTS)/logs/eco_route.log; exit 1; }

$(B1_RESULTS)/9_final.odb $(B1_RESULTS)/9_final.def $(B1_RESULTS)/9_final.v &: $(B1_RESULTS)/8_eco.odb \
  flow/eco_b1_final.tcl flow/fill_write.tcl flow/platform.tcl flow/checks.tcl
	$(call B1_SCRIPT,eco_b1_final)

$(B1_RESULTS)/9_final.gds: $(B1_RESULTS)/9_final.def flow/stream_gds.py
	klayout -zz -rd def_file=$< -rd gds_file=$@ -rd top=$(DESIGN) -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds_files="$(CELL_GDS)" -rd black_boxes="$(MACROS)" \
	  -r flow/stream_gds.py > $(B1_RESULTS)/logs/stream_gds.log 2>&1 || { tail -n 20 $(B1_RESULTS)/logs/stream_gds.log; exit 1; }

# LAYOUT SIGN-OFF
# Equivalence with the B1 netlist, the [frozen] table and its goals, and LVS of the GDS.
b1-layout-check: b1-layout
	$(SIGNOFF) run $(B1_CONFIG) -D build=$(BUILD) --only equiv,frozen,goals,lvs -j $(THREADS) \
	  --out $(BUILD)/signoff/b1_layout

# HAND-OFF VIEWS
# The base's view rules, pointed at the B1 results, with the same read-back.
.PHONY: b1-views
b1-views: b1-layout
	$(MAKE) views-check VIEW_RESULTS=$(B1_RESULTS)

# SPARE-CELL MAP
# doc/spare_cells_b1.csv is generated from the B1 final database and committed. A spare
# counts as used where any of its pins is on another net than in the base.
.PHONY: b1-spare-map
b1-spare-map: $(B1_RESULTS)/9_final.odb $(RESULTS)/9_final.odb scripts/spare_map.py
	openroad -python -exit scripts/spare_map.py $< doc/spare_cells_b1.csv --base $(RESULTS)/9_final.odb
