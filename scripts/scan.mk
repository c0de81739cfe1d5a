include tools/scan.mk

# SCAN SHIFT
# The chains of each level are traced in its netlist, and the simulator then
# shifts a pseudo-random stream through all of them in scan mode. The top runs
# with the partition netlist inside each of its eight banks.
SCAN_LEVELS := sf_bank kythira_sf
SCAN_DIR ?= build/scan
SCAN_SEED ?= 1
SCAN_PLUSARGS ?=

# Spares of the top that a metal revision wired into logic, one a line. The
# trace takes them as scan flops of the logic.
SCAN_USED_SPARES ?=

# Seconds allowed to the trace and to the simulation, each.
SCAN_TIME_LIMIT ?= 120

SCAN_NETLIST_sf_bank ?= build/sf_bank/6_final.v
SCAN_NETLIST_kythira_sf ?= build/kythira_sf/6_final.v
SCAN_NETLISTS_sf_bank = $(SCAN_NETLIST_sf_bank)
SCAN_NETLISTS_kythira_sf = $(SCAN_NETLIST_kythira_sf) $(SCAN_NETLIST_sf_bank)
SCAN_CLOCKS_sf_bank := mclk
SCAN_CLOCKS_kythira_sf := mclk,fclk

SCAN_CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
SCAN_MACRO_MODELS := models/fakeram_256x64.v models/fakeram7_256x32.v
SCAN_BENCH = tb/scan_shift.sv tb/$*_scan_tb.sv

# The platform models the RVT cells only. LVT and SLVT cells have the same
# function, so they run as their RVT twins, and cells without pins are dropped.
SCAN_NETLIST_EDITS := -e '/^ *(FILLER|TAPCELL|DECAP)[A-Za-z0-9_]* [^ ]+ \(\);$$/d' \
  -e 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /'

.PHONY: $(addprefix scan-,$(SCAN_LEVELS)) selftest-scan

$(addprefix scan-,$(SCAN_LEVELS)): scan-%:
	@for file in $(SCAN_NETLISTS_$*) $(SCAN_MACRO_MODELS) $(SCAN_BENCH); do \
	  test -r $$file || { echo "SCAN FAIL $*: no file $$file"; exit 1; }; \
	done
	@test -n "$(SCAN_CELL_MODELS)" || { echo "SCAN FAIL $*: no cell models under $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	rm -rf $(SCAN_DIR)/$*
	mkdir -p $(SCAN_DIR)/$*

	@echo "tracing chains in $(SCAN_NETLISTS_$*)"
	FLOW_USED_SPARES=$(SCAN_USED_SPARES) timeout $(SCAN_TIME_LIMIT) \
	  tclsh scripts/scan_chains.tcl -top $* -clocks $(SCAN_CLOCKS_$*) \
	  -table $(SCAN_DIR)/$*/chains.txt $(SCAN_NETLISTS_$*) \
	  || { echo "SCAN FAIL $*: chains not traced"; exit 1; }

	@printf '%s\n' $(SCAN_CELL_MODELS) > $(SCAN_DIR)/$*/files.f
	@count=0; for netlist in $(SCAN_NETLISTS_$*); do \
	  count=$$((count + 1)); \
	  sed -E $(SCAN_NETLIST_EDITS) $$netlist > $(SCAN_DIR)/$*/netlist_$$count.v || exit 1; \
	  echo $(SCAN_DIR)/$*/netlist_$$count.v >> $(SCAN_DIR)/$*/files.f; \
	done
	@printf '%s\n' $(SCAN_MACRO_MODELS) $(SCAN_BENCH) >> $(SCAN_DIR)/$*/files.f

	set -o pipefail; timeout $(SCAN_TIME_LIMIT) \
	  $(call simulate_netlist,$(SCAN_DIR)/$*/files.f,$*_scan_tb,$(SCAN_SEED)) \
	  +chains=$(SCAN_DIR)/$*/chains.txt +seed=$(SCAN_SEED) $(SCAN_PLUSARGS) 2>&1 | tee $(SCAN_DIR)/$*/shift.log \
	  || { echo "SCAN FAIL $*: shift simulation failed or timed out"; exit 1; }
	@grep -q '^SCAN PASS' $(SCAN_DIR)/$*/shift.log || { echo "SCAN FAIL $*: no pass line"; exit 1; }

# SELF-TEST
# Each broken netlist must fail in the step meant to catch it: an open scan
# input in the trace, a scan enable tied low in the simulation, where the other
# eleven chains must still pass. A used list that cannot be read or names a
# spare not in the netlist fails the trace.
SCAN_SELFTEST_DIR ?= build/scan_selftest
SCAN_SELFTEST_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

selftest-scan:
	rm -rf $(SCAN_SELFTEST_DIR)
	mkdir -p $(SCAN_SELFTEST_DIR)
	! $(SCAN_SELFTEST_MAKE) scan-sf_bank SCAN_DIR=$(SCAN_SELFTEST_DIR)/open_input \
	  SCAN_NETLIST_sf_bank=tests/cases/scan_open_input.v > $(SCAN_SELFTEST_DIR)/open_input.log 2>&1
	grep 'sf_bank chain 7 is broken after stage_7_0' $(SCAN_SELFTEST_DIR)/open_input.log
	! $(SCAN_SELFTEST_MAKE) scan-sf_bank SCAN_DIR=$(SCAN_SELFTEST_DIR)/stuck_enable \
	  SCAN_NETLIST_sf_bank=tests/cases/scan_stuck_enable.v > $(SCAN_SELFTEST_DIR)/stuck_enable.log 2>&1
	grep -E '^chain +4 .* FAIL$$' $(SCAN_SELFTEST_DIR)/stuck_enable.log
	test $$(grep -c ' pass$$' $(SCAN_SELFTEST_DIR)/stuck_enable.log) -eq 11
	grep '^SCAN FAIL' $(SCAN_SELFTEST_DIR)/stuck_enable.log
	! $(SCAN_SELFTEST_MAKE) scan-sf_bank SCAN_DIR=$(SCAN_SELFTEST_DIR)/no_list SCAN_USED_SPARES=$(SCAN_SELFTEST_DIR)/no_list.txt \
	  SCAN_NETLIST_sf_bank=tests/cases/scan_stuck_enable.v > $(SCAN_SELFTEST_DIR)/no_list.log 2>&1
	grep 'ERROR cannot read the used spares list' $(SCAN_SELFTEST_DIR)/no_list.log
	printf 'spare_0_0_flop\n' > $(SCAN_SELFTEST_DIR)/absent.txt
	! $(SCAN_SELFTEST_MAKE) scan-sf_bank SCAN_DIR=$(SCAN_SELFTEST_DIR)/absent SCAN_USED_SPARES=$(SCAN_SELFTEST_DIR)/absent.txt \
	  SCAN_NETLIST_sf_bank=tests/cases/scan_stuck_enable.v > $(SCAN_SELFTEST_DIR)/absent.log 2>&1
	grep 'names 1 spares not in sf_bank: spare_0_0_flop' $(SCAN_SELFTEST_DIR)/absent.log

# The A1 top's netlists.
SCAN_A1_ARGS = SCAN_NETLIST_sf_bank=$(SF_BANK_W6_DIR)/6_final.v SCAN_NETLIST_kythira_sf=$(A1_TOP_DIR)/6_final.v
