# ==============================================================================
# checks.mk : scan, reset, register-event and IHP comparison simulations
# ==============================================================================

CHECKS_DIR     = build/checks
SKY130_VERILOG = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
IHP_VERILOG    = $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Layout netlist, the routed one once it exists and the placed one until then
PLACED_NETLIST ?= $(FLOW_RESULTS)/montijo_psp.v
ROUTED_NETLIST ?= $(FLOW_RESULTS)/final.v
CHECK_NETLIST  ?= $(if $(wildcard $(ROUTED_NETLIST)),$(ROUTED_NETLIST),$(PLACED_NETLIST))
CHECK_STAGE     = $(if $(filter $(ROUTED_NETLIST),$(CHECK_NETLIST)),routed,$(if $(filter $(PLACED_NETLIST),$(CHECK_NETLIST)),placed (no routed netlist yet),given))

SCAN_REPORT    ?= $(FLOW_RESULTS)/reports/scan_chains.txt
SCAN_CHAINS    ?= 8
IHP_NETLIST    ?= $(IHP_DIR)/montijo_psp.v
RESET_X_RTL    ?= $(RTL_SKY130)

# Kit cell models. The sky130 flip-flops and latches take 0.1 ns from clock
# to output, because with none the simulator lets data race through the
# buffers of a built clock tree: the routed netlist then gave every height
# beat one cycle early.
SKY130_MODELS = +define+FUNCTIONAL "+define+UNIT_DELAY=\#0.1" \
                $(SKY130_VERILOG)/primitives.v $(SKY130_VERILOG)/sky130_fd_sc_hd.v
IHP_MODELS    = $(IHP_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                $(IHP_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(IHP_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(IHP_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v

.PHONY: checks scan-shift scan-ports reset-x ihp-compare event-sweep event-sweep-short event-faults

checks: scan-shift scan-ports reset-x ihp-compare event-sweep event-faults

# A run passes only with exit code 0 and its own pass line in the log.
# $(1) log, $(2) pass word
define check_verdict
	status=$$?; grep -h "^FIGURE\|FAIL\|PASS\|^chain \|^compared\|^height beats" $(1) | head -40; \
	if [ $$status -ne 0 ] || ! grep -q "^$(2) PASS" $(1); then \
	    echo "$(2) FAIL (exit $$status), log $(1)"; exit 1; fi
endef

# ------------------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------------------

SCAN_DIR = $(CHECKS_DIR)/scan_shift

scan-shift: $(CHECK_NETLIST) $(SCAN_REPORT) tests/scan_shift/scan_shift_tb.sv \
            tests/scan_shift/sky130_sram_1kbyte_1rw1r_32x256_8.sv tests/scan_shift/chain_lengths.awk
	@mkdir -p $(SCAN_DIR)
	@echo "scan-shift: $(CHECK_STAGE) netlist $(CHECK_NETLIST)"
	awk -v chains=$(SCAN_CHAINS) -f tests/scan_shift/chain_lengths.awk $(SCAN_REPORT) $(CHECK_NETLIST) \
	    > $(SCAN_DIR)/lengths.txt
	@$(SIM) $(SIM_FLAGS) $(SKY130_MODELS) tests/scan_shift/sky130_sram_1kbyte_1rw1r_32x256_8.sv \
	    $(CHECK_NETLIST) tests/scan_shift/scan_shift_tb.sv $$(cat $(SCAN_DIR)/lengths.txt) \
	    > $(SCAN_DIR)/run.log 2>&1; \
	    $(call check_verdict,$(SCAN_DIR)/run.log,SCAN)

# ------------------------------------------------------------------------------
# Scan ports in functional mode
# ------------------------------------------------------------------------------

# The proof behind the functional mode's setup exceptions on the scan ports:
# each scan input reaches only its chain head's scan data pin, whose scan
# enable comes from scan_en alone, and each scan output is driven by the tail
# of the chain that starts at the scan input of its number.
SCAN_PORTS_DIR     = $(CHECKS_DIR)/scan_ports
SCAN_PORTS_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

scan-ports: $(CHECK_NETLIST) tests/scan_ports/prove_scan_ports.py
	@mkdir -p $(SCAN_PORTS_DIR)
	@echo "scan-ports: $(CHECK_STAGE) netlist $(CHECK_NETLIST)"
	python3 tests/scan_ports/prove_scan_ports.py $(SCAN_PORTS_LIBERTY) $(CHECK_NETLIST) $(SCAN_CHAINS) \
	    > $(SCAN_PORTS_DIR)/proof.txt; status=$$?; cat $(SCAN_PORTS_DIR)/proof.txt; \
	    if [ $$status -ne 0 ] || ! grep -q "^scan ports PASS" $(SCAN_PORTS_DIR)/proof.txt; then \
	        echo "scan-ports FAIL (exit $$status)"; exit 1; fi

# ------------------------------------------------------------------------------
# Four-state reset check of the RTL
# ------------------------------------------------------------------------------

RESET_X_DIR = $(CHECKS_DIR)/reset_x

# The memory model checks each access against the testbench's schedule
# package, which stays empty and unarmed here.
RESET_X_MEMORY = tb/psp_memory_schedule_pkg.sv tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv

reset-x: $(RESET_X_RTL) tests/reset_x/reset_x_tb.sv $(RESET_X_MEMORY)
	@mkdir -p $(RESET_X_DIR)
	@$(SIM) $(SIM_FLAGS) $(SKY130_MODELS) $(RESET_X_RTL) $(RESET_X_MEMORY) \
	    tests/reset_x/reset_x_tb.sv > $(RESET_X_DIR)/run.log 2>&1; \
	    $(call check_verdict,$(RESET_X_DIR)/run.log,RESET)

# ------------------------------------------------------------------------------
# IHP reference against the sky130 layout netlist
# ------------------------------------------------------------------------------

COMPARE_DIR ?= $(CHECKS_DIR)/ihp_compare

# The workload's random WEIGHT gives a SHIFT of 11, which keeps every
# confidence under 128, so the run is repeated at the reset value of WEIGHT.
COMPARE_WEIGHT ?= A0100

# The workload run of design.json, with the seed that the sim target gives it
# (its place in the list) and the pixel clock period
WORKLOAD_RUN = $(shell python3 -c 'import json; d = json.load(open("design.json")); \
    runs = d["bench"]["plusargs"]; index = [r.split()[0] for r in runs].index("+test=workload"); \
    print(index + 1, runs[index], "+period_ns=%g" % d["clocks"][0]["period_ns"])')

# Both netlists name their top montijo_psp, so a run-time copy of the IHP one
# takes another name. The copy is made afresh on every run, since the IHP
# netlist may be given on the command line. A netlist that is not the one
# proved equal to the RTL is still simulated, and the run then fails.
ihp-compare: $(IHP_DIR)/equiv/pass $(CHECK_NETLIST) $(IHP_NETLIST) tests/ihp_compare/ihp_compare_tb.sv \
             $(BENCH_SOURCES) tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv design.json
	@mkdir -p $(COMPARE_DIR)
	@echo "ihp-compare: IHP $(IHP_NETLIST) against the $(CHECK_STAGE) sky130 netlist $(CHECK_NETLIST)"
	@test -n "$(word 2,$(WORKLOAD_RUN))" || { echo "ihp-compare: no +test=workload run in design.json"; exit 1; }
	@echo "ihp-compare: bench run $(wordlist 2,99,$(WORKLOAD_RUN)), seed $(word 1,$(WORKLOAD_RUN))"
	sed -E 's/^module montijo_psp *\(/module montijo_psp_ihp(/' $(IHP_NETLIST) > $(COMPARE_DIR)/montijo_psp_ihp.v
	@test "$$(grep -c '^module montijo_psp_ihp(' $(COMPARE_DIR)/montijo_psp_ihp.v)" = 1 \
	    || { echo "ihp-compare: top of $(IHP_NETLIST) not renamed"; exit 1; }
	@proved=1; cmp -s $(IHP_NETLIST) $(IHP_DIR)/equiv/in/montijo_psp.v || { proved=0; \
	    echo "ihp-compare: $(IHP_NETLIST) is not the netlist proved in $(IHP_DIR)/equiv, so the run fails"; }; \
	$(SIM) $(SIM_FLAGS) --timescale 1ns/1ps --seed $(word 1,$(WORKLOAD_RUN)) $(SKY130_MODELS) \
	    tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv $(CHECK_NETLIST) $(BENCH_SOURCES) $(IHP_MODELS) \
	    $(COMPARE_DIR)/montijo_psp_ihp.v tests/ihp_compare/ihp_compare_tb.sv \
	    --top montijo_psp_tb --top ihp_compare_tb $(wordlist 2,99,$(WORKLOAD_RUN)) \
	    > $(COMPARE_DIR)/run.log 2>&1; \
	    $(call check_verdict,$(COMPARE_DIR)/run.log,COMPARE); \
	    [ $$proved -eq 1 ]
	@echo "ihp-compare: the same run with WEIGHT $(COMPARE_WEIGHT)"
	@$(SIM) $(SIM_FLAGS) --timescale 1ns/1ps --seed $(word 1,$(WORKLOAD_RUN)) $(SKY130_MODELS) \
	    tb/sky130_sram_1kbyte_1rw1r_32x256_8.sv $(CHECK_NETLIST) $(BENCH_SOURCES) $(IHP_MODELS) \
	    $(COMPARE_DIR)/montijo_psp_ihp.v tests/ihp_compare/ihp_compare_tb.sv \
	    --top montijo_psp_tb --top ihp_compare_tb $(wordlist 2,99,$(WORKLOAD_RUN)) +weight=$(COMPARE_WEIGHT) \
	    > $(COMPARE_DIR)/run_weight.log 2>&1; \
	    $(call check_verdict,$(COMPARE_DIR)/run_weight.log,COMPARE)

# ------------------------------------------------------------------------------
# The register_events run across pixel periods and pclk phases
# ------------------------------------------------------------------------------

# The run predicts each line's event edge from the time at which that line
# ends (Specification, Section 11.1), so it must pass at both speed grades,
# at 85 MHz between them, and at any pclk phase: the eight phases at which the
# release 2.0 run failed at 90 MHz, and three at 80 and 85 MHz each. The short
# form, one phase at each period, runs in make test.
EVENT_SWEEP       = 11.111:2.7 11.111:5.0 11.111:8.0 11.111:11.0 11.111:14.0 11.111:17.0 \
                    11.111:20.0 11.111:23.0 12.5:2.7 12.5:11.0 12.5:20.0 11.765:2.7 11.765:11.0 \
                    11.765:20.0
EVENT_SWEEP_SHORT = 11.111:2.7 12.5:11.0 11.765:20.0

# Planted faults of the event path, each of which must fail the run at both
# speed grades
EVENT_FAULTS     = line_done_status_late status_clear_wins
EVENT_FAULT_RUNS = 11.111:2.7 12.5:11.0
EVENT_FAULT_DIR  = $(CHECKS_DIR)/event_faults

event-sweep:
	@$(MAKE) --no-print-directory event-runs EVENT_RUNS="$(EVENT_SWEEP)" EVENT_DIR=$(CHECKS_DIR)/event_sweep

event-sweep-short:
	@$(MAKE) --no-print-directory event-runs EVENT_RUNS="$(EVENT_SWEEP_SHORT)" \
	    EVENT_DIR=$(CHECKS_DIR)/event_sweep_short

# Each fault on a copy of the RTL, which must fail every run
event-faults: $(foreach fault,$(EVENT_FAULTS),tests/cases/$(fault).patch)
	@for fault in $(EVENT_FAULTS); do \
	    copy=$(EVENT_FAULT_DIR)/$$fault/source; \
	    rm -rf $$copy; mkdir -p $$copy; cp -r rtl tb $$copy/; \
	    patch -s -d $$copy -p1 < tests/cases/$$fault.patch || exit 1; \
	    echo "event-faults: $$fault"; \
	    $(MAKE) --no-print-directory event-runs SIM_ROOT=$$copy/ EVENT_RUNS="$(EVENT_FAULT_RUNS)" \
	        EVENT_EXPECT=fail EVENT_DIR=$(EVENT_FAULT_DIR)/$$fault || exit 1; \
	done
