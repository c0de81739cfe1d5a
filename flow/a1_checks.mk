# OWN CHECKS OF REVISION A1
# The six-way top's checks, on the A1 layout over the unchanged six-way
# partitions. Layouts, reports and models are checked, not built, so that a
# missing one fails here instead of starting a flow run.
.PHONY: flat-timing-a1 vt-a1 banned-a1 macros-a1 ir-sum-a1 model-check-a1

# The top's parasitics are sign-off's kind, extracted from the spliced final
# DEF. The router's file of A1 comes from a session that never reads the
# platform's layer and via resistances, so its wires read about 30% too
# resistive. Sign-off's file has a rule, so make is only asked whether it is
# current, and the check fails rather than extract or route again.
flat-timing-a1:
	$(MAKE) --no-print-directory -q $(A1_TOP_DIR)/6_final.rcx.spef \
	  || { echo "FLAT FAIL: $(A1_TOP_DIR)/6_final.rcx.spef is missing or older than the layout"; exit 1; }
	$(MAKE) --no-print-directory flat-timing FLAT_LEVEL=kythira_sf_w6_a1 FLAT_DIR=build/flat_a1 \
	  PLATFORM_DIR=$(KIT_UPDATE_PLATFORM) \
	  FLAT_TOP_NETLIST=$(A1_TOP_DIR)/6_final.v FLAT_TOP_SPEF=$(A1_TOP_DIR)/6_final.rcx.spef \
	  FLAT_PARTITION_NETLIST=$(SF_BANK_W6_DIR)/6_final.v FLAT_PARTITION_SPEF=$(SF_BANK_W6_DIR)/6_final.spef

vt-a1:
	tclsh scripts/check_vt.tcl $(A1_TOP_DIR)/final.def kythira_sf_w6_a1 $(VT_SLVT_LIMIT)

banned-a1:
	tclsh scripts/check_banned.tcl $(A1_TOP_DIR)/final.def $(KIT_UPDATE_BANNED)

# A1 has no floorplan of its own, so its partitions are held to A0's.
macros-a1:
	tclsh scripts/check_macros.tcl $(KYTHIRA_SF_W6_DIR)/2_floorplan.def $(A1_TOP_DIR)/final.def kythira_sf_w6_a1 8

# The top's drop comes from A1's last whole sign-off run. Each report must
# have been made from the level's present layout, since A1 may be routed
# again after its run.
IR_A1_PARTITION_REPORT ?= build/signoff/sf_bank_w6/report.json
IR_A1_TOP_REPORT ?= build/signoff/kythira_sf_w6_a1/report.json

ir-sum-a1:
	tclsh scripts/check_ir_sum.tcl $(IR_A1_PARTITION_REPORT) $(IR_A1_TOP_REPORT) $(IR_LIMIT_PCT)
	tclsh scripts/check_report_inputs.tcl $(IR_A1_PARTITION_REPORT) $(SF_BANK_W6_DIR)/final.def
	tclsh scripts/check_report_inputs.tcl $(IR_A1_TOP_REPORT) $(A1_TOP_DIR)/final.def

model-check-a1:
	$(MAKE) --no-print-directory model-check MODEL_CHECK_DIR=build/model_check_a1 \
	  MODEL_CHECK_PLATFORM=$(KIT_UPDATE_PLATFORM) MODEL_CHECK_TOP_DIR=$(A1_TOP_DIR) \
	  MODEL_CHECK_PARTITION_DIR=$(SF_BANK_W6_DIR) MODEL_CHECK_STAGE=6_final

# SELF-TESTS OF REVISION A1
# The reset bench's self-test needs the patched sources alone. The spare,
# floorplan and scan self-tests read A1's final database and netlist, so
# they can run only once final-a1 has made them.
.PHONY: a1-selftest
a1-selftest: xreset-selftest-a1 spares-selftest-a1 check-floorplan-selftest-a1 selftest-scan-a1

# A report that lists no inputs, one made from another file and one made
# from the file as it is.
REPORT_INPUTS_SELFTEST_DIR ?= build/report_inputs_selftest
REPORT_INPUTS_CASE := tests/cases/slvt_heavy.v

.PHONY: report-inputs-selftest
report-inputs-selftest:
	rm -rf $(REPORT_INPUTS_SELFTEST_DIR)
	mkdir -p $(REPORT_INPUTS_SELFTEST_DIR)
	! tclsh scripts/check_report_inputs.tcl tests/cases/ir_top_high.report.json $(REPORT_INPUTS_CASE) \
	  > $(REPORT_INPUTS_SELFTEST_DIR)/unlisted.log
	grep -q '^FAIL: .* lists no inputs' $(REPORT_INPUTS_SELFTEST_DIR)/unlisted.log
	printf '{"inputs": {"%s": "%064d"}}\n' $(REPORT_INPUTS_CASE) 0 > $(REPORT_INPUTS_SELFTEST_DIR)/other.json
	! tclsh scripts/check_report_inputs.tcl $(REPORT_INPUTS_SELFTEST_DIR)/other.json $(REPORT_INPUTS_CASE) \
	  > $(REPORT_INPUTS_SELFTEST_DIR)/other.log
	grep -qx 'FAIL: .*other.json was made from another $(REPORT_INPUTS_CASE)' $(REPORT_INPUTS_SELFTEST_DIR)/other.log
	printf '{"inputs": {"%s": "%s"}}\n' $(REPORT_INPUTS_CASE) $$(sha256sum $(REPORT_INPUTS_CASE) | cut -d ' ' -f 1) \
	  > $(REPORT_INPUTS_SELFTEST_DIR)/present.json
	tclsh scripts/check_report_inputs.tcl $(REPORT_INPUTS_SELFTEST_DIR)/present.json $(REPORT_INPUTS_CASE)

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

# VIEWS
# A1's abstract and timing models come from its routed database as A0's do,
# with the six-way top's constraints and settings.
A1_TOP_ENV = $(A1_ENV)
A1_TOP_SDC := $(KYTHIRA_SF_W6_SDC)
A1_TOP_VIEW_STAGE := 6_final

$(eval $(call view_stages,kythira_sf,A1_TOP,views-a1,flow/kythira_sf_w6_a1/config.tcl $(KYTHIRA_SF_W6_SETTINGS)))
$(eval $(call mode_views,mode-views-a1,kythira_sf,A1_TOP, \
  $(SF_BANK_W6_DIR)/sf_bank_slow.lib,$(SF_BANK_W6_DIR)/sf_bank_typical.lib,$(SF_BANK_W6_DIR)/sf_bank_fast.lib))
$(eval $(call resolved_sdc,resolved-sdc-a1,kythira_sf,A1_TOP,KYTHIRA_SF_W6,6_final,mclk fclk))

# The views write their latency reports beside the timing reports, whose
# folder the patch and routing stages do not make.
$(foreach mode,func shift,$(foreach view,slow typical fast,$(A1_TOP_DIR)/kythira_sf_$(mode)_$(view).lib)) \
  $(A1_TOP_DIR)/kythira_sf.lef: | $(A1_TOP_DIR)/reports
$(A1_TOP_DIR)/reports:
	mkdir -p $@

# A1 must be a drop-in for A0, so its abstract must be A0's. A1's database
# is read from its DEF, which holds the supply pins ahead of the signal
# pins, so its abstract lists VDD and VSS first where A0's lists them last.
# The two are therefore compared line for line with their pins in name
# order, and the lines of the supply pins in each are printed.
# $(call same_abstract,REFERENCE,CANDIDATE,FOLDER)
same_abstract = { python3 scripts/sort_lef_pins.py $(1) $(3)/reference_sorted.lef \
  && python3 scripts/sort_lef_pins.py $(2) $(3)/candidate_sorted.lef \
  && diff $(3)/reference_sorted.lef $(3)/candidate_sorted.lef > $(3)/lef.diff; }

.PHONY: lef-a1 lef-selftest
lef-a1: $(A1_TOP_DIR)/kythira_sf.lef
	$(call same_abstract,$(KYTHIRA_SF_W6_DIR)/kythira_sf.lef,$<,$(A1_TOP_DIR)) \
	  || { head -n 40 $(A1_TOP_DIR)/lef.diff; echo "FAIL: the A1 abstract differs from A0's"; exit 1; }
	@grep -n -E '^ *PIN (VDD|VSS)$$' $(KYTHIRA_SF_W6_DIR)/kythira_sf.lef $<
	@echo "PASS: $< holds the lines of $(KYTHIRA_SF_W6_DIR)/kythira_sf.lef, pins taken in name order"

# The released three-pin excerpt with its first pin moved to the end passes,
# and with req_valid one M4 track higher fails on that pin.
LEF_SELFTEST_DIR ?= build/lef_selftest
LEF_CASE := tests/cases/abstract_release.lef
lef-selftest:
	rm -rf $(LEF_SELFTEST_DIR)
	mkdir -p $(LEF_SELFTEST_DIR)
	{ sed -n 1,11p $(LEF_CASE); sed -n 20,35p $(LEF_CASE); sed -n 12,19p $(LEF_CASE); sed -n '36,$$p' $(LEF_CASE); } \
	  > $(LEF_SELFTEST_DIR)/reordered.lef
	! cmp -s $(LEF_CASE) $(LEF_SELFTEST_DIR)/reordered.lef
	$(call same_abstract,$(LEF_CASE),$(LEF_SELFTEST_DIR)/reordered.lef,$(LEF_SELFTEST_DIR))
	sed 's/RECT  0 167.664 0.084 167.688/RECT  0 167.712 0.084 167.736/' $(LEF_CASE) > $(LEF_SELFTEST_DIR)/moved.lef
	! $(call same_abstract,$(LEF_CASE),$(LEF_SELFTEST_DIR)/moved.lef,$(LEF_SELFTEST_DIR))
	grep -qx '> *RECT  0 167.712 0.084 167.736 ;' $(LEF_SELFTEST_DIR)/lef.diff

# HAND-OFF VIEWS
# The partitions are A0's, so their views are those of handoff-w6-sf_bank.
A1_HANDOFF_DIR := build/handoff/kythira_sf_w6_a1

.PHONY: handoff-w6-a1
handoff-w6-a1: gds-a1 lef-a1 resolved-sdc-a1 mode-views-a1 handoff-w6-sf_bank
	rm -rf $(A1_HANDOFF_DIR)
	mkdir -p $(A1_HANDOFF_DIR)
	cp $(A1_TOP_DIR)/final.gds $(A1_HANDOFF_DIR)/kythira_sf.gds
	cp $(A1_TOP_DIR)/kythira_sf.lef $(A1_HANDOFF_DIR)/
	cp $(A1_TOP_DIR)/6_final.v $(A1_HANDOFF_DIR)/kythira_sf.v
	cp $(A1_TOP_DIR)/6_final.spef $(A1_HANDOFF_DIR)/kythira_sf.spef
	cp $(A1_TOP_DIR)/kythira_sf.func.sdc $(A1_TOP_DIR)/kythira_sf.shift.sdc $(call TOP_MODE_VIEWS,$(A1_TOP_DIR)) \
	  $(A1_HANDOFF_DIR)/
