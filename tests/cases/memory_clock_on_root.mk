# ==============================================================================
# memory_clock_on_root.mk : layout run that plants the memory clock fault
# ==============================================================================

include tools/tools.mk

FAULT_LOG = build/flow/logs/memory_clock_on_root.log

.PHONY: memory-clock-on-root

memory-clock-on-root: build/flow/final.odb
	@mkdir -p $(dir $(FAULT_LOG))
	$(PNR) $(PNR_FLAGS) tests/cases/memory_clock_on_root.tcl > $(FAULT_LOG) 2>&1 \
	    || { tail -20 $(FAULT_LOG); exit 1; }
	grep "^memory_clock_on_root\|Number of violations" $(FAULT_LOG) | tail -2
