# ==============================================================================
# eco.mk : patched source copy of an ECO
# ==============================================================================

ECO         ?= id_revision
ECO_DIR      = build/eco/$(ECO)
ECO_SOURCE   = $(ECO_DIR)/src
ECO_FOLDERS  = rtl model tb constraints doc

# The documents are copied without the layout picture, which the layout
# stages write
ECO_INPUTS   = $(shell find rtl model tb constraints -type f) $(wildcard doc/*.rst)

.PHONY: eco-source eco-synth eco-sim

eco-source: $(ECO_DIR)/design.json
eco-synth:  $(ECO_DIR)/synth/montijo_psp.v $(ECO_DIR)/synth/equiv/pass

# ------------------------------------------------------------------------------
# Source copy
# ------------------------------------------------------------------------------

# The copy is made afresh every time, and the patch must apply exactly (no
# fuzz, no reversed hunks), so that a patch that no longer fits the checkout
# stops the build. The design description is written last, at the layout's
# grade.
$(ECO_DIR)/design.json: eco/$(ECO).patch eco/copy_design.py signoff/grade_design.py design.json $(ECO_INPUTS)
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp --parents $(ECO_INPUTS) $(ECO_SOURCE)
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -d $(ECO_SOURCE) -i $(CURDIR)/eco/$(ECO).patch
	python3 eco/copy_design.py design.json $(ECO_SOURCE) $(ECO_FOLDERS) > $(ECO_DIR)/design_80.json
	python3 signoff/grade_design.py $(ECO_DIR)/design_80.json pix_clk $(LAYOUT_PERIOD) > $@

# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------

eco-sim: $(ECO_DIR)/design.json
	$(MAKE) sim SIM_DESIGN=$(ECO_DIR)/design.json SIM_ROOT=$(ECO_SOURCE)/ SIM_DIR=$(ECO_DIR)/sim
