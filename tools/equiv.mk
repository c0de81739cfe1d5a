EQUIV_DIR := build/equiv
EQUIV_THREADS ?= 4
EQUIV_CELL_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_, \
  INVBUF_$(vt)_SS_nldm_220122.lib.gz AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))

# The last database that each level's flow writes in CI.
EQUIV_SF_BANK_DB ?= $(SF_BANK_DIR)/6_final.odb
EQUIV_KYTHIRA_SF_DB ?= $(KYTHIRA_SF_DIR)/6_final.odb

equiv_empty :=
equiv_comma := ,
equiv_list = [$(subst $(equiv_empty) $(equiv_empty),$(equiv_comma) ,$(foreach item,$(1),'$(abspath $(item))'))]

# $(call equiv_prove,TOP,FOLDER,DB,RTL,LIBS,REF_OPTIONS,FAULT_SCRIPT,EXIT)
# The checker refuses a path through a link and inputs in its own folder, so
# it runs in the resolved folder with every input one level below.
define equiv_prove
rm -rf $(2)
mkdir -p $(2)/in
EQUIV_DB=$(3) EQUIV_NETLIST=$(2)/$(1).v EQUIV_PROOF_NETLIST=$(2)/in/net.v EQUIV_REMOVE_PORTS=scan_out \
  EQUIV_FAULT=$(7) $(PNR_TOOL) -exit -no_splash -threads $(EQUIV_THREADS) -log $(2)/netlist.log \
  tools/equiv/netlist.tcl > /dev/null
$(SYNTH_TOOL) ref --top $(1) --threads $(EQUIV_THREADS) $(addprefix --lib ,$(5)) $(6) --remove-port scan_out \
  --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(4) > $(2)/ref.log 2>&1
grep -v '^\(wire\|memory\|module\|file\|box\) ' $(2)/in/findings.txt || true
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: $(call equiv_list,$(5))"; \
  echo "threads: $(EQUIV_THREADS)"; \
  cat tools/equiv/$(1).job; } > $(2)/job.yaml
cd -P $(2) && SECONDS=0 && { $(call prove_equal,job.yaml) > proof.log 2>&1; status=$$?; \
  grep -h 'Verdict' proof.log; echo "$(1): exit $$status after $$SECONDS s"; test $$status -eq $(8); }
endef

.PHONY: equiv-sf_bank equiv-kythira_sf equiv-fault-sf_bank equiv-fault-kythira_sf

# PROOFS
equiv-sf_bank: $(EQUIV_SF_BANK_DB) $(SF_BANK_RTL) tools/equiv/netlist.tcl tools/equiv/sf_bank.job
	$(call equiv_prove,sf_bank,$(EQUIV_DIR)/sf_bank,$(EQUIV_SF_BANK_DB),$(SF_BANK_RTL), \
	  $(EQUIV_CELL_LIBS) $(SF_BANK_MACRO_LIBS),,,0)

equiv-kythira_sf: $(EQUIV_KYTHIRA_SF_DB) $(KYTHIRA_SF_RTL) tools/equiv/netlist.tcl tools/equiv/kythira_sf.job
	$(call equiv_prove,kythira_sf,$(EQUIV_DIR)/kythira_sf,$(EQUIV_KYTHIRA_SF_DB),$(KYTHIRA_SF_RTL), \
	  $(EQUIV_CELL_LIBS),--blackbox sf_bank,,0)

# FAULTED COPIES
# A copy with one gate's inputs crossed must end as not equivalent (exit 1).
equiv-fault-sf_bank: $(EQUIV_SF_BANK_DB) $(SF_BANK_RTL) tools/equiv/netlist.tcl tools/equiv/fault.tcl
	$(call equiv_prove,sf_bank,$(EQUIV_DIR)/fault_sf_bank,$(EQUIV_SF_BANK_DB),$(SF_BANK_RTL), \
	  $(EQUIV_CELL_LIBS) $(SF_BANK_MACRO_LIBS),,tools/equiv/fault.tcl,1)

equiv-fault-kythira_sf: $(EQUIV_KYTHIRA_SF_DB) $(KYTHIRA_SF_RTL) tools/equiv/netlist.tcl tools/equiv/fault.tcl
	$(call equiv_prove,kythira_sf,$(EQUIV_DIR)/fault_kythira_sf,$(EQUIV_KYTHIRA_SF_DB),$(KYTHIRA_SF_RTL), \
	  $(EQUIV_CELL_LIBS),--blackbox sf_bank,tools/equiv/fault.tcl,1)

# ECO NETLISTS
# The late kit update's ECO must leave each level equal to the frozen RTL.
.PHONY: equiv-eco-sf_bank equiv-eco-kythira_sf
equiv-eco-sf_bank: $(ECO_SF_BANK_DIR)/7_eco.odb $(SF_BANK_RTL) tools/equiv/netlist.tcl tools/equiv/sf_bank.job
	$(call equiv_prove,sf_bank,$(EQUIV_DIR)/eco_sf_bank,$(ECO_SF_BANK_DIR)/7_eco.odb,$(SF_BANK_RTL), \
	  $(EQUIV_CELL_LIBS) $(SF_BANK_MACRO_LIBS),,,0)

equiv-eco-kythira_sf: $(ECO_KYTHIRA_SF_DIR)/7_eco.odb $(KYTHIRA_SF_RTL) tools/equiv/netlist.tcl tools/equiv/kythira_sf.job
	$(call equiv_prove,kythira_sf,$(EQUIV_DIR)/eco_kythira_sf,$(ECO_KYTHIRA_SF_DIR)/7_eco.odb,$(KYTHIRA_SF_RTL), \
	  $(EQUIV_CELL_LIBS),--blackbox sf_bank,,0)

# 1.25 GHZ GRADE
# Each fast level, built fresh from the frozen RTL, against that RTL.
.PHONY: equiv-sf_bank_fast equiv-kythira_sf_fast
equiv-sf_bank_fast: $(SF_BANK_FAST_DIR)/6_final.odb $(SF_BANK_RTL) tools/equiv/netlist.tcl tools/equiv/sf_bank.job
	$(call equiv_prove,sf_bank,$(EQUIV_DIR)/fast_sf_bank,$(SF_BANK_FAST_DIR)/6_final.odb,$(SF_BANK_RTL), \
	  $(EQUIV_CELL_LIBS) $(SF_BANK_MACRO_LIBS),,,0)

equiv-kythira_sf_fast: $(KYTHIRA_SF_FAST_DIR)/6_final.odb $(KYTHIRA_SF_RTL) tools/equiv/netlist.tcl tools/equiv/kythira_sf.job
	$(call equiv_prove,kythira_sf,$(EQUIV_DIR)/fast_kythira_sf,$(KYTHIRA_SF_FAST_DIR)/6_final.odb,$(KYTHIRA_SF_RTL), \
	  $(EQUIV_CELL_LIBS),--blackbox sf_bank,,0)

# SIX-WAY DERIVATIVE
# Each six-way level against the RTL elaborated with SF_WAYS at 6. Its spare
# cells drive nothing, so no output sees them.
.PHONY: equiv-sf_bank_w6 equiv-kythira_sf_w6
equiv-sf_bank_w6: $(SF_BANK_W6_DIR)/6_final.odb $(SF_BANK_RTL) tools/equiv/netlist.tcl tools/equiv/sf_bank.job
	$(call equiv_prove,sf_bank,$(EQUIV_DIR)/w6_sf_bank,$(SF_BANK_W6_DIR)/6_final.odb,$(SF_BANK_RTL), \
	  $(EQUIV_CELL_LIBS) $(SF_BANK_MACRO_LIBS),-D SF_WAYS=6,,0)

equiv-kythira_sf_w6: $(KYTHIRA_SF_W6_DIR)/6_final.odb $(KYTHIRA_SF_RTL) tools/equiv/netlist.tcl tools/equiv/kythira_sf.job
	$(call equiv_prove,kythira_sf,$(EQUIV_DIR)/w6_kythira_sf,$(KYTHIRA_SF_W6_DIR)/6_final.odb,$(KYTHIRA_SF_RTL), \
	  $(EQUIV_CELL_LIBS),--blackbox sf_bank -D SF_WAYS=6,,0)

# REVISION A1
# The patched top against the patched RTL.
.PHONY: equiv-kythira_sf_w6_a1
equiv-kythira_sf_w6_a1: $(A1_TOP_DIR)/6_final.odb $(A1_RTL) tools/equiv/netlist.tcl tools/equiv/kythira_sf.job
	$(call equiv_prove,kythira_sf,$(EQUIV_DIR)/w6_a1_kythira_sf,$(A1_TOP_DIR)/6_final.odb,$(A1_RTL), \
	  $(EQUIV_CELL_LIBS),--blackbox sf_bank -D SF_WAYS=6,,0)

# POWER RECOVERY PAIR
# Each lp level against the RTL read with SF_LP, where a clock gate drives
# each SRAM macro's clock. The macros are boxes compared at their pins, so
# the gates stand in the proof ahead of those pins.
.PHONY: equiv-sf_bank_lp equiv-kythira_sf_lp equiv-ungated-sf_bank_lp
equiv-sf_bank_lp: $(SF_BANK_LP_DIR)/6_final.odb $(SF_BANK_RTL) tools/equiv/netlist.tcl tools/equiv/sf_bank.job
	$(call equiv_prove,sf_bank,$(EQUIV_DIR)/lp_sf_bank,$(SF_BANK_LP_DIR)/6_final.odb,$(SF_BANK_RTL), \
	  $(EQUIV_CELL_LIBS) $(SF_BANK_MACRO_LIBS),-D SF_LP,,0)

equiv-kythira_sf_lp: $(KYTHIRA_SF_LP_DIR)/6_final.odb $(KYTHIRA_SF_RTL) tools/equiv/netlist.tcl tools/equiv/kythira_sf.job
	$(call equiv_prove,kythira_sf,$(EQUIV_DIR)/lp_kythira_sf,$(KYTHIRA_SF_LP_DIR)/6_final.odb,$(KYTHIRA_SF_RTL), \
	  $(EQUIV_CELL_LIBS),--blackbox sf_bank -D SF_LP,,0)

# A copy whose macros take the free-running clock around their gates must
# end as not equivalent (exit 1).
equiv-ungated-sf_bank_lp: $(SF_BANK_LP_DIR)/6_final.odb $(SF_BANK_RTL) tools/equiv/netlist.tcl tools/equiv/ungate.tcl
	$(call equiv_prove,sf_bank,$(EQUIV_DIR)/ungated_sf_bank_lp,$(SF_BANK_LP_DIR)/6_final.odb,$(SF_BANK_RTL), \
	  $(EQUIV_CELL_LIBS) $(SF_BANK_MACRO_LIBS),-D SF_LP,tools/equiv/ungate.tcl,1)
