# OWN CHECKS OF REVISION A1
# The six-way top's checks, on the A1 layout over the six-way partitions.
# Layouts, reports and models are checked, not built, so that a missing one
# fails here instead of starting a flow run.
.PHONY: flat-timing-a1 vt-a1 banned-a1 macros-a1 ir-sum-a1 model-check-a1

# The top's parasitics are sign-off's kind, extracted from the final DEF.
# Make is only asked whether they are current, and the check fails rather
# than extract or route again.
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

# A1 is a drop-in for A0, so its partitions are held to A0's floorplan.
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
# The router's log of A1 flags no net ahead of a set or reset pin.
.PHONY: reset-nets-a1
reset-nets-a1:
	tools/check_reset_nets.sh $(A1_TOP_DIR)/5_2_route.log

# VIEWS
# A1's abstract and timing models come from its routed database as A0's do,
# with the six-way top's constraints and settings.
A1_TOP_VIEW_STAGE := 6_final

$(eval $(call view_stages,kythira_sf,A1_TOP,views-a1,flow/kythira_sf_w6_a1/config.tcl $(KYTHIRA_SF_W6_SETTINGS)))
$(eval $(call mode_views,mode-views-a1,kythira_sf,A1_TOP, \
  $(SF_BANK_W6_DIR)/sf_bank_slow.lib,$(SF_BANK_W6_DIR)/sf_bank_typical.lib,$(SF_BANK_W6_DIR)/sf_bank_fast.lib))
$(eval $(call resolved_sdc,resolved-sdc-a1,kythira_sf,A1_TOP,KYTHIRA_SF_W6,6_final,mclk fclk))

# The views write their latency reports beside the timing reports.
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
