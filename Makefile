# Kythira-SF build: synthesis, layout, hand-off views and checks for both levels.
SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include flow/stages.mk
include flow/sf_bank.mk
include flow/kythira_sf.mk
include flow/flat.mk
include scripts/kit_update.mk
include flow/eco.mk
include flow/fast.mk
include flow/w6.mk
include flow/lp.mk
include flow/a1.mk
include flow/abstract.mk
include flow/handoff.mk
include flow/a1_checks.mk
include flow/lp_checks.mk
include tools/equiv.mk
include tools/xreset.mk
include tools/route_log.mk
include scripts/scan.mk
include scripts/checks.mk
include model/model.mk

LEVELS := sf_bank kythira_sf

.PHONY: help ci bench bench-sf_bank bench-kythira_sf bench-sf_bank_fast bench-kythira_sf_fast \
  bench-sf_bank_w6 bench-kythira_sf_w6

help:
	@echo "make ci            the landing checks (README, Tests)"
	@echo "make bench         sign-off's lock, design, bench, coverage and mutant checks at both levels"
	@echo "make place-LEVEL   synthesis, floorplan and placement of one level"
	@echo "make model         the protocol models (outside CI)"
	@echo "make signoff       every level to GDS and its whole sign-off run (outside CI)"
	@echo "make handoff       GDS, LEF, Liberty, netlist, SPEF and SDC of each level"
	@echo "make handoff-eco   the same for the ECO of each level on the updated kit"
	@echo "make handoff-fast  the same for the 1.25 GHz grade"
	@echo "make handoff-w6    the same for the six-way derivative"
	@echo "make handoff-w6-a1 the same for its revision A1"
	@echo "make handoff-lp    the same for the power recovery part"
	@echo "make restamp       date unchanged results in build/ after a new checkout"

# FUNCTION
# Each level gets its own output folder, since a run empties the folder it writes.
bench: bench-sf_bank bench-kythira_sf

# Phony targets take no pattern rules, so each level has its own.
BENCH_CHECKS := lock,design,bench,coverage,mutants

bench-sf_bank:
	signoff run signoff/sf_bank.toml --only $(BENCH_CHECKS) --out build/signoff_bench_sf_bank

bench-kythira_sf:
	signoff run signoff/kythira_sf.toml --only $(BENCH_CHECKS) --out build/signoff_bench_kythira_sf

# The 1.25 GHz grade runs the released RTL and testbench at 0.8 ns. CI leaves
# its coverage and mutants, which those decide, to make signoff.
FAST_BENCH_CHECKS := lock,design,bench

bench-sf_bank_fast:
	signoff run signoff/sf_bank_fast.toml --only $(FAST_BENCH_CHECKS) --out build/signoff_bench_sf_bank_fast

bench-kythira_sf_fast:
	signoff run signoff/kythira_sf_fast.toml --only $(FAST_BENCH_CHECKS) --out build/signoff_bench_kythira_sf_fast

# The six-way derivative elaborates the RTL with SF_WAYS at 6, so its
# coverage and mutants are its own.
bench-sf_bank_w6:
	signoff run signoff/sf_bank_w6.toml --only $(BENCH_CHECKS) --out build/signoff_bench_sf_bank_w6

bench-kythira_sf_w6:
	signoff run signoff/kythira_sf_w6.toml --only $(BENCH_CHECKS) --out build/signoff_bench_kythira_sf_w6

# The power recovery's RTL elaborates with SF_LP, so its coverage and
# mutants are its own.
.PHONY: bench-sf_bank_lp bench-kythira_sf_lp
bench-sf_bank_lp:
	signoff run signoff/sf_bank_lp.toml --only $(BENCH_CHECKS) --out build/signoff_bench_sf_bank_lp

bench-kythira_sf_lp:
	signoff run signoff/kythira_sf_lp.toml --only $(BENCH_CHECKS) --out build/signoff_bench_kythira_sf_lp

# Revision A1 runs the patched copies of the RTL and testbench.
.PHONY: bench-kythira_sf_w6_a1
bench-kythira_sf_w6_a1: a1-sources
	signoff run signoff/kythira_sf_w6_a1.toml --only $(BENCH_CHECKS) --out build/signoff_bench_kythira_sf_w6_a1

# PLACED SLACK
# Negative slack fails unless signoff/pending lists it as LEVEL_STAGE_setup_slack or _hold_slack
# (for example sf_bank_place_setup_slack or sf_bank_final_func_ss_hold_slack).
.PHONY: slack-sf_bank slack-kythira_sf slack-final-sf_bank slack-final-kythira_sf selftest
slack-sf_bank: build/sf_bank/3_place.odb
	tclsh scripts/check_slack.tcl build/sf_bank/reports/3_place.summary.rpt sf_bank

slack-kythira_sf: build/kythira_sf/3_place.odb
	tclsh scripts/check_slack.tcl build/kythira_sf/reports/3_place.summary.rpt kythira_sf

# Extracted timing of the routed partition, each mode at the slow and fast corner.
slack-final-sf_bank: timing-sf_bank
	for report in build/sf_bank/reports/6_final.{func,shift}.{ss,ff}.summary.rpt; do \
	  tclsh scripts/check_slack.tcl $$report sf_bank || exit 1; \
	done

slack-final-kythira_sf: timing-kythira_sf
	for report in build/kythira_sf/reports/6_final.{func,shift}.{ss,ff}.summary.rpt; do \
	  tclsh scripts/check_slack.tcl $$report kythira_sf || exit 1; \
	done

# The project's own checks must fail on a bad input.
selftest:
	! tclsh scripts/check_slack.tcl tests/cases/negative_slack.summary.rpt sf_bank /dev/null
	$(MAKE) --no-print-directory selftest-scan xreset-selftest vt-selftest ir-selftest flat-selftest kit-update-selftest \
	  banned-selftest macros-selftest resolved-sdc-selftest block-pins-selftest reset-nets-selftest \
	  abstract-selftest spares-selftest report-inputs-selftest lef-selftest floors-selftest \
	  xreset-selftest-a1

# SIGN-OFF
# Every level to GDS and its views, the late kit update's ECO of each level,
# the 1.25 GHz grade, the six-way derivative and the power recovery pair, then
# the whole sign-off of each level, partition first and one run at a time,
# then the project's own checks on the frozen levels, the ECO pair, the fast
# pair, the six-way pair, A1 and the lp pair. Every
# step runs, and the target fails if any of them failed; outside CI. The four-state reset run is on the RTL, which the ECO
# leaves as it is, so one run serves both.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the runs. A release run
# (SIGNOFF_ARGS=--release) compares its figures with that file and cannot
# write it, so the record is renewed by a run of its own first.
# Revision A1 is built to GDS with its views and signed off after the
# six-way pair, whose partition views it reads.
# The power recovery pair is signed off last, the top after the partition,
# whose run gives the top its partitions' power.
SIGNOFF_ARGS ?=
SIGNOFF_OWN_CHECKS := flat-timing scan-sf_bank scan-kythira_sf xreset vt-sf_bank vt-kythira_sf ir-sum \
  kit-update-check banned-sf_bank banned-kythira_sf macros-sf_bank macros-kythira_sf \
  abstract-released flat-timing-eco scan-eco-sf_bank scan-eco-kythira_sf vt-eco-sf_bank vt-eco-kythira_sf ir-sum-eco \
  model-check model-check-selftest \
  flat-timing-fast scan-fast-sf_bank scan-fast-kythira_sf vt-fast-sf_bank vt-fast-kythira_sf ir-sum-fast \
  banned-fast-sf_bank banned-fast-kythira_sf abstract-fast reset-nets-fast model-check-fast \
  flat-timing-w6 scan-w6-sf_bank scan-w6-kythira_sf xreset-w6 vt-w6-sf_bank vt-w6-kythira_sf ir-sum-w6 \
  banned-w6-sf_bank banned-w6-kythira_sf spares-w6-sf_bank spares-w6-kythira_sf macros-w6-sf_bank \
  macros-w6-kythira_sf reset-nets-w6 model-check-w6 abstract-w6 \
  flat-timing-a1 scan-w6-a1 xreset-a1 vt-a1 ir-sum-a1 banned-a1 spares-a1 macros-a1 reset-nets-a1 \
  model-check-a1 lef-a1 \
  flat-timing-lp floors-lp scan-lp-sf_bank scan-lp-kythira_sf xreset-lp vt-lp-sf_bank vt-lp-kythira_sf ir-sum-lp \
  banned-lp-sf_bank banned-lp-kythira_sf macros-lp-sf_bank abstract-lp reset-nets-lp model-check-lp \
  equiv-sf_bank_lp equiv-ungated-sf_bank_lp equiv-kythira_sf_lp power-classes-selftest

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory restamp
	$(MAKE) --no-print-directory kit-update a1-sources
	$(MAKE) --no-print-directory -j4 signoff-build-released signoff-build-fast signoff-build-w6 signoff-build-lp
	status=0; \
	for config in sf_bank kythira_sf sf_bank_eco kythira_sf_eco sf_bank_fast kythira_sf_fast sf_bank_w6 kythira_sf_w6 \
	    kythira_sf_w6_a1 sf_bank_lp kythira_sf_lp; do \
	  signoff run signoff/$$config.toml $(SIGNOFF_ARGS) --out build/signoff/$$config || status=1; \
	done; \
	for check in $(SIGNOFF_OWN_CHECKS); do $(MAKE) --no-print-directory $$check || status=1; done; \
	exit $$status

# The four chains build side by side, as in CI, from the updated kit, each
# one step at a time, since a level's stages share its folder.
.PHONY: signoff-build-released signoff-build-fast signoff-build-w6 signoff-build-lp
signoff-build-released:
	$(MAKE) -j1 gds-sf_bank views-sf_bank gds-kythira_sf views-kythira_sf
	$(MAKE) -j1 eco-gds-sf_bank eco-views-sf_bank eco-gds-kythira_sf eco-views-kythira_sf eco-mode-views-kythira_sf

signoff-build-fast:
	$(MAKE) -j1 gds-sf_bank_fast views-sf_bank_fast gds-kythira_sf_fast views-kythira_sf_fast fast-mode-views-kythira_sf

# A1's top is laid out after A0's, over the same partitions.
signoff-build-w6:
	$(MAKE) -j1 gds-sf_bank_w6 views-sf_bank_w6 gds-kythira_sf_w6 views-kythira_sf_w6 w6-mode-views-kythira_sf \
	  slack-final-kythira_sf_w6
	$(MAKE) -j1 gds-a1 views-a1 slack-final-a1 mode-views-a1

# The lp top's floors read both levels' extracted timing.
signoff-build-lp:
	$(MAKE) -j1 gds-sf_bank_lp views-sf_bank_lp slack-final-sf_bank_lp gds-kythira_sf_lp views-kythira_sf_lp \
	  lp-mode-views-kythira_sf slack-final-kythira_sf_lp

# HAND-OFF VIEWS
# Each level's layout, abstract, timing views, routed netlist, parasitics and
# constraints, gathered under build/handoff/LEVEL, and those of its ECO on the
# updated kit under build/handoff/LEVEL_eco.
# $(call handoff_level,TARGET,LEVEL,FOLDER,STAGE,DESTINATION,SDC FILES,PREREQUISITES)
define handoff_level
.PHONY: $(1)
$(1): $(7)
	rm -rf build/handoff/$(5)
	mkdir -p build/handoff/$(5)
	cp $(3)/final.gds build/handoff/$(5)/$(2).gds
	cp $(3)/$(2).lef $(3)/$(2)_slow.lib $(3)/$(2)_typical.lib $(3)/$(2)_fast.lib build/handoff/$(5)/
	cp $(3)/$(4).v build/handoff/$(5)/$(2).v
	cp $(3)/$(4).spef build/handoff/$(5)/$(2).spef
	cp $(6) build/handoff/$(5)/
endef

.PHONY: handoff handoff-eco handoff-fast handoff-w6 handoff-lp
handoff: handoff-sf_bank handoff-kythira_sf
handoff-eco: handoff-eco-sf_bank handoff-eco-kythira_sf
handoff-fast: handoff-fast-sf_bank handoff-fast-kythira_sf
handoff-w6: handoff-w6-sf_bank handoff-w6-kythira_sf
handoff-lp: handoff-lp-sf_bank handoff-lp-kythira_sf

# The constraints handed off are those of each mode, resolved on the level's
# routed database, and the top adds a timing model of each mode.
TOP_MODE_VIEWS = $(foreach mode,func shift,$(foreach view,slow typical fast,$(1)/kythira_sf_$(mode)_$(view).lib))

$(eval $(call handoff_level,handoff-sf_bank,sf_bank,$(SF_BANK_DIR),6_final,sf_bank, \
  $(SF_BANK_DIR)/sf_bank.func.sdc $(SF_BANK_DIR)/sf_bank.shift.sdc, \
  gds-sf_bank views-sf_bank resolved-sdc-sf_bank))
$(eval $(call handoff_level,handoff-kythira_sf,kythira_sf,$(KYTHIRA_SF_DIR),6_final,kythira_sf, \
  $(KYTHIRA_SF_DIR)/kythira_sf.func.sdc $(KYTHIRA_SF_DIR)/kythira_sf.shift.sdc $(call TOP_MODE_VIEWS,$(KYTHIRA_SF_DIR)), \
  gds-kythira_sf views-kythira_sf resolved-sdc-kythira_sf mode-views-kythira_sf))
$(eval $(call handoff_level,handoff-eco-sf_bank,sf_bank,$(ECO_SF_BANK_DIR),7_eco,sf_bank_eco, \
  $(ECO_SF_BANK_DIR)/sf_bank.func.sdc $(ECO_SF_BANK_DIR)/sf_bank.shift.sdc, \
  eco-gds-sf_bank eco-views-sf_bank eco-resolved-sdc-sf_bank))
$(eval $(call handoff_level,handoff-eco-kythira_sf,kythira_sf,$(ECO_KYTHIRA_SF_DIR),7_eco,kythira_sf_eco, \
  $(ECO_KYTHIRA_SF_DIR)/kythira_sf.func.sdc $(ECO_KYTHIRA_SF_DIR)/kythira_sf.shift.sdc \
  $(call TOP_MODE_VIEWS,$(ECO_KYTHIRA_SF_DIR)), \
  eco-gds-kythira_sf eco-views-kythira_sf eco-resolved-sdc-kythira_sf eco-mode-views-kythira_sf))
$(eval $(call handoff_level,handoff-fast-sf_bank,sf_bank,$(SF_BANK_FAST_DIR),6_final,sf_bank_fast, \
  $(SF_BANK_FAST_DIR)/sf_bank.func.sdc $(SF_BANK_FAST_DIR)/sf_bank.shift.sdc, \
  gds-sf_bank_fast views-sf_bank_fast fast-resolved-sdc-sf_bank))
$(eval $(call handoff_level,handoff-fast-kythira_sf,kythira_sf,$(KYTHIRA_SF_FAST_DIR),6_final,kythira_sf_fast, \
  $(KYTHIRA_SF_FAST_DIR)/kythira_sf.func.sdc $(KYTHIRA_SF_FAST_DIR)/kythira_sf.shift.sdc \
  $(call TOP_MODE_VIEWS,$(KYTHIRA_SF_FAST_DIR)), \
  gds-kythira_sf_fast views-kythira_sf_fast fast-resolved-sdc-kythira_sf fast-mode-views-kythira_sf))
$(eval $(call handoff_level,handoff-w6-sf_bank,sf_bank,$(SF_BANK_W6_DIR),6_final,sf_bank_w6, \
  $(SF_BANK_W6_DIR)/sf_bank.func.sdc $(SF_BANK_W6_DIR)/sf_bank.shift.sdc, \
  gds-sf_bank_w6 views-sf_bank_w6 w6-resolved-sdc-sf_bank))
$(eval $(call handoff_level,handoff-w6-kythira_sf,kythira_sf,$(KYTHIRA_SF_W6_DIR),6_final,kythira_sf_w6, \
  $(KYTHIRA_SF_W6_DIR)/kythira_sf.func.sdc $(KYTHIRA_SF_W6_DIR)/kythira_sf.shift.sdc \
  $(call TOP_MODE_VIEWS,$(KYTHIRA_SF_W6_DIR)), \
  gds-kythira_sf_w6 views-kythira_sf_w6 w6-resolved-sdc-kythira_sf w6-mode-views-kythira_sf))
$(eval $(call handoff_level,handoff-lp-sf_bank,sf_bank,$(SF_BANK_LP_DIR),6_final,sf_bank_lp, \
  $(SF_BANK_LP_DIR)/sf_bank.func.sdc $(SF_BANK_LP_DIR)/sf_bank.shift.sdc, \
  gds-sf_bank_lp views-sf_bank_lp lp-resolved-sdc-sf_bank))
$(eval $(call handoff_level,handoff-lp-kythira_sf,kythira_sf,$(KYTHIRA_SF_LP_DIR),6_final,kythira_sf_lp, \
  $(KYTHIRA_SF_LP_DIR)/kythira_sf.func.sdc $(KYTHIRA_SF_LP_DIR)/kythira_sf.shift.sdc \
  $(call TOP_MODE_VIEWS,$(KYTHIRA_SF_LP_DIR)), \
  gds-kythira_sf_lp views-kythira_sf_lp lp-resolved-sdc-kythira_sf lp-mode-views-kythira_sf))

# LANDING
CI_STEPS ?= selftest bench-kythira_sf bench-sf_bank xreset \
  place-sf_bank slack-sf_bank check-floorplan-sf_bank early-sf_bank \
  route-sf_bank check-route-sf_bank slack-final-sf_bank gds-sf_bank views-sf_bank scan-sf_bank vt-sf_bank \
  place-kythira_sf slack-kythira_sf check-floorplan-kythira_sf early-kythira_sf abstract-released-placed \
  route-kythira_sf check-route-kythira_sf slack-final-kythira_sf gds-kythira_sf scan-kythira_sf vt-kythira_sf \
  equiv-sf_bank equiv-kythira_sf \
  kit-update-check eco-sf_bank eco-check-route-sf_bank eco-timing-sf_bank banned-sf_bank eco-views-sf_bank \
  eco-kythira_sf eco-check-route-kythira_sf eco-timing-kythira_sf banned-kythira_sf \
  equiv-eco-sf_bank equiv-eco-kythira_sf

# The 1.25 GHz chain runs beside the released one as a second make job. The
# updated kit, which both read, is made first. Each chain runs its steps one
# at a time, as make calls of their own outside this job's slots.
CI_FAST_STEPS ?= bench-kythira_sf_fast bench-sf_bank_fast \
  place-sf_bank_fast slack-sf_bank_fast check-floorplan-sf_bank_fast early-sf_bank_fast \
  route-sf_bank_fast check-route-sf_bank_fast slack-final-sf_bank_fast gds-sf_bank_fast views-sf_bank_fast \
  scan-fast-sf_bank vt-fast-sf_bank banned-fast-sf_bank \
  place-kythira_sf_fast slack-kythira_sf_fast check-floorplan-kythira_sf_fast early-kythira_sf_fast abstract-fast-placed \
  route-kythira_sf_fast check-route-kythira_sf_fast reset-nets-fast slack-final-kythira_sf_fast gds-kythira_sf_fast \
  scan-fast-kythira_sf vt-fast-kythira_sf banned-fast-kythira_sf \
  equiv-sf_bank_fast equiv-kythira_sf_fast

# The six-way chain is a third make job. Its RTL elaborates with SF_WAYS at
# 6, so it runs its own coverage and mutants. Revision A1's top follows A0's
# through the same stages, checks and proof.
CI_W6_STEPS ?= bench-kythira_sf_w6 bench-sf_bank_w6 \
  place-sf_bank_w6 slack-sf_bank_w6 check-floorplan-sf_bank_w6 early-sf_bank_w6 \
  route-sf_bank_w6 check-route-sf_bank_w6 slack-final-sf_bank_w6 gds-sf_bank_w6 views-sf_bank_w6 \
  scan-w6-sf_bank vt-w6-sf_bank banned-w6-sf_bank spares-w6-sf_bank \
  place-kythira_sf_w6 slack-kythira_sf_w6 check-floorplan-kythira_sf_w6 early-kythira_sf_w6 abstract-w6-placed \
  route-kythira_sf_w6 check-route-kythira_sf_w6 reset-nets-w6 slack-final-kythira_sf_w6 gds-kythira_sf_w6 \
  scan-w6-kythira_sf vt-w6-kythira_sf banned-w6-kythira_sf spares-w6-kythira_sf \
  equiv-sf_bank_w6 equiv-kythira_sf_w6 \
  bench-kythira_sf_w6_a1 synth-a1 place-a1 slack-a1 check-floorplan-a1 early-a1 abstract-a1-placed \
  route-a1 check-route-a1 reset-nets-a1 slack-final-a1 gds-a1 scan-w6-a1 spares-a1 equiv-kythira_sf_w6_a1

# The power recovery pair is a fourth make job. Its RTL elaborates with
# SF_LP, so it runs its own coverage and mutants, and its partition's proof
# is also run on a copy with the macro clock gates bypassed, which must fail.
CI_LP_STEPS ?= bench-kythira_sf_lp bench-sf_bank_lp xreset-lp \
  place-sf_bank_lp slack-sf_bank_lp check-floorplan-sf_bank_lp early-sf_bank_lp \
  route-sf_bank_lp check-route-sf_bank_lp slack-final-sf_bank_lp gds-sf_bank_lp views-sf_bank_lp \
  scan-lp-sf_bank vt-lp-sf_bank banned-lp-sf_bank macros-lp-sf_bank \
  place-kythira_sf_lp slack-kythira_sf_lp check-floorplan-kythira_sf_lp early-kythira_sf_lp abstract-lp-placed \
  route-kythira_sf_lp check-route-kythira_sf_lp reset-nets-lp slack-final-kythira_sf_lp gds-kythira_sf_lp \
  scan-lp-kythira_sf vt-lp-kythira_sf banned-lp-kythira_sf \
  equiv-sf_bank_lp equiv-ungated-sf_bank_lp equiv-kythira_sf_lp

.PHONY: ci-released ci-fast ci-w6 ci-lp
ci:
	$(MAKE) --no-print-directory restamp
	$(MAKE) --no-print-directory kit-update
	$(MAKE) --no-print-directory -j4 ci-released ci-fast ci-w6 ci-lp

ci-released:
	MAKEFLAGS= CI_NAME=released CI_STEPS="$(CI_STEPS)" scripts/ci.sh

ci-fast:
	MAKEFLAGS= CI_NAME=fast CI_STEPS="$(CI_FAST_STEPS)" scripts/ci.sh

ci-w6:
	MAKEFLAGS= CI_NAME=w6 CI_STEPS="$(CI_W6_STEPS)" scripts/ci.sh

ci-lp:
	MAKEFLAGS= CI_NAME=lp CI_STEPS="$(CI_LP_STEPS)" scripts/ci.sh
