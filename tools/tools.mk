# ==============================================================================
# tools.mk : synthesis, layout, simulation and equivalence tools
# ==============================================================================

THREADS         ?= 4
ATAN_ITERATIONS ?= 18
EQUIV_WALL_S    ?= 3600

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------

SYNTH         = gatesyn
PNR           = laypnr
PNR_FLAGS     = -threads $(THREADS) -no_splash -exit
SIM           = poppy sim
SIM_FLAGS     = --threads $(THREADS)
EQUIV         = eqcheck
PICTURE       = QT_QPA_PLATFORM=offscreen openroad
PICTURE_FLAGS = -threads $(THREADS) -no_splash -exit

# ------------------------------------------------------------------------------
# Kits
# ------------------------------------------------------------------------------

SKY130_LIBERTY = \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
IHP_LIBERTY = \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# ------------------------------------------------------------------------------
# Sources and folders
# ------------------------------------------------------------------------------

RTL_COMMON = $(sort $(wildcard rtl/*.sv))
RTL_SKY130 = $(RTL_COMMON) $(sort $(wildcard rtl/sky130/*.sv))
RTL_IHP    = $(RTL_COMMON) $(sort $(wildcard rtl/ihp/*.sv))

SYNTH_DIR  = build/synth
IHP_DIR    = build/ihp

# Netlist of the layout that equiv-layout proves, with its scan chains
LAYOUT_NETLIST ?= build/flow/montijo_psp.v
LAYOUT_EQUIV   ?= build/flow/equiv

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

.PHONY: synth synth-ihp equiv equiv-ihp equiv-layout FORCE

synth:     $(SYNTH_DIR)/montijo_psp.v
synth-ihp: $(IHP_DIR)/montijo_psp.v

# Rewritten only when a setting changes, so that make sees the change
$(SYNTH_DIR)/settings.txt $(IHP_DIR)/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "ATAN_ITERATIONS=$(ATAN_ITERATIONS)" | cmp -s - $@ || echo "ATAN_ITERATIONS=$(ATAN_ITERATIONS)" > $@

# $(1) kit, $(2) output folder, $(3) folder that holds rtl/ and constraints/
define synth_recipe
	cd $(3) && $(SYNTH) $(CURDIR)/tools/synth.tcl $(1) $(abspath $(2)) $(ATAN_ITERATIONS) $(THREADS) \
	    2> $(abspath $(2))/synth.log || { tail -20 $(abspath $(2))/synth.log; exit 1; }
	grep -h "\[FLOW-040\]\|\[PROOF-001\]" $(2)/synth.log
endef

$(SYNTH_DIR)/montijo_psp.v: tools/synth.tcl constraints/func.sdc $(RTL_SKY130) $(SYNTH_DIR)/settings.txt
	$(call synth_recipe,sky130,$(SYNTH_DIR),.)

$(IHP_DIR)/montijo_psp.v: tools/synth.tcl constraints/ihp/func.sdc $(RTL_IHP) $(IHP_DIR)/settings.txt
	$(call synth_recipe,ihp,$(IHP_DIR),.)

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The checker refuses inputs behind a symbolic link or in its own folder, so
# each job runs in the real folder with run-time copies one level below.
# $(1) job folder, $(2) reference, $(3) netlist, $(4) stages, $(5) Liberty
define equiv_recipe
	rm -rf $(1)
	mkdir -p $(1)/in
	cp $(2) $(1)/in/reference.v
	cp $(2).boxes $(1)/in/reference.v.boxes
	cp $(3) $(1)/in/montijo_psp.v
	cp -r $(4) $(1)/in/stages
	sed -e "s|@LIBERTY@|$(foreach lib,$(5),'$(lib)',)|; s|,\]|]|" \
	    -e "s|@THREADS@|$(THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" \
	    tools/equiv/netlist.yaml > $(1)/job.yaml
	cd "$$(realpath $(1))" && $(EQUIV) --config job.yaml > run.txt 2>&1; \
	    status=$$?; grep -h "Verdict" run.txt || tail -5 run.txt; exit $$status
	touch $(1)/pass
endef

equiv:        $(SYNTH_DIR)/equiv/pass
equiv-ihp:    $(IHP_DIR)/equiv/pass
equiv-layout: $(LAYOUT_EQUIV)/pass

$(SYNTH_DIR)/equiv/pass: $(SYNTH_DIR)/montijo_psp.v tools/equiv/netlist.yaml
	$(call equiv_recipe,$(SYNTH_DIR)/equiv,$(SYNTH_DIR)/reference.v,$<,$(SYNTH_DIR)/stages,$(SKY130_LIBERTY))

$(IHP_DIR)/equiv/pass: $(IHP_DIR)/montijo_psp.v tools/equiv/netlist.yaml
	$(call equiv_recipe,$(IHP_DIR)/equiv,$(IHP_DIR)/reference.v,$<,$(IHP_DIR)/stages,$(IHP_LIBERTY))

# The layout adds scan, so the scan outputs leave both the reference and a
# copy of the netlist, and scan_en is held at 0 by the job.
$(SYNTH_DIR)/reference_scan.v: $(SYNTH_DIR)/montijo_psp.v
	$(SYNTH) ref --top montijo_psp -G ATAN_ITERATIONS=$(ATAN_ITERATIONS) \
	    $(foreach lib,$(SKY130_LIBERTY),--lib $(lib)) --remove-port scan_out \
	    --findings $@.findings -o $@ $(RTL_SKY130) 2> $@.log || { tail -20 $@.log; exit 1; }

$(LAYOUT_EQUIV)/montijo_psp.v: $(LAYOUT_NETLIST) tools/equiv/drop_port.awk
	mkdir -p $(@D)
	awk -v top=montijo_psp -v port=scan_out -f tools/equiv/drop_port.awk $< > $@

$(LAYOUT_EQUIV)/pass: $(LAYOUT_EQUIV)/montijo_psp.v $(SYNTH_DIR)/reference_scan.v tools/equiv/netlist.yaml
	$(call equiv_recipe,$(LAYOUT_EQUIV)/job,$(SYNTH_DIR)/reference_scan.v,$<,$(SYNTH_DIR)/stages,$(SKY130_LIBERTY))
	touch $@

# ------------------------------------------------------------------------------
# ECO copies
# ------------------------------------------------------------------------------

# Synthesis and proof of a patched copy that eco/eco.mk writes under
# build/eco/NAME, with the script and settings of the main netlist
.PRECIOUS: build/eco/%/synth/settings.txt

build/eco/%/synth/settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "ATAN_ITERATIONS=$(ATAN_ITERATIONS)" | cmp -s - $@ || echo "ATAN_ITERATIONS=$(ATAN_ITERATIONS)" > $@

build/eco/%/synth/montijo_psp.v: build/eco/%/design.json tools/synth.tcl build/eco/%/synth/settings.txt
	$(call synth_recipe,sky130,$(@D),build/eco/$*/src)

build/eco/%/synth/equiv/pass: build/eco/%/synth/montijo_psp.v tools/equiv/netlist.yaml
	$(call equiv_recipe,$(@D),$(<D)/reference.v,$<,$(<D)/stages,$(SKY130_LIBERTY))

# ------------------------------------------------------------------------------
# Bench runs in the simulator
# ------------------------------------------------------------------------------

.PHONY: sim

# An ECO copy is simulated by giving its design description, the folder that
# holds its sources (with a trailing slash) and an output folder
SIM_DIR        = build/sim
SIM_DESIGN     = design.json
SIM_ROOT       =
SIM_CELLS      = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_RTL        = $(sort $(wildcard $(SIM_ROOT)rtl/*.sv)) $(sort $(wildcard $(SIM_ROOT)rtl/sky130/*.sv))
BENCH_SOURCES  = $(shell python3 -c 'import json; b = json.load(open("$(SIM_DESIGN)"))["bench"]; print(" ".join(b["files"]))')
SIM_SOURCES    = $(SIM_RTL) $(SIM_ROOT)tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv \
                 $(SIM_CELLS)/primitives.v $(SIM_CELLS)/sky130_fd_sc_hd.v $(BENCH_SOURCES)

# Every run of the bench, in four states, from the plusargs of design.json.
# The simulator may print warnings after the verdict, so the verdict line is
# searched for rather than taken from the end.
sim: $(SIM_SOURCES) $(SIM_DESIGN)
	@mkdir -p $(SIM_DIR)
	python3 -c 'import json; [print(p) for p in json.load(open("$(SIM_DESIGN)"))["bench"]["plusargs"]]' > $(SIM_DIR)/runs.txt
	printf '%s\n' $(SIM_SOURCES) > $(SIM_DIR)/files.f
	passed=0; failed=0; run=0; \
	while read -r plusargs; do \
	    run=$$((run + 1)); \
	    $(SIM) --threads 2 --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -f $(SIM_DIR)/files.f \
	        --top montijo_psp_tb --seed $$run $$plusargs +period_ns=12.5 > $(SIM_DIR)/run$$run.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $(SIM_DIR)/run$$run.log \
	            && ! grep -q "BENCH FAIL" $(SIM_DIR)/run$$run.log; then \
	        passed=$$((passed + 1)); echo "PASS  $$plusargs"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL  $$plusargs ($(SIM_DIR)/run$$run.log)"; \
	        { grep -m 2 "^ERROR: rtl/" $(SIM_DIR)/run$$run.log; \
	          grep -m 3 "^ERROR\|^FATAL\|BENCH FAIL" $(SIM_DIR)/run$$run.log; } | sed 's/^/      /'; \
	    fi; \
	done < $(SIM_DIR)/runs.txt; \
	echo "sim: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# ------------------------------------------------------------------------------
# The register_events run at given pixel periods and pclk phases
# ------------------------------------------------------------------------------

.PHONY: event-runs

# The bench's register_events run at each PERIOD:PHASE of EVENT_RUNS (ns), on
# the RTL under SIM_ROOT, with logs in EVENT_DIR. With EVENT_EXPECT = fail
# each run must fail on a check of the bench instead; a run that ends without
# the bench's verdict is wrong either way.
EVENT_RUNS   ?=
EVENT_DIR    ?= build/event_runs
EVENT_EXPECT ?= pass

event-runs: $(SIM_SOURCES) $(SIM_DESIGN)
	@mkdir -p $(EVENT_DIR)
	@printf '%s\n' $(SIM_SOURCES) > $(EVENT_DIR)/files.f
	@[ -n "$(strip $(EVENT_RUNS))" ] || { echo "event-runs: no runs given"; exit 1; }
	@wrong=0; \
	for run in $(EVENT_RUNS); do \
	    period=$${run%%:*}; phase=$${run##*:}; log=$(EVENT_DIR)/$${period}_$${phase}.log; \
	    $(SIM) --threads 2 --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -f $(EVENT_DIR)/files.f \
	        --top montijo_psp_tb --seed 7 +test=register_events +pclk_phase_ns=$$phase +seed=7 \
	        +period_ns=$$period > $$log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	        verdict=pass; \
	    elif [ $$status -ne 0 ] && grep -q "^BENCH FAIL" $$log && ! grep -qx "BENCH PASS" $$log; then \
	        verdict=fail; \
	    else \
	        verdict=none; \
	    fi; \
	    if [ $$verdict = $(EVENT_EXPECT) ]; then mark=OK; else mark=WRONG; wrong=$$((wrong + 1)); fi; \
	    printf '%-6s period %-7s phase %-5s bench %s (%s)\n' $$mark $$period $$phase $$verdict $$log; \
	    grep -m 2 "^BENCH FAIL\|^ERROR\|error:" $$log | sed 's/^/       /'; \
	done; \
	echo "event-runs: $$wrong of $(words $(EVENT_RUNS)) runs not as expected ($(EVENT_EXPECT))"; \
	[ $$wrong -eq 0 ]

# ------------------------------------------------------------------------------
# Installed tools
# ------------------------------------------------------------------------------

.PHONY: tools-present

tools-present:
	@missing=0; \
	for tool in gatesyn laypnr poppy eqcheck openroad verilator signoff; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; missing=1; }; \
	done; \
	exit $$missing

# ------------------------------------------------------------------------------
# Unit trials
# ------------------------------------------------------------------------------

# Each pipeline unit synthesized alone at both speed grades, for the area of
# faster arithmetic in the specification's rank table. Not part of the build.
UNIT_TRIALS  = psp_accumulator psp_arctangent psp_unwrapper psp_phase_to_height psp_fusion psp_divider
UNIT_PERIODS = 12.5 11.111
UNIT_DIR     = build/units

.PHONY: unit-trials

unit-trials: tools/synth.tcl constraints/unit_trial.sdc $(RTL_SKY130)
	@mkdir -p $(UNIT_DIR)
	@rm -f $(UNIT_DIR)/areas.txt
	@for unit in $(UNIT_TRIALS); do for period in $(UNIT_PERIODS); do \
	    mkdir -p $(UNIT_DIR)/$$unit-$$period; \
	    PIX_CLK_PERIOD=$$period $(SYNTH) $(CURDIR)/tools/synth.tcl sky130 $(abspath $(UNIT_DIR))/$$unit-$$period \
	        $(ATAN_ITERATIONS) $(THREADS) $$unit 2> $(UNIT_DIR)/$$unit-$$period/synth.log \
	        || { tail -5 $(UNIT_DIR)/$$unit-$$period/synth.log; exit 1; }; \
	    printf "%-22s %7s ns  %s\n" $$unit $$period "$$(grep -h '^area\|^cells' $(UNIT_DIR)/$$unit-$$period/results.txt | tr '\n' ' ')" \
	        >> $(UNIT_DIR)/areas.txt; \
	done; done
	cat $(UNIT_DIR)/areas.txt
