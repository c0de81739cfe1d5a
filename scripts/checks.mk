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
