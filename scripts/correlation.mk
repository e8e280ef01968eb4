# Timing correlation of the flow with sign-off

# Both levels are timed in functional mode, setup at SS and hold at FF, on
# the worst endpoints of sign-off's own reading. Each case changes one input
# of the case before it, from sign-off's libraries, constraints and
# extraction in OpenROAD to the flow's in the layout tool, so that the steps
# add up to the gap. Sign-off's results are read, never rerun.
CORRELATION ?= build/correlation
CORRELATION_COUNT ?= 20
CORRELATION_TIMER := openroad -no_splash -no_init -threads 4 -exit
CORRELATION_FLOW_TIMER = $(PNR_CMD) -no_init -threads 4 -exit
CORRELATION_LIB := $(PLATFORM_DIR)/lib/NLDM

# Libraries of a corner: the flow's LVT and SLVT, and sign-off's, which adds
# RVT and reads the sequential cells from its own copies
correlation_flow_libs = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
  $(wildcard $(CORRELATION_LIB)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))
correlation_signoff_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
  $(wildcard $(CORRELATION_LIB)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)) \
  $(wildcard $(2)/liberty$(CORRELATION_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_*.lib))

# Levels: the tile, and the top after ECO 1 on the tile's timing views. The
# flow times the tile on its own extraction and the top on its SPEF file.
CORRELATION_tile_SIGNOFF ?= build/signoff/tile
CORRELATION_tile_SDC := constraints/tile_func.sdc
CORRELATION_tile_RESULTS := $(TILE_RESULTS)
CORRELATION_tile_FLOW_PARASITICS := extract
CORRELATION_top_SIGNOFF ?= build/signoff/fabric-eco1
CORRELATION_top_SDC := constraints/fabric_func.sdc
CORRELATION_top_RESULTS := $(ECO1_RESULTS)
CORRELATION_top_VIEWS_SS := $(TILE_VIEWS)/efpga_tile_slow.lib
CORRELATION_top_VIEWS_FF := $(TILE_VIEWS)/efpga_tile_fast.lib
CORRELATION_top_FLOW_PARASITICS := $(ECO1_RESULTS)/6_final.spef

# Steps from sign-off to the flow: term, case before, case after
CORRELATION_STEPS := liberty signoff liberty constraints liberty sdc extraction_C sdc caps \
  extraction_R caps spef timer spef flow

# Steps outside the chain: the layout tool's timer on sign-off's
# parasitics, and the credit of clock reconvergence pessimism removal
CORRELATION_CROSS := timer_signoff_rc sdc timer_so crpr_removal no_crpr signoff

# Time one case: name, timer, libraries, constraints, how they are read,
# database, parasitics, SPEF whose capacitance replaces theirs, CRPR on
CORRELATION_CASE = correlation_case() { \
  env CORR_CASE=$$1 CORR_CHECK=$(CORR_CHECK) CORR_COUNT=$(CORRELATION_COUNT) CORR_ROOT=$(CURDIR) \
    CORR_LIBERTY="$$3" CORR_SLOW_LIBERTY="$$( [ $$5 = read ] && echo '$(CORR_DRIVER_LIBS)')" CORR_SDC=$$4 CORR_SDC_STYLE=$$5 CORR_DB=$$6 CORR_PARASITICS=$$7 \
    CORR_CAPS_FROM="$$8" CORR_CRPR=$$9 CORR_RC_SCRIPT=$(PLATFORM_DIR)/setRC.tcl \
    RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
    CORR_ENDS=$(CORR_DIR)/ends.$(CORR_CHECK) CORR_OUT=$(CORR_DIR)/$$1.$(CORR_CHECK).tsv \
    $$2 scripts/timing_correlation.tcl > $(CORR_DIR)/$$1.$(CORR_CHECK).log 2>&1 \
    || { tail -n 20 $(CORR_DIR)/$$1.$(CORR_CHECK).log; return 1; }; \
  grep '^correlation:' $(CORR_DIR)/$$1.$(CORR_CHECK).log; \
}

define correlation_target
$(CORRELATION)/$(1)/summary.$(2).txt: CORR_DIR := $(CORRELATION)/$(1)
$(CORRELATION)/$(1)/summary.$(2).txt: CORR_CHECK := $(2)
$(CORRELATION)/$(1)/summary.$(2).txt: CORR_SIGNOFF := $(CORRELATION_$(1)_SIGNOFF)
$(CORRELATION)/$(1)/summary.$(2).txt: CORR_MODE_SDC := $(CORRELATION_$(1)_SDC)
$(CORRELATION)/$(1)/summary.$(2).txt: CORR_RESULTS := $(CORRELATION_$(1)_RESULTS)
$(CORRELATION)/$(1)/summary.$(2).txt: CORR_FLOW_PARASITICS := $(CORRELATION_$(1)_FLOW_PARASITICS)
$(CORRELATION)/$(1)/summary.$(2).txt: CORR_SIGNOFF_SPEF := $(CORRELATION_$(1)_SIGNOFF)/parasitics/$(3).spef
$(CORRELATION)/$(1)/summary.$(2).txt: CORR_SIGNOFF_LIBS := $(strip \
  $(call correlation_signoff_libs,$(3),$(CORRELATION_$(1)_SIGNOFF)) $(CORRELATION_$(1)_VIEWS_$(3)))
$(CORRELATION)/$(1)/summary.$(2).txt: CORR_DRIVER_LIBS := $(if $(filter FF,$(3)),$(strip \
  $(call correlation_flow_libs,SS) $(CORRELATION_$(1)_VIEWS_SS)))
$(CORRELATION)/$(1)/summary.$(2).txt: CORR_FLOW_LIBS := $(strip \
  $(call correlation_flow_libs,$(3)) $(CORRELATION_$(1)_VIEWS_$(3)))
endef
$(foreach level,tile top,$(eval $(call correlation_target,$(level),setup,SS))$(eval $(call correlation_target,$(level),hold,FF)))

CORRELATION_SUMMARIES := $(foreach level,tile top,$(foreach check,setup hold,$(CORRELATION)/$(level)/summary.$(check).txt))

# Run the reference first, as it chooses the endpoints, then two cases at a time
$(CORRELATION_SUMMARIES): FORCE
	@mkdir -p $(CORR_DIR)
	@rm -f $(CORR_DIR)/*.$(CORR_CHECK).tsv $(CORR_DIR)/*.$(CORR_CHECK).log $(CORR_DIR)/*.$(CORR_CHECK).rpt \
	  $(CORR_DIR)/ends.$(CORR_CHECK)
	@echo "correlation: $(CORR_DIR) $(CORR_CHECK)"
	@$(CORRELATION_CASE); failed=0; \
	correlation_case signoff "$(CORRELATION_TIMER)" "$(CORR_SIGNOFF_LIBS)" $(CORR_MODE_SDC) source \
	  $(CORR_SIGNOFF)/layout/final.odb $(CORR_SIGNOFF_SPEF) "" 1; \
	correlation_case liberty "$(CORRELATION_TIMER)" "$(CORR_FLOW_LIBS)" $(CORR_MODE_SDC) source \
	  $(CORR_SIGNOFF)/layout/final.odb $(CORR_SIGNOFF_SPEF) "" 1 & first=$$!; \
	correlation_case sdc "$(CORRELATION_TIMER)" "$(CORR_FLOW_LIBS)" $(CORR_RESULTS)/6_final.sdc read \
	  $(CORR_SIGNOFF)/layout/final.odb $(CORR_SIGNOFF_SPEF) "" 1 & second=$$!; \
	wait $$first || failed=1; wait $$second || failed=1; \
	correlation_case caps "$(CORRELATION_TIMER)" "$(CORR_FLOW_LIBS)" $(CORR_RESULTS)/6_final.sdc read \
	  $(CORR_SIGNOFF)/layout/final.odb $(CORR_SIGNOFF_SPEF) $(CORR_RESULTS)/6_final.spef 1 & first=$$!; \
	correlation_case spef "$(CORRELATION_TIMER)" "$(CORR_FLOW_LIBS)" $(CORR_RESULTS)/6_final.sdc read \
	  $(CORR_SIGNOFF)/layout/final.odb $(CORR_RESULTS)/6_final.spef "" 1 & second=$$!; \
	wait $$first || failed=1; wait $$second || failed=1; \
	correlation_case flow "$(CORRELATION_FLOW_TIMER)" "$(CORR_FLOW_LIBS)" $(CORR_RESULTS)/6_final.sdc read \
	  $(CORR_RESULTS)/6_final.odb $(CORR_FLOW_PARASITICS) "" 1 & first=$$!; \
	correlation_case timer_so "$(CORRELATION_FLOW_TIMER)" "$(CORR_FLOW_LIBS)" $(CORR_RESULTS)/6_final.sdc read \
	  $(CORR_RESULTS)/6_final.odb $(CORR_SIGNOFF_SPEF) "" 1 & second=$$!; \
	wait $$first || failed=1; wait $$second || failed=1; \
	correlation_case no_crpr "$(CORRELATION_TIMER)" "$(CORR_SIGNOFF_LIBS)" $(CORR_MODE_SDC) source \
	  $(CORR_SIGNOFF)/layout/final.odb $(CORR_SIGNOFF_SPEF) "" 0 || failed=1; \
	[ $$failed -eq 0 ] || { echo "correlation: FAIL  a case of $(CORR_DIR) $(CORR_CHECK) failed"; exit 1; }
	@CORR_DIR=$(CORR_DIR) CORR_CHECK=$(CORR_CHECK) CORR_STEPS='$(CORRELATION_STEPS)' \
	  CORR_CROSS='$(CORRELATION_CROSS)' CORR_OUT=$@ \
	  tclsh scripts/timing_correlation.tcl

.PHONY: timing-correlation
timing-correlation: $(CORRELATION_SUMMARIES)
