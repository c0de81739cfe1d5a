# OWN CHECKS OF THE POWER RECOVERY PAIR
# The released checks on the lp layouts, netlists and sign-off runs, at the
# released 0.8695 ns and on the updated kit. Layouts, reports and models are
# checked, not built, so that a missing one fails here instead of starting a
# flow run.
.PHONY: flat-timing-lp scan-lp-sf_bank scan-lp-kythira_sf vt-lp-sf_bank vt-lp-kythira_sf ir-sum-lp \
  banned-lp-sf_bank banned-lp-kythira_sf macros-lp-sf_bank abstract-lp abstract-lp-placed model-check-lp

# FLAT TIMING
# Negative slack fails unless signoff/pending lists it, as for every pair;
# the recovery's floors are held by floors-lp.
flat-timing-lp:
	$(MAKE) --no-print-directory flat-timing FLAT_LEVEL=kythira_sf_lp FLAT_DIR=build/flat_lp \
	  PLATFORM_DIR=$(KIT_UPDATE_PLATFORM) FLAT_SDC=$(KYTHIRA_SF_LP_SDC) \
	  FLAT_TOP_NETLIST=$(KYTHIRA_SF_LP_DIR)/6_final.v FLAT_TOP_SPEF=$(KYTHIRA_SF_LP_DIR)/6_final.spef \
	  FLAT_PARTITION_NETLIST=$(SF_BANK_LP_DIR)/6_final.v FLAT_PARTITION_SPEF=$(SF_BANK_LP_DIR)/6_final.spef

# SCAN SHIFT
# The netlists hold a clock gate ahead of each SRAM macro, which scan_mode
# opens. The bench shifts at 100 MHz and reads no RTL, so it takes neither
# the define nor a period.
scan-lp-sf_bank:
	$(MAKE) --no-print-directory scan-sf_bank SCAN_DIR=build/scan_lp SCAN_NETLIST_sf_bank=$(SF_BANK_LP_DIR)/6_final.v

scan-lp-kythira_sf:
	$(MAKE) --no-print-directory scan-kythira_sf SCAN_DIR=build/scan_lp \
	  SCAN_NETLIST_sf_bank=$(SF_BANK_LP_DIR)/6_final.v SCAN_NETLIST_kythira_sf=$(KYTHIRA_SF_LP_DIR)/6_final.v

# SLVT SHARE, BANNED CELLS AND IR DROP
vt-lp-sf_bank:
	tclsh scripts/check_vt.tcl $(SF_BANK_LP_DIR)/final.def sf_bank_lp $(VT_SLVT_LIMIT)

vt-lp-kythira_sf:
	tclsh scripts/check_vt.tcl $(KYTHIRA_SF_LP_DIR)/final.def kythira_sf_lp $(VT_SLVT_LIMIT)

banned-lp-sf_bank:
	tclsh scripts/check_banned.tcl $(SF_BANK_LP_DIR)/final.def $(KIT_UPDATE_BANNED)

banned-lp-kythira_sf:
	tclsh scripts/check_banned.tcl $(KYTHIRA_SF_LP_DIR)/final.def $(KIT_UPDATE_BANNED)

ir-sum-lp:
	tclsh scripts/check_ir_sum.tcl build/signoff/sf_bank_lp/report.json build/signoff/kythira_sf_lp/report.json \
	  $(IR_LIMIT_PCT)

# MACRO PLACEMENT
# Every SRAM of the routed partition stands where its floorplan placed it,
# with the same orientation.
macros-lp-sf_bank:
	tclsh scripts/check_macros.tcl $(SF_BANK_LP_DIR)/2_floorplan.def $(SF_BANK_LP_DIR)/final.def sf_bank_lp \
	  $(MACROS_sf_bank)

# RELEASED ABSTRACT
# The lp top must be a drop-in for release 1.1's, as the fast top is.
ABSTRACT_LP_LEF ?= $(KYTHIRA_SF_LP_DIR)/kythira_sf.lef
ABSTRACT_LP_DEF ?= $(KYTHIRA_SF_LP_DIR)/3_place.def

abstract-lp:
	python3 scripts/check_abstract.py $(ABSTRACT_RELEASED_LEF) $(ABSTRACT_LP_LEF)

abstract-lp-placed:
	python3 scripts/check_abstract.py $(RELEASE_PINS_TABLE) $(ABSTRACT_LP_DEF)
	if [ -e $(ABSTRACT_RELEASED_DEF) ]; then \
	  python3 scripts/check_abstract.py $(ABSTRACT_RELEASED_DEF) $(ABSTRACT_LP_DEF); \
	fi

# TIMING MODEL AGAINST FLAT TIMING
model-check-lp:
	$(MAKE) --no-print-directory model-check MODEL_CHECK_DESIGN=lp

# HAND-OFF CONSTRAINTS AND TIMING MODELS
$(eval $(call resolved_sdc,lp-resolved-sdc-sf_bank,sf_bank,SF_BANK_LP,SF_BANK_LP,6_final,mclk))
$(eval $(call resolved_sdc,lp-resolved-sdc-kythira_sf,kythira_sf,KYTHIRA_SF_LP,KYTHIRA_SF_LP,6_final,mclk fclk))
$(eval $(call mode_views,lp-mode-views-kythira_sf,kythira_sf,KYTHIRA_SF_LP, \
  $(SF_BANK_LP_DIR)/sf_bank_slow.lib,$(SF_BANK_LP_DIR)/sf_bank_typical.lib,$(SF_BANK_LP_DIR)/sf_bank_fast.lib))

# SLACK FLOORS
# Recovery may spend slack down to these floors and not below: setup at SS
# +20 ps in the partition, +30 ps at the top and +10 ps flat, and hold at FF
# +10 ps in both modes, on the extracted timing of each level and the flat run.
.PHONY: floors-lp floors-selftest
floors-lp:
	status=0; \
	tclsh scripts/check_floor.tcl $(SF_BANK_LP_DIR)/reports/6_final.func.ss.summary.rpt sf_bank_lp setup_wns_ps 20 || status=1; \
	tclsh scripts/check_floor.tcl $(KYTHIRA_SF_LP_DIR)/reports/6_final.func.ss.summary.rpt kythira_sf_lp setup_wns_ps 30 || status=1; \
	for mode in func shift; do \
	  tclsh scripts/check_floor.tcl $(SF_BANK_LP_DIR)/reports/6_final.$$mode.ff.summary.rpt sf_bank_lp hold_wns_ps 10 || status=1; \
	  tclsh scripts/check_floor.tcl $(KYTHIRA_SF_LP_DIR)/reports/6_final.$$mode.ff.summary.rpt kythira_sf_lp hold_wns_ps 10 || status=1; \
	done; \
	tclsh scripts/check_floor.tcl build/flat_lp/flat.func.ss.summary.rpt kythira_sf_lp_flat setup_wns_ps 10 || status=1; \
	exit $$status

# A hold of +3 ps and a missing figure must each fail.
floors-selftest:
	! tclsh scripts/check_floor.tcl tests/cases/negative_slack.summary.rpt selftest hold_wns_ps 10
	! tclsh scripts/check_floor.tcl tests/cases/negative_slack.summary.rpt selftest setup_wns_ps 10
