XRESET_DIR := build/xreset
XRESET_SEEDS ?= 1 2 3 4
XRESET_TIME_LIMIT ?= 300
XRESET_THREADS ?= 2
XRESET_OPTIONS ?=

# The clock gate and reset synchronizer wrappers instantiate kit cells, so
# the simulator reads the kit's own models of them where they lie.
XRESET_CELLS ?= $(foreach group,SEQ_RVT_TT_220101 AO_RVT_TT_201020 INVBUF_RVT_TT_201020, \
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(group).v)

# $(call xreset_run,FILELIST,TOP,SEED,SRAM_INIT,LOG)
xreset_run = timeout $(XRESET_TIME_LIMIT) $(call simulate,$(1),$(2),$(3)) $(addprefix -v ,$(XRESET_CELLS)) \
  --threads $(XRESET_THREADS) --build-threads $(XRESET_THREADS) $(XRESET_OPTIONS) +sram_init=$(4) > $(5) 2>&1

# $(call xreset_level,LEVEL,FILELIST,TOP)
# A run passes only with exit 0 and the bench's own PASS line.
define xreset_level
@mkdir -p $(XRESET_DIR)
@for seed in $(XRESET_SEEDS); do \
  for init in x random; do \
    log=$(XRESET_DIR)/$(1)_$${init}_$$seed.log; \
    start=$$(date +%s.%N); \
    $(call xreset_run,$(2),$(3),$$seed,$$init,$$log); status=$$?; \
    elapsed=$$(echo "$$(date +%s.%N) - $$start" | bc); \
    if [ $$status -ne 0 ] || ! grep -q '^reset_x: PASS' $$log; then \
      grep -m 12 -e '^ERROR' -e 'error' -e '^reset_x' $$log; \
      echo "$(1) seed $$seed sram_init=$$init: FAIL, exit $$status, see $$log"; \
      exit 1; \
    fi; \
    printf '%s seed %s sram_init=%s: pass in %.1f s, %s\n' $(1) $$seed $$init $$elapsed \
      "$$(grep '^reset_x: .* cycles checked' $$log | sed 's/^reset_x: //')"; \
  done; \
done
endef

# $(call xreset_broken,LEVEL,FILELIST,TOP,MESSAGE)
# The broken copy must fail, and for the unknown output that it plants.
define xreset_broken
@mkdir -p $(XRESET_DIR)
@log=$(XRESET_DIR)/selftest_$(1).log; \
  $(call xreset_run,$(2),$(3),1,x,$$log); status=$$?; \
  if [ $$status -eq 0 ] || ! grep -q '$(4)' $$log; then \
    tail -n 20 $$log; echo "$(1) broken copy: not caught (exit $$status), see $$log"; exit 1; \
  fi; \
  echo "$(1) broken copy: caught, exit $$status, $$(grep -c '$(4)' $$log) reports of '$(4)'"
endef

.PHONY: xreset xreset-sf_bank xreset-kythira_sf xreset-selftest xreset-selftest-sf_bank xreset-selftest-kythira_sf

# FOUR-STATE RESET
xreset: xreset-sf_bank xreset-kythira_sf

xreset-sf_bank:
	$(call xreset_level,sf_bank,tb/reset_x_sf_bank.f,reset_x_bank_tb)

xreset-kythira_sf:
	$(call xreset_level,kythira_sf,tb/reset_x_kythira_sf.f,reset_x_tb)

# The six-way derivative's RTL, elaborated with SF_WAYS at 6.
.PHONY: xreset-w6
xreset-w6:
	$(MAKE) --no-print-directory xreset XRESET_DIR=build/xreset_w6 XRESET_OPTIONS="-D SF_WAYS=6"

# The power recovery pair's RTL, read with SF_LP, which puts a kit clock
# gate ahead of each SRAM macro.
.PHONY: xreset-lp
xreset-lp:
	$(MAKE) --no-print-directory xreset XRESET_DIR=build/xreset_lp XRESET_OPTIONS="-D SF_LP"

# Revision A1: the top's bench on the patched copies, through a file list
# that names them. The partitions are A0's and unpatched, so xreset-w6 covers
# their bench.
XRESET_A1_DIR := build/xreset_a1
XRESET_A1_LIST := $(XRESET_A1_DIR)/reset_x_kythira_sf.f

.PHONY: xreset-a1
xreset-a1: XRESET_DIR := $(XRESET_A1_DIR)
xreset-a1: XRESET_OPTIONS := -D SF_WAYS=6
xreset-a1: a1-sources
	mkdir -p $(XRESET_A1_DIR)
	sed -e 's#^rtl/#$(A1_DIR)/rtl/#' -e 's#^tb/#$(A1_DIR)/tb/#' $(A1_DIR)/tb/reset_x_kythira_sf.f > $(XRESET_A1_LIST)
	grep -qx '$(A1_DIR)/rtl/kythira_sf.sv' $(XRESET_A1_LIST)
	! grep -E '^(rtl|tb)/' $(XRESET_A1_LIST)
	$(call xreset_level,kythira_sf,$(XRESET_A1_LIST),reset_x_tb)

# BROKEN COPIES
xreset-selftest: xreset-selftest-sf_bank xreset-selftest-kythira_sf

xreset-selftest-sf_bank:
	$(call xreset_broken,sf_bank,tests/cases/reset_x_sf_bank_unreset.f,reset_x_bank_tb,unknown ev_issued)

xreset-selftest-kythira_sf:
	$(call xreset_broken,kythira_sf,tests/cases/reset_x_kythira_sf_unreset.f,reset_x_tb,unknown ahb_hresp)

# A1's copy with FREEZE's reset term taken out must fail on its CTRL read.
XRESET_A1_BROKEN := $(XRESET_A1_DIR)/freeze_unreset

.PHONY: xreset-selftest-a1
xreset-selftest-a1: XRESET_DIR := $(XRESET_A1_DIR)
xreset-selftest-a1: XRESET_OPTIONS := -D SF_WAYS=6
xreset-selftest-a1: a1-sources
	rm -rf $(XRESET_A1_BROKEN)
	mkdir -p $(XRESET_A1_BROKEN)
	sed "/^ *freeze <= 1'b0;$$/d" $(A1_DIR)/rtl/sf_top_mesh_regs.sv > $(XRESET_A1_BROKEN)/sf_top_mesh_regs.sv
	test "$$(diff $(A1_DIR)/rtl/sf_top_mesh_regs.sv $(XRESET_A1_BROKEN)/sf_top_mesh_regs.sv | grep -c '^<')" = 1
	sed -e 's#^rtl/sf_top_mesh_regs.sv$$#$(XRESET_A1_BROKEN)/sf_top_mesh_regs.sv#' -e 's#^rtl/#$(A1_DIR)/rtl/#' \
	  -e 's#^tb/#$(A1_DIR)/tb/#' $(A1_DIR)/tb/reset_x_kythira_sf.f > $(XRESET_A1_BROKEN)/reset_x_kythira_sf.f
	grep -qx '$(XRESET_A1_BROKEN)/sf_top_mesh_regs.sv' $(XRESET_A1_BROKEN)/reset_x_kythira_sf.f
	$(call xreset_broken,kythira_sf_a1,$(XRESET_A1_BROKEN)/reset_x_kythira_sf.f,reset_x_tb,CTRL reads)
