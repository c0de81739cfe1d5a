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
