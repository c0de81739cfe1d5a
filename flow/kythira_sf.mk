KYTHIRA_SF_DIR := build/kythira_sf
KYTHIRA_SF_SDC := constraints/kythira_sf.sdc
KYTHIRA_SF_RTL ?= rtl/sf_pkg.sv rtl/sf_sync.sv rtl/sf_reset_sync.sv rtl/sf_clock_gate.sv \
  $(sort $(wildcard rtl/sf_top_*.sv)) rtl/sf_bank.sv rtl/kythira_sf.sv

# The partition's abstract, its slow and fast timing views and its layout.
KYTHIRA_SF_BANK_LEF ?= build/sf_bank/sf_bank.lef
KYTHIRA_SF_BANK_LIB ?= build/sf_bank/sf_bank_slow.lib
KYTHIRA_SF_BANK_FAST_LIB ?= build/sf_bank/sf_bank_fast.lib
KYTHIRA_SF_BANK_TYPICAL_LIB ?= build/sf_bank/sf_bank_typical.lib
KYTHIRA_SF_BANK_GDS ?= build/sf_bank/final.gds

KYTHIRA_SF_ENV = FLOW_LEVEL=kythira_sf FLOW_RESULTS=$(KYTHIRA_SF_DIR) FLOW_SDC=$(KYTHIRA_SF_SDC) \
  FLOW_NETLIST=$(KYTHIRA_SF_DIR)/1_synth.v FLOW_BANK_LEF=$(KYTHIRA_SF_BANK_LEF) \
  FLOW_BANK_LIB=$(KYTHIRA_SF_BANK_LIB) FLOW_BANK_FAST_LIB=$(KYTHIRA_SF_BANK_FAST_LIB) \
  FLOW_BANK_TYPICAL_LIB=$(KYTHIRA_SF_BANK_TYPICAL_LIB)
KYTHIRA_SF_LIB := flow/lib/common.tcl flow/lib/scan.tcl flow/kythira_sf/config.tcl $(KYTHIRA_SF_SDC)
KYTHIRA_SF_VIEWS := $(KYTHIRA_SF_BANK_LEF) $(KYTHIRA_SF_BANK_LIB) $(KYTHIRA_SF_BANK_FAST_LIB)

.PHONY: synth-kythira_sf floorplan-kythira_sf place-kythira_sf image-kythira_sf \
  check-floorplan-kythira_sf early-kythira_sf

# SYNTHESIS
# The partitions are black boxes timed by their Liberty view.
KYTHIRA_SF_SYNTH_ENV = SYNTH_TOP=kythira_sf SYNTH_FILES="$(KYTHIRA_SF_RTL)" SYNTH_SDC=$(KYTHIRA_SF_SDC) \
  SYNTH_DIR=$(KYTHIRA_SF_DIR)/synth SYNTH_MACRO_LIBS="$(KYTHIRA_SF_BANK_LIB)" SYNTH_BLACKBOXES=sf_bank

synth-kythira_sf: $(KYTHIRA_SF_DIR)/1_synth.v
$(KYTHIRA_SF_DIR)/1_synth.v: $(KYTHIRA_SF_RTL) $(KYTHIRA_SF_SDC) $(KYTHIRA_SF_BANK_LIB) tools/synth.tcl
	mkdir -p $(KYTHIRA_SF_DIR)/synth
	$(KYTHIRA_SF_SYNTH_ENV) $(call synthesize,$(KYTHIRA_SF_DIR)/synth/synth.log)
	cp $(KYTHIRA_SF_DIR)/synth/kythira_sf.v $@
	$(call record_inputs,$@,$(KYTHIRA_SF_SYNTH_ENV))

# FLOORPLAN
floorplan-kythira_sf: $(KYTHIRA_SF_DIR)/2_floorplan.odb
$(KYTHIRA_SF_DIR)/2_floorplan.odb: $(KYTHIRA_SF_DIR)/1_synth.v $(KYTHIRA_SF_VIEWS) $(KYTHIRA_SF_LIB) \
    flow/kythira_sf/floorplan_stage.tcl flow/kythira_sf/floorplan.tcl flow/kythira_sf/pins.tcl \
    flow/lib/release_pins.tcl flow/kythira_sf/release_pins.tsv flow/kythira_sf/pdn.tcl
	$(KYTHIRA_SF_ENV) $(call pnr_step,flow/kythira_sf/floorplan_stage.tcl,$(KYTHIRA_SF_DIR)/2_floorplan.log)
	$(call record_inputs,$@,$(KYTHIRA_SF_ENV))

# PLACEMENT
place-kythira_sf: $(KYTHIRA_SF_DIR)/3_place.odb
$(KYTHIRA_SF_DIR)/3_place.odb: $(KYTHIRA_SF_DIR)/2_floorplan.odb $(KYTHIRA_SF_LIB) \
    flow/kythira_sf/place_stage.tcl flow/kythira_sf/place.tcl flow/kythira_sf/scan.tcl
	$(KYTHIRA_SF_ENV) $(call pnr_step,flow/kythira_sf/place_stage.tcl,$(KYTHIRA_SF_DIR)/3_place.log)
	$(call record_inputs,$@,$(KYTHIRA_SF_ENV))

image-kythira_sf: $(KYTHIRA_SF_DIR)/placed.png
$(KYTHIRA_SF_DIR)/placed.png: $(KYTHIRA_SF_DIR)/3_place.odb flow/kythira_sf/image.tcl
	$(KYTHIRA_SF_ENV) FLOW_IMAGE_DEF=$(KYTHIRA_SF_DIR)/3_place.def FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/kythira_sf/image.tcl > $(KYTHIRA_SF_DIR)/image.log 2>&1
	$(call record_inputs,$@,$(KYTHIRA_SF_ENV) FLOW_IMAGE_DEF=$(KYTHIRA_SF_DIR)/3_place.def)

# CHECKS
check-floorplan-kythira_sf: $(KYTHIRA_SF_DIR)/3_place.odb
	$(KYTHIRA_SF_ENV) FLOW_CHECK_DB=$(KYTHIRA_SF_DIR)/3_place.odb \
	  $(call pnr_step,scripts/check_floorplan.tcl,$(KYTHIRA_SF_DIR)/check_floorplan.log) \
	  || { tail -n 30 $(KYTHIRA_SF_DIR)/check_floorplan.log; exit 1; }
	tail -n 14 $(KYTHIRA_SF_DIR)/check_floorplan.log

early-kythira_sf: $(KYTHIRA_SF_DIR)/3_place.odb
	signoff run signoff/kythira_sf.toml --early $(KYTHIRA_SF_DIR)/3_place.def --out build/signoff_early_top

# CLOCK TREE
# Both clocks, with the partitions' mclk pins as sinks that carry the
# insertion delay of their views; then repair at the slow and fast corners.
.PHONY: cts-kythira_sf
cts-kythira_sf: $(KYTHIRA_SF_DIR)/4_cts.odb
$(KYTHIRA_SF_DIR)/4_cts.odb: $(KYTHIRA_SF_DIR)/3_place.odb $(KYTHIRA_SF_LIB) flow/lib/cts.tcl flow/kythira_sf/cts.tcl
	$(KYTHIRA_SF_ENV) $(call pnr_step,flow/lib/cts.tcl,$(KYTHIRA_SF_DIR)/4_cts.log)
	$(KYTHIRA_SF_ENV) $(call pnr_step,flow/kythira_sf/clock_report.tcl,$(KYTHIRA_SF_DIR)/4_cts.clock_report.log)
	$(call record_inputs,$@,$(KYTHIRA_SF_ENV))

# ROUTING, FINAL DATABASE AND EXTRACTED TIMING
# Both modes share one set of constraints, which reads the mode.
KYTHIRA_SF_MODE_SDC_func := $(KYTHIRA_SF_SDC)
KYTHIRA_SF_MODE_SDC_shift := $(KYTHIRA_SF_SDC)
$(eval $(call routing_stages,kythira_sf,KYTHIRA_SF))

# GDS
# The top is streamed with the kit's cells and the partitions' own layout.
# The SRAMs have no layout in the platform and stay empty cells inside the
# partitions.
KYTHIRA_SF_GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(KYTHIRA_SF_BANK_LEF)
KYTHIRA_SF_GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: gds-kythira_sf
gds-kythira_sf: $(KYTHIRA_SF_DIR)/final.gds
$(KYTHIRA_SF_DIR)/final.gds: $(KYTHIRA_SF_DIR)/6_final.odb $(KYTHIRA_SF_BANK_GDS) flow/lib/gds.py
	python3 flow/lib/gds.py --def $(KYTHIRA_SF_DIR)/final.def --top kythira_sf \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(KYTHIRA_SF_GDS_LEFS) --gds $(KYTHIRA_SF_GDS_CELLS) \
	  --block sf_bank=$(KYTHIRA_SF_BANK_GDS) --empty 'fakeram.*' --out $@ > $(KYTHIRA_SF_DIR)/gds.log 2>&1 \
	  || { cat $(KYTHIRA_SF_DIR)/gds.log; exit 1; }
	tail -n 2 $(KYTHIRA_SF_DIR)/gds.log
	$(call record_inputs,$@,$(KYTHIRA_SF_GDS_LEFS) $(KYTHIRA_SF_GDS_CELLS))

.PHONY: image-routed-kythira_sf
image-routed-kythira_sf: $(KYTHIRA_SF_DIR)/routed.png
$(KYTHIRA_SF_DIR)/routed.png: $(KYTHIRA_SF_DIR)/6_final.odb flow/kythira_sf/image.tcl
	$(KYTHIRA_SF_ENV) FLOW_IMAGE_DEF=$(KYTHIRA_SF_DIR)/final.def FLOW_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/kythira_sf/image.tcl > $(KYTHIRA_SF_DIR)/image_routed.log 2>&1
	$(call record_inputs,$@,$(KYTHIRA_SF_ENV) FLOW_IMAGE_DEF=$(KYTHIRA_SF_DIR)/final.def)

# VIEWS FOR CHIP INTEGRATION
KYTHIRA_SF_VIEW_STAGE ?= 6_final
$(eval $(call view_stages,kythira_sf,KYTHIRA_SF))
