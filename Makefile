# ==============================================================================
# Makefile : build, check and sign off montijo_psp
# ==============================================================================

SHELL := /bin/bash
.DELETE_ON_ERROR:

# Speed grades of the pixel clock. The layout is closed at 90 MHz, and the
# constraints take that period unless PIX_CLK_PERIOD names another.
GRADE_90_PERIOD = 11.111
LAYOUT_PERIOD   = $(GRADE_90_PERIOD)

include tools/tools.mk
include eco/eco.mk
include flow/flow.mk
include tests/checks.mk
include handoff/handoff.mk

SIGNOFF        = signoff
SIGNOFF_CONFIG = signoff/montijo_psp.toml
SIGNOFF_90     = signoff/montijo_psp_90.toml
SIGNOFF_OUT    = build/signoff
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=

.PHONY: all test ci lock function early signoff release clean check-supply-current \
        supply-current-case eco-signoff signoff-90 grade-90 rank-positions signoff-status \
        listed-check-cases

all: place

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

test: ci

ci: lock sim event-sweep-short event-faults synth place check-floorplan check-sram-reads check-memory-gates supply-current-case equiv-layout early \
    scan-ports listed-check-cases function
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
# project's own checks on the routed layout, at both speed grades of the
# one layout: 80 MHz (the block's configuration) and 90 MHz (the layout's own).
# A check of the project's own whose miss stands in signoff/pending is run
# and its failure printed as the listed miss, and the run goes on; the last
# lines say that the design is not signed off while such a row stands.
signoff: gds synth-ihp check-floorplan check-sram-reads check-clocks check-memory-gates
	$(MAKE) checks CHECK_NETLIST=$(FLOW_RESULTS)/final.v
	$(MAKE) handoff
	$(MAKE) check-sram-edges
	$(MAKE) listed-sram-extracted
	$(MAKE) paths
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full
	$(MAKE) signoff-90
	$(MAKE) check-supply-current
	$(MAKE) eco-signoff
	$(MAKE) signoff-status

# The rows of the project's own in signoff/pending; while one stands, the
# design is not signed off, whatever the sign-off command's verdicts
signoff-status:
	@signoff/listed_check.sh status signoff/pending montijo_psp

# The listed check must fail on a failing check that the pending list does
# not name, on one that passes while its row stands and on one that stops
# short of its verdicts, and print a listed miss where the row stands
LISTED_CASE = signoff/listed_check.sh run tests/cases/listed_check.pending
LISTED_LOG  = $(SIGNOFF_OUT)/listed_check_case.log

listed-check-cases: signoff/listed_check.sh tests/cases/listed_check.pending
	@mkdir -p $(SIGNOFF_OUT)
	$(LISTED_CASE) case-listed-miss "case" 2 $(LISTED_LOG) -- \
	    sh -c 'echo "FAIL case: one"; echo "FAIL case: two"; exit 1' | tee $(LISTED_LOG).out
	grep -q "^LISTED MISS case-listed-miss: 2 of 2 verdicts fail" $(LISTED_LOG).out
	! $(LISTED_CASE) case-unlisted "case" 2 $(LISTED_LOG) -- \
	    sh -c 'echo "FAIL case: one"; echo "FAIL case: two"; exit 1'
	! $(LISTED_CASE) case-listed-miss "case" 2 $(LISTED_LOG) -- \
	    sh -c 'echo "PASS case: one"; echo "PASS case: two"'
	! $(LISTED_CASE) case-listed-miss "case" 2 $(LISTED_LOG) -- \
	    sh -c 'echo "FAIL case: one"; exit 1'
	@echo "listed check: fails on an unlisted failure, a listed pass and a missing verdict, as it must"

# The 90 MHz grade: the design description at that period, then the whole
# sign-off of the same layout
GRADE_90_DESIGN = build/grade_90/design.json

grade-90: $(GRADE_90_DESIGN)

$(GRADE_90_DESIGN): design.json signoff/grade_design.py
	@mkdir -p $(@D)
	python3 signoff/grade_design.py design.json pix_clk $(GRADE_90_PERIOD) > $@

signoff-90: $(GRADE_90_DESIGN)
	$(SIGNOFF) run $(SIGNOFF_90) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/full_90
	$(MAKE) rank-positions

# Late endpoints of the routed layout at the 90 MHz grade, by rank position
# (Specification, Section 4.4), from the 90 MHz sign-off's slow parasitics.
# RANK_BASE may name another grade's listing to compare against.
RANK_DIR  = build/rank
RANK_BASE ?=

rank-positions: $(FLOW_RESULTS)/final.odb
	@mkdir -p $(RANK_DIR)
	ENDPOINT_ODB=$(FLOW_RESULTS)/final.odb ENDPOINT_SPEF=$(SIGNOFF_OUT)/full_90/parasitics/ss_100C_1v60.spef \
	    ENDPOINT_SDC=constraints/func.sdc PIX_CLK_PERIOD=$(GRADE_90_PERIOD) ENDPOINT_WITHIN=3.5 \
	    ENDPOINT_OUT=$(RANK_DIR)/endpoints_90.txt FLOW_KIT=$(FLOW_KIT) \
	    $(PNR) $(PNR_FLAGS) signoff/endpoint_slack.tcl > $(RANK_DIR)/endpoints_90.log 2>&1 \
	    || { tail -5 $(RANK_DIR)/endpoints_90.log; exit 1; }
	grep "^endpoint_slack" $(RANK_DIR)/endpoints_90.log
	python3 signoff/rank_positions.py $(or $(RANK_BASE),$(RANK_DIR)/endpoints_90.txt) \
	    $(if $(RANK_BASE),$(RANK_DIR)/endpoints_90.txt) > $(RANK_DIR)/positions_90.txt
	cat $(RANK_DIR)/positions_90.txt

# The trial metal-only ECO on the routed layout, through the whole sign-off
# as a variant of its own. It is a record of the stage and is not released.
ECO_SIGNOFF_CONFIG = signoff/montijo_psp_eco.toml

eco-signoff: eco-synth eco-metal
	$(SIGNOFF) run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/eco

# Average current density of every supply segment and via, from the currents
# that the sign-off's IR drop analysis writes, at the 90 MHz grade, whose
# currents are the larger
SUPPLY_CURRENTS = $(SIGNOFF_OUT)/full_90/ir/VPWR.current.csv $(SIGNOFF_OUT)/full_90/ir/VGND.current.csv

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

# The release bars on the layout that make signoff built, at both grades,
# where nothing may stay open
release: $(GRADE_90_DESIGN)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --release -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/release
	$(SIGNOFF) run $(SIGNOFF_90) --release -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/release_90
	$(MAKE) signoff-status

clean:
	rm -rf build/synth build/ihp build/flow build/sim build/signoff build/eco build/grade_90
