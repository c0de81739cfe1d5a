# METAL REVISION A1 OVER RELEASE 3.0'S SIX-WAY TOP
# These stages made revision A1 from the spare cells of release 3.0's routed
# six-way top, held its spares, floorplan and scan chains to the list of used
# spares, and checked the coupling that the patch added to set and reset
# paths. The patch reads the cells of that one layout, so the build does not
# include this file. It runs at commit 5989f77, whose flow/a1.mk,
# flow/a1_checks.mk, scripts/checks.mk and scripts/scan.mk hold these rules.

# USED SPARES
A1_CHECK_DB ?= $(A1_TOP_DIR)/6_final.odb
A1_FLOORPLAN_CHECK = $(A1_ENV) FLOW_CHECK_DB=$(A1_CHECK_DB) FLOW_CHECK_TARGETS=$(A1_CHECK_TARGETS) \
  FLOW_USED_SPARES=$(1) $(call pnr_step,scripts/check_floorplan.tcl,$(2))

# COMPARISON
# The change, as the register inputs and clock-gate enables whose cones
# differ from A0's synthesized netlist.
.PHONY: compare-a1
compare-a1: $(A1_SYNTH_DIR)/compare.txt
$(A1_SYNTH_DIR)/compare.txt: $(KYTHIRA_SF_W6_DIR)/1_synth.v $(A1_SYNTH_DIR)/1_synth.v flow/kythira_sf_w6_a1/compare.py
	python3 flow/kythira_sf_w6_a1/compare.py $(KYTHIRA_SF_W6_DIR)/1_synth.v $(A1_SYNTH_DIR)/1_synth.v $@ \
	  $(foreach vt,RVT LVT SLVT,'$(KIT_UPDATE_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*')
	cat $@
	$(call record_inputs,$@)

# PATCH
# The change goes onto spare cells of A0's routed top by script; the list of
# spares used is written into eco/a1.
A1_TOP_DIR := $(A1_DIR)/kythira_sf
A1_ENV = PLATFORM_DIR=$(KIT_UPDATE_PLATFORM) FLOW_BANNED_CELLS=$(KIT_UPDATE_BANNED) \
  FLOW_LEVEL=kythira_sf_w6_a1 FLOW_RESULTS=$(A1_TOP_DIR) FLOW_SDC=$(KYTHIRA_SF_W6_SDC) \
  FLOW_NETLIST=$(A1_SYNTH_DIR)/1_synth.v FLOW_BANK_LEF=$(KYTHIRA_SF_W6_BANK_LEF) \
  FLOW_BANK_LIB=$(KYTHIRA_SF_W6_BANK_LIB) FLOW_BANK_FAST_LIB=$(SF_BANK_W6_DIR)/sf_bank_fast.lib \
  FLOW_BANK_TYPICAL_LIB=$(SF_BANK_W6_DIR)/sf_bank_typical.lib
A1_LEFS := $(KIT_UPDATE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(KIT_UPDATE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KYTHIRA_SF_W6_BANK_LEF)
A1_USED := eco/a1/used_spares.txt

.PHONY: patch-a1 route-a1 final-a1
patch-a1: $(A1_TOP_DIR)/7_patch.def
$(A1_TOP_DIR)/7_patch.def $(A1_TOP_DIR)/touched.txt $(A1_USED) $(A1_TOP_DIR)/patch_table.tsv &: \
    $(KYTHIRA_SF_W6_DIR)/final.def $(A1_SYNTH_DIR)/compare.txt flow/kythira_sf_w6_a1/patch.py
	mkdir -p $(A1_TOP_DIR)
	python3 flow/kythira_sf_w6_a1/patch.py --def $(KYTHIRA_SF_W6_DIR)/final.def --compare $(A1_SYNTH_DIR)/compare.txt \
	  --lef $(A1_LEFS) --out $(A1_TOP_DIR)/7_patch.def --touched $(A1_TOP_DIR)/touched.txt \
	  --used $(A1_USED) --table $(A1_TOP_DIR)/patch_table.tsv
	$(call record_inputs,$(A1_TOP_DIR)/7_patch.def $(A1_TOP_DIR)/touched.txt $(A1_USED) $(A1_TOP_DIR)/patch_table.tsv)

# ROUTING
# New wires on M2 to M5 only, every other net held; the spliced DEF is A0's
# with the touched nets' pins and wiring.
route-a1: $(A1_TOP_DIR)/6_final.def
# A short at an old pin that a gaining net joins at sends that net to its
# next nearest old pin, and a held net that blocks a new wire is routed
# again, up to four attempts.
# The router's result follows its thread count, so the count is fixed.
A1_ROUTE_THREADS := 8
$(A1_TOP_DIR)/8_route.def: $(A1_TOP_DIR)/7_patch.def $(A1_TOP_DIR)/touched.txt flow/kythira_sf_w6_a1/route.py \
    flow/kythira_sf_w6_a1/route_hints.txt
	grep -v '^#' flow/kythira_sf_w6_a1/route_hints.txt > $(A1_TOP_DIR)/8_route.avoid
	for attempt in 1 2 3 4; do \
	  FLOW_THREADS=$(A1_ROUTE_THREADS) openroad -python -exit flow/kythira_sf_w6_a1/route.py "$(A1_LEFS)" \
	    $(A1_TOP_DIR)/7_patch.def $(A1_TOP_DIR)/touched.txt $@ $(A1_TOP_DIR)/8_route.avoid \
	    > $(A1_TOP_DIR)/8_route.log 2>&1 || { tail -n 30 $(A1_TOP_DIR)/8_route.log; exit 1; }; \
	  echo "attempt $$attempt: $$(grep 'Number of violations' $(A1_TOP_DIR)/8_route.log | tail -n 1)"; \
	  python3 flow/kythira_sf_w6_a1/avoid.py $@.drc.rpt $@.anchors $(A1_TOP_DIR)/touched.txt >> $(A1_TOP_DIR)/8_route.avoid && break; \
	done
	python3 flow/kythira_sf_w6_a1/avoid.py $@.drc.rpt $@.anchors $(A1_TOP_DIR)/touched.txt > /dev/null
	$(call record_inputs,$@)

$(A1_TOP_DIR)/6_final.def: $(KYTHIRA_SF_W6_DIR)/final.def $(A1_TOP_DIR)/7_patch.def $(A1_TOP_DIR)/8_route.def \
    $(A1_TOP_DIR)/touched.txt flow/kythira_sf_w6_a1/splice.py
	python3 flow/kythira_sf_w6_a1/splice.py $(KYTHIRA_SF_W6_DIR)/final.def $(A1_TOP_DIR)/7_patch.def \
	  $(A1_TOP_DIR)/8_route.def $(A1_TOP_DIR)/touched.txt $@
	cp $@ $(A1_TOP_DIR)/final.def
	$(call record_inputs,$@)

# FINAL DATABASE
final-a1: $(A1_TOP_DIR)/6_final.odb
$(A1_TOP_DIR)/6_final.odb: $(A1_TOP_DIR)/6_final.def $(KYTHIRA_SF_W6_BANK_VIEWS) flow/lib/common.tcl \
    flow/kythira_sf_w6_a1/final.tcl flow/kythira_sf_w6_a1/config.tcl $(KYTHIRA_SF_W6_SETTINGS)
	$(A1_ENV) $(call pnr_step,flow/kythira_sf_w6_a1/final.tcl,$(A1_TOP_DIR)/6_final.log)
	$(call record_inputs,$@,$(A1_ENV))

# SIGN-OFF PARASITICS AND EXTRACTED TIMING
# As every level's, one session for each mode and corner.
$(A1_TOP_DIR)/6_final.rcx.spef: $(A1_TOP_DIR)/6_final.odb flow/lib/extract.tcl
	$(A1_ENV) FLOW_TIMING_STAGE=6_final openroad -exit -no_splash -threads 1 flow/lib/extract.tcl \
	  > $(A1_TOP_DIR)/6_final.rcx.log 2>&1 || { tail -n 20 $(A1_TOP_DIR)/6_final.rcx.log; exit 1; }
	$(call record_inputs,$@,$(A1_ENV))

A1_TIMING := $(foreach mode,func shift,$(foreach corner,ss ff,$(A1_TOP_DIR)/reports/6_final.$(mode).$(corner).summary.rpt))

.PHONY: timing-a1 slack-final-a1 check-route-a1 gds-a1
timing-a1: $(A1_TIMING)
	@for report in $^; do echo "$$report"; sed 's/^/  /' $$report; done

$(A1_TOP_DIR)/reports/6_final.%.summary.rpt: $(A1_TOP_DIR)/6_final.odb $(A1_TOP_DIR)/6_final.rcx.spef flow/lib/timing.tcl \
    $(KYTHIRA_SF_W6_MODE_SDC_func) $(KYTHIRA_SF_W6_MODE_SDC_shift)
	mkdir -p $(A1_TOP_DIR)/reports
	$(A1_ENV) SIGNOFF_MODE=$(basename $*) FLOW_SDC=$(KYTHIRA_SF_W6_MODE_SDC_$(basename $*)) \
	  FLOW_TIMING_MODE=$(basename $*) FLOW_TIMING_CORNER=$(shell echo $(subst .,,$(suffix $*)) | tr a-z A-Z) \
	  $(call pnr_step,flow/lib/timing.tcl,$(A1_TOP_DIR)/timing_$*.log)
	$(call record_inputs,$@,$(A1_ENV) FLOW_SDC=$(KYTHIRA_SF_W6_MODE_SDC_$(basename $*)))

slack-final-a1: timing-a1
	for report in $(A1_TIMING); do tclsh scripts/check_slack.tcl $$report kythira_sf_w6_a1 || exit 1; done

# The router's own report of the patch's routing holds no violation.
check-route-a1: $(A1_TOP_DIR)/8_route.def
	python3 flow/kythira_sf_w6_a1/avoid.py $(A1_TOP_DIR)/8_route.def.drc.rpt $(A1_TOP_DIR)/8_route.def.anchors \
	  $(A1_TOP_DIR)/touched.txt
	grep 'Number of violations' $(A1_TOP_DIR)/8_route.log | tail -n 1

gds-a1: $(A1_TOP_DIR)/final.gds
$(A1_TOP_DIR)/final.gds: $(A1_TOP_DIR)/6_final.def $(SF_BANK_W6_DIR)/final.gds flow/lib/gds.py
	python3 flow/lib/gds.py --def $(A1_TOP_DIR)/final.def --top kythira_sf \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(KYTHIRA_SF_W6_GDS_LEFS) --gds $(KYTHIRA_SF_GDS_CELLS) \
	  --block sf_bank=$(SF_BANK_W6_DIR)/final.gds --empty 'fakeram.*' --out $@ > $(A1_TOP_DIR)/gds.log 2>&1 \
	  || { cat $(A1_TOP_DIR)/gds.log; exit 1; }
	tail -n 2 $(A1_TOP_DIR)/gds.log
	$(call record_inputs,$@,$(KYTHIRA_SF_W6_GDS_LEFS) $(KYTHIRA_SF_GDS_CELLS))

# The committed list of used spares is the one the patch writes.
.PHONY: a1-used-list
a1-used-list: $(A1_USED)
	git diff --exit-code -- $(A1_USED)

# NEW PATHS
# Worst setup and hold into each endpoint that the patch changed, in each
# mode and corner on sign-off's parasitics, for the run record.
A1_PATHS := $(foreach mode,func shift,$(foreach corner,ss ff,$(A1_TOP_DIR)/reports/paths.$(mode).$(corner).txt))

.PHONY: paths-a1
paths-a1: $(A1_PATHS)
	@cat $^

$(A1_TOP_DIR)/reports/paths.%.txt: $(A1_TOP_DIR)/6_final.odb $(A1_TOP_DIR)/6_final.rcx.spef flow/kythira_sf_w6_a1/paths.tcl \
    $(KYTHIRA_SF_W6_MODE_SDC_func) $(KYTHIRA_SF_W6_MODE_SDC_shift)
	mkdir -p $(A1_TOP_DIR)/reports
	$(A1_ENV) SIGNOFF_MODE=$(basename $*) FLOW_SDC=$(KYTHIRA_SF_W6_MODE_SDC_$(basename $*)) \
	  FLOW_TIMING_MODE=$(basename $*) FLOW_TIMING_CORNER=$(shell echo $(subst .,,$(suffix $*)) | tr a-z A-Z) \
	  FLOW_FREEZE_FLOP=$$(awk '$$3 == "a1_freeze" {print $$1}' $(A1_TOP_DIR)/patch_table.tsv) FLOW_PATHS_REPORT=$@ \
	  $(call pnr_step,flow/kythira_sf_w6_a1/paths.tcl,$(A1_TOP_DIR)/paths_$*.log)

# CLOSE-UP OF THE PATCH
# The spine from column 7 to column 12, with the new and rewired nets alone.
# A wire piece that A0's layout holds is drawn as A0's, any other as new, and
# each used group is drawn again below, enlarged, with its spares named.
A1_CLOSEUP_AREA := 200 112 352 146

.PHONY: closeup-a1
closeup-a1: $(A1_TOP_DIR)/patch.png
$(A1_TOP_DIR)/patch.png: $(KYTHIRA_SF_W6_DIR)/final.def $(A1_TOP_DIR)/6_final.def $(A1_USED) $(A1_TOP_DIR)/touched.txt \
    flow/kythira_sf_w6_a1/closeup.py
	python3 flow/kythira_sf_w6_a1/closeup.py --start $(KYTHIRA_SF_W6_DIR)/final.def --final $(A1_TOP_DIR)/final.def \
	  --touched $(A1_TOP_DIR)/touched.txt --used $(A1_USED) --lef $(A1_LEFS) --area $(A1_CLOSEUP_AREA) --out $@ \
	  > $(A1_TOP_DIR)/closeup.log 2>&1 || { cat $(A1_TOP_DIR)/closeup.log; exit 1; }
	cat $(A1_TOP_DIR)/closeup.log

# SELF-TESTS OF REVISION A1
# The reset bench's self-test needs the patched sources alone. The spare,
# floorplan and scan self-tests read A1's final database and netlist, so
# they can run only once final-a1 has made them.
.PHONY: a1-selftest
a1-selftest: xreset-selftest-a1 spares-selftest-a1 check-floorplan-selftest-a1 selftest-scan-a1

# The used spare flop sits on a mesh chain, so each check must fail with it
# left off the list. The spare check must also fail with the first used gate
# left off, and the floorplan check on a list that names a spare not in the
# layout or a name without the spare prefix, and on a list it cannot read.
A1_USED_FLOP = $(shell grep -m 1 '_flop$$' $(A1_USED))
A1_USED_GATE = $(shell grep -m 1 -v -E '_(flop|tie)$$' $(A1_USED))
A1_SELFTEST_DIR ?= build/a1_selftest
A1_SPARES_CHECK = FLOW_CHECK_DB=$(A1_CHECK_DB) FLOW_USED_SPARES=$(1) \
  $(call pnr_step,scripts/check_spares.tcl,$(A1_SELFTEST_DIR)/spares/$(2).log)

.PHONY: spares-selftest-a1 check-floorplan-selftest-a1
spares-selftest-a1:
	rm -rf $(A1_SELFTEST_DIR)/spares
	mkdir -p $(A1_SELFTEST_DIR)/spares
	test -n "$(A1_USED_FLOP)" -a -n "$(A1_USED_GATE)"
	$(call A1_SPARES_CHECK,$(A1_USED),full)
	grep -q '^check_spares kythira_sf: 0 failed' $(A1_SELFTEST_DIR)/spares/full.log
	grep -v -x $(A1_USED_FLOP) $(A1_USED) > $(A1_SELFTEST_DIR)/spares/less_flop.txt
	! $(call A1_SPARES_CHECK,$(A1_SELFTEST_DIR)/spares/less_flop.txt,less_flop)
	grep -q '^FAIL: every spare input tied by a spare tie cell' $(A1_SELFTEST_DIR)/spares/less_flop.log
	grep -q '^  $(A1_USED_FLOP)/SI on' $(A1_SELFTEST_DIR)/spares/less_flop.log
	grep -q '^FAIL: every spare output open (1 loaded)' $(A1_SELFTEST_DIR)/spares/less_flop.log
	grep -q '^  $(A1_USED_FLOP)/QN drives' $(A1_SELFTEST_DIR)/spares/less_flop.log
	grep -v -x $(A1_USED_GATE) $(A1_USED) > $(A1_SELFTEST_DIR)/spares/less_gate.txt
	! $(call A1_SPARES_CHECK,$(A1_SELFTEST_DIR)/spares/less_gate.txt,less_gate)
	grep -q '^FAIL: every spare output open (1 loaded)' $(A1_SELFTEST_DIR)/spares/less_gate.log
	grep -q '^  $(A1_USED_GATE)/Y drives' $(A1_SELFTEST_DIR)/spares/less_gate.log

check-floorplan-selftest-a1:
	rm -rf $(A1_SELFTEST_DIR)/floorplan
	mkdir -p $(A1_SELFTEST_DIR)/floorplan
	test -n "$(A1_USED_FLOP)"
	$(call A1_FLOORPLAN_CHECK,$(A1_USED),$(A1_SELFTEST_DIR)/floorplan/full.log)
	grep -q '^check_floorplan kythira_sf_w6_a1: 0 failed' $(A1_SELFTEST_DIR)/floorplan/full.log
	grep -v -x $(A1_USED_FLOP) $(A1_USED) > $(A1_SELFTEST_DIR)/floorplan/less_flop.txt
	! $(call A1_FLOORPLAN_CHECK,$(A1_SELFTEST_DIR)/floorplan/less_flop.txt,$(A1_SELFTEST_DIR)/floorplan/less_flop.log)
	grep -q '^FAIL: no spare flop on a chain (1 found)' $(A1_SELFTEST_DIR)/floorplan/less_flop.log
	grep -q '^check_floorplan kythira_sf_w6_a1: 1 failed' $(A1_SELFTEST_DIR)/floorplan/less_flop.log
	printf 'spare_99_9_nand2\n' > $(A1_SELFTEST_DIR)/floorplan/absent.txt
	! $(call A1_FLOORPLAN_CHECK,$(A1_SELFTEST_DIR)/floorplan/absent.txt,$(A1_SELFTEST_DIR)/floorplan/absent.log)
	grep -q '^FAIL: every used spare in kythira_sf (1 absent)' $(A1_SELFTEST_DIR)/floorplan/absent.log
	printf 'u_mesh_regs\n' > $(A1_SELFTEST_DIR)/floorplan/logic.txt
	! $(call A1_FLOORPLAN_CHECK,$(A1_SELFTEST_DIR)/floorplan/logic.txt,$(A1_SELFTEST_DIR)/floorplan/logic.log)
	grep -q '^FAIL: .*logic.txt: u_mesh_regs is not a spare' $(A1_SELFTEST_DIR)/floorplan/logic.log
	! $(call A1_FLOORPLAN_CHECK,$(A1_SELFTEST_DIR)/floorplan/missing.txt,$(A1_SELFTEST_DIR)/floorplan/missing.log)
	grep -q '^FAIL: cannot read the used spares list' $(A1_SELFTEST_DIR)/floorplan/missing.log

# The A1 top, whose used spare flop sits on a mesh chain, passes with its used
# list and fails the trace with that flop left off.
.PHONY: selftest-scan-a1
selftest-scan-a1:
	rm -rf $(SCAN_SELFTEST_DIR)_a1
	mkdir -p $(SCAN_SELFTEST_DIR)_a1
	test -n "$(A1_USED_FLOP)"
	$(SCAN_SELFTEST_MAKE) scan-kythira_sf SCAN_DIR=$(SCAN_SELFTEST_DIR)_a1/full SCAN_USED_SPARES=$(A1_USED) $(SCAN_A1_ARGS) \
	  > $(SCAN_SELFTEST_DIR)_a1/full.log 2>&1
	grep '^SCAN PASS' $(SCAN_SELFTEST_DIR)_a1/full.log
	grep -v -x $(A1_USED_FLOP) $(A1_USED) > $(SCAN_SELFTEST_DIR)_a1/less_flop.txt
	! $(SCAN_SELFTEST_MAKE) scan-kythira_sf SCAN_DIR=$(SCAN_SELFTEST_DIR)_a1/less_flop \
	  SCAN_USED_SPARES=$(SCAN_SELFTEST_DIR)_a1/less_flop.txt $(SCAN_A1_ARGS) > $(SCAN_SELFTEST_DIR)_a1/less_flop.log 2>&1
	grep 'kythira_sf chain [0-9]* passes through the spare flop $(A1_USED_FLOP)' $(SCAN_SELFTEST_DIR)_a1/less_flop.log

# SET AND RESET PATHS
# A1 is routed by its own script, which runs no timing repair, so the
# router's warning about nets ahead of set or reset pins cannot arise in
# A1's own log. Every net that the patch did not change keeps A0's wiring,
# so A0's route log stands for those nets. The nets that A1 changed, found
# by comparing the two DEF files rather than taken from the patch's own
# lists, must then lie on no set or reset path. A switching neighbour can
# move a net by at most their coupling over the net's total capacitance, so
# the coupling that A1 adds to a path net, against A0 on sign-off's kind of
# parasitics, is held to 1% of that net's capacitance.
RESET_PATHS_LIMIT_PCT := 1
RESET_PATHS_LEFS := $(A1_LEFS)

.PHONY: reset-nets-a1 reset-paths-a1 reset-paths-selftest
reset-nets-a1: reset-paths-a1
	tools/check_reset_nets.sh $(KYTHIRA_SF_W6_DIR)/5_2_route.log

reset-paths-a1:
	python3 scripts/check_reset_paths.py --start $(KYTHIRA_SF_W6_DIR)/final.def \
	  --start-spef $(KYTHIRA_SF_W6_DIR)/6_final.rcx.spef --revised $(A1_TOP_DIR)/final.def \
	  --revised-spef $(A1_TOP_DIR)/6_final.rcx.spef --lef $(RESET_PATHS_LEFS) \
	  --block sf_bank=$(SF_BANK_W6_DIR)/final.def --limit-pct $(RESET_PATHS_LIMIT_PCT)

# A synchronizer behind a repeater, with one output moved to a spare
# inverter, passes. It fails with the repeater's output net changed, with
# the new output net coupled to the reset input, with the repeater taken as
# a block whose reset pin's net is changed, with no changed net, with the
# new net's parasitics left out and with no parasitics at all.
RESET_PATHS_CASE := tests/cases/reset_paths
RESET_PATHS_SELFTEST_DIR ?= build/reset_paths_selftest
RESET_PATHS_CASE_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
reset_paths_case = python3 scripts/check_reset_paths.py --start $(RESET_PATHS_CASE)/start.def \
  --start-spef $(RESET_PATHS_CASE)/start.spef --revised $(1) --revised-spef $(2) --lef $(RESET_PATHS_CASE_LEF) \
  --limit-pct $(RESET_PATHS_LIMIT_PCT) $(4) > $(RESET_PATHS_SELFTEST_DIR)/$(3).log

reset-paths-selftest:
	rm -rf $(RESET_PATHS_SELFTEST_DIR)
	mkdir -p $(RESET_PATHS_SELFTEST_DIR)
	$(call reset_paths_case,$(RESET_PATHS_CASE)/revised.def,$(RESET_PATHS_CASE)/revised.spef,whole)
	grep -q '^PASS' $(RESET_PATHS_SELFTEST_DIR)/whole.log
	sed 's/( u_repeater Y ) ( u_sync RESETN )/& ( spare_0_0_inv A )/' $(RESET_PATHS_CASE)/revised.def \
	  > $(RESET_PATHS_SELFTEST_DIR)/on_path.def
	! $(call reset_paths_case,$(RESET_PATHS_SELFTEST_DIR)/on_path.def,$(RESET_PATHS_CASE)/revised.spef,on_path)
	grep -qx 'FAIL: rst_buffered differs and reaches u_sync/RESETN' $(RESET_PATHS_SELFTEST_DIR)/on_path.log
	sed 's/^\([0-9]* \*8:1\) \*5:1/\1 *2:1/' $(RESET_PATHS_CASE)/revised.spef > $(RESET_PATHS_SELFTEST_DIR)/beside.spef
	! $(call reset_paths_case,$(RESET_PATHS_CASE)/revised.def,$(RESET_PATHS_SELFTEST_DIR)/beside.spef,beside)
	grep -q '^FAIL: y_inverted adds 0.4000 fF beside rst_n .* over 1%' $(RESET_PATHS_SELFTEST_DIR)/beside.log
	sed -e 's/u_repeater BUFx2_ASAP7_75t_R/u_repeater reset_case/' -e 's/( u_repeater A )/( u_repeater rst_n )/' \
	  -e 's/( 0 2430 ) ( 2300 \* )/( 0 2430 ) ( 2400 * )/' $(RESET_PATHS_CASE)/revised.def > $(RESET_PATHS_SELFTEST_DIR)/block.def
	! $(call reset_paths_case,$(RESET_PATHS_SELFTEST_DIR)/block.def,$(RESET_PATHS_CASE)/revised.spef,block, \
	  --block reset_case=$(RESET_PATHS_CASE)/start.def)
	grep -qx 'FAIL: rst_n differs and reaches u_repeater/rst_n' $(RESET_PATHS_SELFTEST_DIR)/block.log
	! $(call reset_paths_case,$(RESET_PATHS_CASE)/start.def,$(RESET_PATHS_CASE)/start.spef,unchanged)
	grep -q '^FAIL: no net of .* differs' $(RESET_PATHS_SELFTEST_DIR)/unchanged.log
	awk '/^\*D_NET \*8 /{skip = 1} !skip {print} /^\*END/{skip = 0}' $(RESET_PATHS_CASE)/revised.spef \
	  > $(RESET_PATHS_SELFTEST_DIR)/unextracted.spef
	! $(call reset_paths_case,$(RESET_PATHS_CASE)/revised.def,$(RESET_PATHS_SELFTEST_DIR)/unextracted.spef,unextracted)
	grep -qx 'FAIL: no parasitics in .*unextracted.spef for y_inverted' $(RESET_PATHS_SELFTEST_DIR)/unextracted.log
	! $(call reset_paths_case,$(RESET_PATHS_CASE)/revised.def,$(RESET_PATHS_SELFTEST_DIR)/absent.spef,absent)
	grep -q '^FAIL: cannot read .*absent.spef' $(RESET_PATHS_SELFTEST_DIR)/absent.log
