# ==============================================================================
# Makefile : build, check and sign off montijo_psp
# ==============================================================================

SHELL := /bin/bash
.DELETE_ON_ERROR:

include tools/tools.mk
include eco/eco.mk
include flow/flow.mk
include tests/checks.mk
include handoff/handoff.mk

SIGNOFF        = signoff
SIGNOFF_CONFIG = signoff/montijo_psp.toml
SIGNOFF_OUT    = build/signoff
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=

.PHONY: all test ci lock function early signoff release clean check-supply-current \
        supply-current-case eco-signoff

all: place

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

test: ci

ci: lock sim synth place check-floorplan check-memory-gates supply-current-case equiv-layout early \
    function
	@echo "ci: every stage passed"

lock:
	$(SIGNOFF) lock

# Lock, design description, bench runs, coverage and mutants, by the sign-off
# command; coverage is held from RTL freeze on
function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants \
	    -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/function

# Constraints and taps of the placed design, in every mode and corner
early: $(FLOW_RESULTS)/7_detail_place.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $< --out $(SIGNOFF_OUT)/early

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Every result from the committed files, then the sign-off command and the
# project's own checks on the routed layout
signoff: gds synth-ihp check-floorplan check-clocks check-memory-gates
	$(MAKE) checks CHECK_NETLIST=$(FLOW_RESULTS)/final.v
	$(MAKE) handoff
	$(MAKE) paths
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full
	$(MAKE) check-supply-current
	$(MAKE) eco-signoff

# The trial metal-only ECO on the routed layout, signed off as a variant of
# its own. It is a record of the stage and is not released.
ECO_SIGNOFF_CONFIG = signoff/montijo_psp_eco.toml

eco-signoff: eco-synth eco-metal
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/eco

# Average current density of every supply segment and via, from the currents
# that the sign-off's IR drop analysis writes
SUPPLY_CURRENTS = $(SIGNOFF_OUT)/full/ir/VPWR.current.csv $(SIGNOFF_OUT)/full/ir/VGND.current.csv

check-supply-current:
	@mkdir -p $(SIGNOFF_OUT)
	python3 signoff/check_supply_current.py $(FLOW_PLATFORM)/lef/sky130_fd_sc_hd.tlef \
	    $(SIGNOFF_OUT)/supply_current.txt $(SUPPLY_CURRENTS)

# The same check must fail on a via over its limit
supply-current-case:
	@mkdir -p $(SIGNOFF_OUT)
	! python3 signoff/check_supply_current.py $(FLOW_PLATFORM)/lef/sky130_fd_sc_hd.tlef \
	    $(SIGNOFF_OUT)/supply_current_case.txt tests/cases/supply_current_over_limit.csv \
	    > $(SIGNOFF_OUT)/supply_current_case.log
	grep -q "^FAIL supply current: 1 segments or vias over" $(SIGNOFF_OUT)/supply_current_case.log
	@echo "supply current check fails on tests/cases/supply_current_over_limit.csv, as it must"

# The release bars on the layout that make signoff built, where nothing may
# stay open
release:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/release

clean:
	rm -rf build/synth build/ihp build/flow build/sim build/signoff build/eco
