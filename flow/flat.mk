# FLAT TIMING
# The routed top with every partition copy as its own netlist and parasitics,
# in place of the partitions' timing views. One session for each mode and
# corner, since with two corners loaded the clock latencies mix. The layouts
# are checked, not built, so that a missing one fails here instead of
# starting a flow run.
FLAT_DIR ?= build/flat
FLAT_LEVEL ?= kythira_sf
FLAT_TOP_NETLIST ?= build/kythira_sf/6_final.v
FLAT_TOP_SPEF ?= build/kythira_sf/6_final.spef
FLAT_PARTITION_NETLIST ?= build/sf_bank/6_final.v
FLAT_PARTITION_SPEF ?= build/sf_bank/6_final.spef
FLAT_COPIES := u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7
FLAT_SESSIONS := func.ss func.ff shift.ss shift.ff

FLAT_SDC ?= constraints/kythira_sf.sdc

FLAT_ENV = FLAT_TOP=kythira_sf FLAT_PARTITION=sf_bank FLAT_SDC=$(FLAT_SDC) \
  FLAT_MACROS="fakeram_256x64 fakeram7_256x32" FLAT_REPORTS=$(FLAT_DIR) \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
  FLAT_PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
  FLAT_PARTITION_SPEFS="$(foreach copy,$(FLAT_COPIES),$(copy) $(FLAT_PARTITION_SPEF))"

FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PARTITION_NETLIST) $(FLAT_PARTITION_SPEF)

.PHONY: flat-timing flat-inputs flat-selftest $(addprefix flat-timing-,$(FLAT_SESSIONS))

flat-inputs:
	@for file in $(FLAT_INPUTS); do \
	  test -f $$file || { echo "FLAT FAIL: missing input $$file"; exit 1; }; \
	done

# Negative slack fails unless signoff/pending lists it, for example as
# kythira_sf_flat_func_ss_hold_slack (kythira_sf_eco_flat_... for the ECO).
flat-timing: flat-inputs $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/flat.$(session).summary.rpt)
	@status=0; for report in $(filter %.rpt,$^); do \
	  echo "$$report"; sed 's/^/  /' $$report; \
	  tclsh scripts/check_slack.tcl $$report $(FLAT_LEVEL) || status=1; \
	done; exit $$status

define flat_session
flat-timing-$(1): flat-inputs $(FLAT_DIR)/flat.$(1).summary.rpt
	@sed 's/^/  /' $(FLAT_DIR)/flat.$(1).summary.rpt
	tclsh scripts/check_slack.tcl $(FLAT_DIR)/flat.$(1).summary.rpt $(FLAT_LEVEL)
endef
$(foreach session,$(FLAT_SESSIONS),$(eval $(call flat_session,$(session))))

$(FLAT_DIR)/flat.%.summary.rpt: $(wildcard $(FLAT_INPUTS)) flow/lib/flat_timing.tcl $(FLAT_SDC)
	mkdir -p $(FLAT_DIR)
	$(FLAT_ENV) FLAT_MODE=$(basename $*) FLAT_CORNER=$(subst .,,$(suffix $*)) FLAT_NAME=flat.$* \
	  $(call pnr_step,flow/lib/flat_timing.tcl,$(FLAT_DIR)/flat.$*.log) \
	  || { tail -n 20 $(FLAT_DIR)/flat.$*.log; exit 1; }
	@grep -E '^(worst|tns|session|parasitics)' $(FLAT_DIR)/flat.$*.log
	$(call record_inputs,$@,$(FLAT_ENV))

# The ECO pair on the updated kit: its Liberty, and the parasitics that the
# ECO extracted with the new RC rules.
.PHONY: flat-timing-eco
flat-timing-eco:
	$(MAKE) --no-print-directory flat-timing FLAT_LEVEL=kythira_sf_eco FLAT_DIR=build/flat_eco \
	  PLATFORM_DIR=$(KIT_UPDATE_PLATFORM) \
	  FLAT_TOP_NETLIST=$(ECO_KYTHIRA_SF_DIR)/7_eco.v FLAT_TOP_SPEF=$(ECO_KYTHIRA_SF_DIR)/7_eco.spef \
	  FLAT_PARTITION_NETLIST=$(ECO_SF_BANK_DIR)/7_eco.v FLAT_PARTITION_SPEF=$(ECO_SF_BANK_DIR)/7_eco.spef

# The 1.25 GHz pair, on the updated kit and its own constraints at 0.8 ns.
.PHONY: flat-timing-fast
flat-timing-fast:
	$(MAKE) --no-print-directory flat-timing FLAT_LEVEL=kythira_sf_fast FLAT_DIR=build/flat_fast \
	  PLATFORM_DIR=$(KIT_UPDATE_PLATFORM) FLAT_SDC=$(KYTHIRA_SF_FAST_SDC) \
	  FLAT_TOP_NETLIST=$(KYTHIRA_SF_FAST_DIR)/6_final.v FLAT_TOP_SPEF=$(KYTHIRA_SF_FAST_DIR)/6_final.spef \
	  FLAT_PARTITION_NETLIST=$(SF_BANK_FAST_DIR)/6_final.v FLAT_PARTITION_SPEF=$(SF_BANK_FAST_DIR)/6_final.spef

# The six-way pair, on the updated kit, with the released constraints.
.PHONY: flat-timing-w6
flat-timing-w6:
	$(MAKE) --no-print-directory flat-timing FLAT_LEVEL=kythira_sf_w6 FLAT_DIR=build/flat_w6 \
	  PLATFORM_DIR=$(KIT_UPDATE_PLATFORM) \
	  FLAT_TOP_NETLIST=$(KYTHIRA_SF_W6_DIR)/6_final.v FLAT_TOP_SPEF=$(KYTHIRA_SF_W6_DIR)/6_final.spef \
	  FLAT_PARTITION_NETLIST=$(SF_BANK_W6_DIR)/6_final.v FLAT_PARTITION_SPEF=$(SF_BANK_W6_DIR)/6_final.spef

# SELF-TEST
# A small top with two copies of one block. The whole case must pass, and
# each broken one must fail for its own reason: a copy's SPEF missing, a copy
# whose SPEF holds only its clock net, an unlinked cell, and a setup miss that
# the slack check then refuses.
FLAT_CASE := tests/cases/flat_timing
FLAT_SELFTEST_DIR ?= build/flat_selftest
flat_case = FLAT_TOP=flat_case FLAT_PARTITION=flat_block FLAT_MACROS= FLAT_MODE=func FLAT_CORNER=ss \
  FLAT_REPORTS=$(FLAT_SELFTEST_DIR) FLAT_NAME=$(1) FLAT_TOP_NETLIST=$(FLAT_CASE)/$(2) \
  FLAT_TOP_SPEF=$(FLAT_CASE)/top.spef FLAT_PARTITION_NETLIST=$(FLAT_CASE)/block.v \
  FLAT_PARTITION_SPEFS="u_bank0 $(FLAT_CASE)/block.spef u_bank1 $(FLAT_CASE)/$(3)" FLAT_SDC=$(FLAT_CASE)/$(4) \
  $(call pnr_step,flow/lib/flat_timing.tcl,$(FLAT_SELFTEST_DIR)/$(1).log)

flat-selftest:
	rm -rf $(FLAT_SELFTEST_DIR)
	mkdir -p $(FLAT_SELFTEST_DIR)
	$(call flat_case,whole,top.v,block.spef,case.sdc)
	tclsh scripts/check_slack.tcl $(FLAT_SELFTEST_DIR)/whole.summary.rpt flat_case /dev/null
	! $(call flat_case,missing,top.v,absent.spef,case.sdc)
	grep '^FLAT FAIL missing: missing input $(FLAT_CASE)/absent.spef' $(FLAT_SELFTEST_DIR)/missing.log
	! $(call flat_case,unannotated,top.v,clock_only.spef,case.sdc)
	grep '^FLAT FAIL unannotated: parasitics missing in u_bank1$$' $(FLAT_SELFTEST_DIR)/unannotated.log
	! $(call flat_case,unlinked,unlinked_top.v,block.spef,case.sdc)
	grep '^FLAT FAIL unlinked: 1 unlinked instances: {clkbuf (CLKBUFx4_NOT_IN_KIT)}' $(FLAT_SELFTEST_DIR)/unlinked.log
	$(call flat_case,late,top.v,block.spef,tight.sdc)
	! tclsh scripts/check_slack.tcl $(FLAT_SELFTEST_DIR)/late.summary.rpt flat_case /dev/null > $(FLAT_SELFTEST_DIR)/late.check
	grep '^FAIL flat_case wns_ps -' $(FLAT_SELFTEST_DIR)/late.check
