# SLVT SHARE
# The specification allows at most 35% of a level's cells in SLVT. Inputs are
# not prerequisites, so that a missing layout fails here instead of starting a flow run.
VT_SLVT_LIMIT := 35
VT_SF_BANK_INPUT ?= build/sf_bank/6_final.def
VT_KYTHIRA_SF_INPUT ?= build/kythira_sf/6_final.def

.PHONY: vt-sf_bank vt-kythira_sf vt-selftest

vt-sf_bank:
	tclsh scripts/check_vt.tcl $(VT_SF_BANK_INPUT) sf_bank $(VT_SLVT_LIMIT)

vt-kythira_sf:
	tclsh scripts/check_vt.tcl $(VT_KYTHIRA_SF_INPUT) kythira_sf $(VT_SLVT_LIMIT)

# A netlist with 40% SLVT must fail on its share, not on anything else.
vt-selftest:
	@report=$$(tclsh scripts/check_vt.tcl tests/cases/slvt_heavy.v slvt_heavy $(VT_SLVT_LIMIT)); status=$$?; \
	  echo "$$report" | tail -n 1; \
	  test $$status -ne 0 && echo "$$report" | grep -q '^FAIL slvt_heavy: SLVT .* over the limit'

# STATIC IR DROP OF BOTH LEVELS
# The drops of a partition and of the top add, so their sum per rail is held
# to the specification's 3%. Each comes from its level's last sign-off run.
IR_LIMIT_PCT := 3
IR_PARTITION_REPORT ?= build/signoff/sf_bank/report.json
IR_TOP_REPORT ?= build/signoff/kythira_sf/report.json

.PHONY: ir-sum ir-selftest
ir-sum:
	tclsh scripts/check_ir_sum.tcl $(IR_PARTITION_REPORT) $(IR_TOP_REPORT) $(IR_LIMIT_PCT)

# A top drop of 2.6% on VDD over the partition's must fail on that rail.
ir-selftest:
	@report=$$(tclsh scripts/check_ir_sum.tcl tests/cases/ir_partition.report.json \
	  tests/cases/ir_top_high.report.json $(IR_LIMIT_PCT)); status=$$?; \
	  echo "$$report"; test $$status -ne 0 && echo "$$report" | grep -q '^FAIL VDD'

# MACRO PLACEMENT
# The ECO keeps every hardened partition and SRAM where the frozen layout put
# it, with the same orientation.
MACROS_sf_bank := 14
MACROS_kythira_sf := 8

.PHONY: macros-sf_bank macros-kythira_sf macros-selftest
macros-sf_bank:
	tclsh scripts/check_macros.tcl $(SF_BANK_DIR)/6_final.def $(ECO_SF_BANK_DIR)/final.def sf_bank $(MACROS_sf_bank)

macros-kythira_sf:
	tclsh scripts/check_macros.tcl $(KYTHIRA_SF_DIR)/6_final.def $(ECO_KYTHIRA_SF_DIR)/final.def kythira_sf $(MACROS_kythira_sf)

# One partition moved by one site must fail on that partition.
MACROS_SELFTEST_DIR ?= build/macros_selftest
macros-selftest:
	rm -rf $(MACROS_SELFTEST_DIR)
	mkdir -p $(MACROS_SELFTEST_DIR)
	tclsh scripts/check_macros.tcl tests/cases/macros_frozen.def tests/cases/macros_frozen.def macro_case 3
	sed 's/u_bank1 sf_bank + FIXED ( 158976 2160 )/u_bank1 sf_bank + FIXED ( 159192 2160 )/' \
	  tests/cases/macros_frozen.def > $(MACROS_SELFTEST_DIR)/macros_moved.def
	! tclsh scripts/check_macros.tcl tests/cases/macros_frozen.def $(MACROS_SELFTEST_DIR)/macros_moved.def \
	  macro_case 3 > $(MACROS_SELFTEST_DIR)/moved.log
	grep -q '^FAIL macro_case: 1 of 3 macros differ' $(MACROS_SELFTEST_DIR)/moved.log
	grep -q 'u_bank1 sf_bank FIXED 158976 2160 FN became sf_bank FIXED 159192 2160 FN' $(MACROS_SELFTEST_DIR)/moved.log

# ECO PAIR
# The same checks on the ECO layouts, netlists and sign-off runs.
.PHONY: vt-eco-sf_bank vt-eco-kythira_sf ir-sum-eco scan-eco-sf_bank scan-eco-kythira_sf
vt-eco-sf_bank:
	tclsh scripts/check_vt.tcl $(ECO_SF_BANK_DIR)/final.def sf_bank_eco $(VT_SLVT_LIMIT)

vt-eco-kythira_sf:
	tclsh scripts/check_vt.tcl $(ECO_KYTHIRA_SF_DIR)/final.def kythira_sf_eco $(VT_SLVT_LIMIT)

ir-sum-eco:
	tclsh scripts/check_ir_sum.tcl build/signoff/sf_bank_eco/report.json build/signoff/kythira_sf_eco/report.json $(IR_LIMIT_PCT)

scan-eco-sf_bank:
	$(MAKE) --no-print-directory scan-sf_bank SCAN_DIR=build/scan_eco SCAN_NETLIST_sf_bank=$(ECO_SF_BANK_DIR)/7_eco.v

scan-eco-kythira_sf:
	$(MAKE) --no-print-directory scan-kythira_sf SCAN_DIR=build/scan_eco \
	  SCAN_NETLIST_sf_bank=$(ECO_SF_BANK_DIR)/7_eco.v SCAN_NETLIST_kythira_sf=$(ECO_KYTHIRA_SF_DIR)/7_eco.v

# 1.25 GHZ PAIR
# The same checks on the fast grade's layouts, netlists and sign-off runs.
# The scan bench shifts at 100 MHz and the four-state reset bench runs the
# RTL with its own clocks, so neither reads the grade's period; the runs
# still pass it, as every bench run of the grade does.
.PHONY: vt-fast-sf_bank vt-fast-kythira_sf ir-sum-fast scan-fast-sf_bank scan-fast-kythira_sf \
  banned-fast-sf_bank banned-fast-kythira_sf model-check-fast
FAST_PERIOD_ARG := +period_ns=0.8

vt-fast-sf_bank:
	tclsh scripts/check_vt.tcl $(SF_BANK_FAST_DIR)/final.def sf_bank_fast $(VT_SLVT_LIMIT)

vt-fast-kythira_sf:
	tclsh scripts/check_vt.tcl $(KYTHIRA_SF_FAST_DIR)/final.def kythira_sf_fast $(VT_SLVT_LIMIT)

ir-sum-fast:
	tclsh scripts/check_ir_sum.tcl build/signoff/sf_bank_fast/report.json build/signoff/kythira_sf_fast/report.json \
	  $(IR_LIMIT_PCT)

banned-fast-sf_bank:
	tclsh scripts/check_banned.tcl $(SF_BANK_FAST_DIR)/final.def $(KIT_UPDATE_BANNED)

banned-fast-kythira_sf:
	tclsh scripts/check_banned.tcl $(KYTHIRA_SF_FAST_DIR)/final.def $(KIT_UPDATE_BANNED)

scan-fast-sf_bank:
	$(MAKE) --no-print-directory scan-sf_bank SCAN_DIR=build/scan_fast SCAN_NETLIST_sf_bank=$(SF_BANK_FAST_DIR)/6_final.v \
	  SCAN_PLUSARGS=$(FAST_PERIOD_ARG)

scan-fast-kythira_sf:
	$(MAKE) --no-print-directory scan-kythira_sf SCAN_DIR=build/scan_fast SCAN_PLUSARGS=$(FAST_PERIOD_ARG) \
	  SCAN_NETLIST_sf_bank=$(SF_BANK_FAST_DIR)/6_final.v SCAN_NETLIST_kythira_sf=$(KYTHIRA_SF_FAST_DIR)/6_final.v

model-check-fast:
	$(MAKE) --no-print-directory model-check MODEL_CHECK_DESIGN=fast

# SPARE CELLS
# $(call spares_check,TARGET,DATABASE,ENV[,USED]) gives a level the target
# TARGET, which checks the spare cells of DATABASE (.odb, or .def read over
# the platform's LEFs and those in FLOW_CHECK_LEFS) in the level's environment
# ENV, and leaves its log beside DATABASE. USED names the list of spares that
# a metal revision wired into logic, which are checked as logic. The database
# is not a prerequisite, so a missing layout fails here instead of starting a
# flow run.
define spares_check
.PHONY: $(1)
$(1):
	$(3) FLOW_CHECK_DB=$(2)$(if $(4), FLOW_USED_SPARES=$(4)) \
	  $$(call pnr_step,scripts/check_spares.tcl,$(basename $(2)).spares.log) \
	  || { grep -v '^read ' $(basename $(2)).spares.log | tail -n 30; exit 1; }
	grep -A 20 '^spares:' $(basename $(2)).spares.log
endef

# Two good groups pass. The same layout fails with one spare output driving
# logic, with one flop's scan enable left open, with a flop under dont_touch
# and with no spare at all, each on that fault alone. The spare that drives
# logic passes once it is listed as used, and a used list fails on a listed
# spare that drives nothing, on a name not in the layout, on a name without
# the spare prefix and when it cannot be read.
SPARES_SELFTEST_DIR ?= build/spares_selftest
SPARES_SELFTEST_CHECK = FLOW_CHECK_DB=$(1) $(call pnr_step,scripts/check_spares.tcl,$(SPARES_SELFTEST_DIR)/$(2).log)

.PHONY: spares-selftest
spares-selftest:
	rm -rf $(SPARES_SELFTEST_DIR)
	mkdir -p $(SPARES_SELFTEST_DIR)
	$(call SPARES_SELFTEST_CHECK,tests/cases/spare_groups.def,groups)
	grep -q '^check_spares spare_case: 0 failed' $(SPARES_SELFTEST_DIR)/groups.log
	! $(call SPARES_SELFTEST_CHECK,tests/cases/spare_loaded.def,loaded)
	grep -q '^FAIL: every spare output open (1 loaded)' $(SPARES_SELFTEST_DIR)/loaded.log
	grep -q 'spare_1_1_nand2/Y drives 1 pins on spare_fix' $(SPARES_SELFTEST_DIR)/loaded.log
	grep -q '^check_spares spare_case: 1 failed' $(SPARES_SELFTEST_DIR)/loaded.log
	sed 's/ ( spare_0_0_flop SE )//' tests/cases/spare_groups.def > $(SPARES_SELFTEST_DIR)/open_input.def
	! $(call SPARES_SELFTEST_CHECK,$(SPARES_SELFTEST_DIR)/open_input.def,open_input)
	grep -q '^FAIL: every spare input tied by a spare tie cell (1 untied)' $(SPARES_SELFTEST_DIR)/open_input.log
	grep -q '^check_spares spare_case: 1 failed' $(SPARES_SELFTEST_DIR)/open_input.log
	SPARES_CASE_DB=$(SPARES_SELFTEST_DIR)/held_flop.odb \
	  $(call pnr_step,tests/cases/spare_dont_touch.tcl,$(SPARES_SELFTEST_DIR)/held_flop_case.log)
	! $(call SPARES_SELFTEST_CHECK,$(SPARES_SELFTEST_DIR)/held_flop.odb,held_flop)
	grep -q '^FAIL: no spare flop dont_touch (1 held)' $(SPARES_SELFTEST_DIR)/held_flop.log
	grep -q '^check_spares spare_case: 1 failed' $(SPARES_SELFTEST_DIR)/held_flop.log
	sed 's/spare_\([0-9]\)/kept_\1/g' tests/cases/spare_groups.def > $(SPARES_SELFTEST_DIR)/no_spares.def
	! $(call SPARES_SELFTEST_CHECK,$(SPARES_SELFTEST_DIR)/no_spares.def,no_spares)
	grep -q '^FAIL: spare_case has no spare cell' $(SPARES_SELFTEST_DIR)/no_spares.log
	! $(call SPARES_SELFTEST_CHECK,$(SPARES_SELFTEST_DIR)/missing.odb,missing)
	grep -q '^FAIL: cannot read' $(SPARES_SELFTEST_DIR)/missing.log
	printf 'spare_1_1_nand2\n' > $(SPARES_SELFTEST_DIR)/used_nand2.txt
	FLOW_USED_SPARES=$(SPARES_SELFTEST_DIR)/used_nand2.txt \
	  $(call SPARES_SELFTEST_CHECK,tests/cases/spare_loaded.def,loaded_used)
	grep -q '^  used: 1 from .*: NAND2 1$$' $(SPARES_SELFTEST_DIR)/loaded_used.log
	grep -q '^check_spares spare_case: 0 failed' $(SPARES_SELFTEST_DIR)/loaded_used.log
	! FLOW_USED_SPARES=$(SPARES_SELFTEST_DIR)/used_nand2.txt \
	  $(call SPARES_SELFTEST_CHECK,tests/cases/spare_groups.def,used_open)
	grep -q '^FAIL: every used spare drives logic (1 open)' $(SPARES_SELFTEST_DIR)/used_open.log
	grep -q '^check_spares spare_case: 1 failed' $(SPARES_SELFTEST_DIR)/used_open.log
	printf 'spare_7_7_nand2\n' > $(SPARES_SELFTEST_DIR)/used_absent.txt
	! FLOW_USED_SPARES=$(SPARES_SELFTEST_DIR)/used_absent.txt \
	  $(call SPARES_SELFTEST_CHECK,tests/cases/spare_groups.def,used_absent)
	grep -q '^FAIL: every used spare in spare_case (1 absent)' $(SPARES_SELFTEST_DIR)/used_absent.log
	printf 'spare_1_1_nand2\nu_logic\n' > $(SPARES_SELFTEST_DIR)/used_logic.txt
	! FLOW_USED_SPARES=$(SPARES_SELFTEST_DIR)/used_logic.txt \
	  $(call SPARES_SELFTEST_CHECK,tests/cases/spare_loaded.def,used_logic)
	grep -q '^FAIL: .*used_logic.txt: u_logic is not a spare' $(SPARES_SELFTEST_DIR)/used_logic.log
	! FLOW_USED_SPARES=$(SPARES_SELFTEST_DIR)/no_list.txt \
	  $(call SPARES_SELFTEST_CHECK,tests/cases/spare_groups.def,no_list)
	grep -q '^FAIL: cannot read the used spares list' $(SPARES_SELFTEST_DIR)/no_list.log

# SIX-WAY PAIR
# The same checks on the six-way derivative's layouts, netlists and sign-off
# runs, with its spare cells and the placement of its macros.
.PHONY: vt-w6-sf_bank vt-w6-kythira_sf ir-sum-w6 scan-w6-sf_bank scan-w6-kythira_sf \
  banned-w6-sf_bank banned-w6-kythira_sf macros-w6-sf_bank macros-w6-kythira_sf model-check-w6

vt-w6-sf_bank:
	tclsh scripts/check_vt.tcl $(SF_BANK_W6_DIR)/final.def sf_bank_w6 $(VT_SLVT_LIMIT)

vt-w6-kythira_sf:
	tclsh scripts/check_vt.tcl $(KYTHIRA_SF_W6_DIR)/final.def kythira_sf_w6 $(VT_SLVT_LIMIT)

ir-sum-w6:
	tclsh scripts/check_ir_sum.tcl build/signoff/sf_bank_w6/report.json build/signoff/kythira_sf_w6/report.json \
	  $(IR_LIMIT_PCT)

banned-w6-sf_bank:
	tclsh scripts/check_banned.tcl $(SF_BANK_W6_DIR)/final.def $(KIT_UPDATE_BANNED)

banned-w6-kythira_sf:
	tclsh scripts/check_banned.tcl $(KYTHIRA_SF_W6_DIR)/final.def $(KIT_UPDATE_BANNED)

scan-w6-sf_bank:
	$(MAKE) --no-print-directory scan-sf_bank SCAN_DIR=build/scan_w6 SCAN_NETLIST_sf_bank=$(SF_BANK_W6_DIR)/6_final.v

scan-w6-kythira_sf:
	$(MAKE) --no-print-directory scan-kythira_sf SCAN_DIR=build/scan_w6 \
	  SCAN_NETLIST_sf_bank=$(SF_BANK_W6_DIR)/6_final.v SCAN_NETLIST_kythira_sf=$(KYTHIRA_SF_W6_DIR)/6_final.v

# Every macro and partition of the routed layout stands where the floorplan
# placed it, with the same orientation.
macros-w6-sf_bank:
	tclsh scripts/check_macros.tcl $(SF_BANK_W6_DIR)/2_floorplan.def $(SF_BANK_W6_DIR)/final.def sf_bank_w6 8

macros-w6-kythira_sf:
	tclsh scripts/check_macros.tcl $(KYTHIRA_SF_W6_DIR)/2_floorplan.def $(KYTHIRA_SF_W6_DIR)/final.def kythira_sf_w6 8

$(eval $(call spares_check,spares-w6-sf_bank,$(SF_BANK_W6_DIR)/6_final.odb,$(SF_BANK_W6_ENV)))
$(eval $(call spares_check,spares-w6-kythira_sf,$(KYTHIRA_SF_W6_DIR)/6_final.odb,$(KYTHIRA_SF_W6_ENV)))

# REVISION A1
# The six-way top's checks on the A1 layout and netlist, held to the six-way
# top's floorplan targets.
.PHONY: spares-a1 check-floorplan-a1 scan-w6-a1
A1_CHECK_TARGETS := flow/kythira_sf_w6/targets.tcl

$(eval $(call spares_check,spares-a1,$(A1_TOP_DIR)/6_final.odb,$(A1_ENV)))

check-floorplan-a1: $(A1_TOP_DIR)/3_place.odb
	$(A1_ENV) FLOW_CHECK_DB=$(A1_TOP_DIR)/3_place.odb FLOW_CHECK_TARGETS=$(A1_CHECK_TARGETS) \
	  $(call pnr_step,scripts/check_floorplan.tcl,$(A1_TOP_DIR)/check_floorplan.log) \
	  || { tail -n 30 $(A1_TOP_DIR)/check_floorplan.log; exit 1; }
	tail -n 14 $(A1_TOP_DIR)/check_floorplan.log

scan-w6-a1:
	$(MAKE) --no-print-directory scan-kythira_sf SCAN_DIR=build/scan_a1 $(SCAN_A1_ARGS)

model-check-w6:
	$(MAKE) --no-print-directory model-check MODEL_CHECK_DESIGN=w6

# POWER BY CLASS
# A report for the power recovery, not a check: it sums a sign-off run's
# per-instance power table by class.
POWER_CLASSES_RUN ?= build/signoff/sf_bank_lp
POWER_CLASSES_SELFTEST_RUN ?= build/signoff/sf_bank_eco
POWER_CLASSES_SELFTEST_DIR ?= build/power_classes_selftest

.PHONY: power-classes power-classes-selftest
power-classes:
	python3 scripts/power_classes.py $(POWER_CLASSES_RUN)

# Copies of the run with the power table cut in mid-line, cut at a line end
# and without activity must each fail on that cause.
power-classes-selftest:
	python3 scripts/power_classes.py $(POWER_CLASSES_SELFTEST_RUN) > /dev/null
	rm -rf $(POWER_CLASSES_SELFTEST_DIR)
	mkdir -p $(POWER_CLASSES_SELFTEST_DIR)/power
	for item in report.json layout activity; do \
	  ln -s $(abspath $(POWER_CLASSES_SELFTEST_RUN))/$$item $(POWER_CLASSES_SELFTEST_DIR)/$$item; done
	head -n 100000 $(POWER_CLASSES_SELFTEST_RUN)/power/instances.tsv > $(POWER_CLASSES_SELFTEST_DIR)/power/instances.tsv
	sed -n 100001p $(POWER_CLASSES_SELFTEST_RUN)/power/instances.tsv | cut -f 1-3 >> $(POWER_CLASSES_SELFTEST_DIR)/power/instances.tsv
	! python3 scripts/power_classes.py $(POWER_CLASSES_SELFTEST_DIR) 2> $(POWER_CLASSES_SELFTEST_DIR)/cut.log
	grep '^FAIL: .*instances.tsv:100001: unparsed line' $(POWER_CLASSES_SELFTEST_DIR)/cut.log
	head -n 100000 $(POWER_CLASSES_SELFTEST_RUN)/power/instances.tsv > $(POWER_CLASSES_SELFTEST_DIR)/power/instances.tsv
	! python3 scripts/power_classes.py $(POWER_CLASSES_SELFTEST_DIR) 2> $(POWER_CLASSES_SELFTEST_DIR)/short.log
	grep '^FAIL: [0-9]* instances of the layout are not in the power table' $(POWER_CLASSES_SELFTEST_DIR)/short.log
	ln -sf $(abspath $(POWER_CLASSES_SELFTEST_RUN))/power/instances.tsv $(POWER_CLASSES_SELFTEST_DIR)/power/instances.tsv
	rm $(POWER_CLASSES_SELFTEST_DIR)/activity
	! python3 scripts/power_classes.py $(POWER_CLASSES_SELFTEST_DIR) 2> $(POWER_CLASSES_SELFTEST_DIR)/activity.log
	grep '^FAIL: missing file .*activity/activity.tcl' $(POWER_CLASSES_SELFTEST_DIR)/activity.log
