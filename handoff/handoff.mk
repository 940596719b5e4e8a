# ==============================================================================
# handoff.mk : views of montijo_psp for chip integration
# ==============================================================================

HANDOFF_DIR     = build/handoff
HANDOFF_RUN     = $(HANDOFF_DIR)/run
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES   = func shift
# Speed grades of the constraints, in MHz, and the pixel clock period of each
HANDOFF_GRADES  = 80 90
HANDOFF_PERIOD_80 = 12.5
HANDOFF_PERIOD_90 = $(GRADE_90_PERIOD)
# The release that these views belong to, named in the manifest and in the
# first line of each constraints file
HANDOFF_RELEASE   = 3.1

# The routed database once it exists, else the placed one
ROUTED_DB          ?= $(FLOW_RESULTS)/final.odb
PLACED_DB          ?= $(FLOW_RESULTS)/7_detail_place.odb
HANDOFF_DB         ?= $(if $(wildcard $(ROUTED_DB)),$(ROUTED_DB),$(PLACED_DB))
HANDOFF_GDS_SOURCE ?= $(FLOW_RESULTS)/final.gds
HANDOFF_IHP        ?= $(IHP_DIR)/montijo_psp.v

HANDOFF_VIEWS = \
    $(HANDOFF_DIR)/montijo_psp.gds \
    $(HANDOFF_DIR)/montijo_psp.lef \
    $(HANDOFF_DIR)/montijo_psp.v \
    $(HANDOFF_DIR)/montijo_psp.pg.v \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/montijo_psp.$(corner).lib) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/montijo_psp.$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),$(foreach grade,$(HANDOFF_GRADES),$(HANDOFF_DIR)/montijo_psp.$(mode)_$(grade).sdc)) \
    $(HANDOFF_DIR)/montijo_psp.pins \
    $(HANDOFF_DIR)/montijo_psp.ihp.v

HANDOFF_ENV     = HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR)
HANDOFF_SOURCES = $(HANDOFF_RUN)/sources.txt

.PHONY: handoff handoff-views handoff-check-sources

handoff: $(HANDOFF_DIR)/MANIFEST.txt
	@cat $<

# Every view but the GDS, which only the routed layout has
handoff-views: $(filter-out %.gds,$(HANDOFF_VIEWS))

# The sources may be given on the command line, so their names are kept in a
# file that is rewritten only when one changes, and every view depends on it.
$(HANDOFF_SOURCES): handoff-check-sources
	@mkdir -p $(@D)
	@echo "$(HANDOFF_DB) $(HANDOFF_GDS_SOURCE) $(HANDOFF_IHP)" | cmp -s - $@ \
	    || echo "$(HANDOFF_DB) $(HANDOFF_GDS_SOURCE) $(HANDOFF_IHP)" > $@

# $(1) script, $(2) log name, $(3) more environment
define handoff_session
	@mkdir -p $(HANDOFF_RUN)
	$(HANDOFF_ENV) $(3) $(PNR) $(PNR_FLAGS) handoff/$(1).tcl > $(HANDOFF_RUN)/$(2).log 2>&1 \
	    || { tail -20 $(HANDOFF_RUN)/$(2).log; exit 1; }
	@grep -h "^handoff:" $(HANDOFF_RUN)/$(2).log
endef

# ------------------------------------------------------------------------------
# Abstract and netlists
# ------------------------------------------------------------------------------

$(HANDOFF_DIR)/montijo_psp.lef $(HANDOFF_DIR)/montijo_psp.v $(HANDOFF_DIR)/montijo_psp.pg.v &: \
        handoff/abstract.tcl flow/settings.tcl $(HANDOFF_DB) $(HANDOFF_SOURCES)
	$(call handoff_session,abstract,abstract)

# ------------------------------------------------------------------------------
# Liberty and SPEF, one session a corner
# ------------------------------------------------------------------------------

# A driving cell at the clock port would be counted into every arc of the
# block's Liberty, so the model is written from a copy without them.
$(HANDOFF_RUN)/func_model.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	@grep -q "^ *set_driving_cell" $< || { echo "handoff: no set_driving_cell in $<"; exit 1; }
	sed '/^ *set_driving_cell/d' $< > $@

$(HANDOFF_DIR)/montijo_psp.%.lib $(HANDOFF_DIR)/montijo_psp.%.spef: \
        handoff/corner.tcl flow/settings.tcl $(HANDOFF_RUN)/func_model.sdc $(HANDOFF_DB) $(HANDOFF_SOURCES)
	$(call handoff_session,corner,corner_$*,HANDOFF_CORNER=$* HANDOFF_SDC=$(HANDOFF_RUN)/func_model.sdc)

# ------------------------------------------------------------------------------
# Constraints by mode
# ------------------------------------------------------------------------------

# One file a mode and grade, with the grade's pixel clock period
$(HANDOFF_DIR)/montijo_psp.%_80.sdc: handoff/constraints.tcl flow/settings.tcl constraints/%.sdc $(HANDOFF_DB) \
                                     $(HANDOFF_SOURCES)
	$(call handoff_session,constraints,constraints_$*_80,PIX_CLK_PERIOD=$(HANDOFF_PERIOD_80) \
	    HANDOFF_SDC=constraints/$*.sdc HANDOFF_OUT=$@ \
	    HANDOFF_TITLE="montijo_psp release $(HANDOFF_RELEASE): mode $* at the 80 MHz grade (pix_clk $(HANDOFF_PERIOD_80) ns)")

$(HANDOFF_DIR)/montijo_psp.%_90.sdc: handoff/constraints.tcl flow/settings.tcl constraints/%.sdc $(HANDOFF_DB) \
                                     $(HANDOFF_SOURCES)
	$(call handoff_session,constraints,constraints_$*_90,PIX_CLK_PERIOD=$(HANDOFF_PERIOD_90) \
	    HANDOFF_SDC=constraints/$*.sdc HANDOFF_OUT=$@ \
	    HANDOFF_TITLE="montijo_psp release $(HANDOFF_RELEASE): mode $* at the 90 MHz grade (pix_clk $(HANDOFF_PERIOD_90) ns)")

# ------------------------------------------------------------------------------
# GDS, pin order and IHP reference
# ------------------------------------------------------------------------------

$(HANDOFF_DIR)/montijo_psp.gds: $(HANDOFF_GDS_SOURCE) handoff/gds_check.py $(HANDOFF_SOURCES)
	@mkdir -p $(HANDOFF_RUN)
	klayout -zz -r handoff/gds_check.py -rd gds=$< > $(HANDOFF_RUN)/gds.log 2>&1 \
	    || { tail -5 $(HANDOFF_RUN)/gds.log; exit 1; }
	@grep -h "^gds_check:" $(HANDOFF_RUN)/gds.log
	cp $< $@

$(HANDOFF_DIR)/montijo_psp.pins: flow/montijo_psp.pins
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/montijo_psp.ihp.v: $(HANDOFF_IHP) $(HANDOFF_SOURCES)
	@mkdir -p $(@D)
	cp $< $@

# ------------------------------------------------------------------------------
# Worst paths for the run record
# ------------------------------------------------------------------------------

.PHONY: paths

paths: $(foreach grade,$(HANDOFF_GRADES),$(HANDOFF_RUN)/setup_$(grade)_ss_100C_1v60.txt) \
       $(HANDOFF_RUN)/hold_ff_n40C_1v95.txt \
       $(foreach grade,$(HANDOFF_GRADES),$(HANDOFF_RUN)/functional_$(grade)_ss_100C_1v60.txt)
	@for file in $(filter %.txt,$^); do case $$file in \
	    */functional_*) echo "== $$file"; sed -n '/^group/,/^$$/p' $$file;; \
	    *) echo "== $$file"; head -6 $$file;; esac; done

# The setup run of a grade also writes the worst register and memory paths
# by group. $(1) grade, $(2) its pixel clock period
define grade_paths
$(HANDOFF_RUN)/setup_$(1)_%.txt $(HANDOFF_RUN)/functional_$(1)_%.txt: handoff/paths.tcl constraints/func.sdc \
                                                                    $(HANDOFF_DIR)/montijo_psp.%.spef
	$$(call handoff_session,paths,setup_$(1)_$$*,PIX_CLK_PERIOD=$(2) HANDOFF_CORNER=$$* HANDOFF_CHECK=max \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/montijo_psp.$$*.spef HANDOFF_OUT=$(HANDOFF_RUN)/setup_$(1)_$$*.txt \
	    HANDOFF_FUNCTIONAL_OUT=$(HANDOFF_RUN)/functional_$(1)_$$*.txt)
endef
$(eval $(call grade_paths,80,$(HANDOFF_PERIOD_80)))
$(eval $(call grade_paths,90,$(HANDOFF_PERIOD_90)))

# Hold does not follow the period
$(HANDOFF_RUN)/hold_%.txt: handoff/paths.tcl constraints/func.sdc $(HANDOFF_DIR)/montijo_psp.%.spef
	$(call handoff_session,paths,hold_$*,HANDOFF_CORNER=$* HANDOFF_CHECK=min HANDOFF_SPEF=$(HANDOFF_DIR)/montijo_psp.$*.spef HANDOFF_OUT=$@)

# ------------------------------------------------------------------------------
# Record of sources
# ------------------------------------------------------------------------------

$(HANDOFF_DIR)/MANIFEST.txt: $(HANDOFF_VIEWS)
	{ echo "montijo_psp hand-off views of release $(HANDOFF_RELEASE), one layout at the 90 and 80 MHz grades"; \
	  echo "database  $(HANDOFF_DB)"; \
	  echo "gds       $(HANDOFF_GDS_SOURCE)"; \
	  echo "ihp       $(HANDOFF_IHP)"; \
	  grep -h "^handoff:\|^gds_check:" $(HANDOFF_RUN)/*.log; \
	  cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_VIEWS)); } > $@
