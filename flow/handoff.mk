# RESOLVED CONSTRAINTS
# Each level's constraints of each mode, read on its routed database as
# sign-off reads them and written back with every budget as a number, so
# that they need neither the sign-off installation nor SIGNOFF_MODE.
# $(call resolved_sdc,TARGET,LEVEL,PREFIX,SDC PREFIX,STAGE,CLOCKS)
define resolved_sdc
.PHONY: $(1)
$(1): $$($(3)_DIR)/$(2).func.sdc $$($(3)_DIR)/$(2).shift.sdc

$$($(3)_DIR)/$(2).%.sdc: $$($(3)_DIR)/$(5).odb flow/lib/common.tcl flow/lib/resolved_sdc.tcl \
    scripts/check_resolved_sdc.tcl $$($(4)_MODE_SDC_func) $$($(4)_MODE_SDC_shift)
	$$($(3)_ENV) FLOW_SDC=$$($(4)_MODE_SDC_$$*) FLOW_SDC_MODE=$$* FLOW_TIMING_STAGE=$(5) \
	  FLOW_CLOCKS="$(6)" FLOW_RESOLVED_SDC=$$@ \
	  $$(call pnr_step,flow/lib/resolved_sdc.tcl,$$($(3)_DIR)/resolved_sdc_$$*.log) \
	  || { tail -n 20 $$($(3)_DIR)/resolved_sdc_$$*.log; exit 1; }
	@grep -E '^(PASS|FAIL)' $$($(3)_DIR)/resolved_sdc_$$*.log
	$$(call record_inputs,$$@,$$($(3)_ENV) FLOW_SDC=$$($(4)_MODE_SDC_$$*) FLOW_CLOCKS="$(6)")
endef

$(eval $(call resolved_sdc,resolved-sdc-sf_bank,sf_bank,SF_BANK,SF_BANK,6_final,mclk))
$(eval $(call resolved_sdc,resolved-sdc-kythira_sf,kythira_sf,KYTHIRA_SF,KYTHIRA_SF,6_final,mclk fclk))
$(eval $(call resolved_sdc,eco-resolved-sdc-sf_bank,sf_bank,ECO_SF_BANK,SF_BANK,7_eco,mclk))
$(eval $(call resolved_sdc,eco-resolved-sdc-kythira_sf,kythira_sf,ECO_KYTHIRA_SF,KYTHIRA_SF,7_eco,mclk fclk))
$(eval $(call resolved_sdc,fast-resolved-sdc-sf_bank,sf_bank,SF_BANK_FAST,SF_BANK_FAST,6_final,mclk))
$(eval $(call resolved_sdc,fast-resolved-sdc-kythira_sf,kythira_sf,KYTHIRA_SF_FAST,KYTHIRA_SF_FAST,6_final,mclk fclk))
$(eval $(call resolved_sdc,w6-resolved-sdc-sf_bank,sf_bank,SF_BANK_W6,SF_BANK_W6,6_final,mclk))
$(eval $(call resolved_sdc,w6-resolved-sdc-kythira_sf,kythira_sf,KYTHIRA_SF_W6,KYTHIRA_SF_W6,6_final,mclk fclk))

# A file that sources another and lacks the fabric clock must fail.
.PHONY: resolved-sdc-selftest
resolved-sdc-selftest:
	mkdir -p build/resolved_sdc_selftest
	! tclsh scripts/check_resolved_sdc.tcl tests/cases/resolved_sdc_unresolved.sdc mclk fclk \
	  > build/resolved_sdc_selftest/check.log
	grep -q '^FAIL resolved_sdc_unresolved.sdc: sources a file' build/resolved_sdc_selftest/check.log
	grep -q '^FAIL resolved_sdc_unresolved.sdc: reads the environment' build/resolved_sdc_selftest/check.log
	grep -q '^FAIL resolved_sdc_unresolved.sdc: no create_clock for fclk' build/resolved_sdc_selftest/check.log

# TIMING MODELS OF EACH MODE
# The top's timing model of each sign-off mode and corner, for the chip,
# which times each mode on its own. The flow's views are read in the flow's
# mode, which drops the reset and scan ports' setup checks and leaves
# scan_mode free, so they lack the resets' recovery arcs. The partition
# keeps only its flow views, with which the top is timed in both modes.
# $(call mode_view,LEVEL,PREFIX,MODE,CORNER,VIEW,PARTITION VIEW)
define mode_view
$$($(2)_DIR)/$(1)_$(3)_$(5).lib: $$($(2)_VIEW_DEPS) $(6)
	$$($(2)_VIEW_ENV) SIGNOFF_MODE=$(3) FLOW_VIEW_CORNER=$(4) FLOW_VIEW_NAME=$(1)_$(3)_$(5) \
	  $$(call pnr_step,flow/lib/views.tcl,$$($(2)_DIR)/views_$(3)_$(5).log) \
	  || { tail -n 20 $$($(2)_DIR)/views_$(3)_$(5).log; exit 1; }
	$$(call record_inputs,$$@,$$($(2)_VIEW_ENV) SIGNOFF_MODE=$(3) FLOW_VIEW_CORNER=$(4) FLOW_VIEW_NAME=$(1)_$(3)_$(5))
endef

# $(call mode_views,TARGET,LEVEL,PREFIX,SLOW PARTITION VIEW,TYPICAL PARTITION VIEW,FAST PARTITION VIEW)
define mode_views
.PHONY: $(1)
$(1): $$(foreach mode,func shift,$$(foreach view,slow typical fast,$$($(3)_DIR)/$(2)_$$(mode)_$$(view).lib))
$$(foreach mode,func shift,$$(eval $$(call mode_view,$(2),$(3),$$(mode),SS,slow,$(4))) \
  $$(eval $$(call mode_view,$(2),$(3),$$(mode),TT,typical,$(5))) \
  $$(eval $$(call mode_view,$(2),$(3),$$(mode),FF,fast,$(6))))
endef

$(eval $(call mode_views,mode-views-kythira_sf,kythira_sf,KYTHIRA_SF, \
  $(KYTHIRA_SF_BANK_LIB),$(KYTHIRA_SF_BANK_TYPICAL_LIB),$(KYTHIRA_SF_BANK_FAST_LIB)))
$(eval $(call mode_views,eco-mode-views-kythira_sf,kythira_sf,ECO_KYTHIRA_SF, \
  $(ECO_SF_BANK_DIR)/sf_bank_slow.lib,$(ECO_SF_BANK_DIR)/sf_bank_typical.lib,$(ECO_SF_BANK_DIR)/sf_bank_fast.lib))
$(eval $(call mode_views,fast-mode-views-kythira_sf,kythira_sf,KYTHIRA_SF_FAST, \
  $(SF_BANK_FAST_DIR)/sf_bank_slow.lib,$(SF_BANK_FAST_DIR)/sf_bank_typical.lib,$(SF_BANK_FAST_DIR)/sf_bank_fast.lib))
$(eval $(call mode_views,w6-mode-views-kythira_sf,kythira_sf,KYTHIRA_SF_W6, \
  $(SF_BANK_W6_DIR)/sf_bank_slow.lib,$(SF_BANK_W6_DIR)/sf_bank_typical.lib,$(SF_BANK_W6_DIR)/sf_bank_fast.lib))

# TIMING MODEL AGAINST FLAT TIMING
# The top's timing model of each mode, linked as one cell, and the flat
# routed top are timed with the same constraints in that mode at each
# corner, and the times at every port must agree. The ECO is checked
# unless MODEL_CHECK_DESIGN names the frozen design, the 1.25 GHz grade, the
# six-way derivative or the power recovery pair (frozen, fast, w6, lp). The
# layouts and models are checked, not built, so that a missing one fails here
# instead of starting a flow run.
MODEL_CHECK_DESIGN ?= eco
ifeq ($(MODEL_CHECK_DESIGN),frozen)
MODEL_CHECK_DIR ?= build/model_check_frozen
MODEL_CHECK_PLATFORM ?= $(PLATFORM_DIR)
MODEL_CHECK_TOP_DIR ?= $(KYTHIRA_SF_DIR)
MODEL_CHECK_PARTITION_DIR ?= $(SF_BANK_DIR)
MODEL_CHECK_STAGE ?= 6_final
else ifeq ($(MODEL_CHECK_DESIGN),fast)
MODEL_CHECK_DIR ?= build/model_check_fast
MODEL_CHECK_PLATFORM ?= $(KIT_UPDATE_PLATFORM)
MODEL_CHECK_TOP_DIR ?= $(KYTHIRA_SF_FAST_DIR)
MODEL_CHECK_PARTITION_DIR ?= $(SF_BANK_FAST_DIR)
MODEL_CHECK_STAGE ?= 6_final
MODEL_CHECK_SDC ?= $(KYTHIRA_SF_FAST_SDC)
else ifeq ($(MODEL_CHECK_DESIGN),w6)
MODEL_CHECK_DIR ?= build/model_check_w6
MODEL_CHECK_PLATFORM ?= $(KIT_UPDATE_PLATFORM)
MODEL_CHECK_TOP_DIR ?= $(KYTHIRA_SF_W6_DIR)
MODEL_CHECK_PARTITION_DIR ?= $(SF_BANK_W6_DIR)
MODEL_CHECK_STAGE ?= 6_final
else ifeq ($(MODEL_CHECK_DESIGN),lp)
MODEL_CHECK_DIR ?= build/model_check_lp
MODEL_CHECK_PLATFORM ?= $(KIT_UPDATE_PLATFORM)
MODEL_CHECK_TOP_DIR ?= $(KYTHIRA_SF_LP_DIR)
MODEL_CHECK_PARTITION_DIR ?= $(SF_BANK_LP_DIR)
MODEL_CHECK_STAGE ?= 6_final
MODEL_CHECK_SDC ?= $(KYTHIRA_SF_LP_SDC)
else
MODEL_CHECK_DIR ?= build/model_check
MODEL_CHECK_PLATFORM ?= $(KIT_UPDATE_PLATFORM)
MODEL_CHECK_TOP_DIR ?= $(ECO_KYTHIRA_SF_DIR)
MODEL_CHECK_PARTITION_DIR ?= $(ECO_SF_BANK_DIR)
MODEL_CHECK_STAGE ?= 7_eco
endif
MODEL_CHECK_SDC ?= $(KYTHIRA_SF_SDC)
MODEL_CHECK_VIEW_ss := slow
MODEL_CHECK_VIEW_ff := fast
model_check_lib = $(MODEL_CHECK_TOP_DIR)/kythira_sf_$(basename $(1))_$(MODEL_CHECK_VIEW_$(subst .,,$(suffix $(1)))).lib
MODEL_CHECK_SESSIONS := func.ss func.ff shift.ss shift.ff
MODEL_CHECK_COPIES := u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7
MODEL_CHECK_GROUPS := west {req_* evn_*} east rsp_* ahb ahb_* reset_scan {mrst_n frst_n scan_*}

# A port time may differ by 10 ps between the model and flat timing. The
# model shows each port as a lumped pin capacitance, where flat timing sees
# the routed net behind it, so the driving cell at a clock port is up to
# 9 ps slower with the model at the slow corner, and every arc of that clock
# moves with it. 10 ps is 2% of the longest clock-to-output time (450 ps). A
# path or a clock latency that the model misses shows as tens of ps.
MODEL_CHECK_LIMIT_PS ?= 10

MODEL_CHECK_INPUTS = $(MODEL_CHECK_TOP_DIR)/$(MODEL_CHECK_STAGE).v $(MODEL_CHECK_TOP_DIR)/$(MODEL_CHECK_STAGE).spef \
  $(MODEL_CHECK_PARTITION_DIR)/$(MODEL_CHECK_STAGE).v $(MODEL_CHECK_PARTITION_DIR)/$(MODEL_CHECK_STAGE).spef \
  $(foreach session,$(MODEL_CHECK_SESSIONS),$(call model_check_lib,$(session)))
MODEL_CHECK_ENV = PLATFORM_DIR=$(MODEL_CHECK_PLATFORM) FLAT_TOP=kythira_sf FLAT_PARTITION=sf_bank \
  FLAT_SDC=$(MODEL_CHECK_SDC) FLAT_MACROS="fakeram_256x64 fakeram7_256x32" \
  FLAT_TOP_NETLIST=$(MODEL_CHECK_TOP_DIR)/$(MODEL_CHECK_STAGE).v FLAT_TOP_SPEF=$(MODEL_CHECK_TOP_DIR)/$(MODEL_CHECK_STAGE).spef \
  FLAT_PARTITION_NETLIST=$(MODEL_CHECK_PARTITION_DIR)/$(MODEL_CHECK_STAGE).v \
  FLAT_PARTITION_SPEFS="$(foreach copy,$(MODEL_CHECK_COPIES),$(copy) $(MODEL_CHECK_PARTITION_DIR)/$(MODEL_CHECK_STAGE).spef)"

# $(call model_session,VARIANT,SESSION,FOLDER,LIB) times one variant, flat or
# model, in one mode and corner.
model_session = $(MODEL_CHECK_ENV) FLAT_REPORTS=$(3) MODEL_CHECK_VARIANT=$(1) FLAT_MODE=$(basename $(2)) \
  FLAT_CORNER=$(subst .,,$(suffix $(2))) MODEL_CHECK_LIB=$(4) \
  $(call pnr_step,flow/lib/model_check.tcl,$(3)/$(1).$(2).log) || { tail -n 20 $(3)/$(1).$(2).log; exit 1; }

.PHONY: model-check model-check-inputs model-check-selftest
model-check-inputs:
	@for file in $(MODEL_CHECK_INPUTS); do \
	  test -f $$file || { echo "MODEL CHECK FAIL: missing input $$file"; exit 1; }; \
	done

define model_check_session
$(MODEL_CHECK_DIR)/flat.$(1).ports: model-check-inputs flow/lib/model_check.tcl flow/lib/flat_timing.tcl $(MODEL_CHECK_SDC)
	mkdir -p $(MODEL_CHECK_DIR)
	$$(call model_session,flat,$(1),$(MODEL_CHECK_DIR),)

$(MODEL_CHECK_DIR)/model.$(1).ports: model-check-inputs flow/lib/model_check.tcl $(MODEL_CHECK_SDC)
	mkdir -p $(MODEL_CHECK_DIR)
	$$(call model_session,model,$(1),$(MODEL_CHECK_DIR),$$(call model_check_lib,$(1)))
endef
$(foreach session,$(MODEL_CHECK_SESSIONS),$(eval $(call model_check_session,$(session))))

model-check: $(foreach session,$(MODEL_CHECK_SESSIONS),$(MODEL_CHECK_DIR)/flat.$(session).ports $(MODEL_CHECK_DIR)/model.$(session).ports)
	tclsh scripts/check_model.tcl $(MODEL_CHECK_LIMIT_PS) $(MODEL_CHECK_DIR)/model_check.rpt '$(MODEL_CHECK_GROUPS)' $^

# A copy of the slow functional model whose req_valid setup arc is 50 ps
# too long must fail on that port, against flat timing of the same session.
MODEL_CHECK_SELFTEST_DIR ?= build/model_check_selftest
model-check-selftest: model-check-inputs
	rm -rf $(MODEL_CHECK_SELFTEST_DIR)
	mkdir -p $(MODEL_CHECK_SELFTEST_DIR)
	tclsh scripts/offset_liberty_arc.tcl $(call model_check_lib,func.ss) $(MODEL_CHECK_SELFTEST_DIR)/kythira_sf_func_slow.lib \
	  req_valid setup_rising 50
	$(call model_session,flat,func.ss,$(MODEL_CHECK_SELFTEST_DIR),)
	$(call model_session,model,func.ss,$(MODEL_CHECK_SELFTEST_DIR),$(MODEL_CHECK_SELFTEST_DIR)/kythira_sf_func_slow.lib)
	! tclsh scripts/check_model.tcl $(MODEL_CHECK_LIMIT_PS) $(MODEL_CHECK_SELFTEST_DIR)/model_check.rpt \
	  '$(MODEL_CHECK_GROUPS)' $(MODEL_CHECK_SELFTEST_DIR)/flat.func.ss.ports $(MODEL_CHECK_SELFTEST_DIR)/model.func.ss.ports \
	  > $(MODEL_CHECK_SELFTEST_DIR)/check.log
	grep '^FAIL func.ss west setup: req_valid rise differs by -[45][0-9]\.' $(MODEL_CHECK_SELFTEST_DIR)/check.log
