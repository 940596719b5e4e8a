# ==============================================================================
# flow.mk : layout stages of montijo_psp from netlist to GDS
# ==============================================================================

THREADS       ?= 6
PNR           ?= openroad
PNR_FLAGS     ?= -threads $(THREADS) -no_splash -exit
PICTURE       ?= QT_QPA_PLATFORM=offscreen openroad
PICTURE_FLAGS ?= -threads $(THREADS) -no_splash -exit

FLOW_RESULTS ?= build/flow
FLOW_KIT     ?= $(FLOW_RESULTS)/kit
FLOW_NETLIST ?= build/synth/montijo_psp.v
FLOW_SDC     ?= constraints/func.sdc
FLOW_THREADS ?= $(THREADS)
export FLOW_RESULTS FLOW_KIT FLOW_NETLIST FLOW_SDC FLOW_THREADS FLOW_CELL_AREA

FLOW_LOGS     = $(FLOW_RESULTS)/logs
FLOW_COMMON   = flow/settings.tcl
FLOW_STAGE    = $(FLOW_COMMON) flow/load.tcl
SRAM          = sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_VIEWS    = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_LEF      = $(FLOW_KIT)/$(SRAM).lef
SRAM_LIB      = $(FLOW_KIT)/$(SRAM)_TT_1p8V_25C.lib

.PHONY: floorplan global-place place cts global-route route eco final gds layout-picture \
        check-floorplan check-clocks check-memory-gates check-sram-reads check-sram-edges check-sram-extracted macro-access \
        listed-sram-extracted sram-access sram-extract sram-wiring sram-access-layout sram-lvs

floorplan:      $(FLOW_RESULTS)/3_pdn.odb
global-place:   $(FLOW_RESULTS)/4_global_place.odb
place:          $(FLOW_RESULTS)/7_detail_place.odb
cts:            $(FLOW_RESULTS)/8_cts.odb
global-route:   $(FLOW_RESULTS)/9_global_route.odb
route:          $(FLOW_RESULTS)/10_detail_route.odb
eco:            $(FLOW_RESULTS)/11_eco.odb
final:          $(FLOW_RESULTS)/final.odb
gds:            $(FLOW_RESULTS)/final.gds
layout-picture: doc/layout.png doc/spares.png

# ------------------------------------------------------------------------------
# Run-time memory views
# ------------------------------------------------------------------------------

# Antenna repair needs a gate area on every memory input, which the kit's
# abstract leaves out. check-memory-gates holds it to the macro's netlist.
SRAM_INPUT_GATE_AREA = 0.06

$(SRAM_LEF): $(SRAM_VIEWS)/lef/$(SRAM).lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT/ { print "      ANTENNAGATEAREA $(SRAM_INPUT_GATE_AREA) ;" }' $< > $@

# The typical view limits address and mask slew to 0.04 ns, which no cell
# meets and which stops repair, so the constraints' design limit holds there.
$(SRAM_LIB): $(SRAM_VIEWS)/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/^ *max_transition *: *0\.04 *;/d' $< > $@

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# $(1) stage script, $(2) log name
define pnr_stage
	@mkdir -p $(FLOW_LOGS)
	$(PNR) $(PNR_FLAGS) flow/$(1).tcl > $(FLOW_LOGS)/$(2).log 2>&1 \
	    || { tail -20 $(FLOW_LOGS)/$(2).log; exit 1; }
endef

$(FLOW_RESULTS)/1_floorplan.odb: flow/floorplan.tcl flow/montijo_psp.pins $(FLOW_COMMON) \
                                 $(FLOW_NETLIST) $(SRAM_LEF) $(SRAM_LIB)
	$(call pnr_stage,floorplan,1_floorplan)
	cat $(FLOW_RESULTS)/reports/floorplan.txt

$(FLOW_RESULTS)/2_scan.odb: flow/scan_swap.tcl $(FLOW_RESULTS)/1_floorplan.odb
	$(call pnr_stage,scan_swap,2_scan)
	grep "scan flops swapped" $(FLOW_LOGS)/2_scan.log

$(FLOW_RESULTS)/3_pdn.odb: flow/pdn.tcl flow/supply.tcl $(FLOW_RESULTS)/2_scan.odb
	$(call pnr_stage,pdn,3_pdn)
	cat $(FLOW_RESULTS)/reports/memory_supply.txt

$(FLOW_RESULTS)/4_global_place.odb: flow/global_place.tcl $(FLOW_STAGE) $(FLOW_SDC) $(FLOW_RESULTS)/3_pdn.odb
	$(call pnr_stage,global_place,4_global_place)

$(FLOW_RESULTS)/5_scan_stitch.odb: flow/scan_stitch.tcl $(FLOW_STAGE) $(FLOW_RESULTS)/4_global_place.odb
	$(call pnr_stage,scan_stitch,5_scan_stitch)
	cat $(FLOW_RESULTS)/reports/scan_chains.txt

$(FLOW_RESULTS)/6_repair.odb: flow/repair.tcl flow/supply.tcl $(FLOW_STAGE) $(FLOW_RESULTS)/5_scan_stitch.odb
	$(call pnr_stage,repair,6_repair)

$(FLOW_RESULTS)/6_spares.odb: flow/spares.tcl flow/supply.tcl $(FLOW_STAGE) $(FLOW_RESULTS)/6_repair.odb
	$(call pnr_stage,spares,6_spares)
	tail -18 $(FLOW_RESULTS)/reports/spares.txt

$(FLOW_RESULTS)/7_detail_place.odb: flow/detail_place.tcl $(FLOW_STAGE) $(FLOW_RESULTS)/6_spares.odb
	$(call pnr_stage,detail_place,7_detail_place)
	cat $(FLOW_RESULTS)/reports/placed_timing.txt

$(FLOW_RESULTS)/montijo_psp.v: $(FLOW_RESULTS)/7_detail_place.odb

FLOW_ROUTED = $(FLOW_STAGE) flow/clock_report.tcl

$(FLOW_RESULTS)/8_cts.odb: flow/cts.tcl flow/supply.tcl $(FLOW_ROUTED) $(FLOW_RESULTS)/7_detail_place.odb
	$(call pnr_stage,cts,8_cts)
	cat $(FLOW_RESULTS)/reports/cts_clocks.txt

$(FLOW_RESULTS)/9_global_route.odb: flow/global_route.tcl flow/mouth_congestion.tcl flow/supply.tcl $(FLOW_ROUTED) $(FLOW_RESULTS)/8_cts.odb
	$(call pnr_stage,global_route,9_global_route)
	head -4 $(FLOW_RESULTS)/reports/global_route_timing.txt

$(FLOW_RESULTS)/10_detail_route.odb: flow/detail_route.tcl $(FLOW_STAGE) $(FLOW_RESULTS)/9_global_route.odb
	$(call pnr_stage,detail_route,10_detail_route)
	grep "Number of violations" $(FLOW_LOGS)/10_detail_route.log | tail -1

$(FLOW_RESULTS)/11_eco.odb: flow/eco.tcl flow/supply.tcl $(FLOW_ROUTED) $(FLOW_RESULTS)/10_detail_route.odb
	$(call pnr_stage,eco,11_eco)
	grep "^limit violations\|^eco" $(FLOW_LOGS)/11_eco.log

$(FLOW_RESULTS)/final.odb: flow/finish.tcl flow/supply.tcl $(FLOW_ROUTED) $(FLOW_RESULTS)/11_eco.odb
	$(call pnr_stage,finish,12_finish)
	head -6 $(FLOW_RESULTS)/reports/final_timing.txt

$(FLOW_RESULTS)/final.def $(FLOW_RESULTS)/final.v: $(FLOW_RESULTS)/final.odb

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

PYTHON_EXE   ?= python3
FLOW_PLATFORM = $(FLOW_HOME)/platforms/sky130hd
GDS_LEFS      = $(FLOW_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(FLOW_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)
GDS_CELLS     = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(SRAM_VIEWS)/gds/$(SRAM).gds

$(FLOW_RESULTS)/final.gds: flow/gds.py $(FLOW_RESULTS)/final.odb
	$(PYTHON_EXE) flow/gds.py def=$(FLOW_RESULTS)/final.def tech=$(FLOW_PLATFORM)/sky130hd.lyt \
	    "lef=$(GDS_LEFS)" "gds=$(GDS_CELLS)" top=montijo_psp out=$@ > $(FLOW_LOGS)/gds.log 2>&1 \
	    || { tail -5 $(FLOW_LOGS)/gds.log; exit 1; }
	cat $(FLOW_LOGS)/gds.log

# ------------------------------------------------------------------------------
# Checks and pictures
# ------------------------------------------------------------------------------

check-floorplan: $(FLOW_RESULTS)/7_detail_place.odb
	FLOW_CHECK_DEF=$(FLOW_RESULTS)/7_detail_place.def \
	    $(PNR) $(PNR_FLAGS) signoff/check_floorplan.tcl > $(FLOW_LOGS)/check_floorplan.log 2>&1; \
	    status=$$?; grep -h "^PASS\|^FAIL\|^floorplan check" $(FLOW_LOGS)/check_floorplan.log; \
	    grep -q "^floorplan check" $(FLOW_LOGS)/check_floorplan.log && exit $$status; \
	    tail -5 $(FLOW_LOGS)/check_floorplan.log; exit 1

# Clock skew, insertion delay and memory clock lead on the final layout
check-clocks: $(FLOW_RESULTS)/final.odb
	CHECK_CLOCKS_DEF=$(FLOW_RESULTS)/final.def CHECK_CLOCKS_OUT=$(FLOW_RESULTS)/check_clocks \
	    $(PNR) $(PNR_FLAGS) signoff/check_clocks.tcl > $(FLOW_LOGS)/check_clocks.log 2>&1; \
	    status=$$?; sed -n '/^corner/,$$p' $(FLOW_LOGS)/check_clocks.log; \
	    grep -q "^PASS clocks\|^FAIL clocks" $(FLOW_LOGS)/check_clocks.log && exit $$status; \
	    tail -5 $(FLOW_LOGS)/check_clocks.log; exit 1

# The gate area behind each memory input, from the kit's transistor netlist
# of the macro, against the area that the layout's abstract assumes
check-memory-gates: signoff/check_memory_gates.py $(SRAM_VIEWS)/spice/$(SRAM).spice
	@mkdir -p $(FLOW_RESULTS)/reports
	python3 signoff/check_memory_gates.py $(SRAM_VIEWS)/spice/$(SRAM).spice $(SRAM) \
	    $(SRAM_INPUT_GATE_AREA) $(FLOW_RESULTS)/reports/memory_gates.txt

# Read access and output hold of the memory, simulated on the kit's
# transistor netlist at ss and tt with 20 and 5 fF (Run 036). Four decks run
# side by side for about 50 minutes, so the target stays out of CI.
SRAM_ACCESS_DIR = build/sram_access

sram-access: signoff/sram_read_access.py
	python3 signoff/sram_read_access.py --jobs 4 $(SRAM_ACCESS_DIR)

# Capacitance extraction of the memory's layout, for sram-access --netlist
SRAM_EXTRACTED = $(SRAM_ACCESS_DIR)/extract/$(SRAM).spice

sram-extract: $(SRAM_EXTRACTED)

$(SRAM_EXTRACTED): signoff/sram_extract.tcl
	magic -dnull -noconsole -rcfile $(PDK_ROOT)/sky130A/libs.tech/magic/sky130A.magicrc \
	    signoff/sram_extract.tcl $(SRAM_ACCESS_DIR)/extract

# The extracted wiring behind each read data pin, and the read access of the
# extracted layout at ss with 5 fF on each pin, which three read data nets of
# the layout exceed, with up to 6.1 fF (Run 038). The short sequence raises
# every data bit on both ports; the one deck runs for about 1.5 hours, out of
# CI.
sram-wiring: signoff/sram_pin_wiring.py $(SRAM_EXTRACTED)
	python3 signoff/sram_pin_wiring.py $(SRAM_EXTRACTED)

# The extracted layout against the kit's transistor netlist, capacitors left
# out, by the open layout-versus-schematic tool (about 15 minutes). It fails
# unless the circuits match; property differences are printed.
sram-lvs: $(SRAM_EXTRACTED)
	@mkdir -p $(SRAM_ACCESS_DIR)/lvs
	grep -v '^C' $(SRAM_EXTRACTED) > $(SRAM_ACCESS_DIR)/lvs/layout.spice
	cd $(SRAM_ACCESS_DIR)/lvs && netgen -batch lvs "layout.spice $(SRAM)" \
	    "$(abspath $(SRAM_VIEWS))/spice/$(SRAM).spice $(SRAM)" \
	    $(PDK_ROOT)/sky130A/libs.tech/netgen/sky130A_setup.tcl report.txt > netgen.log 2>&1
	@grep -h "^Number of devices\|^Number of nets\|symmetries\|^Final result" $(SRAM_ACCESS_DIR)/lvs/report.txt
	@echo "property differences: $$(grep -c 'circuit1:' $(SRAM_ACCESS_DIR)/lvs/report.txt)"
	@grep -q "^Final result: Circuits match uniquely" $(SRAM_ACCESS_DIR)/lvs/report.txt

sram-access-layout: signoff/sram_read_access.py $(SRAM_EXTRACTED)
	python3 signoff/sram_read_access.py --corner ss --load 5 --sequence short --jobs 1 \
	    --netlist $(SRAM_EXTRACTED) $(SRAM_ACCESS_DIR)/layout

# Every read arc of the memories as the constraints time it, in both modes
# and at both grades, against the access measured at ss with 10% added
# (Run 036) and against 2.2 times the typical view's slowest read arc
SRAM_READ_ACCESS_NS  = 4.33
SRAM_TYPICAL_READ_NS = 0.484
SRAM_READ_PINS       = 256
SRAM_READ_CASES      = func:12.5 func:11.111 shift:12.5

check-sram-reads: $(FLOW_RESULTS)/7_detail_place.odb constraints/func.sdc constraints/shift.sdc
	@for case in $(SRAM_READ_CASES); do \
	    mode=$${case%%:*}; period=$${case##*:}; \
	    log=$(FLOW_LOGS)/check_sram_reads_$${mode}_$${period}.log; \
	    CHECK_READS_DB=$(FLOW_RESULTS)/7_detail_place.odb CHECK_READS_SDC=constraints/$$mode.sdc \
	        PIX_CLK_PERIOD=$$period CHECK_READS_ACCESS_NS=$(SRAM_READ_ACCESS_NS) \
	        CHECK_READS_TYPICAL_NS=$(SRAM_TYPICAL_READ_NS) CHECK_READS_TYPICAL_TIMES=2.2 \
	        CHECK_READS_PINS=$(SRAM_READ_PINS) \
	        $(PNR) $(PNR_FLAGS) signoff/check_sram_reads.tcl > $$log 2>&1; \
	    status=$$?; grep -h "^sram reads\|^PASS sram\|^FAIL sram" $$log; \
	    grep -q "^PASS sram reads\|^FAIL sram reads" $$log || { tail -5 $$log; exit 1; }; \
	    [ $$status -eq 0 ] || exit 1; \
	done

# Every read of the routed layout with the macro's own read data edge, which
# the sign-off cannot assign, at the slow corner's parasitics at both grades.
# Each port's figures come from the macro's netlist at ss (Run 038): access
# to the 50% point and transition from 20% to 80% of the slowest bit, the
# load simulated on each pin, and the most wiring behind a pin of that port
# in the macro's extracted layout. Port 0 is taken at 20 fF and port 1 at
# 14 fF, each above the 15.5 and 9.3 fF that a pin drives in release 3.1 with
# that wiring. The read arcs take the slower access, and both figures get 10%.
SRAM_EDGE_PORT0      = 3.453 1.273 20 9.40
SRAM_EDGE_PORT1      = 3.701 1.089 14 4.08
SRAM_EDGE_MARGIN     = 1.1
SRAM_FASTEST_READ_NS = 0.338
SRAM_EDGE_SPEF      ?= build/handoff/montijo_psp.ss_100C_1v60.spef
SRAM_EDGE_PERIODS    = 12.5 $(GRADE_90_PERIOD)
SRAM_EDGE_LOG       ?= check_sram_edges

# Every grade is timed and printed with a verdict line of its own; the
# target fails after the last if any grade failed
check-sram-edges: $(FLOW_RESULTS)/final.odb $(SRAM_EDGE_SPEF) constraints/func.sdc signoff/check_sram_edges.tcl
	@failed=0; for period in $(SRAM_EDGE_PERIODS); do \
	    log=$(FLOW_LOGS)/$(SRAM_EDGE_LOG)_$$period.log; \
	    EDGE_DB=$(FLOW_RESULTS)/final.odb EDGE_SPEF=$(SRAM_EDGE_SPEF) EDGE_SDC=constraints/func.sdc \
	        PIX_CLK_PERIOD=$$period EDGE_PORT0="$(SRAM_EDGE_PORT0)" EDGE_PORT1="$(SRAM_EDGE_PORT1)" \
	        EDGE_MARGIN=$(SRAM_EDGE_MARGIN) EDGE_FASTEST_NS=$(SRAM_FASTEST_READ_NS) \
	        EDGE_PINS=$(SRAM_READ_PINS) FLOW_KIT=$(FLOW_KIT) \
	        $(PNR) $(PNR_FLAGS) signoff/check_sram_edges.tcl > $$log 2>&1; \
	    status=$$?; grep -h "^sram edges\|^  \|^heavy\|^PASS sram\|^FAIL sram" $$log; \
	    grep -q "^PASS sram edges\|^FAIL sram edges" $$log || { tail -5 $$log; exit 1; }; \
	    if [ $$status -eq 0 ]; then echo "PASS sram edges grade $$period ns"; \
	    else echo "FAIL sram edges grade $$period ns"; failed=1; fi; \
	done; exit $$failed

# The same timing with the macro's extracted layout at ss, 5 fF on each pin
# and its wiring in the netlist (Run 038). The reads miss by over 4 ns at
# both grades, the miss that the row montijo_psp-reads-extracted of
# signoff/pending lists, so the target fails. make signoff runs it through
# listed-sram-extracted, which prints the failure as that listed miss and
# goes on while the row stands, and fails if the check passes, fails
# unlisted or reaches no verdict. It stays out of CI, which has no routed
# layout.
SRAM_EXTRACTED_PORT0 = 7.868 1.490 5 0
SRAM_EXTRACTED_PORT1 = 7.621 1.229 5 0
SRAM_EXTRACTED_ROW   = montijo_psp-reads-extracted

check-sram-extracted: $(FLOW_RESULTS)/final.odb $(SRAM_EDGE_SPEF) constraints/func.sdc signoff/check_sram_edges.tcl
	$(MAKE) check-sram-edges SRAM_EDGE_PORT0="$(SRAM_EXTRACTED_PORT0)" SRAM_EDGE_PORT1="$(SRAM_EXTRACTED_PORT1)" \
	    SRAM_EDGE_LOG=check_sram_extracted

listed-sram-extracted: $(FLOW_RESULTS)/final.odb $(SRAM_EDGE_SPEF) signoff/listed_check.sh signoff/pending
	@mkdir -p $(FLOW_LOGS)
	signoff/listed_check.sh run signoff/pending $(SRAM_EXTRACTED_ROW) "sram edges grade" \
	    $(words $(SRAM_EDGE_PERIODS)) $(FLOW_LOGS)/listed_sram_extracted.log -- $(MAKE) check-sram-extracted

# Trial route of the memory pins on a placed database
macro-access: $(FLOW_RESULTS)/7_detail_place.odb
	$(call pnr_stage,macro_access,macro_access)
	cat $(FLOW_RESULTS)/reports/macro_access.txt

doc/layout.png: flow/image.tcl $(FLOW_RESULTS)/final.odb
	FLOW_IMAGE=$@ FLOW_IMAGE_DEF=$(FLOW_RESULTS)/final.def $(PICTURE) $(PICTURE_FLAGS) flow/image.tcl > $(FLOW_LOGS)/layout_picture.log 2>&1 \
	    || { tail -5 $(FLOW_LOGS)/layout_picture.log; exit 1; }

# ------------------------------------------------------------------------------
# Metal-only ECO
# ------------------------------------------------------------------------------

# A change file of eco/ rewires spares on the routed database. Cells keep
# their places, so only met1 to met4, their vias and the contacts to the
# cells' pins may differ from the routed layout.
ECO         ?= id_revision
ECO_CHANGES ?= eco/$(ECO).changes
ECO_FLOW     = build/eco/$(ECO)/flow

.PHONY: eco-metal

eco-metal: $(ECO_FLOW)/final.gds

$(ECO_FLOW)/final.odb: flow/eco_metal.tcl $(ECO_CHANGES) $(FLOW_ROUTED) $(FLOW_RESULTS)/final.odb
	@mkdir -p $(ECO_FLOW)
	ECO_CHANGES=$(ECO_CHANGES) ECO_RESULTS=$(ECO_FLOW) $(PNR) $(PNR_FLAGS) flow/eco_metal.tcl \
	    > $(ECO_FLOW)/eco_metal.log 2>&1 || { tail -20 $(ECO_FLOW)/eco_metal.log; exit 1; }
	cat $(ECO_FLOW)/eco_metal.txt $(ECO_FLOW)/timing.txt

$(ECO_FLOW)/final.def $(ECO_FLOW)/final.v: $(ECO_FLOW)/final.odb

$(ECO_FLOW)/final.gds: flow/gds.py $(ECO_FLOW)/final.odb
	$(PYTHON_EXE) flow/gds.py def=$(ECO_FLOW)/final.def tech=$(FLOW_PLATFORM)/sky130hd.lyt \
	    "lef=$(GDS_LEFS)" "gds=$(GDS_CELLS)" top=montijo_psp out=$@ > $(ECO_FLOW)/gds.log 2>&1 \
	    || { tail -5 $(ECO_FLOW)/gds.log; exit 1; }
	cat $(ECO_FLOW)/gds.log

# Spare groups over the placed cells, with the placement blockages
doc/spares.png: flow/spare_picture.py $(FLOW_RESULTS)/final.odb
	$(PYTHON_EXE) flow/spare_picture.py def=$(FLOW_RESULTS)/final.def \
	    "lef=$(FLOW_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF)" out=$@ width=900
