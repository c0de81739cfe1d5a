KYTHIRA_SF_DIR := build/kythira_sf
KYTHIRA_SF_SDC := constraints/kythira_sf.sdc
KYTHIRA_SF_RTL ?= rtl/sf_pkg.sv rtl/sf_sync.sv rtl/sf_reset_sync.sv rtl/sf_clock_gate.sv \
  $(sort $(wildcard rtl/sf_top_*.sv)) rtl/sf_bank.sv rtl/kythira_sf.sv

# The partition's placed abstract and slow timing view.
KYTHIRA_SF_BANK_LEF ?= build/sf_bank/sf_bank.lef
KYTHIRA_SF_BANK_LIB ?= build/sf_bank/sf_bank_slow.lib

KYTHIRA_SF_ENV = FLOW_LEVEL=kythira_sf FLOW_RESULTS=$(KYTHIRA_SF_DIR) FLOW_SDC=$(KYTHIRA_SF_SDC) \
  FLOW_NETLIST=$(KYTHIRA_SF_DIR)/1_synth.v FLOW_BANK_LEF=$(KYTHIRA_SF_BANK_LEF) \
  FLOW_BANK_LIB=$(KYTHIRA_SF_BANK_LIB)
KYTHIRA_SF_LIB := flow/lib/common.tcl flow/lib/scan.tcl flow/kythira_sf/config.tcl $(KYTHIRA_SF_SDC)

.PHONY: synth-kythira_sf floorplan-kythira_sf place-kythira_sf image-kythira_sf \
  check-floorplan-kythira_sf early-kythira_sf

# SYNTHESIS
# The partitions are black boxes timed by their Liberty view.
synth-kythira_sf: $(KYTHIRA_SF_DIR)/1_synth.v
$(KYTHIRA_SF_DIR)/1_synth.v: $(KYTHIRA_SF_RTL) $(KYTHIRA_SF_SDC) $(KYTHIRA_SF_BANK_LIB) tools/synth.tcl
	mkdir -p $(KYTHIRA_SF_DIR)/synth
	SYNTH_TOP=kythira_sf SYNTH_FILES="$(KYTHIRA_SF_RTL)" SYNTH_SDC=$(KYTHIRA_SF_SDC) \
	  SYNTH_DIR=$(KYTHIRA_SF_DIR)/synth SYNTH_MACRO_LIBS="$(KYTHIRA_SF_BANK_LIB)" SYNTH_BLACKBOXES=sf_bank \
	  $(call synthesize,$(KYTHIRA_SF_DIR)/synth/synth.log)
	cp $(KYTHIRA_SF_DIR)/synth/kythira_sf.v $@

# FLOORPLAN
floorplan-kythira_sf: $(KYTHIRA_SF_DIR)/2_floorplan.odb
$(KYTHIRA_SF_DIR)/2_floorplan.odb: $(KYTHIRA_SF_DIR)/1_synth.v $(KYTHIRA_SF_BANK_LEF) $(KYTHIRA_SF_LIB) \
    flow/kythira_sf/floorplan_stage.tcl flow/kythira_sf/floorplan.tcl flow/kythira_sf/pins.tcl \
    flow/kythira_sf/pdn.tcl
	$(KYTHIRA_SF_ENV) $(call pnr_step,flow/kythira_sf/floorplan_stage.tcl,$(KYTHIRA_SF_DIR)/2_floorplan.log)

# PLACEMENT
place-kythira_sf: $(KYTHIRA_SF_DIR)/3_place.odb
$(KYTHIRA_SF_DIR)/3_place.odb: $(KYTHIRA_SF_DIR)/2_floorplan.odb $(KYTHIRA_SF_LIB) \
    flow/kythira_sf/place_stage.tcl flow/kythira_sf/place.tcl flow/kythira_sf/scan.tcl
	$(KYTHIRA_SF_ENV) $(call pnr_step,flow/kythira_sf/place_stage.tcl,$(KYTHIRA_SF_DIR)/3_place.log)

image-kythira_sf: $(KYTHIRA_SF_DIR)/placed.png
$(KYTHIRA_SF_DIR)/placed.png: $(KYTHIRA_SF_DIR)/3_place.odb flow/kythira_sf/image.tcl
	$(KYTHIRA_SF_ENV) FLOW_IMAGE_DEF=$(KYTHIRA_SF_DIR)/3_place.def FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/kythira_sf/image.tcl > $(KYTHIRA_SF_DIR)/image.log 2>&1

# CHECKS
check-floorplan-kythira_sf: $(KYTHIRA_SF_DIR)/3_place.odb
	$(KYTHIRA_SF_ENV) FLOW_CHECK_DB=$(KYTHIRA_SF_DIR)/3_place.odb \
	  $(call pnr_step,scripts/check_floorplan.tcl,$(KYTHIRA_SF_DIR)/check_floorplan.log) \
	  || { tail -n 30 $(KYTHIRA_SF_DIR)/check_floorplan.log; exit 1; }
	tail -n 14 $(KYTHIRA_SF_DIR)/check_floorplan.log

early-kythira_sf: $(KYTHIRA_SF_DIR)/3_place.odb
	signoff run signoff/kythira_sf.toml --early $(KYTHIRA_SF_DIR)/3_place.def --out build/signoff_early_top
