# EIGHT-CHANNEL DERIVATIVE
# lopperblade-l8 restores the planned lag range: LAG_CHANNELS = 8, 14 macros. The base's RTL
# is copied to build/l8/src and derivative/l8.patch sets the top's default to 8 in the
# copy; derivative/lopperblade_l8.json names the copy, and synthesis gets LAG_CHANNELS = 8.
# Every stage runs through the base's rules in a make of its own, with the derivative's
# build folders (build/lopperblade_l8/, and build/lopperblade_l8_b1/ for the B1 netlist
# that its prewire reads), so no derivative target writes the base's or B1's folders.
# The copy's path is named in the design JSON, so derivative targets need BUILD=build.
L8_BUILD := $(BUILD)/l8
L8_SOURCE := $(L8_BUILD)/src
L8_STAMP := $(L8_BUILD)/patch.stamp
L8_COPIED := $(wildcard rtl/*.sv model/*.py tb/*.sv tb/models/*.sv)
L8_RESULTS := $(BUILD)/lopperblade_l8
L8_CONFIG := signoff/lopperblade_l8.toml

# Detailed route's thread count, pinned. At 8 threads run L8-1's router peaked at 41.5 GB
# resident (VmHWM, scripts/route_memory.py) in its first iterations, leaving at least 5.1 GB
# of the 47.2 GB machine available (runs/l8-1.rst). A trial of run L8-2's route at 6 threads
# held 24.8 GB at about 12% of the first iteration, where the base's router of run 10 at 8
# threads held 14.0 GB at 10%: the memory grows with the work done more than with threads,
# so 10 threads are taken to shorten the route (runs/l8-2.rst). Every other stage
# runs at THREADS, as the base's do, and must be given the same THREADS throughout (8).
L8_ROUTE_THREADS := 10

# The outline derived in doc/physical.rst (754 rows, die 330.048 x 206.280 um).
L8_ROWS := 754

L8_VARS := RESULTS_NAME=lopperblade_l8 DESIGN_JSON=derivative/lopperblade_l8.json LAG_CHANNELS=8 MACRO_COUNT=14 \
  ROUTE_THREADS=$(L8_ROUTE_THREADS) SOURCE_STAMP=$(L8_STAMP) SIGNOFF_CONFIG=$(L8_CONFIG) \
  SOURCES_FILE=signoff/lopperblade_l8.sources.toml B1_BUILD=$(BUILD)/l8_b1 B1_ORIGIN=$(L8_SOURCE) \
  B1_ORIGIN_STAMP=$(L8_STAMP) FLOORPLAN_ROWS=$(L8_ROWS)
L8_MAKE := $(MAKE) --no-print-directory $(L8_VARS)

.PHONY: l8-source l8-cases l8-function l8-signoff l8-ci

# PATCHED COPY
l8-source: $(L8_STAMP)

$(L8_STAMP): derivative/l8.patch $(L8_COPIED)
	rm -rf $(L8_SOURCE)
	mkdir -p $(L8_SOURCE)
	cp -r rtl model tb $(L8_SOURCE)/
	patch -p1 -s -d $(L8_SOURCE) < derivative/l8.patch
	touch $@

# TESTBENCH CASES
# tests/cases_l8 is written by the model's case generator at eight channels and committed.
l8-cases:
	python3 model/make_cases.py --lag-channels 8 --output tests/cases_l8

# FUNCTION SIGN-OFF
l8-function: $(L8_STAMP)
	$(SIGNOFF) run $(L8_CONFIG) -D build=$(BUILD) --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(BUILD)/signoff/l8_function

# ANY STAGE OR CHECK OF THE FLOW
# make l8-synth, l8-place, l8-grt, l8-route, l8-final, l8-clock-check, ... run the base's
# target of that name on the derivative.
l8-%: $(L8_STAMP) FORCE
	$(L8_MAKE) $*

# DERIVED OUTLINE
# The die as derived in doc/physical.rst (section on the eight-channel derivative), width
# and height in um; scripts/check_floorplan.py holds the derivative's databases to it.
L8_DIE := 330.048 206.280

# FIRST FULL PASS
# Every stage to GDS (the routed database's ECO and the prewire from the derivative's own
# B1 netlist included), the sign-off command on signoff/lopperblade_l8.toml, then the
# project's clock, scan shift, four-state and floorplan checks on the final database.
# Each check runs even when an earlier one fails, and the target fails if any did.
l8-signoff: $(L8_STAMP)
	$(L8_MAKE) final gds
	@mkdir -p $(BUILD)/signoff
	@failed=0; \
	$(SIGNOFF) run $(L8_CONFIG) -D build=$(BUILD) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/l8 \
	  || { echo "FAIL signoff run $(L8_CONFIG)"; failed=1; }; \
	for check in clock-check scan-shift four-state; do \
	  $(L8_MAKE) $$check || { echo "FAIL make l8-$$check"; failed=1; }; \
	done; \
	openroad -python -exit scripts/check_floorplan.py $(L8_RESULTS)/9_final.odb --macros 14 --die $(L8_DIE) \
	  || { echo "FAIL check_floorplan"; failed=1; }; \
	if [ $$failed -ne 0 ]; then echo "L8 SIGNOFF CHECKS FAILED"; exit 1; fi; \
	echo "L8 SIGNOFF CHECKS PASSED"
